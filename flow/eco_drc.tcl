# The router's check of the ECO's routes, and the reroute of the nets at each
# marker, with the held wiring that both use. Sourced by flow/eco.tcl and by
# flow/eco_check.tcl.
#
# The ECO routes its nets with every other net held as special wiring, and the
# router then counts no violation where a new route meets held metal by some
# of the technology LEF's end-of-line and corner rules: in run 14 it counted
# none on 1,869 nets, and the sign-off's routing check found 52 markers on
# them, every one where a new route met held metal. Once the held nets are
# plain nets again, the router's own checker (drt::check_drc) finds those
# markers. It also reports markers at the edges of the box that it is given
# which are not there in a box about them, so a marker counts only when a
# second check, in a box of MAD_ECO_DRC_CONFIRM um about it, finds it again.
# A second detailed route in the ECO's own session left a net that it routed
# again with no wires (run 16), so each round of rerouting runs in a session
# of its own (flow/eco_check.tcl), after the ECO.

# HELD WIRES
# Each net that keeps its wires is held as special wiring while the router
# runs, its shapes copied into special boxes, so that the router takes them as
# fixed metal and routes only the nets that lost theirs. The router rewrites a
# special net's wiring, so the net's own wire is detached while it is held and
# attached again after. A held net loses its guides, since a special signal
# net with guides stops the global router's checks.
set ::held_wires [dict create]
proc mad_eco_hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
    }
  }
  $wire detach
  dict set ::held_wires [$net getName] $wire
  $net clearGuides
  $net setSpecial
}

# Back to a plain net with its own wire
proc mad_eco_release {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $::held_wires [$net getName]] attach $net
}


# PIN ACCESS
# Cells without pin access in the database beside cells with it (new cells,
# or the fill placed after routing) make the router take signal 11 writing its
# result back (dbITerm::setAccessPoint), so the catalogue is cleared and pin
# access found afresh for every cell before each detailed route.
proc mad_eco_clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set slots 0
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
}

# Arguments of the flow's detailed route
proc mad_eco_route_args {} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $route_args
}

# Nets of the clock network, from both clock ports through the tree's buffers,
# inverters and clock gates
proc mad_eco_clock_nets {} {
  set nets [dict create]
  set queue {}
  foreach clock_port {core_clk reg_clk} {
    set bterm [[mad_block] findBTerm $clock_port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![mad_is_helper_cell $inst] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# The database's name of a net that the checker names: the checker writes a
# bus bit as cfg_occ[19], the database holds it as cfg_occ\[19\]
proc mad_eco_drc_net_name {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    return $name
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[$block findNet $escaped] ne "NULL"} {
    return $escaped
  }
  return $name
}

# Markers of a report of drt::check_drc, as dicts of type, nets, layer and
# box (DBU). Every line must be read: an unknown one stops the ECO.
proc mad_eco_drc_read {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set marker {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set marker [dict create type $type nets {} layer "" box {}]
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets [mad_eco_drc_net_name $name]
        }
      }
      dict set marker nets [lsort -unique $nets]
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$marker eq ""} {
        error "ECO check: a box before any marker in $path: $line"
      }
      dict set marker layer $layer
      dict set marker box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      lappend markers $marker
      set marker {}
    } else {
      error "ECO check: unread line in $path: $line"
    }
  }
  return $markers
}

# Runs the checker over each box (DBU) in MAD_ECO_DRC_JOBS sessions of their
# own on a copy of the database, and returns one list of markers per box. The
# checker runs on one thread, and a tile of 20 um took about 15 s.
proc mad_eco_drc_boxes {boxes tag} {
  if {[llength $boxes] == 0} {
    return {}
  }
  set odb $::env(OBJECTS_DIR)/5_4_eco_check_$tag.odb
  write_db $odb
  # Each session holds about 6 GB, and this one may still hold the router's
  # memory, so the count also fits what the machine has available
  set file [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+)} [read $file] -> available
  close $file
  set available [expr {$available / 1048576.0}]
  set fit [expr {int(($available - 4.0) / 6.0)}]
  set jobs [expr {max(1, min($::env(MAD_ECO_DRC_JOBS), [llength $boxes], $fit))}]
  utl::info FLW 977 [format "ECO check %s: %d boxes in %d sessions, %.1f GB available." $tag [llength $boxes] $jobs $available]
  set channels {}
  for {set job 0} {$job < $jobs} {incr job} {
    set script $::env(OBJECTS_DIR)/5_4_eco_check_${tag}_$job.tcl
    set file [open $script w]
    puts $file "read_db $odb"
    for {set number $job} {$number < [llength $boxes]} {incr number $jobs} {
      set path $::env(OBJECTS_DIR)/5_4_eco_check_${tag}_box$number.rpt
      file delete $path
      puts $file [list drt::check_drc -box [lindex $boxes $number] -output_file $path]
    }
    close $file
    lappend channels [open "|[list [info nameofexecutable] -exit -no_init -threads 1 $script] 2>@1" r]
  }
  set failures {}
  foreach channel $channels {
    read $channel
    if {[catch {close $channel} message]} {
      lappend failures $message
    }
  }
  file delete $odb
  if {[llength $failures] > 0} {
    error "ECO check $tag: a checker session failed: [lindex [split [lindex $failures 0] \n] 0]"
  }
  set results {}
  for {set number 0} {$number < [llength $boxes]} {incr number} {
    set path $::env(OBJECTS_DIR)/5_4_eco_check_${tag}_box$number.rpt
    if {![file exists $path]} {
      error "ECO check $tag: drt::check_drc wrote no report for box $number"
    }
    lappend results [mad_eco_drc_read $path]
  }
  return $results
}

proc mad_eco_drc_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Box (DBU) about every shape of a net's wire
proc mad_eco_drc_wire_box {net} {
  set x1 {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {$x1 eq ""} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      } else {
        set x1 [expr {min($x1, [$shape xMin])}]
        set y1 [expr {min($y1, [$shape yMin])}]
        set x2 [expr {max($x2, [$shape xMax])}]
        set y2 [expr {max($y2, [$shape yMax])}]
      }
    }
  }
  if {$x1 eq ""} {
    error "ECO check: net [$net getName] has a wire with no shapes"
  }
  return [list $x1 $y1 $x2 $y2]
}

# Markers that touch one of the given nets, found in tiles over the nets'
# wires and found again about themselves
proc mad_eco_drc_check {names round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {round($::env(MAD_ECO_DRC_TILE) * $dbu)}]
  set rim [expr {round($::env(MAD_ECO_DRC_CONFIRM) * $dbu)}]
  set die [$block getDieArea]
  set own [dict create]
  set tiles [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set own $name 1
    lassign [mad_eco_drc_wire_box $net] x1 y1 x2 y2
    set x1 [expr {max($x1 - $rim, [$die xMin])}]
    set y1 [expr {max($y1 - $rim, [$die yMin])}]
    set x2 [expr {min($x2 + $rim, [$die xMax])}]
    set y2 [expr {min($y2 + $rim, [$die yMax])}]
    for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
      for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
        dict set tiles "$i $j" 1
      }
    }
  }
  # Tiles overlap by the confirming rim, so that no marker lies only on an edge
  set boxes {}
  dict for {key _} $tiles {
    lassign $key i j
    lappend boxes [list [expr {max($i * $tile - $rim, [$die xMin])}] [expr {max($j * $tile - $rim, [$die yMin])}] \
                        [expr {min(($i + 1) * $tile + $rim, [$die xMax])}] [expr {min(($j + 1) * $tile + $rim, [$die yMax])}]]
  }
  set count [llength $boxes]
  set candidates {}
  foreach markers [mad_eco_drc_boxes $boxes r${round}_tile] {
    foreach marker $markers {
      set mine 0
      foreach name [dict get $marker nets] {
        if {[dict exists $own $name]} {
          set mine 1
        }
      }
      if {!$mine} continue
      set duplicate 0
      foreach other $candidates {
        if {[dict get $other type] eq [dict get $marker type] && [dict get $other nets] eq [dict get $marker nets] &&
            [dict get $other layer] eq [dict get $marker layer] && [dict get $other box] eq [dict get $marker box]} {
          set duplicate 1
        }
      }
      if {!$duplicate} {
        lappend candidates $marker
      }
    }
  }
  # Each candidate again, in a box about itself
  set boxes {}
  foreach marker $candidates {
    lassign [dict get $marker box] x1 y1 x2 y2
    lappend boxes [list [expr {max($x1 - $rim, [$die xMin])}] [expr {max($y1 - $rim, [$die yMin])}] \
                        [expr {min($x2 + $rim, [$die xMax])}] [expr {min($y2 + $rim, [$die yMax])}]]
  }
  set confirmed {}
  set false_count 0
  foreach marker $candidates agains [mad_eco_drc_boxes $boxes r${round}_confirm] {
    set found 0
    foreach again $agains {
      if {[dict get $again type] eq [dict get $marker type] && [dict get $again nets] eq [dict get $marker nets] &&
          [dict get $again layer] eq [dict get $marker layer] && [mad_eco_drc_overlap [dict get $again box] [dict get $marker box]]} {
        set found 1
      }
    }
    if {$found} {
      lappend confirmed $marker
    } else {
      incr false_count
    }
  }
  utl::info FLW 971 "ECO check $round: [dict size $own] nets in $count tiles, [llength $candidates] markers on them, [llength $confirmed] found again, $false_count not."
  foreach marker $confirmed {
    lassign [dict get $marker box] x1 y1
    utl::info FLW 972 [format "ECO check %s: %s on %s at %.3f %.3f um: %s." $round [dict get $marker type] \
      [dict get $marker layer] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [join [dict get $marker nets] {, }]]
  }
  return $confirmed
}

# Routes the given nets again, with both sides of each marker plain nets and
# every other net held. Clock nets keep their wires: a marker between a clock
# net and a signal net reroutes the signal net. The nets lose their wires
# first, and a global route then routes only the nets without wires, which
# gives them guides; the global router's incremental mode gave none to a net
# whose guides the ECO's hold had cleared (run 16).
proc mad_eco_drc_reroute {names route_args round} {
  set block [ord::get_db_block]
  set rerouted {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[info exists ::clock_nets] && [dict exists $::clock_nets $name]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_check_$round.rpt
  foreach name $rerouted {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      error "ECO check $round: net $name has no guides after global routing"
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    mad_eco_hold $net
    lappend held $net
  }
  mad_eco_clear_pin_access
  set start [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_check_$round.rpt -verbose 1 {*}$route_args
  set count [detailed_route_num_drvs]
  foreach net $held {
    mad_eco_release $net
  }
  foreach name $rerouted {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "ECO check $round: net $name has no wires after detailed routing"
    }
  }
  utl::info FLW 973 "ECO check $round: [llength $rerouted] nets routed again with [llength $held] held, $count violations counted by the router, [expr {[clock seconds] - $start}] s."
  return $rerouted
}
