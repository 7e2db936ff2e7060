# Usage: HOLD_ODB=<routed database> HOLD_SDC=<its SDC> HOLD_SPEF=<slow-corner SPEF> openroad -exit -no_init scripts/hold_buffers.tcl
# (HOLD_LIBS gives the slow-corner Liberty files where the flow's SLOW_LIB_FILES is not set)

foreach name {HOLD_ODB HOLD_SDC HOLD_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "hold buffers: $name must name a file"
  }
}
set window [expr {[info exists ::env(HOLD_SETUP_WINDOW)] ? $::env(HOLD_SETUP_WINDOW) : 50.0}]
set libs [expr {[info exists ::env(HOLD_LIBS)] ? $::env(HOLD_LIBS) : $::env(SLOW_LIB_FILES)}]

# DESIGN
# One corner only, so that every slack below is the slow corner's
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)

# The SPEF goes in before the SDC, whose port budgets follow the clock
# arrivals, and again after it, since a load set later is timed wrongly until
# the SPEF is read again
proc hold_read_spef {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
hold_read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
hold_read_spef $::env(HOLD_SPEF)

# ANNOTATION
# A SPEF that was not read, or that belongs to another layout, leaves drivers
# without parasitics, and their slacks would be those of bare pins. Drivers
# with no load (clock-tree dummy loads, unread memory outputs) have no wire
# to annotate.
close [file tempfile report .rpt]
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
file delete $report
set counts [dict create]
set section ""
set loaded {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    set section $kind
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      error "hold buffers: unannotated driver $name is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter direction==input]]
                       + [llength [get_ports -quiet -of_objects $net -filter direction==output]]}]
    }
    if {$section eq "partially unannotated" || $loads > 0} {
      lappend loaded $name
    }
  } elseif {[string trim $line] ne ""} {
    error "hold buffers: unread line in the annotation report: $line"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} {
    error "hold buffers: no count of $kind drivers from report_parasitic_annotation"
  }
}
if {[llength $loaded] > 0} {
  error "hold buffers: [llength $loaded] drivers with loads lack parasitics, [lindex $loaded 0] the first"
}
utl::info FLW 972 "Hold buffers: SPEF annotates every loaded driver ([dict get $counts unannotated] without loads left out)."

# HOLD BUFFERS
# Recognised as mad_trim_hold_buffers (flow/mad.tcl) recognises them: a BUF
# cell whose instance name starts with hold. The slack at its output is the
# worst setup slack of the paths through it.
set buffers 0
set near {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* [file tail $name]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  incr buffers
  set cell [sta::find_instance [string map {\\ ""} $name]]
  if {$cell eq "NULL" || $cell eq ""} {
    error "hold buffers: $name is not in the timing netlist"
  }
  set out [get_pins -of_objects $cell -filter direction==output]
  set slack [get_property $out slack_max]
  if {![string is double -strict $slack]} {
    error "hold buffers: no setup slack through $name ($slack)"
  }
  if {$slack <= $window} {
    lappend near [list $name $slack]
  }
}

set near [lsort -real -index 1 $near]
foreach entry [lrange $near 0 9] {
  lassign $entry name slack
  utl::info FLW 971 [format "Hold buffer %s: setup slack %.1f ps through it." $name $slack]
}
utl::info FLW 970 [format "Hold buffers: %d in %s, %d on paths within %.0f ps of setup at the slow corner." \
  $buffers [file tail $::env(HOLD_ODB)] [llength $near] $window]
