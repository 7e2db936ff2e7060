# Deliberate test fault: the leaf buffer of the core_clk tree with the most loads becomes an HB1xp67, the kit's weakest buffer.
# Usage: openroad -exit -no_init tests/faults/clock_slew_weak_leaf.tcl with FAULT_IN and FAULT_OUT
# databases; FAULT_PINS receives the pins that the weakened buffer drives.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_slew_weak_leaf: no core_clk port"
}

# LEAF BUFFERS
# Walked from the port through buffers only, so the trees below the clock
# gates are left out. A leaf drives no buffer, gate or memory.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

set queue [list [$port getNet]]
set leaves {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set leaf 1
    foreach load [loads $output] {
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves [list [llength [loads $output]] [$inst getName] $inst]
    } else {
      lappend queue $output
    }
  }
}
if {![llength $leaves]} {
  error "clock_slew_weak_leaf: no leaf buffer below core_clk"
}

# SWAP
lassign [lindex [lsort -integer -decreasing -index 0 [lsort -index 1 $leaves]] 0] count name inst
set old [[$inst getMaster] getName]
if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(\S+)$} $old -> flavour]} {
  error "clock_slew_weak_leaf: $name is a $old"
}
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$flavour]
if {$weak eq "NULL"} {
  error "clock_slew_weak_leaf: no HB1xp67 for $old"
}
# The flow leaves the clock network dont_touch, which refuses the swap
$inst setDoNotTouch 0
if {![$inst swapMaster $weak]} {
  error "clock_slew_weak_leaf: $name did not take [$weak getName]"
}
set fh [open $::env(FAULT_PINS) w]
foreach load [loads [[$inst findITerm Y] getNet]] {
  puts $fh "[[$load getInst] getName]/[[$load getMTerm] getName]"
}
close $fh
puts "weakened $name from $old to [$weak getName], $count loads"
write_db $::env(FAULT_OUT)
