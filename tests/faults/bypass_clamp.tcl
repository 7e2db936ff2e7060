# Deliberate test fault: bypass one clamp, so that a VDD_MSG net reaches VDD logic directly.
# Usage: openroad -exit -no_init tests/faults/bypass_clamp.tcl with FAULT_IN and FAULT_OUT databases.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set clamp [$block findInst u_iso/g_res_energy\[0\].u_clamp]
if {$clamp eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match "u_iso/*" [$inst getName]] && [[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_R"} {
      set clamp $inst
      break
    }
  }
}
set source_net [[$clamp findITerm A] getNet]
set clamped_net [[$clamp findITerm Y] getNet]
foreach iterm [$clamped_net getITerms] {
  if {[$iterm getInst] ne $clamp} {
    $iterm disconnect
    $iterm connect $source_net
  }
}
puts "bypassed [$clamp getName]"
write_db $::env(FAULT_OUT)
