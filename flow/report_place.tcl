source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MAD_FLOW)/mad.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set summary [open $reports/place_summary.txt w]

# SETUP, func at SS
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup_slow.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -digits 1
foreach corner {slow fast} {
  set slack [worst_slack -corner $corner -max]
  set total [total_negative_slack -corner $corner -max]
  puts $summary [format "setup %s: worst %.1f ps, total negative %.1f ps" $corner $slack $total]
}
foreach group {core_clk reg_clk} {
  set path [lindex [find_timing_paths -corner slow -path_delay max -group_path_count 1 -to [get_clocks $group]] 0]
  if {$path ne ""} {
    puts $summary [format "worst to %s: %.1f ps at %s" $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# AREA
lassign [mad_core_box] cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[mad_um [$master getWidth]] * [mad_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[mad_is_logic $master]} {
      incr cells
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
      }
    }
  }
}
puts $summary [format "core %.0f um2, cells %d (%.0f um2 with taps), memories %.0f um2, utilization %.1f%%" \
  $core_area $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "flavours: LVT [dict get $flavours L], RVT [dict get $flavours R], SLVT [dict get $flavours SL]"

# CONGESTION
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose
if {[file exists $reports/place_congestion.rpt]} {
  puts $summary "global route: congestion in [exec wc -l < $reports/place_congestion.rpt] report lines, see place_congestion.rpt"
} else {
  puts $summary "global route: no congested area reported"
}
close $summary

# PICTURE
source $::env(MAD_FLOW)/picture.tcl
mad_save_picture $reports/place.png 1000
puts [exec cat $reports/place_summary.txt]
