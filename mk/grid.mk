# SUPPLY GRID MODEL
PYTHON ?= python3
GRID_ODB ?= build/flow/results/asap7/nuthatch_mad/base/6_final.odb
GRID_WORK ?= build/ir/grid
# Each instance draws what the sign-off's power check measured on the final
# layout in the peak-workload window, and the memories their limit
GRID_POWER ?= build/signoff/full/power/instances.tsv
GRID_MODEL = $(PYTHON) scripts/grid_model.py --odb $(GRID_ODB) --work $(GRID_WORK) --instances $(GRID_POWER)

# The grid script places some straps by query, so the model reads its calls
# as the flow's settings resolve them on the placed database
define grid_resolve
	mkdir -p $(GRID_WORK)
	GRID_ODB=$(abspath $(GRID_ODB)) GRID_PDN=$(abspath $(1)) GRID_RESOLVED=$(abspath $(2)) \
	  $(MAKE) --no-print-directory -f flow/flow.mk run_orfs_target NUM_CORES=1 \
	  T="run RUN_SCRIPT=$(CURDIR)/scripts/resolve_pdn.tcl RUN_LOG_NAME_STEM=resolve_pdn" > $(2).log 2>&1 \
	  || (tail -20 $(2).log; exit 2)
	test -s $(2)
endef

.PHONY: grid-model grid-model-fault

grid-model:
	$(call grid_resolve,flow/pdn.tcl,$(GRID_WORK)/pdn_resolved.tcl)
	$(GRID_MODEL) --pdn $(GRID_WORK)/pdn_resolved.tcl

# Two bad inputs: M8 and M9 at a tenth of their width must fail on the drop
# (exit 1), and a grid without its VDD_MSG bumps must fail to run (exit 2)
grid-model-fault:
	mkdir -p $(GRID_WORK)
	sed -E 's/(-layer M[89] .*-width )2\.0/\10.2/' flow/pdn.tcl > $(GRID_WORK)/pdn_thin.tcl
	test $$(grep -cE -- '-layer M[89] .*-width 0\.2' $(GRID_WORK)/pdn_thin.tcl) -ge 3
	$(call grid_resolve,$(GRID_WORK)/pdn_thin.tcl,$(GRID_WORK)/pdn_thin_resolved.tcl)
	$(GRID_MODEL) --pdn $(GRID_WORK)/pdn_thin_resolved.tcl > $(GRID_WORK)/fault_thin.log 2>&1; \
	  status=$$?; cat $(GRID_WORK)/fault_thin.log; \
	  test $$status -eq 1 && grep -q '^grid model: FAIL' $(GRID_WORK)/fault_thin.log
	$(call grid_resolve,flow/pdn.tcl,$(GRID_WORK)/pdn_resolved.tcl)
	$(GRID_MODEL) --pdn $(GRID_WORK)/pdn_resolved.tcl --drop-bumps VDD_MSG > $(GRID_WORK)/fault_bumps.log 2>&1; \
	  status=$$?; cat $(GRID_WORK)/fault_bumps.log; \
	  test $$status -eq 2 && grep -q 'no bump carries VDD_MSG' $(GRID_WORK)/fault_bumps.log
	@echo "grid-model-fault: both bad inputs failed as they should"
