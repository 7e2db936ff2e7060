# Run with: openroad -no_init -exit scripts/estimate_correlation.tcl
# MAD_CORR_ODB      final database (signoff's layout/final.odb)
# MAD_CORR_SIGNOFF  signoff output folder (its timing/func/SS/sta.tcl names the
#                   Liberty files, its parasitics/SS.spef is the extraction)
set odb $::env(MAD_CORR_ODB)
set signoff $::env(MAD_CORR_SIGNOFF)
set spef [file join $signoff parasitics SS.spef]
set sta_script [file join $signoff timing func SS sta.tcl]
foreach file [list $odb $spef $sta_script] {
  if {![file exists $file]} {
    error "estimate_correlation: $file is missing"
  }
}

# LIBRARIES AND CONSTRAINTS AS SIGN-OFF READS THEM
set fh [open $sta_script]
set text [read $fh]
close $fh
if {![regexp {set ::so::libs \[list ([^\n]*)\]} $text -> libs]} {
  error "estimate_correlation: no Liberty list in $sta_script"
}
foreach lib [string map {\" ""} $libs] {
  read_liberty $lib
}
read_db $odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

# SAMPLE
# Every 37th signal net and every clock net, two to forty pins
set block [ord::get_db_block]
set signal {}
set clock {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [llength [$net getITerms]]
  if {$pins < 2 || $pins > 40} continue
  set name [$net getName]
  if {[string match clknet* $name]} {
    lappend clock $name
  } elseif {[incr count] % 37 == 0} {
    lappend signal $name
  }
}

proc wire_cap {name} {
  with_output_to_variable text [list report_net -digits 4 $name]
  if {![regexp {Wire capacitance: [-0-9.e+]*?-?([0-9.e+]+)\n} $text -> cap]} {
    error "estimate_correlation: no wire capacitance for $name"
  }
  return $cap
}

proc snapshot {label} {
  set caps {}
  foreach kind {signal clock} {
    foreach name [set ::$kind] {
      dict set caps $kind $name [wire_cap $name]
    }
  }
  set core [mean_clock_arrival core_clk]
  set reg [mean_clock_arrival reg_clk]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "CORR %-12s core_clk %.1f ps, reg_clk %.1f ps, reg - core %.1f ps, setup %.1f ps, hold %.1f ps" \
    $label $core $reg [expr {$reg - $core}] $setup $hold]
  return $caps
}

proc compare {label estimate extracted} {
  foreach kind {signal clock} {
    foreach bin {{0 1} {1 3} {3 10} {10 1000} {0 1000}} {
      lassign $bin low high
      set sum_estimate 0.0
      set sum_extracted 0.0
      set nets 0
      dict for {name cap} [dict get $estimate $kind] {
        if {$cap < $low || $cap >= $high || $cap < 0.05} continue
        set sum_estimate [expr {$sum_estimate + $cap}]
        set sum_extracted [expr {$sum_extracted + [dict get $extracted $kind $name]}]
        incr nets
      }
      if {$nets == 0} continue
      puts [format "CORR %-12s %-6s estimate %g to %g fF: %5d nets, extracted / estimated wire capacitance %.3f" \
        $label $kind $low $high $nets [expr {$sum_extracted / $sum_estimate}]]
    }
  }
}

estimate_parasitics -placement
set placement [snapshot placement]

# The global router leaves wired nets alone, and after the ECO only the nets
# that it routed again keep their guides, so every signal and clock wire is
# taken off in this session and all of them are routed afresh
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  $net clearGuides
}

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided != $unwired} {
  error "estimate_correlation: $guided nets globally routed, of $unwired taken off"
}
puts "CORR global route of $guided nets"
estimate_parasitics -global_routing
set routing [snapshot global_route]

read_spef $spef
set extracted [snapshot extracted]
compare placement $placement $extracted
compare global_route $routing $extracted
report_checks -path_delay max -format end -group_path_count 5
