# Run with: MAD_INS_SIGNOFF=<signoff output folder> MAD_INS_CORNER=SS|TT|FF openroad -no_init -exit scripts/insertion_delay.tcl
# Insertion delay from the clock ports to the register and memory clock pins
# in func, midway between early and late arrival as the port budgets count it
set signoff $::env(MAD_INS_SIGNOFF)
set corner $::env(MAD_INS_CORNER)
set odb [file join $signoff layout final.odb]
set spef [file join $signoff parasitics $corner.spef]
set sta_script [file join $signoff timing func $corner sta.tcl]
foreach file [list $odb $spef $sta_script] {
  if {![file exists $file]} {
    error "insertion_delay: $file is missing"
  }
}

# LIBRARIES, LAYOUT, EXTRACTION AND CONSTRAINTS AS SIGN-OFF READS THEM
set fh [open $sta_script]
set text [read $fh]
close $fh
if {![regexp {set ::so::libs \[list ([^\n]*)\]} $text -> libs]} {
  error "insertion_delay: no Liberty list in $sta_script"
}
suppress_message STA 1212
foreach lib [string map {\" ""} $libs] {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

# CLOCK PINS BY CLOCK AND KIND
set groups [dict create]
set ends [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[$master isBlock]} {
      if {[$mterm getName] ne "clk"} continue
      set kind memories
    } elseif {[$mterm getSigType] eq "CLOCK" && [regexp {DFF|^SDF} [$master getName]]} {
      set kind registers
    } else {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "insertion_delay: no timing pin for [$inst getName]/[$mterm getName]"
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "insertion_delay: no arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict lappend groups "$clock $kind" $arrival
    dict lappend ends "$clock $kind" [list $arrival [$inst getName] [[$iterm getNet] getName]]
    if {$kind eq "registers" && [$inst getGroup] ne "NULL"} {
      dict lappend groups "$clock $kind in VDD_MSG" $arrival
    }
  }
}
if {[dict size $groups] == 0} {
  error "insertion_delay: no clock pin read"
}
foreach key [lsort [dict keys $groups]] {
  set arrivals [dict get $groups $key]
  set sum [tcl::mathop::+ {*}$arrivals]
  puts [format "INSERTION %s %-32s %5d pins, mean %.1f, min %.1f, max %.1f ps" $corner $key [llength $arrivals] \
    [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# PERCENTILES, AND THE FIVE EARLIEST AND LATEST PINS WITH THE NETS THAT CLOCK THEM
proc mad_ins_at {sorted share} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}
foreach key [lsort [dict keys $groups]] {
  set sorted [lsort -real [dict get $groups $key]]
  puts [format "PERCENTILES %s %-32s p1 %.1f, p5 %.1f, p50 %.1f, p95 %.1f, p99 %.1f ps" $corner $key \
    [mad_ins_at $sorted 0.01] [mad_ins_at $sorted 0.05] [mad_ins_at $sorted 0.5] [mad_ins_at $sorted 0.95] [mad_ins_at $sorted 0.99]]
}
foreach key [lsort [dict keys $ends]] {
  set sorted [lsort -real -index 0 [dict get $ends $key]]
  foreach side {EARLIEST LATEST} pins [list [lrange $sorted 0 4] [lreverse [lrange $sorted end-4 end]]] {
    foreach entry $pins {
      lassign $entry arrival name net
      puts [format "%s %s %-32s %.1f ps %s on %s" $side $corner $key $arrival $name $net]
    }
  }
}
