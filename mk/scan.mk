SCAN_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_BUILD     := $(SCAN_ROOT)/build/scan
SCAN_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
SCAN_PYTHON    ?= $(or $(PYTHON),python3)
SCAN_RESULTS   := $(SCAN_BUILD)/orfs/results/asap7/nuthatch_mad/base
SCAN_BASE      := $(SCAN_ROOT)/build/flow/results/asap7/nuthatch_mad/base

NETLIST     ?= $(SCAN_BASE)/6_final.v
SCAN_PLACED ?= $(SCAN_BASE)/3_3_place_gp.odb
SCAN_ODB    ?= $(SCAN_ROOT)/build/flow/results/asap7/nuthatch_mad/ci/3_3_place_gp.odb
SCAN_SEED   ?= 1

# ORFS environment in a work area of its own, so that nothing lands in build/flow
SCAN_ORFS = cd $(SCAN_ROOT) && $(MAKE) --no-print-directory -f $(SCAN_FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SCAN_ROOT)/flow/config.mk WORK_HOME=$(SCAN_BUILD)/orfs FLOW_HOME=$(SCAN_FLOW_HOME) \
  FLOW_VARIANT=base NUM_CORES=4

.PHONY: scan-stitch scan-sim scan-sim-fault scan-check-fault

# STITCHING OUTSIDE THE FLOW
# Chains on a globally placed database, for the simulation and the rule
scan-stitch:
	mkdir -p $(SCAN_RESULTS)
	cp $(dir $(SCAN_PLACED))2_floorplan.sdc $(SCAN_RESULTS)/
	$(SCAN_ORFS) run RUN_SCRIPT=$(SCAN_ROOT)/scripts/scan_stitch.tcl RUN_LOG_NAME_STEM=scan_stitch \
	  SCAN_PLACED=$(abspath $(SCAN_PLACED)) SCAN_OUTPUT=$(SCAN_RESULTS)/3_3_place_gp.odb \
	  SCAN_NETLIST=$(SCAN_BUILD)/nuthatch_mad_scan.v

# SHIFT SIMULATION
scan-sim:
	$(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_shift.py --netlist $(abspath $(NETLIST)) \
	  --work $(SCAN_BUILD)/sim/$(basename $(notdir $(NETLIST))) --seed $(SCAN_SEED)

# Each broken netlist must fail: a chain fault for a swap or a flop left
# out, a shift fault for a flop whose SE is held low
SCAN_FAULTS := swap:1 drop:1 hold:2

scan-sim-fault:
	@mkdir -p $(SCAN_BUILD)/fault; pass=0; fail=0; \
	for entry in $(SCAN_FAULTS); do \
	  kind=$${entry%%:*}; want=$${entry##*:}; \
	  $(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_shift.py --netlist $(abspath $(NETLIST)) \
	    --work $(SCAN_BUILD)/fault/$$kind --break-chain $$kind --output $(SCAN_BUILD)/fault/$$kind.v || exit 1; \
	  $(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_shift.py --netlist $(SCAN_BUILD)/fault/$$kind.v \
	    --work $(SCAN_BUILD)/fault/$$kind --seed $(SCAN_SEED); code=$$?; \
	  if [ $$code -eq $$want ]; then pass=$$((pass+1)); echo "fault $$kind: seen (exit $$code)"; \
	  else fail=$$((fail+1)); echo "fault $$kind: MISSED (exit $$code, expected $$want)"; fi; \
	done; \
	echo "scan-sim-fault: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# CHAIN RULE
scan-check-fault:
	$(SCAN_ORFS) run RUN_SCRIPT=$(SCAN_ROOT)/tests/faults/scan_chain.tcl RUN_LOG_NAME_STEM=scan_chain_faults \
	  SCAN_ODB=$(abspath $(SCAN_ODB))
