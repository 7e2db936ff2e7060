source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_ODB)
source $::env(MAD_FLOW)/mad.tcl
set ::mad::library_only 1
source $::env(MAD_ROOT)/scripts/check_floorplan.tcl

set seen 0
set missed {}

# Each fault is planted in the stitched database, the chain rule runs, and the
# database is put back. A fault that the rule passes, or catches for another
# reason than the one expected, is a miss.
proc mad_expect {fault pattern} {
  set ::mad::failed {}
  mad_check_scan_chains
  if {[lsearch -glob $::mad::scan_problems $pattern] >= 0} {
    incr ::seen
    utl::info FLW 933 "Fault $fault: seen by '$pattern'"
  } else {
    lappend ::missed $fault
    utl::warn FLW 934 "Fault $fault: not seen (problems: $::mad::scan_problems)"
  }
}

proc mad_chain {index} {
  array unset ::mad::scan_seen
  return [mad_scan_trace $index]
}

proc mad_swap_si {first second} {
  set first_si [$first findITerm SI]
  set second_si [$second findITerm SI]
  set first_net [$first_si getNet]
  set second_net [$second_si getNet]
  $first_si disconnect
  $second_si disconnect
  $first_si connect $second_net
  $second_si connect $first_net
}

# The stitched database passes
set ::mad::failed {}
mad_check_scan
if {[llength $::mad::failed] > 0} {
  lappend missed clean_database
  utl::warn FLW 934 "The stitched database fails $::mad::failed"
}

# Two flops trade places, each chain keeping its own ports. Run twice, it
# puts them back.
proc mad_trade {first second position} {
  set first_flops [mad_chain $first]
  set second_flops [mad_chain $second]
  mad_swap_si [lindex $first_flops $position] [lindex $second_flops $position]
  mad_swap_si [lindex $first_flops [expr {$position + 1}]] [lindex $second_flops [expr {$position + 1}]]
}

# A VDD_MSG flop on an always-on chain and the reverse
mad_trade 0 12 100
mad_expect cross_domain "chain 0 mixes *VDD_MSG*"
mad_trade 0 12 100

# A reg_clk flop on a core_clk chain and the reverse
mad_trade 0 11 50
mad_expect cross_clock "chain 0 mixes *reg_clk*"
mad_trade 0 11 50

# A flop bypassed, so that it hangs off the chain
set flops [mad_chain 3]
set dropped [lindex $flops 200]
set next_si [[lindex $flops 201] findITerm SI]
set next_net [$next_si getNet]
$next_si disconnect
$next_si connect [[$dropped findITerm SI] getNet]
mad_expect left_out "*is on no chain"
$next_si disconnect
$next_si connect $next_net

# One flop moved to the head of a neighbouring chain of the same clock
set flops [mad_chain 1]
set moved [lindex $flops 300]
set moved_si [$moved findITerm SI]
set moved_net [$moved_si getNet]
set next_si [[lindex $flops 301] findITerm SI]
set head_si [[lindex [mad_chain 2] 0] findITerm SI]
set head_net [$head_si getNet]
$next_si disconnect
$next_si connect $moved_net
$moved_si disconnect
$moved_si connect $head_net
$head_si disconnect
$head_si connect [[$moved findITerm QN] getNet]
mad_expect unbalanced "chains on VDD core_clk differ in length by 2 flops"
$head_si disconnect
$head_si connect $head_net
$moved_si disconnect
$moved_si connect $moved_net
$next_si disconnect
$next_si connect [[$moved findITerm QN] getNet]

# A VDD_MSG chain wired to its port past the clamp
set port [[ord::get_db_block] findBTerm "scan_out\[13\]"]
set port_net [$port getNet]
set last [lindex [mad_chain 13] end]
$port connect [[$last findITerm QN] getNet]
mad_expect clamp_bypass "chain 13 reaches scan_out\\\[13\\\] without its clamp"
$port connect $port_net

# Every fault put back
set ::mad::failed {}
mad_check_scan
if {[llength $::mad::failed] > 0} {
  lappend missed restored_database
}

puts "$seen passed, [llength $missed] failed"
if {[llength $missed] > 0} {
  error "scan chain faults not seen: $missed"
}
