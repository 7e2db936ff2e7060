source $::env(MAD_FLOW)/mad.tcl

# MEMORY CLOCK PINS
# Each memory goes back on the tree it came from, on the leaf net whose
# buffer is nearest to its clock pin, so it is clocked with the flops around it.
# A memory's clock pin is 25 fF, as much as a leaf's own flops and wire. Two
# memories of a mirrored pair on one leaf gave its flops 70.9 ps of clock
# slew at the typical corner, against 60 ps, so a leaf takes one memory.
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

proc mad_net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {}
}

set block [mad_block]
set taken {}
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
  $iterm connect $best
  lappend taken $best
  utl::info FLW 931 "$inst_name/$pin_name on [$best getName]."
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

# BUFFERS INTO THE FENCE
mad_fence_buffers 1

# PORT BUDGETS ON THE BUILT TREE
# at_mean_arrival gives reference pins once the tree exists, so the SDC is read
# again here; ORFS's own repair after the tree is skipped for that reason
set ::clock_tree_built 1
source $::env(MAD_SDC)
set_propagated_clock [all_clocks]
mad_flow_constraints
estimate_parasitics -placement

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
for {set round 0} {$round < 12} {incr round} {
  set core_mean [mean_clock_arrival core_clk slow]
  set reg_mean [mean_clock_arrival reg_clk slow]
  set gap [expr {$core_mean - $reg_mean}]
  utl::info FLW 932 [format "Clock balance at the slow corner: core_clk %.1f ps, reg_clk %.1f ps; fast corner %.1f and %.1f ps." \
    $core_mean $reg_mean [mean_clock_arrival core_clk fast] [mean_clock_arrival reg_clk fast]]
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
    set core_mean [mean_clock_arrival core_clk slow]
    set reg_mean [mean_clock_arrival reg_clk slow]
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
detailed_placement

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
