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

# The two runs take about an hour each on the final netlist, so they run side
# by side, and each goes ahead even when the other fails
powerdown-sim:
	@mkdir -p $(NETSIM_BUILD); status=0; \
	$(NETSIM) control --netlist $(NETLIST) --case $(NETSIM_CASE) --out $(NETSIM_BUILD)/control \
	  > $(NETSIM_BUILD)/control.log 2>&1 & control=$$!; \
	$(NETSIM) powerdown --netlist $(NETLIST) --case $(NETSIM_CASE) --out $(NETSIM_BUILD)/powerdown || status=1; \
	wait $$control || status=1; \
	cat $(NETSIM_BUILD)/control.log; \
	exit $$status

# FAULTS
# Each broken netlist must fail its run: the target passes only on exit
# status 1 with a RESULT FAIL line, so that an error (status 2), a crash or a
# missing verdict is never taken for a caught fault. The first cuts the reset
# of the ingress open register, which s_axis_tready follows. The second
# bypasses the res_valid clamp.
fourstate-sim-fault:
	@mkdir -p $(NETSIM_BUILD)
	@$(NETSIM) fourstate --netlist $(NETLIST) --fault cut-ready-reset --out $(NETSIM_BUILD)/fourstate-fault \
	  > $(NETSIM_BUILD)/fourstate-fault.log 2>&1; status=$$?; cat $(NETSIM_BUILD)/fourstate-fault.log; \
	  if [ $$status -eq 1 ] && grep -q '^RESULT FAIL fourstate' $(NETSIM_BUILD)/fourstate-fault.log; then \
	    echo "fourstate-sim-fault: the cut reset was seen"; \
	  else echo "fourstate-sim-fault: NOT SEEN (exit $$status)"; exit 1; fi

powerdown-sim-fault:
	@mkdir -p $(NETSIM_BUILD)
	@$(NETSIM) powerdown --netlist $(NETLIST) --case $(NETSIM_CASE) --fault bypass-clamp --stop-at-fail \
	  --out $(NETSIM_BUILD)/powerdown-fault > $(NETSIM_BUILD)/powerdown-fault.log 2>&1; status=$$?; \
	  cat $(NETSIM_BUILD)/powerdown-fault.log; \
	  if [ $$status -eq 1 ] && grep -q '^RESULT FAIL powerdown' $(NETSIM_BUILD)/powerdown-fault.log; then \
	    echo "powerdown-sim-fault: the bypassed clamp was seen"; \
	  else echo "powerdown-sim-fault: NOT SEEN (exit $$status)"; exit 1; fi
