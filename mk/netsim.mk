# GATE-LEVEL SIMULATIONS
# Icarus runs on a layout netlist: four-state reset, and VDD_MSG off behind the
# clamps with its control run. Give another netlist with NETLIST=<file>, for
# example build/netlists/3_place.v before the final netlist exists.

BUILD        ?= build
PYTHON       ?= python3
NETLIST      ?= $(BUILD)/flow/results/asap7/nuthatch_mad/base/6_final.v
NETSIM_BUILD := $(BUILD)/netsim
NETSIM_CASE  ?= small
NETSIM       := $(PYTHON) scripts/netsim.py

.PHONY: fourstate-sim powerdown-sim fourstate-sim-fault powerdown-sim-fault

fourstate-sim:
	$(NETSIM) fourstate --netlist $(NETLIST) --out $(NETSIM_BUILD)/fourstate

# Both runs go ahead even when the first fails
powerdown-sim:
	@status=0; \
	$(NETSIM) control --netlist $(NETLIST) --case $(NETSIM_CASE) --out $(NETSIM_BUILD)/control || status=1; \
	$(NETSIM) powerdown --netlist $(NETLIST) --case $(NETSIM_CASE) --out $(NETSIM_BUILD)/powerdown || status=1; \
	exit $$status

# FAULTS
# Both targets must fail. The first cuts the reset of the ingress open register,
# which s_axis_tready follows. The second bypasses the res_valid clamp.
fourstate-sim-fault:
	$(NETSIM) fourstate --netlist $(NETLIST) --fault cut-ready-reset --out $(NETSIM_BUILD)/fourstate-fault

powerdown-sim-fault:
	$(NETSIM) powerdown --netlist $(NETLIST) --case $(NETSIM_CASE) --fault bypass-clamp --stop-at-fail \
	  --out $(NETSIM_BUILD)/powerdown-fault
