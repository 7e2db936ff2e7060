# One round of the router's check of the ECO's routes (flow/eco_drc.tcl), in
# a session of its own on the ECO's result, started by flow/eco_check.tcl. The round reads the nets that the
# last round (or the ECO, round 0) routed from 5_4_eco_nets_N.txt, runs the
# checker over them, and routes the nets at each confirmed marker again, with
# every other net held. It writes 5_route.odb again only when it routed, and
# lists what it routed in 5_4_eco_nets_N+1.txt for the next round. The last of
# the MAD_ECO_DRC_ROUNDS rounds only checks.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MAD_FLOW)/mad.tcl
source $::env(MAD_FLOW)/eco_drc.tcl
proc mad_eco_check_list {round names} {
  set file [open $::env(OBJECTS_DIR)/5_4_eco_nets_$round.txt w]
  foreach name $names {
    puts $file $name
  }
  close $file
}

# A proc, so that a round with nothing to route can return
proc mad_eco_check_round {} {
  set start [clock seconds]
  read_db $::env(RESULTS_DIR)/5_route.odb

  set round -1
  foreach path [glob -nocomplain $::env(OBJECTS_DIR)/5_4_eco_nets_*.txt] {
    if {[regexp {5_4_eco_nets_(\d+)\.txt$} $path -> number]} {
      set round [expr {max($round, $number)}]
    }
  }
  if {$round < 0} {
    error "ECO check: no list of routed nets from the ECO (5_4_eco_nets_0.txt)"
  }
  set file [open $::env(OBJECTS_DIR)/5_4_eco_nets_$round.txt]
  set names [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  set next [expr {$round + 1}]

  if {[llength $names] == 0} {
    utl::info FLW 979 "ECO check $next: no nets routed in round $round, nothing to check."
    mad_eco_check_list $next {}
    return
  }
  set markers [mad_eco_drc_check $names $round]
  if {[llength $markers] == 0} {
    utl::info FLW 974 "ECO check $next: no confirmed marker on the [llength $names] nets of round $round."
    mad_eco_check_list $next {}
    return
  }
  if {$next > $::env(MAD_ECO_DRC_ROUNDS)} {
    utl::warn FLW 976 "ECO check: [llength $markers] confirmed markers remain after $round rounds; sign-off's routing check judges them."
    mad_eco_check_list $next {}
    return
  }

  set ::clock_nets [mad_eco_clock_nets]
  set fix {}
  foreach marker $markers {
    lappend fix {*}[dict get $marker nets]
  }
  set rerouted [mad_eco_drc_reroute [lsort -unique $fix] [mad_eco_route_args] $next]
  if {[llength $rerouted] == 0} {
    utl::warn FLW 975 "ECO check $next: no signal net at the [llength $markers] markers can be routed again."
    mad_eco_check_list $next {}
    return
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_check_${next}_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  mad_eco_check_list $next $rerouted
  utl::info FLW 974 "ECO check $next: [llength $markers] markers, [llength $rerouted] nets routed again, [expr {[clock seconds] - $start}] s."
}
mad_eco_check_round
