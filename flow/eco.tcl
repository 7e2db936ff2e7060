source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MAD_FLOW)/mad.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [mad_block]
set_propagated_clock [all_clocks]

# PARASITICS
# Placement estimates serve the nets that the ECO changes, and the extraction
# every other net. One rule file serves both corners.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc mad_eco_slack {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  utl::info FLW 940 [format "ECO %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps." $label $setup $hold $tns]
}

mad_eco_slack before
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# PLACEMENT BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers

# HOLD BUFFERS AND PORT BUFFERS
mad_trim_hold_buffers $::env(MAD_ECO_SETUP_MARGIN) $::env(MAD_ECO_HOLD_KEEP)
mad_buffer_ports

# REPAIR
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_gate_cloning -verbose
mad_fence_buffers 0
detailed_placement
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  error "the ECO legalisation left placement violations: $violations"
}
mad_check_clamps
mad_eco_slack after

# WIRES
# A global route outside incremental mode sees none of the wires that stay,
# so it led the changed nets through full gcells, and the detailed router
# then met hundreds of thousands of violations. Every signal wire goes
# instead, and both routers start again from the placement.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr changed_cells
}
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 942 "ECO: $changed_cells cells new, resized or moved; wires of $wires nets destroyed."

# ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$route_args
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
mad_connect_supplies

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
