VIEWS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_ROOT := $(abspath $(dir $(VIEWS_MK))..)
FLOW_HOME ?= /opt/orfs/flow
MAD_VARIANT ?= base
VIEWS_STAGE ?= 6_final
VIEWS_THREADS ?= 4

# The results are named from the project root, unlike the flow's own stage
# targets, so that make goes by the database's date and a failed flow is never
# started again from here
VIEWS_RESULTS = build/flow/results/asap7/nuthatch_mad/$(MAD_VARIANT)
VIEWS_ODB = $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_TCL = $(VIEWS_ROOT)/flow/views.tcl $(VIEWS_ROOT)/flow/mad.tcl $(VIEWS_MK)
VIEWS_MODE_SDC = $(VIEWS_ROOT)/constraints/nuthatch_mad.sdc /opt/signoff/sdc.tcl

# Views of an earlier stage are trials and stay apart from the hand-off
VIEWS_DIR := $(VIEWS_ROOT)/build/views$(if $(filter-out 6_final,$(VIEWS_STAGE)),/dev/$(VIEWS_STAGE))

# KIT SETTINGS
# Asked once from ORFS, so that the Liberty files are the flow's own for each corner
VIEWS_ORFS = $(shell cd $(VIEWS_ROOT) && MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) print-$(1) | sed -n 's/^$(1): //p')
VIEWS_SLOW_LIBS = $(eval VIEWS_SLOW_LIBS := $(call VIEWS_ORFS,SLOW_LIB_FILES))$(VIEWS_SLOW_LIBS)
VIEWS_FAST_LIBS = $(eval VIEWS_FAST_LIBS := $(call VIEWS_ORFS,FAST_LIB_FILES))$(VIEWS_FAST_LIBS)
VIEWS_RCX = $(eval VIEWS_RCX := $(call VIEWS_ORFS,RCX_RULES))$(VIEWS_RCX)
VIEWS_BAND = $(eval VIEWS_BAND := $(call VIEWS_ORFS,MAD_M7_BAND))$(VIEWS_BAND)
VIEWS_BUMPS = $(eval VIEWS_BUMPS := $(call VIEWS_ORFS,MAD_BUMP_GRID))$(VIEWS_BUMPS)
VIEWS_FENCE = $(eval VIEWS_FENCE := $(call VIEWS_ORFS,MAD_FENCE))$(VIEWS_FENCE)

# The pad side is the grid model's, which placed the sign-off's source points
VIEWS_GRID_MODEL = $(VIEWS_ROOT)/scripts/grid_model.py
VIEWS_PAD = $(eval VIEWS_PAD := $(shell sed -n 's/.*"--pad", type=float, default=\([0-9.]*\),.*/\1/p' $(VIEWS_GRID_MODEL)))$(VIEWS_PAD)
VIEWS_SIGNOFF = $(VIEWS_ROOT)/signoff/nuthatch_mad.toml

# SESSIONS
# One openroad session a view, written under a temporary name and moved into
# place only when the session ends cleanly
VIEWS_ENV = MAD_FLOW=$(VIEWS_ROOT)/flow MAD_M7_BAND='$(VIEWS_BAND)' MAD_VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
  MAD_BUMP_GRID='$(VIEWS_BUMPS)' MAD_BUMP_PAD='$(VIEWS_PAD)' \
  MAD_VIEWS_STAGE=$(VIEWS_STAGE) MAD_VIEWS_DIR=$(VIEWS_DIR)
VIEWS_KIT_slow = SLOW_LIB_FILES='$(VIEWS_SLOW_LIBS)' RCX_RULES=$(VIEWS_RCX) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
VIEWS_KIT_fast = FAST_LIB_FILES='$(VIEWS_FAST_LIBS)' RCX_RULES=$(VIEWS_RCX) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

define views_run
@echo "views: $(notdir $@) from $(VIEWS_STAGE), log in $(VIEWS_DIR)/logs/$(2).log"
@cd $(VIEWS_DIR)/logs && $(VIEWS_ENV) MAD_VIEW=$(1) MAD_VIEWS_OUT=$@.part $(3) \
  /usr/bin/time -f '%e s, %M kB' -o $(2).time \
  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(VIEWS_ROOT)/flow/views.tcl > $(2).log 2>&1 \
  || (tail -20 $(2).log; exit 1)
@mv $@.part $@
endef

VIEWS_CORNERS = slow fast
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nuthatch_mad_$(corner).spef)
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nuthatch_mad_$(corner).lib)
VIEWS_MIN_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nuthatch_mad_$(corner)_min.lib)
VIEWS_RAW_LEF = $(VIEWS_DIR)/work/nuthatch_mad_abstract.lef

# ORFS writes a GDS only at the end of the flow
VIEWS_GDS = $(if $(filter 6_final,$(VIEWS_STAGE)),$(VIEWS_DIR)/nuthatch_mad.gds)

VIEWS_MODES = msg_off scan_shift
VIEWS_MODE_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/nuthatch_mad_$(mode).sdc)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/nuthatch_mad,.v _physical.v .lef .sdc .upf) $(VIEWS_MODE_SDCS) \
  $(VIEWS_SPEFS) $(VIEWS_LIBS) $(VIEWS_MIN_LIBS) $(VIEWS_GDS)

.PHONY: views views-check views-check-fault views-clean
# Each session takes its own threads, so the views are written one at a time
.NOTPARALLEL: views

views: $(VIEWS_FILES)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES))
	@cd $(VIEWS_DIR)/logs && for f in *.time; do echo "$${f%.time}: $$(cat $$f)"; done

$(VIEWS_DIR)/logs $(VIEWS_DIR)/work:
	mkdir -p $@

# NETLIST
$(VIEWS_DIR)/nuthatch_mad.v: $(VIEWS_ODB) $(VIEWS_TCL) | $(VIEWS_DIR)/logs
	$(call views_run,netlist,netlist)

$(VIEWS_DIR)/nuthatch_mad_physical.v: $(VIEWS_ODB) $(VIEWS_TCL) | $(VIEWS_DIR)/logs
	$(call views_run,physical,physical)

# ABSTRACT
$(VIEWS_DIR)/nuthatch_mad.lef $(VIEWS_RAW_LEF) &: $(VIEWS_ODB) $(VIEWS_TCL) $(VIEWS_ROOT)/flow/config.mk $(VIEWS_GRID_MODEL) \
    | $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	$(call views_run,lef,lef,MAD_VIEWS_RAW_LEF=$(VIEWS_RAW_LEF))

# PARASITICS AND LIBERTY
$(VIEWS_SPEFS): $(VIEWS_DIR)/nuthatch_mad_%.spef: $(VIEWS_ODB) $(VIEWS_TCL) | $(VIEWS_DIR)/logs
	$(call views_run,spef,spef_$*,MAD_VIEWS_CORNER=$* $(VIEWS_KIT_$*))

# The late and the early model of a corner come from one session, and both
# files are moved into place only when it ends cleanly
define views_liberty_rule
$(VIEWS_DIR)/nuthatch_mad_$(1).lib $(VIEWS_DIR)/nuthatch_mad_$(1)_min.lib &: $(VIEWS_DIR)/nuthatch_mad_$(1).spef $(VIEWS_ODB) \
    $(VIEWS_TCL) $(VIEWS_ROOT)/constraints/views.sdc $(VIEWS_MODE_SDC) | $(VIEWS_DIR)/logs
	@echo "views: nuthatch_mad_$(1).lib and nuthatch_mad_$(1)_min.lib from $(VIEWS_STAGE), log in $(VIEWS_DIR)/logs/liberty_$(1).log"
	@cd $(VIEWS_DIR)/logs && $(VIEWS_ENV) MAD_VIEW=liberty MAD_VIEWS_CORNER=$(1) \
	  MAD_VIEWS_OUT=$(VIEWS_DIR)/nuthatch_mad_$(1).lib.part MAD_VIEWS_OUT_MIN=$(VIEWS_DIR)/nuthatch_mad_$(1)_min.lib.part \
	  MAD_VIEWS_SDC=$(VIEWS_ROOT)/constraints/views.sdc $(VIEWS_KIT_$(1)) \
	  /usr/bin/time -f '%e s, %M kB' -o liberty_$(1).time \
	  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(VIEWS_ROOT)/flow/views.tcl > liberty_$(1).log 2>&1 \
	  || (tail -20 liberty_$(1).log; exit 1)
	@mv $(VIEWS_DIR)/nuthatch_mad_$(1).lib.part $(VIEWS_DIR)/nuthatch_mad_$(1).lib
	@mv $(VIEWS_DIR)/nuthatch_mad_$(1)_min.lib.part $(VIEWS_DIR)/nuthatch_mad_$(1)_min.lib
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty_rule,$(corner))))

# CONSTRAINTS
$(VIEWS_DIR)/nuthatch_mad.sdc: $(VIEWS_SPEFS) $(VIEWS_ODB) $(VIEWS_TCL) $(VIEWS_ROOT)/constraints/func.sdc \
    $(VIEWS_MODE_SDC) | $(VIEWS_DIR)/logs
	$(call views_run,sdc,sdc,MAD_VIEWS_SDC=$(VIEWS_ROOT)/constraints/func.sdc $(VIEWS_KIT_slow) $(VIEWS_KIT_fast))

# The other modes as the chip times the block, in sessions of their own
$(VIEWS_MODE_SDCS): $(VIEWS_DIR)/nuthatch_mad_%.sdc: $(VIEWS_SPEFS) $(VIEWS_ODB) $(VIEWS_TCL) $(VIEWS_ROOT)/constraints/%.sdc \
    $(VIEWS_MODE_SDC) | $(VIEWS_DIR)/logs
	$(call views_run,sdc,sdc_$*,MAD_VIEWS_SDC=$(VIEWS_ROOT)/constraints/$*.sdc $(VIEWS_KIT_slow) $(VIEWS_KIT_fast))

# The constraint file with the flow's cells in the fence added to PD_MSG
$(VIEWS_DIR)/nuthatch_mad.upf: $(VIEWS_ROOT)/constraints/nuthatch_mad.upf $(VIEWS_ODB) $(VIEWS_TCL) | $(VIEWS_DIR)/logs
	$(call views_run,upf,upf,MAD_VIEWS_UPF=$<)

# LAYOUT
$(VIEWS_DIR)/nuthatch_mad.gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_DIR)/logs
	cp $< $@

# ABSTRACT AND LAYOUT CHECKS
VIEWS_DIE = $(eval VIEWS_DIE := $(call VIEWS_ORFS,DIE_AREA))$(VIEWS_DIE)
VIEWS_CHECK = MAD_M7_BAND='$(VIEWS_BAND)' MAD_BUMP_GRID='$(VIEWS_BUMPS)' MAD_BUMP_PAD='$(VIEWS_PAD)' \
  DIE_AREA='$(VIEWS_DIE)' MAD_FENCE='$(VIEWS_FENCE)' \
  openroad -exit -no_init -no_splash $(VIEWS_ROOT)/flow/views_check.tcl
PYTHON_EXE ?= python3
VIEWS_GDS_CHECK = $(PYTHON_EXE) $(VIEWS_ROOT)/flow/views_gds_check.py
VIEWS_CHECK_INPUTS = $(VIEWS_ROOT)/flow/views_check.tcl $(VIEWS_ROOT)/flow/views_gds_check.py $(VIEWS_SIGNOFF)

views-check: $(VIEWS_DIR)/nuthatch_mad.lef $(VIEWS_DIR)/nuthatch_mad.gds $(VIEWS_DIR)/nuthatch_mad.v $(VIEWS_CHECK_INPUTS)
	VIEWS_CHECK_LEF=$< VIEWS_CHECK_SIGNOFF=$(VIEWS_SIGNOFF) $(VIEWS_CHECK)
	$(VIEWS_GDS_CHECK) $(VIEWS_DIR)/nuthatch_mad.gds $(VIEWS_DIR)/nuthatch_mad.lef $(VIEWS_DIR)/nuthatch_mad.v

# Bad abstracts, each of which must fail for its own reason: the abstract as
# written by OpenROAD, with OBS across the bands; one column of OBS missing; a
# signal pin on M7 inside the second band; a V7 OBS in the first band; the
# first VDD pin moved 25 um north, off its pad; and the VDD_MSG pad at (175,
# 75) given to VDD. A missing sign-off file must stop the check. Then a GDS
# whose top cell is renamed, and a LEF whose SIZE is not the GDS's. Last, the
# slow SPEF without its first net that has a load, which the Liberty session
# must refuse.
VIEWS_FAULT_DIR = $(VIEWS_DIR)/work/fault_spef

views-check-fault: $(VIEWS_DIR)/nuthatch_mad.lef $(VIEWS_RAW_LEF) $(VIEWS_DIR)/nuthatch_mad.gds $(VIEWS_DIR)/nuthatch_mad.v \
    $(VIEWS_CHECK_INPUTS) $(VIEWS_DIR)/nuthatch_mad_slow.spef $(VIEWS_ODB) $(VIEWS_TCL)
	awk '/^    LAYER M7 ;/ { m7 = 1 } m7 && /RECT/ && !gone { gone = 1; next } { print }' \
	  $(VIEWS_DIR)/nuthatch_mad.lef > $(VIEWS_DIR)/work/fault_column.lef
	sed '0,/^    PORT$$/s//    PORT\n      LAYER M7 ;\n        RECT  31.000 10.000 31.032 20.000 ;/' \
	  $(VIEWS_DIR)/nuthatch_mad.lef > $(VIEWS_DIR)/work/fault_pin.lef
	sed 's/^  OBS$$/  OBS\n    LAYER V7 ;\n     RECT  1.000 1.000 2.000 2.000 ;/' \
	  $(VIEWS_DIR)/nuthatch_mad.lef > $(VIEWS_DIR)/work/fault_via.lef
	awk '/^  PIN VDD$$/ { vdd = 1 } vdd && $$1 == "RECT" && !moved { printf "        RECT  %.3f %.3f %.3f %.3f ;\n", $$2, $$3 + 25, $$4, $$5 + 25; \
	  moved = 1; next } { print }' $(VIEWS_DIR)/nuthatch_mad.lef > $(VIEWS_DIR)/work/fault_moved.lef
	awk 'FNR == 1 { pass++ } /^  PIN / { pin = $$2 } \
	  pin == "VDD_MSG" && $$1 == "RECT" && $$3 == "65.000" { if (pass == 1) taken = taken $$0 "\n"; else next } \
	  pass == 2 { print; if (pin == "VDD" && /LAYER M9/) printf "%s", taken }' \
	  $(VIEWS_DIR)/nuthatch_mad.lef $(VIEWS_DIR)/nuthatch_mad.lef > $(VIEWS_DIR)/work/fault_swapped.lef
	@for fault in abstract:$(VIEWS_RAW_LEF):"M7 OBS .* lies in the reserved band" \
	    column:$(VIEWS_DIR)/work/fault_column.lef:"not covered by OBS" \
	    pin:$(VIEWS_DIR)/work/fault_pin.lef:"M7 pin .* lies in the reserved band 30.720" \
	    via:$(VIEWS_DIR)/work/fault_via.lef:"V7 OBS at x 1.000 to 2.000 um lies in the reserved band 0.000" \
	    moved:$(VIEWS_DIR)/work/fault_moved.lef:"VDD pin at .* lies off every VDD pad" \
	    swapped:$(VIEWS_DIR)/work/fault_swapped.lef:"the VDD_MSG bump at \(175.000, 75.000\) um has no VDD_MSG pin"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; lef=$${rest%%:*}; expect=$${rest#*:}; \
	  log=$(VIEWS_DIR)/logs/check_fault_$$name.log; \
	  VIEWS_CHECK_LEF=$$lef VIEWS_CHECK_SIGNOFF=$(VIEWS_SIGNOFF) $(VIEWS_CHECK) > $$log 2>&1; status=$$?; \
	  grep -E "^LEF CHECK" $$log | head -8; \
	  if [ $$status -eq 1 ] && grep -q "^LEF CHECK FAIL" $$log && grep -Eq "^LEF CHECK: .*$$expect" $$log; then \
	    echo "fault $$name: failed as it should"; \
	  else echo "fault $$name: NOT caught (exit $$status)"; exit 1; fi; \
	done
	@log=$(VIEWS_DIR)/logs/check_fault_signoff.log; \
	  VIEWS_CHECK_LEF=$(VIEWS_DIR)/nuthatch_mad.lef VIEWS_CHECK_SIGNOFF=$(VIEWS_DIR)/work/missing.toml $(VIEWS_CHECK) > $$log 2>&1; \
	  status=$$?; grep -E "^(Error|LEF CHECK)" $$log; \
	  if [ $$status -ne 0 ] && ! grep -q "PASS" $$log && grep -q "missing.toml" $$log; then echo "fault signoff: failed as it should"; \
	  else echo "fault signoff: NOT caught (exit $$status)"; exit 1; fi
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().name = "nuthatch_mad_renamed"; layout.write(sys.argv[2])' \
	  $(VIEWS_DIR)/nuthatch_mad.gds $(VIEWS_DIR)/work/fault_top.gds
	awk '/^  SIZE / { $$0 = sprintf("  SIZE %.3f BY %s ;", $$2 - 0.1, $$4) } { print }' \
	  $(VIEWS_DIR)/nuthatch_mad.lef > $(VIEWS_DIR)/work/fault_size.lef
	@for fault in top:$(VIEWS_DIR)/work/fault_top.gds:$(VIEWS_DIR)/nuthatch_mad.lef:"top cells \['nuthatch_mad_renamed'\], not exactly one nuthatch_mad" \
	    size:$(VIEWS_DIR)/nuthatch_mad.gds:$(VIEWS_DIR)/work/fault_size.lef:"the bounding box of nuthatch_mad is .* not the LEF's" \
	    missing:$(VIEWS_DIR)/work/missing.gds:$(VIEWS_DIR)/nuthatch_mad.lef:"could not be checked"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; gds=$${rest%%:*}; rest=$${rest#*:}; lef=$${rest%%:*}; expect=$${rest#*:}; \
	  log=$(VIEWS_DIR)/logs/check_fault_gds_$$name.log; \
	  $(VIEWS_GDS_CHECK) $$gds $$lef $(VIEWS_DIR)/nuthatch_mad.v > $$log 2>&1; status=$$?; \
	  grep -E "^GDS CHECK" $$log; \
	  if [ $$status -eq 1 ] && grep -q "^GDS CHECK FAIL" $$log && grep -Eq "^GDS CHECK.*$$expect" $$log; then \
	    echo "fault gds $$name: failed as it should"; \
	  else echo "fault gds $$name: NOT caught (exit $$status)"; exit 1; fi; \
	done
	mkdir -p $(VIEWS_FAULT_DIR)/logs && rm -f $(VIEWS_FAULT_DIR)/nuthatch_mad_slow.lib
	awk '/^\*D_NET/ { block = ""; inside = 1 } inside { block = block $$0 "\n"; if (/^\*I .* I /) loaded = 1 } \
	  !inside { print } /^\*END/ && inside { inside = 0; if (loaded && !gone) { gone = 1 } else { printf "%s", block }; loaded = 0 }' \
	  $(VIEWS_DIR)/nuthatch_mad_slow.spef > $(VIEWS_FAULT_DIR)/nuthatch_mad_slow.spef
	@cd $(VIEWS_FAULT_DIR)/logs && $(VIEWS_ENV) MAD_VIEWS_DIR=$(VIEWS_FAULT_DIR) MAD_VIEW=liberty MAD_VIEWS_CORNER=slow \
	  MAD_VIEWS_OUT=$(VIEWS_FAULT_DIR)/nuthatch_mad_slow.lib MAD_VIEWS_SDC=$(VIEWS_ROOT)/constraints/views.sdc $(VIEWS_KIT_slow) \
	  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(VIEWS_ROOT)/flow/views.tcl > liberty_slow.log 2>&1; \
	  status=$$?; grep -E "FLW-0983|Error" liberty_slow.log; \
	  if [ $$status -ne 0 ] && grep -q "drivers with loads have no parasitics" liberty_slow.log \
	    && [ ! -e $(VIEWS_FAULT_DIR)/nuthatch_mad_slow.lib ]; then echo "fault spef: failed as it should"; \
	  else echo "fault spef: NOT caught (exit $$status)"; exit 1; fi

views-clean:
	rm -rf $(VIEWS_FILES) $(VIEWS_RAW_LEF) $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
