source $::env(MAD_FLOW)/mad.tcl

# MEMORY CLOCK PINS
# Each memory goes back on the tree it came from, near the leaf net whose
# buffer is nearest to its clock pin. The fakeram inputs need 50 ps of hold at
# every corner, and a memory clocked with its leaf's flops took about five
# hold buffers on every input (release 1.1: its clock pin 37 ps after the
# leaf buffer at FF, over the wire to its 25 fF pin). The memory therefore
# gets a buffer of its own beside its clock pin, fed from the net
# MAD_MEMORY_CLOCK_LEVELS stages above that leaf, so that it is clocked about
# one stage ahead of the flops that write it, and its pin is driven over a
# short wire.
proc mad_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[mad_is_helper_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc mad_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mad_net_driver_point {net} {
  set driver [mad_net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  return [$driver getAvgXY]
}

# The net that feeds the buffer driving net, or net itself at a tree root
proc mad_parent_net {net} {
  set driver [mad_net_driver $net]
  if {$driver eq "NULL" || ![mad_is_helper_cell [$driver getInst]]} {
    return $net
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return $net
}

set block [mad_block]
set memory_clock_cell $::env(MAD_MEMORY_CLOCK_CELL)
set taken {}
set fed {}
foreach entry $::mad::memory_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found px py
  set best $root
  set best_distance {}
  foreach leaf [mad_leaf_nets $root] {
    if {$leaf in $taken} continue
    set point [mad_net_driver_point $leaf]
    if {[llength $point] != 3 || ![lindex $point 0]} continue
    set distance [expr {abs([lindex $point 1] - $px) + abs([lindex $point 2] - $py)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq $root} {
    utl::error FLW 937 "No free leaf net for $inst_name/$pin_name on [$root getName]."
  }
  lappend taken $best
  set feed $best
  for {set level 0} {$level < $::env(MAD_MEMORY_CLOCK_LEVELS)} {incr level} {
    set feed [mad_parent_net $feed]
  }
  $iterm connect $feed
  $feed setSigType CLOCK
  lappend fed [list $inst_name $pin_name $px $py [$feed getName] [$best getName]]
}

# The resizer refuses to edit a netlist changed behind its back
estimate_parasitics -placement
foreach entry $fed {
  lassign $entry inst_name pin_name px py feed_name leaf_name

  # insert_buffer appends a number to both names
  set pin [get_pins [string map {\[ \\[ \] \\]} $inst_name]/$pin_name]
  set made [insert_buffer -load_pins $pin -buffer_cell $memory_clock_cell \
    -location [list [mad_um $px] [mad_um $py]] -buffer_name memory_clock_ -net_name memory_clock_net_]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} {
    utl::error FLW 935 "insert_buffer made no clock buffer for $inst_name/$pin_name."
  }
  [[[$block findInst $inst_name] findITerm $pin_name] getNet] setSigType CLOCK
  utl::info FLW 931 "$inst_name/$pin_name on [get_full_name $made], fed from $feed_name (nearest leaf $leaf_name)."
}

# VDD_MSG ROOT GATE
# The clock-gate wrapper gives every gate an ICGx1. The one that switches the
# whole VDD_MSG tree then put the fence's registers 68 ps behind the always-on
# ones at sign-off, from its own delay and the slow edge that it hands to the
# tree, so the port-register skew missed. A larger gate of the same function
# brought them within 10 ps on the placement estimate.
set group [mad_fence_group]
set root_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] eq $group} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] eq $group} {
      lappend root_gates $inst
      break
    }
  }
}
mad_expect_count "VDD_MSG root gates" $root_gates 1
set root_gate [lindex $root_gates 0]
replace_cell [get_cells [string map {\[ \\[ \] \\]} [$root_gate getName]]] $::env(MAD_MSG_GATE_CELL)
utl::info FLW 936 "VDD_MSG root gate [$root_gate getName] is now $::env(MAD_MSG_GATE_CELL)."

# CLOCK-PATH SLEW
# The H-tree can leave a tap far from the leaf buffers that it drives (release
# 1.1: a BUFx8 at (34.6, 86.0) um drove eleven leaf buffers 30 to 80 um away,
# 114 ps at their inputs on placement estimates at SS, 101 ps at sign-off).
# A tree net whose loads read over MAD_CLOCK_SLEW_TARGET at the slow corner
# gets the next larger driver. A net that still reads over it with the
# largest is split in two by position, and the far half gets a copy of the
# driver on the same parent net, so that no register gains a stage.
proc mad_clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc mad_split_clock_net {net driver} {
  set block [mad_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }

  # Cut at the widest gap along the longer side of the loads' box
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set near [lrange $loads 0 [expr {$cut - 1}]]
  set far [lrange $loads $cut end]
  lassign [$driver getAvgXY] found dx dy
  set near_x [expr {[tcl::mathop::+ {*}[lmap load $near {lindex $load 1}]] / [llength $near]}]
  set near_y [expr {[tcl::mathop::+ {*}[lmap load $near {lindex $load 2}]] / [llength $near]}]
  set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
  if {abs($far_x - $dx) + abs($far_y - $dy) < abs($near_x - $dx) + abs($near_y - $dy)} {
    lassign [list $near $far $near_x $near_y $far_x $far_y] far near far_x far_y near_x near_y
  }

  set inst [$driver getInst]
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  incr ::mad::clock_splits
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$::mad::clock_splits"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split$::mad::clock_splits"]
  if {$copy eq "NULL" || $copy_net eq "NULL"} {
    utl::error FLW 999 "Clock net [$net getName]: no copy of its driver could be made."
  }
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set width [[$inst getMaster] getWidth]
  $copy setLocation [expr {int($far_x - $width / 2)}] [expr {int($far_y)}]
  $copy setPlacementStatus PLACED
  $inst setLocation [expr {int($near_x - $width / 2)}] [expr {int($near_y)}]
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $copy
  }
  return 1
}

set slew_target $::env(MAD_CLOCK_SLEW_TARGET)
set ::mad::clock_splits 0
set ladder {BUFx4 BUFx8 BUFx12 BUFx16f}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [mad_net_driver $net]
    if {$driver eq "NULL" || ![mad_is_helper_cell [$driver getInst]]} continue
    set slew [mad_clock_net_slew $net]
    if {$slew > $slew_target} {
      lappend over [list $net $driver $slew]
    }
  }
  utl::info FLW 969 [format "Clock-path slew, round %d: %d tree nets over %.0f ps at the slow corner." \
    $round [llength $over] $::env(MAD_CLOCK_SLEW_TARGET)]
  if {[llength $over] == 0} break

  set edits 0
  foreach entry $over {
    lassign $entry net driver slew
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_.+)$} $master -> size suffix]} {
      utl::warn FLW 941 "Clock net [$net getName] reads [format %.1f $slew] ps, driven by $master, which is left alone."
      continue
    }
    set step [lsearch -exact $ladder $size]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      set larger [lindex $ladder [expr {$step + 1}]]_$suffix
      replace_cell [get_cells [string map {\[ \\[ \] \\]} [$inst getName]]] $larger
      utl::info FLW 942 [format "Clock net %s: %.1f ps, driver %s now %s." [$net getName] $slew [$inst getName] $larger]
    } elseif {[mad_split_clock_net $net $driver]} {
      utl::info FLW 943 [format "Clock net %s: %.1f ps with %s, split in two." [$net getName] $slew $master]
      # The resizer refuses to edit a netlist changed behind its back
      estimate_parasitics -placement
    } else {
      continue
    }
    incr edits
  }
  if {$edits == 0} break
}

# BUFFERS INTO THE FENCE
mad_fence_buffers 1

# CLOCK WIRES ON THE BUILT TREE
# The M5 setting that the builder used reads the long root of core_clk about
# 50 ps late against the extraction. From here the nets above the leaves take
# the setting fitted to the extraction (doc/plan.rst, Clock-wire estimate),
# so that the balance below and the repair after it see the gap between the
# two clocks that sign-off sees.
# The SDC's helpers read each register's clock arrival
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -resistance $::env(MAD_CLOCK_WIRE_RESISTANCE) -capacitance $::env(MAD_CLOCK_WIRE_CAPACITANCE)
estimate_parasitics -placement

# REGISTERS ON BRANCH NETS
# The builder can leave a register on a tree net that also feeds tree
# buffers, a stage above the leaves. In run 24 the two earliest core_clk
# registers at sign-off hung on such nets, 25 to 30 ps ahead of the registers
# of the leaves beside them: u_occasion.cand_row[26][37] on the net of
# clkbuf_6_45__f, and u_frontend.u_correlator.re_rd_addr[7] on the far half of
# a net that the slew stage above had split. Each such register moves onto
# the nearest leaf net that its own net feeds, which takes no cell.

# A tree buffer's output net that feeds registers and no further tree buffer
proc mad_is_leaf_net {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[mad_is_helper_cell $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          return 0
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  return [expr {$registers > 0}]
}

proc mad_branch_registers {} {
  set moved {}
  foreach net [[mad_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[mad_is_helper_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [mad_is_leaf_net [$out getNet]]} {
            lassign [$out getAvgXY] found x y
            lappend leaves [list [$out getNet] $x $y]
          }
        }
      } elseif {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0 || [llength $leaves] == 0} continue
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found px py
      set best {}
      foreach leaf $leaves {
        lassign $leaf leaf_net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $leaf_net $distance]
        }
      }
      lassign $best leaf_net distance
      $iterm disconnect
      $iterm connect $leaf_net
      lappend moved [list [[$iterm getInst] getName] [$net getName] [$leaf_net getName] $distance]
    }
  }
  return $moved
}

set branch_moves [mad_branch_registers]
foreach move $branch_moves {
  lassign $move register from to distance
  utl::info FLW 1111 [format "Clock tree: register %s moved from branch net %s to leaf net %s (%.1f um away)." \
    $register $from $to [mad_um $distance]]
}
utl::info FLW 1112 "Clock tree: [llength $branch_moves] registers moved from branch nets to leaf nets."
# The resizer refuses to edit a netlist changed behind its back
estimate_parasitics -placement

# CLOCK SKEW
# The builder's H-tree is not balanced between its branches: on run 19 the
# core_clk registers were clocked 52.5 ps apart at SS, and the means of the
# eight branches at its third level lay 36 ps apart. The placement estimate
# with the fitted clock wires reads those branch means within 5 ps rms of the
# extraction. Each branch of at least MAD_CLOCK_SKEW_MIN_REGISTERS registers
# gets delay buffers at its input, from the root down, until its mean reaches
# the target percentile of all arrivals, and never so many that one of its
# registers passes the ceiling percentile (doc/plan.rst, Clock skew).
proc mad_core_latencies {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set latencies [dict create]
  dict for {pin corners} [dict get $all core_clk] {
    dict set latencies [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $latencies
}

proc mad_percentile {values share} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($share / 100.0 * [llength $sorted]))}]
  return [lindex $sorted $index]
}

# The tree cell that drives a clock pin, and the pin through which it is fed
proc mad_tree_parent {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [mad_net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list $inst [$inst findITerm CLK]]
  }
  if {![mad_is_helper_cell $inst]} {
    return {}
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      return [list $inst $input]
    }
  }
  return {}
}

set skew_cell $::env(MAD_CLOCK_SKEW_CELL)
set skew_min_registers $::env(MAD_CLOCK_SKEW_MIN_REGISTERS)
set latencies [mad_core_latencies]
set arrivals [dict values $latencies]
set skew_target [mad_percentile $arrivals $::env(MAD_CLOCK_SKEW_TARGET)]
set skew_ceiling [mad_percentile $arrivals $::env(MAD_CLOCK_SKEW_CEILING)]
utl::info FLW 1100 [format "Clock skew before: core_clk registers %.1f to %.1f ps at the slow corner, target %.1f ps, ceiling %.1f ps." \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $skew_target $skew_ceiling]

# Branches by the registers below them, and their depth from the root
set below [dict create]
set depth [dict create]
set feed_pin [dict create]
dict for {pin_name latency} $latencies {
  set pin [sta::find_pin $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set path {}
  while {1} {
    set parent [mad_tree_parent $iterm]
    if {$parent eq {}} break
    lassign $parent inst iterm
    lappend path [$inst getName]
    dict set feed_pin [$inst getName] $iterm
  }
  set path [lreverse $path]
  for {set level 0} {$level < [llength $path]} {incr level} {
    dict lappend below [lindex $path $level] $pin_name
    dict set depth [lindex $path $level] $level
  }
}

# Top down, so that a branch sees the delay already given to its parents
set branches {}
dict for {name pins} $below {
  if {[llength $pins] >= $skew_min_registers} {
    lappend branches [list [dict get $depth $name] $name]
  }
}
set branches [lsort -integer -index 0 [lsort -index 1 $branches]]
set stage_delay $::env(MAD_CLOCK_SKEW_STAGE)
set skew_buffers 0
set level_seen -1
foreach entry $branches {
  lassign $entry level name
  if {$level != $level_seen} {
    estimate_parasitics -placement
    set latencies [mad_core_latencies]
    set level_seen $level
  }
  set values [lmap pin_name [dict get $below $name] {dict get $latencies $pin_name}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set room [expr {min($skew_target - $mean, $skew_ceiling - [tcl::mathfunc::max {*}$values])}]
  set count [expr {$room > 0 ? int($room / $stage_delay + 0.25) : 0}]
  if {$count == 0} continue

  set iterm [dict get $feed_pin $name]
  lassign [$iterm getAvgXY] found x y
  set pin [get_pins [string map {\[ \\[ \] \\]} $name]/[[$iterm getMTerm] getName]]
  for {set i 0} {$i < $count} {incr i} {
    # insert_buffer appends a number to both names
    set made [insert_buffer -load_pins $pin -buffer_cell $skew_cell -location [list [mad_um $x] [mad_um $y]] \
      -buffer_name clock_skew_ -net_name clock_skew_net_]
    if {$made eq {} || [$block findInst [get_full_name $made]] eq "NULL"} {
      utl::error FLW 1101 "insert_buffer made no delay buffer for $name."
    }
    [$iterm getNet] setSigType CLOCK
    incr skew_buffers
  }

  # The first branch gives the delay of a stage on this tree
  if {$skew_buffers == $count && $count > 0} {
    estimate_parasitics -placement
    set after [mad_core_latencies]
    set moved [lmap pin_name [dict get $below $name] {expr {[dict get $after $pin_name] - [dict get $latencies $pin_name]}}]
    set stage_delay [expr {max(4.0, [tcl::mathop::+ {*}$moved] / [llength $moved] / $count)}]
    set latencies $after
    utl::info FLW 1102 [format "Clock skew: a stage of %s delays its branch by %.1f ps." $skew_cell $stage_delay]
  }
  utl::info FLW 1103 [format "Clock skew: %d delay buffers ahead of %s (%d registers, mean %.1f ps)." \
    $count $name [llength [dict get $below $name]] $mean]
}
estimate_parasitics -placement
set arrivals [dict values [mad_core_latencies]]
utl::info FLW 1104 [format "Clock skew after %d delay buffers: core_clk registers %.1f to %.1f ps at the slow corner, mean %.1f ps." \
  $skew_buffers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

# PORT BUDGETS ON THE BUILT TREE
# at_mean_arrival gives reference pins once the tree exists, so the SDC is read
# again here, after the delay buffers that move the mean; ORFS's own repair
# after the tree is skipped for that reason
set ::clock_tree_built 1
source $::env(MAD_SDC)
set_propagated_clock [all_clocks]
mad_flow_constraints

# The mean over one clock's registers alone; mean_clock_arrival reads every
# register of both trees, which is slow in a loop that changes only reg_clk
proc mad_register_mean {clock corner} {
  sta::worst_slack_cmd max
  set macros [::clock_arrival::macros]
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found $clock $corner]} {
      lappend times [dict get $found $clock $corner]
    }
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# CLOCK BALANCE
# reg_clk is core_clk divided at the chip top and is timed with it as one
# pair, but its tree is a fraction of the size. Buffers at its root bring its
# mean arrival at the registers up to core_clk's, to avoid hold misses on the
# register-to-core paths.
set balance_cell $::env(MAD_CLOCK_BALANCE_CELL)
set tolerance 10.0
set port_net [[$block findBTerm reg_clk] getNet]
lassign [[$block findBTerm reg_clk] getFirstPinLocation] found bx by
set stage 0
set previous {}
set balance_insts {}
set core_mean [mad_register_mean core_clk slow]
for {set round 0} {$round < 12} {incr round} {
  set reg_mean [mad_register_mean reg_clk slow]
  set gap [expr {$core_mean - $reg_mean}]
  utl::info FLW 932 [format "Clock balance at the slow corner: core_clk %.1f ps, reg_clk %.1f ps." $core_mean $reg_mean]
  if {abs($gap) < $tolerance} break

  # Overshoot: take out the newest balance buffer (named, never an empty
  # list, which would strip every buffer) and stop after one more reading.
  if {$gap < 0} {
    if {[llength $balance_insts] == 0} break
    set newest [get_cells -quiet [lindex $balance_insts end]]
    if {[llength $newest] != 1} {
      utl::error FLW 933 "Balance buffer [lindex $balance_insts end] not found."
    }
    remove_buffers $newest
    set balance_insts [lrange $balance_insts 0 end-1]
    estimate_parasitics -placement
    set reg_mean [mad_register_mean reg_clk slow]
    utl::info FLW 932 [format "Clock balance at the slow corner after removing one buffer: core_clk %.1f ps, reg_clk %.1f ps." \
      $core_mean $reg_mean]
    break
  }

  # One buffer first to learn the delay of a stage, then half of the
  # estimated rest each round: the first buffer drives the tree's root and is
  # faster than the later ones, so a full estimate overshoots.
  set count 1
  if {$previous ne {}} {
    set step [expr {max(($reg_mean - $previous) / $inserted, 5.0)}]
    set count [expr {max(1, int(0.5 * $gap / $step))}]
  }
  for {set i 0} {$i < $count} {incr i} {
    set name reg_clk_balance_$stage
    # insert_buffer appends a number to the name and returns the instance
    set made [insert_buffer -buffer_cell $balance_cell -net [get_nets [$port_net getName]] \
      -location [list [mad_um $bx] [expr {[mad_um $by] + 2.0}]] \
      -buffer_name $name -net_name $name]
    if {$made eq {} || [$block findInst [get_full_name $made]] eq "NULL"} {
      utl::error FLW 934 "insert_buffer did not make a buffer named after $name."
    }
    lappend balance_insts [get_full_name $made]
    incr stage
  }
  set previous $reg_mean
  set inserted $count
  estimate_parasitics -placement
}

# FINE STAGE
# A whole stage moves reg_clk by about 24 ps, so the loop above can stop up to
# 10 ps off, and sizing a balance buffer, which drives one pin, moves it by
# only a picosecond or two. The cell that the balance chain feeds, the root of
# reg_clk's own tree, drives the tree's first wire and moves it further. It
# and the newest balance buffer are sized, and while reg_clk is still early
# one more stage is tried, keeping whichever setting lands nearest core_clk's
# mean with the root's net within the clock slew target.

set ::mad::balance_core_mean $core_mean
proc mad_balance_gap {} {
  estimate_parasitics -placement
  return [expr {$::mad::balance_core_mean - [mad_register_mean reg_clk slow]}]
}

proc mad_balance_size {inst_name sizes gap} {
  set inst [[mad_block] findInst $inst_name]
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set cell [get_cells [string map {\[ \\[ \] \\]} $inst_name]]
  set best [[$inst getMaster] getName]
  set best_gap $gap
  foreach size $sizes {
    replace_cell $cell $size
    set trial [mad_balance_gap]
    if {abs($trial) < abs($best_gap) && [mad_clock_net_slew $output_net] <= $::env(MAD_CLOCK_SLEW_TARGET)} {
      set best $size
      set best_gap $trial
    }
  }
  replace_cell $cell $best
  return [list $best [mad_balance_gap]]
}

# The cell on the net that the first balance buffer drives, or on the port's
# net when the loop added none
proc mad_balance_root {balance_insts} {
  set block [mad_block]
  if {[llength $balance_insts] > 0} {
    set net ""
    foreach iterm [[$block findInst [lindex $balance_insts 0]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  } else {
    set net [[$block findBTerm reg_clk] getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] != 1} {
    utl::warn FLW 1109 "The reg_clk balance feeds [llength $loads] cells, so no tree root is sized."
    return ""
  }
  return [lindex $loads 0]
}

set fine_tolerance $::env(MAD_CLOCK_BALANCE_FINE)
set fine_sizes $::env(MAD_CLOCK_BALANCE_SIZES)
set gap [mad_balance_gap]
set root [mad_balance_root $balance_insts]
set sized {}
if {abs($gap) >= $fine_tolerance} {
  foreach inst_name [list $root [lindex $balance_insts end]] {
    if {$inst_name eq ""} continue
    lassign [mad_balance_size $inst_name $fine_sizes $gap] size gap
    lappend sized "$inst_name $size"
  }
}
if {$gap >= $fine_tolerance && $root ne ""} {
  set root_cell [[[$block findInst $root] getMaster] getName]
  set port_net [[$block findBTerm reg_clk] getNet]
  # insert_buffer appends a number to the name and returns the instance
  set made [get_full_name [insert_buffer -buffer_cell $balance_cell -net [get_nets [$port_net getName]] \
    -location [list [mad_um $bx] [expr {[mad_um $by] + 2.0}]] \
    -buffer_name reg_clk_balance_$stage -net_name reg_clk_balance_$stage]]
  lassign [mad_balance_size $root $fine_sizes [mad_balance_gap]] size trial
  if {abs($trial) < abs($gap)} {
    lappend balance_insts $made
    lappend sized "$made added, $root $size"
    set gap $trial
  } else {
    remove_buffers [get_cells $made]
    replace_cell [get_cells [string map {\[ \\[ \] \\]} $root]] $root_cell
    set gap [mad_balance_gap]
  }
}
utl::info FLW 1105 "Clock balance, fine stage: [join $sized {, }]."
utl::info FLW 1106 [format "Clock balance: %d buffers, reg_clk %.1f ps before core_clk on the placement estimate." \
  [llength $balance_insts] $gap]
detailed_placement
source $::env(MAD_FLOW)/scan_restitch.tcl

# CLOCK CELLS KEPT
# In run 21 the repair below swapped the VDD_MSG root gate, the core_clk root
# buffer and the two wire buffers at the core_clk port to SLVT, after the skew
# and balance stages had set the tree: at sign-off the VDD_MSG registers came
# 25 ps ahead of the always-on ones and reg_clk 33 ps behind core_clk. Every
# cell that drives a net of the clock network is dont_touch from here on, for
# the repairs at global route and in the ECO too.
set clock_cells [dict create]
foreach name [mad_clock_network_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] {
    set cell [get_cells -of_objects $pin]
    dict set clock_cells [get_full_name $cell] $cell
  }
}
set_dont_touch [dict values $clock_cells]
utl::info FLW 1110 "[dict size $clock_cells] cells of the clock network set dont_touch."

# TIMING REPAIR
mad_fence_buffers 1
estimate_parasitics -placement

# SLVT only from here on, for the paths that need it
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing_helper
mad_fence_buffers 1
mad_check_clamps
report_worst_slack -max
report_worst_slack -min
report_tns

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {![mad_is_logic [$inst getMaster]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
utl::info FLW 914 [format "SLVT: %d of %d cells (%.1f%%)." $slvt $cells $share]
