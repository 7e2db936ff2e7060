MAD_FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
MAD_ROOT := $(abspath $(dir $(MAD_FLOW_MK))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
MAD_VARIANT ?= base
MAD_WORK = $(MAD_ROOT)/build/flow
MAD_RESULTS = $(MAD_WORK)/results/asap7/nuthatch_mad/$(MAD_VARIANT)
MAD_REPORTS = $(MAD_WORK)/reports/asap7/nuthatch_mad/$(MAD_VARIANT)
MAD_LOGS = $(MAD_WORK)/logs/asap7/nuthatch_mad/$(MAD_VARIANT)

MAD_CI_TIMING_DRIVEN ?= 0

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on
# the command line. DFFHQx4 has no scan twin, and SLVT waits for timing repair.
MAD_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

MAD_ORFS = cd $(MAD_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MAD_ROOT)/flow/config.mk WORK_HOME=$(MAD_WORK) FLOW_HOME=$(FLOW_HOME) \
  FLOW_VARIANT=$(MAD_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(MAD_DONT_USE)' \
  $(if $(MAD_VERILOG_FILES),VERILOG_FILES='$(MAD_VERILOG_FILES)')

MAD_RUN = $(MAD_ORFS) run RUN_SCRIPT=$(MAD_ROOT)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

.PHONY: flow-synth flow-floorplan flow-place flow-ci flow-report flow-check flow-faults flow-clean

flow-synth:
	$(MAD_ORFS) synth

flow-floorplan:
	$(MAD_ORFS) floorplan

flow-place:
	$(MAD_ORFS) place

MAD_CI = $(MAKE) --no-print-directory -f $(MAD_FLOW_MK) MAD_VARIANT=ci

flow-ci:
	$(MAD_CI) flow-ci-stages

.PHONY: flow-ci-stages
flow-ci-stages:
	$(MAD_ORFS) GPL_TIMING_DRIVEN=$(MAD_CI_TIMING_DRIVEN) $(MAD_RESULTS)/3_3_place_gp.odb
	$(call MAD_RUN,scripts/check_floorplan.tcl) MAD_CHECK_STAGE=3_3_place_gp

flow-report: flow-place
	$(call MAD_RUN,flow/report_place.tcl)

flow-check: flow-place
	$(call MAD_RUN,scripts/check_floorplan.tcl) MAD_CHECK_STAGE=3_place

flow-faults: flow-place
	$(call MAD_RUN,scripts/flow_faults.tcl)

flow-clean:
	rm -rf $(MAD_RESULTS) $(MAD_REPORTS) $(MAD_LOGS) $(MAD_WORK)/objects/asap7/nuthatch_mad/$(MAD_VARIANT)
