# SPECIFICATION TARGETS
# These rules use the bench variables of the top Makefile, so it includes this
# file after defining them.
TARGETS_BUILD := $(BUILD)/targets

.PHONY: slvt-share slvt-share-fault residual-latency residual-latency-fault

# SLVT SHARE
# Other included files give NETLIST a default, so only a value from the
# command line picks the design here.
SLVT_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
SLVT_ODB := $(if $(filter command line,$(origin ODB)),$(ODB))
SLVT_DESIGN := $(or $(SLVT_NETLIST),$(SLVT_ODB),$(BUILD)/flow/results/asap7/nuthatch_mad/base/6_final.odb)

slvt-share:
	@if [ -n "$(SLVT_NETLIST)" ] && [ -n "$(SLVT_ODB)" ]; then echo "slvt-share: give ODB or NETLIST, not both"; exit 2; fi
	$(PYTHON) scripts/slvt_share.py $(SLVT_DESIGN)

# Exit status 1 is the share over its limit. Any other failure means the
# netlist was not read, which must not pass as a caught fault.
slvt-share-fault:
	$(PYTHON) scripts/slvt_share.py tests/faults/slvt_share_third.v; test $$? -eq 1

# RESIDUAL LOOP TRACE
RESIDUAL_TOP := tb/residual/residual_trace_top.sv
RESIDUAL_FLAGS := --binary --timing --assert --timescale 1ns/1fs -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --trace --trace-depth 1 --top-module residual_trace_top -o Vresidual_trace_top
RESIDUAL_ARGS := +test=workload +verilator+quiet +period_ns=1.01725

ifdef GATE_NETLIST
RESIDUAL_DIR := $(TARGETS_BUILD)/gate/$(basename $(notdir $(GATE_NETLIST)))
else
RESIDUAL_DIR := $(TARGETS_BUILD)/rtl
endif
RESIDUAL_TRACE := $(RESIDUAL_DIR)/workload.vcd

$(TARGETS_BUILD)/rtl/Vresidual_trace_top: $(RTL) $(TB_FILES) $(SIM_MODELS) $(RESIDUAL_TOP)
	mkdir -p $(@D)
	verilator $(RESIDUAL_FLAGS) -Mdir $(@D) $(SIM_MODELS) $(RTL) $(TB_FILES) $(RESIDUAL_TOP) \
	  > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

# GATE-LEVEL TRACE
# Cell models come from the functions in the kit's Liberty files. The clock
# gates have no function there, so they come from tb/models/kit_cells.v, and
# every cell modelled in that file is left out here.
RESIDUAL_CELLS := $(TARGETS_BUILD)/gate/cells.v
RESIDUAL_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)

$(RESIDUAL_CELLS): tb/models/kit_cells.v
	mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(RESIDUAL_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  delete $$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/models/kit_cells.v | tr '\n' ' '); \
	  write_verilog -noattr $@"

ifdef GATE_NETLIST
# Verilator refuses an instance that shares its name with a net, as the
# scan-enable buffers of the placed netlist do, so every kit cell instance
# takes a suffix. Macro instances keep their names for the probes.
$(RESIDUAL_DIR)/netlist.v: $(GATE_NETLIST)
	mkdir -p $(@D)
	sed -E 's/^( [A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ )([^ ]+) /\1\2_cell /' $< > $@

$(RESIDUAL_DIR)/Vresidual_trace_top: $(RESIDUAL_CELLS) $(RESIDUAL_DIR)/netlist.v $(TB_FILES) $(SIM_MODELS) $(RESIDUAL_TOP)
	verilator $(RESIDUAL_FLAGS) -DRESIDUAL_NETLIST -Mdir $(@D) $(RESIDUAL_CELLS) $(SIM_MODELS) $(@D)/netlist.v \
	  $(TB_FILES) $(RESIDUAL_TOP) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)
endif

# A trace is kept only from a passing bench run.
$(RESIDUAL_TRACE): $(RESIDUAL_DIR)/Vresidual_trace_top
	rm -f $@ $@.part
	timeout 1800 $< $(RESIDUAL_ARGS) +residual_trace=$@.part > $(@D)/workload.log 2>&1; \
	if [ "$$(tail -n 1 $(@D)/workload.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(@D)/workload.log; then \
	  mv $@.part $@; \
	else tail -5 $(@D)/workload.log; exit 1; fi

# RESIDUAL LOOP LATENCY
residual-latency: $(RESIDUAL_TRACE)
	$(PYTHON) scripts/residual_latency.py $(RESIDUAL_TRACE)

residual-latency-fault: $(RESIDUAL_TRACE)
	$(PYTHON) scripts/residual_latency.py $(RESIDUAL_TRACE) --make-fault $(RESIDUAL_DIR)/workload_late.vcd
	$(PYTHON) scripts/residual_latency.py $(RESIDUAL_DIR)/workload_late.vcd; test $$? -eq 1

# LAYOUT REPORTS ON THE SIGN-OFF RUN
# They read the extraction and layout of signoff-full. Neither judges a limit:
# clock slew at the registers is signoff's, and these figures go to runs/.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
REPORTS_BUILD := $(BUILD)/reports

.PHONY: clock-slew estimate-correlation hold-buffers

clock-slew:
	mkdir -p $(REPORTS_BUILD)
	for corner in SS TT FF; do \
	  MAD_SLEW_SIGNOFF=$(abspath $(SIGNOFF_OUT)) MAD_SLEW_CORNER=$$corner \
	    openroad -no_init -exit -threads $(THREADS) scripts/clock_slew.tcl > $(REPORTS_BUILD)/clock_slew_$$corner.log 2>&1 \
	    || { tail -5 $(REPORTS_BUILD)/clock_slew_$$corner.log; exit 1; }; \
	  grep '^SLEW' $(REPORTS_BUILD)/clock_slew_$$corner.log; \
	done

estimate-correlation:
	mkdir -p $(REPORTS_BUILD)
	FLOW_HOME=$(FLOW_HOME) MAD_CORR_ODB=$(abspath $(SIGNOFF_OUT))/layout/final.odb MAD_CORR_SIGNOFF=$(abspath $(SIGNOFF_OUT)) \
	  openroad -no_init -exit -threads $(THREADS) scripts/estimate_correlation.tcl > $(REPORTS_BUILD)/estimate_correlation.log 2>&1 \
	  || { tail -5 $(REPORTS_BUILD)/estimate_correlation.log; exit 1; }
	grep '^CORR' $(REPORTS_BUILD)/estimate_correlation.log

# Hold buffers left at sign-off, and those on paths within 50 ps of setup at SS
hold-buffers:
	mkdir -p $(REPORTS_BUILD)
	HOLD_ODB=$(abspath $(FINAL_ODB)) HOLD_SDC=$(abspath $(FINAL_DIR))/6_final.sdc \
	  HOLD_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef HOLD_LIBS='$(VIEWS_SLOW_LIBS)' \
	  openroad -no_init -exit -threads $(THREADS) scripts/hold_buffers.tcl > $(REPORTS_BUILD)/hold_buffers.log 2>&1 \
	  || { tail -5 $(REPORTS_BUILD)/hold_buffers.log; exit 1; }
	grep 'FLW-0970' $(REPORTS_BUILD)/hold_buffers.log
