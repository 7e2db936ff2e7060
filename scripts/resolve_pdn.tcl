# Writes the add_pdn_stripe and add_pdn_connect calls of a grid script with
# every value resolved, one strap pair a line where a count is given, in the
# form that grid_model.py reads. The script runs on the placed database, which
# is not written back.
read_db $::env(GRID_ODB)
set log [open $::env(GRID_RESOLVED) w]
puts $log "proc mad_grid \{"

rename add_pdn_stripe flow_add_pdn_stripe
rename add_pdn_connect flow_add_pdn_connect
proc add_pdn_stripe {args} {
  set index [lsearch $args -number_of_straps]
  if {$index < 0} {
    puts $::log "add_pdn_stripe $args"
    return
  }
  set count [lindex $args [expr {$index + 1}]]
  set args [lreplace $args $index [expr {$index + 1}]]
  set pitch_index [expr {[lsearch $args -pitch] + 1}]
  set offset_index [expr {[lsearch $args -offset] + 1}]
  set pitch [lindex $args $pitch_index]
  set offset [lindex $args $offset_index]
  for {set k 0} {$k < $count} {incr k} {
    set one [lreplace $args $offset_index $offset_index [format %.3f [expr {$offset + $k * $pitch}]]]
    puts $::log "add_pdn_stripe [lreplace $one $pitch_index $pitch_index 1000]"
  }
}
proc add_pdn_connect {args} {
  puts $::log "add_pdn_connect $args"
}

source $::env(GRID_PDN)
close $log
