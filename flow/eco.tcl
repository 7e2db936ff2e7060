source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MAD_FLOW)/mad.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [mad_block]
set_propagated_clock [all_clocks]

# PARASITICS
# One rule file serves both corners, so the same SPEF is read for each
proc mad_eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc mad_eco_slack {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  utl::info FLW 940 [format "ECO %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps." $label $setup $hold $tns]
  return [list $setup $hold]
}

mad_eco_extract 5_4_eco_before
lassign [mad_eco_slack "before"] setup hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {$setup >= 0 && $hold >= 0} {
  utl::info FLW 941 "ECO: nothing to mend."
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# PLACEMENT BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers

# A routed database loads without global routes, and the incremental router
# then builds broken trees from it for the resizer (RSZ-0074), so every net
# is routed globally first
global_route -allow_congestion -congestion_iterations 30
global_route -start_incremental
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_gate_cloning -verbose
mad_fence_buffers 0
detailed_placement
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  error "the ECO legalisation left placement violations: $violations"
}
mad_check_clamps

# WIRES OF CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that the
# detailed router connects it afresh
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 942 "ECO: $changed_cells cells new, resized or moved; [dict size $touched] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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

mad_eco_extract 5_4_eco_after
mad_eco_slack "after"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
