# Run with: openroad -no_init -exit scripts/clock_slew.tcl
# MAD_SLEW_SIGNOFF  signoff output folder (layout/final.odb, parasitics/CORNER.spef,
#                   timing/func/CORNER/sta.tcl for the corner's Liberty files)
# MAD_SLEW_CORNER   SS, TT or FF; one corner a session
set signoff $::env(MAD_SLEW_SIGNOFF)
set corner $::env(MAD_SLEW_CORNER)
set odb [file join $signoff layout final.odb]
set spef [file join $signoff parasitics $corner.spef]
set sta_script [file join $signoff timing func $corner sta.tcl]
foreach file [list $odb $spef $sta_script] {
  if {![file exists $file]} {
    error "clock_slew: $file is missing"
  }
}

set fh [open $sta_script]
set text [read $fh]
close $fh
if {![regexp {set ::so::libs \[list ([^\n]*)\]} $text -> libs]} {
  error "clock_slew: no Liberty list in $sta_script"
}
foreach lib [string map {\" ""} $libs] {
  read_liberty $lib
}
read_db $odb
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

# TREES
# Every pin on a net of the clock network, memory clock pins included,, by the tree that the tree builder
# named the net after, and by kind of pin (buffer or gate, register, memory);
# the nets above the first split of core_clk's tree count as its root
set worst [dict create]
set counted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set net_name [$net getName]
  if {[string match *msg_clk* $net_name]} {
    set tree VDD_MSG
  } elseif {[string match *reg_clk* $net_name]} {
    set tree reg_clk
  } elseif {[string match *core_clk* $net_name]} {
    set tree core_clk
  } else {
    set tree root
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set kind "$tree memories"
    } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      set kind "$tree registers"
    } else {
      set kind "$tree buffers"
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
    }
    if {$pin eq ""} {
      error "clock_slew: no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    incr counted
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $name]
    }
  }
}
if {$counted == 0} {
  error "clock_slew: no pin of the clock network was read"
}
dict for {tree entry} $worst {
  lassign $entry slew name
  puts [format "SLEW %s %-18s worst %.1f ps at %s" $corner $tree $slew $name]
}
puts "SLEW $corner $counted pins"
