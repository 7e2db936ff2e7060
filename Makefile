# Nuthatch-MAD build and checks

SHELL      := /bin/bash
PYTHON     ?= python3
THREADS    ?= 4
BUILD      := build
TB_BUILD   := $(BUILD)/bench
RTL        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
TB_RUNS    := $(shell $(PYTHON) -c "import json; print(' '.join(p.split()[0].split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")
SIM_MODELS := tb/models/kit_cells.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

.PHONY: all cases model-test bench lint signoff-ci signoff-early domain-check domain-check-fault ci clean-tb

all: bench

# TEST CASES AND MODEL
cases:
	$(PYTHON) scripts/gen_cases.py

model-test:
	$(PYTHON) model/test_mad_model.py
	for c in tests/cases/*/; do $(PYTHON) model/mad_model.py $$c || exit 1; done

# RTL BENCH
$(TB_BUILD)/Vnuthatch_mad_tb: $(RTL) $(TB_FILES) $(SIM_MODELS)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1fs -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module nuthatch_mad_tb -Mdir $(TB_BUILD) -o Vnuthatch_mad_tb \
	  $(SIM_MODELS) $(RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; exit 1)

bench: $(TB_BUILD)/Vnuthatch_mad_tb
	@pass=0; fail=0; \
	for t in $(TB_RUNS); do \
	  args=$$($(PYTHON) -c "import json,sys; print([p for p in json.load(open('design.json'))['bench']['plusargs'] if p.split()[0]=='+test='+sys.argv[1]][0])" $$t); \
	  timeout 300 $(TB_BUILD)/Vnuthatch_mad_tb $$args +period_ns=1.01725 > $(TB_BUILD)/$$t.log 2>&1; \
	  if [ "$$(tail -n 1 $(TB_BUILD)/$$t.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(TB_BUILD)/$$t.log; then \
	    pass=$$((pass+1)); echo "run $$t: pass"; \
	  else fail=$$((fail+1)); echo "run $$t: FAIL"; tail -5 $(TB_BUILD)/$$t.log; fi; \
	done; \
	echo "bench: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module nuthatch_mad $(SIM_MODELS) $(RTL)

clean-tb:
	rm -rf $(TB_BUILD)

# SIGN-OFF
SIGNOFF_CORES ?= 8
PLACED_ODB := $(BUILD)/flow/results/asap7/nuthatch_mad/ci/3_3_place_gp.odb

signoff-ci:
	signoff run signoff/nuthatch_mad.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci

signoff-early:
	signoff run signoff/nuthatch_mad.toml --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# Review rule: every net from VDD_MSG into VDD logic or a port ends on a clamp
domain-check:
	DOMAIN_ODB=$(PLACED_ODB) openroad -exit -no_init -threads $(THREADS) scripts/check_domains.tcl

domain-check-fault:
	FAULT_IN=$(PLACED_ODB) FAULT_OUT=$(BUILD)/bypass_clamp.odb openroad -exit -no_init tests/faults/bypass_clamp.tcl
	! DOMAIN_ODB=$(BUILD)/bypass_clamp.odb openroad -exit -no_init scripts/check_domains.tcl

# LANDING CHECKS
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := model-test memory-check memory-check-fault signoff-ci flow-ci scan-check-fault domain-check domain-check-fault \
  signoff-early

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); echo "step $$step: pass"; \
	  else fail=$$((fail+1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# FULL RUN
# Rebuilds the layout to GDS, writes the views, and runs every sign-off check
# and every project script on the result. Each step runs even when an earlier
# one failed, and the last line counts them.
FINAL_DIR     := $(BUILD)/flow/results/asap7/nuthatch_mad/base
FINAL_ODB     := $(FINAL_DIR)/6_final.odb
FINAL_NETLIST := $(FINAL_DIR)/6_final.v

signoff-full:
	signoff run signoff/nuthatch_mad.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full $(SIGNOFF_ARGS)

floorplan-final:
	$(MAKE) --no-print-directory -f flow/flow.mk run_orfs_target NUM_CORES=$(THREADS) \
	  T="run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final MAD_CHECK_STAGE=6_final"

domain-final:
	DOMAIN_ODB=$(FINAL_ODB) openroad -exit -no_init -threads $(THREADS) scripts/check_domains.tcl

# After the flow, seven groups run side by side; the steps of a group run in
# order, each with its log in build/signoff-steps. Every step runs even when
# another failed, and the last line counts them.
SIGNOFF_STEP_DIR := $(BUILD)/signoff-steps
SIGNOFF_GROUP_views  := views views-check views-check-fault
SIGNOFF_GROUP_checks := floorplan-final domain-final slvt-share slvt-share-fault residual-latency \
  residual-latency-fault
SIGNOFF_GROUP_scan   := scan-sim scan-sim-fault
SIGNOFF_GROUP_reset  := fourstate-sim fourstate-sim-fault memory-check memory-check-fault
SIGNOFF_GROUP_power  := powerdown-sim
SIGNOFF_GROUP_powerfault := powerdown-sim-fault
# The grid model loads each instance with the power that signoff-full measured
SIGNOFF_GROUP_signoff := signoff-full grid-model grid-model-fault clock-slew clock-slew-fault estimate-correlation \
  hold-buffers hold-buffers-fault views-read views-read-fault
SIGNOFF_GROUPS := views checks scan reset power powerfault signoff

# Results repeat exactly only at a fixed thread count.
SIGNOFF_FLOW_THREADS ?= 12

signoff:
	@mkdir -p $(SIGNOFF_STEP_DIR); rm -f $(SIGNOFF_STEP_DIR)/*.status
	@echo "== flow-final $$(date +%T)"; \
	if $(MAKE) --no-print-directory flow-final NUM_CORES=$(SIGNOFF_FLOW_THREADS); then echo pass > $(SIGNOFF_STEP_DIR)/flow-final.status; \
	else echo FAIL > $(SIGNOFF_STEP_DIR)/flow-final.status; fi
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_GROUPS)) $(addprefix signoff-group-,$(SIGNOFF_GROUPS)) || true
	@pass=0; fail=0; \
	for step in flow-final $(foreach g,$(SIGNOFF_GROUPS),$(SIGNOFF_GROUP_$(g))); do \
	  status=$$(cat $(SIGNOFF_STEP_DIR)/$$step.status 2>/dev/null || echo "NOT RUN"); \
	  echo "step $$step: $$status"; \
	  if [ "$$status" = pass ]; then pass=$$((pass+1)); else fail=$$((fail+1)); fi; \
	done; \
	echo "signoff: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

signoff-group-%:
	@for step in $(SIGNOFF_GROUP_$*); do \
	  echo "== $$step $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$step NUM_CORES=2 THREADS=2 > $(SIGNOFF_STEP_DIR)/$$step.log 2>&1; then \
	    echo pass > $(SIGNOFF_STEP_DIR)/$$step.status; echo "step $$step: pass $$(date +%T)"; \
	  else echo FAIL > $(SIGNOFF_STEP_DIR)/$$step.status; echo "step $$step: FAIL $$(date +%T)"; fi; \
	done

# MUTANT PROOFS
mutant-proofs:
	$(MAKE) -C formal proved proved-faults

mutant-%:
	$(MAKE) -C formal $@

# LOCKSTEP OF A MUTANT AGAINST THE RTL
mutant-lockstep:
	$(PYTHON) tb/lockstep/run.py --mutant formal/mad_engine_m96.sv --module mad_engine --jobs $(THREADS)

mutant-lockstep-fault:
	$(PYTHON) tb/lockstep/run.py --mutant formal/faults/mad_detector_m93.sv --module mad_detector --seeds 2 --cycles 2000000 --jobs $(THREADS) --expect-fail

.PHONY: mutant-proofs mutant-lockstep mutant-lockstep-fault

# Layout picture of the final database for the README (runs/final_layout.png)
layout-picture: flow-picture

.PHONY: signoff signoff-full floorplan-final domain-final layout-picture

-include flow/flow.mk
-include mk/scan.mk mk/netsim.mk mk/targets.mk mk/grid.mk mk/views.mk mk/views_read.mk mk/memory.mk
