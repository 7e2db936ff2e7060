# The router's check of the ECO's routes (flow/eco_drc.tcl). Each round runs
# flow/eco_check_round.tcl in a session of its own, since a second detailed
# route in one session left a net that it routed again with no wires (run
# 16). Rounds go on until one routes nothing, with at most MAD_ECO_DRC_ROUNDS
# rounds that route and one more that only checks. Each round's log is
# 5_4_eco_check_round_N.log, and its FLW lines are repeated here.

# Last list of routed nets: {round count}, or round -1 when there is none
proc mad_eco_check_last {} {
  set round -1
  foreach path [glob -nocomplain $::env(OBJECTS_DIR)/5_4_eco_nets_*.txt] {
    if {[regexp {5_4_eco_nets_(\d+)\.txt$} $path -> number]} {
      set round [expr {max($round, $number)}]
    }
  }
  if {$round < 0} {
    return {-1 0}
  }
  set file [open $::env(OBJECTS_DIR)/5_4_eco_nets_$round.txt]
  set count [llength [lsearch -all -inline -not -exact [split [read $file] \n] ""]]
  close $file
  return [list $round $count]
}

set last [expr {$::env(MAD_ECO_DRC_ROUNDS) + 1}]
while 1 {
  lassign [mad_eco_check_last] round count
  if {$round < 0} {
    error "ECO check: no list of routed nets from the ECO (5_4_eco_nets_0.txt)"
  }
  if {($round > 0 && $count == 0) || $round >= $last} break
  set next [expr {$round + 1}]
  set log $::env(LOG_DIR)/5_4_eco_check_round_$next.log
  set failed [catch {exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) \
    $::env(MAD_FLOW)/eco_check_round.tcl > $log 2>@1} message]
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[string match {*FLW-09[67]*} $line]} {
      puts $line
    }
  }
  close $file
  if {$failed} {
    error "ECO check: round $next failed ($log): [lindex [split $message \n] 0]"
  }
  if {[lindex [mad_eco_check_last] 0] != $next} {
    error "ECO check: round $next wrote no list of routed nets"
  }
}
utl::info FLW 970 "ECO check: [lindex [mad_eco_check_last] 0] rounds."
