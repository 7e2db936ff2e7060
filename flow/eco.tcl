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
set touched [dict create]
proc mad_eco_touch {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] 1
    }
  }
}

remove_fillers

# HOLD BUFFERS AND PORT BUFFERS
mad_trim_hold_buffers $::env(MAD_ECO_SETUP_MARGIN) $::env(MAD_ECO_HOLD_KEEP) mad_eco_touch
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

# WIRES OF CHANGED NETS
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr changed_cells
  mad_eco_touch $inst
}
set wires 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 942 "ECO: $changed_cells cells new, resized or moved; $wires nets to route again."

# GLOBAL ROUTE
# In incremental mode the guides loaded with a routed database do not reach
# the pins of a changed net (GRT-0703). Outside it the router takes only the
# nets without wires, and the detailed router keeps the wires that are left.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
mad_connect_supplies

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
