VIEWS_READ_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_READ_THREADS ?= 2
VIEWS_READ_DIR = $(VIEWS_DIR)/read
VIEWS_READ_TCL = $(VIEWS_ROOT)/flow/views_read.tcl $(VIEWS_READ_MK)
VIEWS_READ_SIGNOFF = $(VIEWS_ROOT)/build/signoff/full

# The mode views that views.mk writes, nuthatch_mad.sdc being func; without
# a list there, the ones that exist
VIEWS_READ_SDCS = $(if $(VIEWS_MODE_SDCS),$(VIEWS_DIR)/nuthatch_mad.sdc $(VIEWS_MODE_SDCS),\
  $(wildcard $(VIEWS_DIR)/nuthatch_mad.sdc $(VIEWS_DIR)/nuthatch_mad_msg_off.sdc $(VIEWS_DIR)/nuthatch_mad_scan_shift.sdc))
views_read_mode = $(if $(filter nuthatch_mad.sdc,$(notdir $(1))),func,$(patsubst nuthatch_mad_%.sdc,%,$(notdir $(1))))

VIEWS_READ_ENV = MAD_READ_WORK=$(VIEWS_READ_DIR) MAD_VIEWS_DIR=$(VIEWS_DIR) MAD_READ_ODB=$(abspath $(VIEWS_ODB)) \
  MAD_READ_SIGNOFF=$(VIEWS_READ_SIGNOFF)
VIEWS_READ_LIBS_slow = MAD_READ_LIBS='$(VIEWS_SLOW_LIBS)'
VIEWS_READ_LIBS_fast = MAD_READ_LIBS='$(VIEWS_FAST_LIBS)'
VIEWS_READ_OPENROAD = openroad -exit -no_init -no_splash -threads $(VIEWS_READ_THREADS)
VIEWS_READ_STA = sta -no_init -no_splash -threads $(VIEWS_READ_THREADS) -exit

# One session, its log and time under VIEWS_READ_DIR; a session that fails
# shows the end of its log
define views_read_session
cd $(VIEWS_READ_DIR) && $(VIEWS_READ_ENV) $(2) /usr/bin/time -f '%e s, %M kB' -o $(1).time $(3) > $(1).log 2>&1 \
  || (grep -E "^(VIEWS READ|UPF|Slack|Model|Block|SPEF|Error)" $(1).log | tail -25; exit 1)
@cd $(VIEWS_READ_DIR) && grep -E "^(VIEWS READ:|UPF CHECK:)" $(1).log | head -20; \
  grep -E "^(VIEWS READ (PASS|FAIL)|UPF CHECK (PASS|FAIL)|UPF:|Slack|Model|Block|SPEF)" $(1).log; echo "$(1): $$(tail -1 $(1).time)"
endef

.PHONY: views-read views-read-liberty views-read-netlist views-read-upf views-read-fault \
  $(foreach corner,$(VIEWS_CORNERS),views-read-model-$(corner))

views-read: views-read-liberty views-read-netlist views-read-upf

$(VIEWS_READ_DIR):
	mkdir -p $@

# LIBERTY
# The block is timed in openroad from the database, the model in sta around
# a wrapper, each corner in sessions of its own
$(VIEWS_READ_DIR)/block_%.txt: $(VIEWS_ODB) $(VIEWS_DIR)/nuthatch_mad_%.spef $(VIEWS_ROOT)/constraints/views.sdc \
    $(VIEWS_MODE_SDC) $(VIEWS_READ_TCL) | $(VIEWS_READ_DIR)
	rm -f $@
	$(call views_read_session,block_$*,MAD_READ=block MAD_READ_CORNER=$* MAD_READ_SDC=$(VIEWS_ROOT)/constraints/views.sdc \
	  $(VIEWS_READ_LIBS_$*),$(VIEWS_READ_OPENROAD) $(VIEWS_ROOT)/flow/views_read.tcl)

# One target a corner for the model, and one a mode and corner for the
# netlist, so that every session stands in make on its own
define views_read_model_rule
views-read-model-$(1): $(VIEWS_READ_DIR)/block_$(1).txt $(VIEWS_DIR)/nuthatch_mad_$(1).lib $(VIEWS_DIR)/nuthatch_mad_$(1)_min.lib
	$$(call views_read_session,model_$(1),MAD_READ=model MAD_READ_CORNER=$(1) MAD_READ_MODEL=$(VIEWS_DIR)/nuthatch_mad_$(1).lib \
	  MAD_READ_MODEL_MIN=$(VIEWS_DIR)/nuthatch_mad_$(1)_min.lib MAD_READ_SDC=$(VIEWS_ROOT)/constraints/views.sdc,$(VIEWS_READ_STA) \
	  $(VIEWS_ROOT)/flow/views_read.tcl)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_read_model_rule,$(corner))))

views-read-liberty: $(foreach corner,$(VIEWS_CORNERS),views-read-model-$(corner))

# NETLIST, PARASITICS AND CONSTRAINTS
# The block's own mode file on the same netlist gives the endpoints that
# OpenSTA leaves unconstrained, which the view must match
define views_read_mode_rule
$(VIEWS_READ_DIR)/reference_$(2)_$(3).txt: $(VIEWS_DIR)/nuthatch_mad.v $(VIEWS_DIR)/nuthatch_mad_$(3).spef \
    $(VIEWS_ROOT)/constraints/$(2).sdc $(VIEWS_MODE_SDC) $(VIEWS_READ_TCL) | $(VIEWS_READ_DIR)
	rm -f $$@
	$$(call views_read_session,reference_$(2)_$(3),MAD_READ=netlist MAD_READ_CORNER=$(3) MAD_READ_MODE=$(2) \
	  MAD_READ_SDC=$(VIEWS_ROOT)/constraints/$(2).sdc MAD_READ_REFERENCE_OUT=$$@.part $$(VIEWS_READ_LIBS_$(3)),$(VIEWS_READ_STA) \
	  $(VIEWS_ROOT)/flow/views_read.tcl)
	mv $$@.part $$@

views-read-mode-$(2)-$(3): $(VIEWS_DIR)/nuthatch_mad.v $(VIEWS_DIR)/nuthatch_mad_$(3).spef $(1) $(VIEWS_READ_TCL) \
    $(VIEWS_READ_DIR)/reference_$(2)_$(3).txt | $(VIEWS_READ_DIR)
	$$(call views_read_session,netlist_$(2)_$(3),MAD_READ=netlist MAD_READ_CORNER=$(3) MAD_READ_MODE=$(2) \
	  MAD_READ_SDC=$(1) MAD_READ_REFERENCE=$(VIEWS_READ_DIR)/reference_$(2)_$(3).txt $$(VIEWS_READ_LIBS_$(3)),$(VIEWS_READ_STA) \
	  $(VIEWS_ROOT)/flow/views_read.tcl)
endef
$(foreach sdc,$(VIEWS_READ_SDCS),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_read_mode_rule,$(sdc),$(call views_read_mode,$(sdc)),$(corner)))))

views-read-netlist: $(foreach sdc,$(VIEWS_READ_SDCS),$(foreach corner,$(VIEWS_CORNERS),\
    views-read-mode-$(call views_read_mode,$(sdc))-$(corner)))
	@test -n "$(VIEWS_READ_SDCS)" || (echo "views-read: no SDC view in $(VIEWS_DIR)"; exit 1)
	@echo "views-read: modes $(foreach sdc,$(VIEWS_READ_SDCS),$(call views_read_mode,$(sdc))) read at $(VIEWS_CORNERS)"

# POWER INTENT
views-read-upf: $(VIEWS_DIR)/nuthatch_mad.upf $(VIEWS_ODB) $(VIEWS_ROOT)/scripts/check_upf.tcl | $(VIEWS_READ_DIR)
	$(call views_read_session,upf,UPF_FILE=$(VIEWS_DIR)/nuthatch_mad.upf UPF_ODB=$(abspath $(VIEWS_ODB)) \
	  UPF_LIBS='$(VIEWS_SLOW_LIBS)',$(VIEWS_READ_OPENROAD) $(VIEWS_ROOT)/scripts/check_upf.tcl)

# FAULTS
# Each bad view must fail its read-back for its own reason: the slow model
# with the setup of m_axis_tready raised by 50 ps, the early slow model with
# the clock-to-output delay of s_axis_tready raised by 50 ps, the func SDC
# with core_clk renamed, the scan_shift SDC without its case analysis on
# scan_en, the netlist without one inverter, and the UPF with clamp value 1,
# with scan_en as isolation signal, without its list of the flow's cells in
# the fence, or with the pin as the one isolation signal of every clamp
# (tests/faults/upf_pin_isolation.upf)
VIEWS_READ_FAULT_DIR = $(VIEWS_READ_DIR)/fault

# Expects exit 1 and a line that names the fault
define views_read_expect
@if grep -q "^$(2)" $(VIEWS_READ_DIR)/$(1).log && ! grep -Eq "PASS" $(VIEWS_READ_DIR)/$(1).log \
    && grep -Eq "$(3)" $(VIEWS_READ_DIR)/$(1).log; then \
  grep -E "$(3)" $(VIEWS_READ_DIR)/$(1).log | head -3; echo "fault $(1): failed as it should"; \
else echo "fault $(1): NOT caught"; exit 1; fi
endef

views-read-fault: $(VIEWS_READ_DIR)/block_slow.txt $(VIEWS_ROOT)/tests/faults/upf_pin_isolation.upf $(VIEWS_DIR)/nuthatch_mad_slow.lib $(VIEWS_DIR)/nuthatch_mad_slow_min.lib \
    $(VIEWS_DIR)/nuthatch_mad.sdc $(VIEWS_DIR)/nuthatch_mad_scan_shift.sdc \
    $(VIEWS_READ_DIR)/reference_func_slow.txt $(VIEWS_READ_DIR)/reference_scan_shift_slow.txt \
    $(VIEWS_DIR)/nuthatch_mad.v $(VIEWS_DIR)/nuthatch_mad_slow.spef $(VIEWS_DIR)/nuthatch_mad.upf $(VIEWS_ODB) \
    $(VIEWS_READ_TCL) $(VIEWS_ROOT)/scripts/check_upf.tcl | $(VIEWS_READ_DIR)
	rm -rf $(VIEWS_READ_FAULT_DIR) && mkdir -p $(VIEWS_READ_FAULT_DIR)
	awk '/^    pin\("m_axis_tready"\)/ { port = 1 } port && /^    pin\(/ && !/m_axis_tready/ { port = 0 } \
	  port && /timing_type : setup_rising;/ { setup = 1 } port && setup && /values\("/ { \
	    match($$0, /"[-0-9.]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	    sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value + 50) "\""); raised++ } \
	  port && setup && /^      }$$/ { setup = 0 } { print } END { if (raised != 2) exit 1 }' \
	  $(VIEWS_DIR)/nuthatch_mad_slow.lib > $(VIEWS_READ_FAULT_DIR)/nuthatch_mad_slow.lib
	-$(call views_read_session,fault_liberty,MAD_READ=model MAD_READ_CORNER=slow \
	  MAD_READ_MODEL=$(VIEWS_READ_FAULT_DIR)/nuthatch_mad_slow.lib MAD_READ_MODEL_MIN=$(VIEWS_DIR)/nuthatch_mad_slow_min.lib \
	  MAD_READ_SDC=$(VIEWS_ROOT)/constraints/views.sdc,$(VIEWS_READ_STA) $(VIEWS_ROOT)/flow/views_read.tcl)
	$(call views_read_expect,fault_liberty,VIEWS READ FAIL,port m_axis_tready setup_(rise|fall): .*off by -50\.0)
	awk '/^    pin\("s_axis_tready"\)/ { port = 1 } port && /^    pin\(/ && !/s_axis_tready/ { port = 0 } \
	  port && /^ *cell_(rise|fall)\(/ { table = 1 } port && table && /values\("/ { \
	    match($$0, /"[-0-9.,]+"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); text = ""; \
	    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + 50); \
	    $$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1); table = 0; raised++ } \
	  { print } END { if (raised != 2) exit 1 }' \
	  $(VIEWS_DIR)/nuthatch_mad_slow_min.lib > $(VIEWS_READ_FAULT_DIR)/nuthatch_mad_slow_min.lib
	-$(call views_read_session,fault_liberty_min,MAD_READ=model MAD_READ_CORNER=slow \
	  MAD_READ_MODEL=$(VIEWS_DIR)/nuthatch_mad_slow.lib MAD_READ_MODEL_MIN=$(VIEWS_READ_FAULT_DIR)/nuthatch_mad_slow_min.lib \
	  MAD_READ_SDC=$(VIEWS_ROOT)/constraints/views.sdc,$(VIEWS_READ_STA) $(VIEWS_ROOT)/flow/views_read.tcl)
	$(call views_read_expect,fault_liberty_min,VIEWS READ FAIL,port s_axis_tready hold_(rise|fall): .*off by 50\.0)
	sed '0,/create_clock -name core_clk /s//create_clock -name core_clk_renamed /' $(VIEWS_DIR)/nuthatch_mad.sdc \
	  > $(VIEWS_READ_FAULT_DIR)/nuthatch_mad.sdc
	-$(call views_read_session,fault_sdc,MAD_READ=netlist MAD_READ_CORNER=slow MAD_READ_MODE=func \
	  MAD_READ_SDC=$(VIEWS_READ_FAULT_DIR)/nuthatch_mad.sdc MAD_READ_REFERENCE=$(VIEWS_READ_DIR)/reference_func_slow.txt \
	  $(VIEWS_READ_LIBS_slow),$(VIEWS_READ_STA) $(VIEWS_ROOT)/flow/views_read.tcl)
	$(call views_read_expect,fault_sdc,VIEWS READ FAIL,func SDC: STA-[0-9]+ clock 'core_clk' not found)
	sed '/^set_case_analysis 1 .*scan_en/d' $(VIEWS_DIR)/nuthatch_mad_scan_shift.sdc > $(VIEWS_READ_FAULT_DIR)/nuthatch_mad_scan_shift.sdc
	! cmp -s $(VIEWS_DIR)/nuthatch_mad_scan_shift.sdc $(VIEWS_READ_FAULT_DIR)/nuthatch_mad_scan_shift.sdc
	-$(call views_read_session,fault_scan_case,MAD_READ=netlist MAD_READ_CORNER=slow MAD_READ_MODE=scan_shift \
	  MAD_READ_SDC=$(VIEWS_READ_FAULT_DIR)/nuthatch_mad_scan_shift.sdc MAD_READ_REFERENCE=$(VIEWS_READ_DIR)/reference_scan_shift_slow.txt \
	  $(VIEWS_READ_LIBS_slow),$(VIEWS_READ_STA) $(VIEWS_ROOT)/flow/views_read.tcl)
	$(call views_read_expect,fault_scan_case,VIEWS READ FAIL,scan_shift at slow: [0-9]+ endpoints unconstrained by the view alone, [1-9][0-9]* by the block's own SDC alone)
	awk '!done && /^ INVx1_ASAP7_75t_R / { skip = 1 } skip { if (/\);$$/) { skip = 0; done = 1 } next } { print }' \
	  $(VIEWS_DIR)/nuthatch_mad.v > $(VIEWS_READ_FAULT_DIR)/nuthatch_mad.v
	ln -sf $(VIEWS_DIR)/nuthatch_mad_slow.spef $(VIEWS_READ_FAULT_DIR)/nuthatch_mad_slow.spef
	-$(call views_read_session,fault_netlist,MAD_READ=netlist MAD_READ_CORNER=slow MAD_READ_MODE=func \
	  MAD_VIEWS_DIR=$(VIEWS_READ_FAULT_DIR) MAD_READ_SDC=$(VIEWS_DIR)/nuthatch_mad.sdc \
	  MAD_READ_REFERENCE=$(VIEWS_READ_DIR)/reference_func_slow.txt $(VIEWS_READ_LIBS_slow),$(VIEWS_READ_STA) \
	  $(VIEWS_ROOT)/flow/views_read.tcl)
	$(call views_read_expect,fault_netlist,VIEWS READ FAIL,read_spef .*: [0-9]+ warnings)
	sed 's/-clamp_value 0/-clamp_value 1/' $(VIEWS_DIR)/nuthatch_mad.upf > $(VIEWS_READ_FAULT_DIR)/clamp_one.upf
	sed 's/-isolation_signal pwr_iso_en/-isolation_signal scan_en/' $(VIEWS_DIR)/nuthatch_mad.upf > $(VIEWS_READ_FAULT_DIR)/other_signal.upf
	-$(call views_read_session,fault_upf_clamp,UPF_FILE=$(VIEWS_READ_FAULT_DIR)/clamp_one.upf UPF_ODB=$(abspath $(VIEWS_ODB)) \
	  UPF_LIBS='$(VIEWS_SLOW_LIBS)',$(VIEWS_READ_OPENROAD) $(VIEWS_ROOT)/scripts/check_upf.tcl)
	$(call views_read_expect,fault_upf_clamp,UPF CHECK FAIL,set_isolation has -clamp_value 1, not 0)
	-$(call views_read_session,fault_upf_signal,UPF_FILE=$(VIEWS_READ_FAULT_DIR)/other_signal.upf UPF_ODB=$(abspath $(VIEWS_ODB)) \
	  UPF_LIBS='$(VIEWS_SLOW_LIBS)',$(VIEWS_READ_OPENROAD) $(VIEWS_ROOT)/scripts/check_upf.tcl)
	$(call views_read_expect,fault_upf_signal,UPF CHECK FAIL,set_isolation has -isolation_signal scan_en, not pwr_iso_en)
	sed '/^# FLOW CELLS IN THE FENCE/,$$d' $(VIEWS_DIR)/nuthatch_mad.upf > $(VIEWS_READ_FAULT_DIR)/unlisted.upf
	! cmp -s $(VIEWS_DIR)/nuthatch_mad.upf $(VIEWS_READ_FAULT_DIR)/unlisted.upf
	-$(call views_read_session,fault_upf_unlisted,UPF_FILE=$(VIEWS_READ_FAULT_DIR)/unlisted.upf UPF_ODB=$(abspath $(VIEWS_ODB)) \
	  UPF_LIBS='$(VIEWS_SLOW_LIBS)',$(VIEWS_READ_OPENROAD) $(VIEWS_ROOT)/scripts/check_upf.tcl)
	$(call views_read_expect,fault_upf_unlisted,UPF CHECK FAIL,fence members of .* are in PD_AON)
	-$(call views_read_session,fault_upf_pin,UPF_FILE=$(VIEWS_ROOT)/tests/faults/upf_pin_isolation.upf UPF_ODB=$(abspath $(VIEWS_ODB)) \
	  UPF_LIBS='$(VIEWS_SLOW_LIBS)',$(VIEWS_READ_OPENROAD) $(VIEWS_ROOT)/scripts/check_upf.tcl)
	$(call views_read_expect,fault_upf_pin,UPF CHECK FAIL,enables of [0-9]+ clamps do not follow their strategy: iso_u_iso on pwr_iso_en from register)
