source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MAD_FLOW)/mad.tcl

# DESIGN
# The route stage's SDC is left out: its input delays carry reference pins,
# and the committed SDC is read below in func
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [mad_block]

# PARASITICS
# One rule file serves both corners
set spef $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
set ::clock_tree_built 1
source $::env(MAD_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc mad_swap_timing {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 970 [format "ECO swap %s: setup %.1f ps, hold %.1f ps, %d slew violations." \
    $label $setup $hold [sta::max_slew_violation_count]]
  return [list $setup $hold]
}

# Pins whose slew passes the limit less the margin, from the timer's own report
proc mad_swap_slew_pins {} {
  with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
  set pins {}
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [lindex $line end] eq "(VIOLATED)"} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

lassign [mad_swap_timing before] setup_before hold_before

# SLEW
# Liberty allows 320 ps. Sign-off reads the extraction that this stage makes,
# so the drivers of every pin over the limit less MAD_ECO_SLEW_MARGIN percent
# take their SLVT twin, which has the same outline and pins: no wire changes.
set limit [expr {320.0 * (1.0 - $::env(MAD_ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
set drivers [dict create]
foreach name [mad_swap_slew_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 971 "ECO swap: pin $name of the slew report not found."
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set drivers [get_full_name [$driver instance]] [$driver instance]
  }
}
utl::info FLW 972 [format "ECO swap: %d drivers of pins over %.0f ps." [dict size $drivers] $limit]

set swapped 0
dict for {name cell} $drivers {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    utl::warn FLW 973 "ECO swap: $name is [$master getName], which has no faster twin."
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    utl::warn FLW 973 "ECO swap: $name has no SLVT twin of its outline."
    continue
  }
  replace_cell $cell ${stem}SL
  utl::info FLW 974 "ECO swap: $name [$master getName] -> ${stem}SL."
  incr swapped
}

# The Liberty limit again for the figures below
set_max_transition 320 [current_design]
lassign [mad_swap_timing after] setup_after hold_after
if {$setup_after < min($setup_before, 0.0) - 0.05 || $hold_after < min($hold_before, 0.0) - 0.05} {
  utl::error FLW 975 "ECO swap: timing fell below zero and below its value before the swaps."
}
if {[sta::max_slew_violation_count] > 0} {
  utl::warn FLW 976 "ECO swap: slew violations remain after $swapped swaps."
}

# The extraction stays in this session's database (45 MB more), and a GDS
# streamed from a database written here lacked eight M2 shapes of it at
# sign-off, so the swaps are written out and made on the routed database by
# eco_apply.tcl
set fh [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
dict for {name cell} $drivers {
  puts $fh [list $name [[[sta::sta_to_db_inst $cell] getMaster] getName]]
}
close $fh
