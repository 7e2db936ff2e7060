source $::env(MAD_FLOW)/mad.tcl

# CLOCK WIRES
# The platform's clock wire model is an M2-like 51 ohm/um; the tree's trunks
# run on M5 and M6, so the builder sizes them for M5.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the ten memories a macro tree of their own,
# clocked well ahead of the flops that read and write them. Their clock pins
# come off the tree here and are hung on a leaf net of the register tree after
# it is built (cts.tcl).
set ::mad::memory_clocks {}
foreach inst [[mad_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::mad::memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
mad_expect_count "memory clock pins" $::mad::memory_clocks 10
utl::info FLW 930 "Memory clock pins taken off the tree: [llength $::mad::memory_clocks]."

# FENCE AT EVERY LEGALISATION
# ORFS legalises right after the tree is built, before any hook. Buffers that
# the builder drops inside the fence belong to no group then, and the legaliser
# stops on them (DPL-0036), so every legalisation of this stage first applies
# the domain rule.
if {[info commands ::mad_tool_detailed_placement] eq ""} {
  rename ::detailed_placement ::mad_tool_detailed_placement
  proc ::detailed_placement {args} {
    mad_fence_buffers
    uplevel 1 [list ::mad_tool_detailed_placement {*}$args]
  }
}
