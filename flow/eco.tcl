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

# HOLD BUFFERS ON SETUP PATHS
# The repair after the tree times hold on placement estimates, which can
# leave hold buffers on a path that then misses setup and needs none of them
# for hold. A buffer goes when the hold slack through it, less its own delay,
# keeps MAD_ECO_HOLD_KEEP.
set setup_paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::env(MAD_ECO_SETUP_MARGIN)] {
  set buffers {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[string match hold* [file tail $name]] && [string match BUF* [get_property [$pin instance] ref_name]]
        && [get_property $pin direction] eq "output"} {
      set buffers [linsert $buffers 0 $name]
    }
  }
  lappend setup_paths [list [get_full_name [$path_end pin]] $buffers]
}
utl::info FLW 944 "ECO: [llength $setup_paths] endpoints within $::env(MAD_ECO_SETUP_MARGIN) ps of setup."

set removed 0
foreach setup_path $setup_paths {
  lassign $setup_path endpoint buffers
  foreach name $buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set out_pin [get_pins -of_objects [get_cells $name] -filter direction==output]
    set in_pin [get_pins -of_objects [get_cells $name] -filter direction==input]
    set through [get_property $out_pin slack_min]
    set delay_rise [expr {[get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise]}]
    set delay_fall [expr {[get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall]}]
    set delay [expr {max($delay_rise, $delay_fall)}]
    if {$through - $delay < $::env(MAD_ECO_HOLD_KEEP)} continue

    # remove_buffers with an empty list strips every buffer, the clock tree too
    set cell [get_cells $name]
    if {[llength $cell] != 1} {
      error "ECO: $name is not one instance"
    }
    mad_eco_touch $inst
    remove_buffers $cell
    incr removed
    utl::info FLW 945 [format "ECO: %s out (hold through it %.1f ps, delay %.1f ps) on the path to %s." \
                         $name $through $delay $endpoint]
  }
}
utl::info FLW 946 "ECO: $removed hold buffers taken out of setup paths."

# PORT BUFFERS
# The scan ports are stitched after the flow buffers the ports, so a chain
# end can meet the port directly. Tied outputs keep their tie cell.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set logic 0
  set tied 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      set tied 1
    } elseif {![regexp {^(BUF|HB)} [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic || $tied} continue
  set port [$bterm getName]
  foreach iterm [$net getITerms] {
    mad_eco_touch [$iterm getInst]
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name eco_port_[regsub -all {[][]} $port _]
  incr port_buffers
  utl::info FLW 947 "ECO: buffer on port $port."
}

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
