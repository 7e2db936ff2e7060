source $::env(MAD_FLOW)/mad.tcl

set view $::env(MAD_VIEW)
set out $::env(MAD_VIEWS_OUT)
set stage $::env(MAD_VIEWS_STAGE)
set views_dir $::env(MAD_VIEWS_DIR)
if {![regexp {^([1-6])_} $stage -> step]} {
  error "stage $stage does not begin with a flow step number"
}

# Only the corners named are loaded, so that a view never mixes two of them
proc views_read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs $::env([string toupper $corner]_LIB_FILES)
    if {[llength $libs] == 0} {
      error "no Liberty files for the $corner corner"
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Drivers without loads (unused memory bits, open scan inputs) are left
# unannotated, and a driver with loads but no parasitics stops the session. A
# partly annotated driver has SPEF nodes that the reader could not place in
# the netlist, which is reported only.
proc views_read_spef {corners} {
  foreach corner $corners {
    read_spef -corner $corner [file join $::views_dir nuthatch_mad_$corner.spef]
  }
  set report [file join $::views_dir logs annotation_[join $corners _].rpt]
  report_parasitic_annotation -report_unannotated > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file

  set counts {}
  set drivers {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      set section $kind
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend drivers $name
    }
  }
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind]} {
      error "no count of $kind drivers in $report"
    }
  }
  if {[llength $drivers] != [dict get $counts unannotated]} {
    error "$report lists [llength $drivers] unannotated drivers for a count of [dict get $counts unannotated]"
  }

  # STA gives no net for a top port, so ports go through the database
  set loaded 0
  foreach name $drivers {
    set loads 0
    if {[string first / $name] < 0} {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} {
        error "unannotated driver $name of $report is not a port"
      }
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
    } else {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "unannotated driver $name of $report is not in the netlist"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
      }
    }
    if {$loads > 0} {
      incr loaded
    }
  }
  set partial [dict get $counts {partially unannotated}]
  utl::info FLW 983 "SPEF: [llength $drivers] unannotated drivers, $loaded of them with loads, $partial partly annotated, listed in $report."
  if {$loaded > 0} {
    error "$loaded drivers with loads have no parasitics in the SPEF"
  }
  if {$partial > 0} {
    utl::warn FLW 984 "$partial drivers are partly annotated: their nets lose wires when the SPEF is read."
  }
}

# The SDC measures port budgets from the propagated tree once it exists
proc views_read_sdc {} {
  if {$::step >= 4} {
    set ::clock_tree_built 1
  }
  source $::env(MAD_VIEWS_SDC)
  if {$::step >= 4} {
    set_propagated_clock [all_clocks]
  }
}

switch $view {
  netlist {
    read_db $::env(MAD_VIEWS_ODB)

    # Taps, fill and decaps have no signal pin and no place in a netlist
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {$signals == 0} {
          lappend physical [$master getName]
        }
      }
    }
    set left_out 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $physical} {
        incr left_out
      } else {
        incr kept
      }
    }
    write_verilog -remove_cells $physical $out
    utl::info FLW 980 "Netlist: $kept instances, $left_out physical-only cells left out."
  }

  physical {
    read_db $::env(MAD_VIEWS_ODB)
    write_verilog -include_pwr_gnd $out

    # Every instance of the database must come out, physical-only cells too
    set insts [llength [[ord::get_db_block] getInsts]]
    set file [open $out]
    set written [regexp -all -line {^ \S+ (?:\\\S+ +|[^\s\\]\S* )\(} [read $file]]
    close $file
    if {$written != $insts} {
      error "$out holds $written instances, and the database $insts"
    }
    utl::info FLW 986 "Physical netlist: $written instances with their supply pins."
  }

  lef {
    read_db $::env(MAD_VIEWS_ODB)
    set raw $::env(MAD_VIEWS_RAW_LEF)
    write_abstract_lef -bloat_occupied_layers $raw

    # M7 COLUMNS
    # write_abstract_lef puts one OBS over the whole die on every layer that
    # the block uses, M7 included. The chip routes its fronthaul buses through
    # the reserved bands, so the M7 OBS is replaced by the columns between them.
    lassign [mad_die_box] dx0 dy0 dx1 dy1
    set columns {}
    set left $dx0
    foreach band [mad_m7_bands] {
      lassign $band band_left band_right
      if {$band_left > $left} {
        lappend columns [list $left $band_left]
      }
      set left [expr {max($left, $band_right)}]
    }
    if {$left < $dx1} {
      lappend columns [list $left $dx1]
    }

    # BUMP PADS
    # The chip lands a bump via on each pad, so the supply pins are the pieces
    # of each net's M9 straps under the pads of its own bumps. Sites count from
    # the die's corner, power on even sites, and power sites inside the fence
    # carry VDD_MSG.
    set block [ord::get_db_block]
    lassign $::env(MAD_BUMP_GRID) bump_x bump_y bump_pitch
    set half [expr {$::env(MAD_BUMP_PAD) / 2.0}]
    set region [[mad_fence_group] getRegion]
    set fence_boxes [$region getBoundaries]
    if {[llength $fence_boxes] != 1} {
      error "the fence region has [llength $fence_boxes] boxes, not one"
    }
    lassign [mad_box_um [lindex $fence_boxes 0]] fx0 fy0 fx1 fy1
    set pads {}
    set column 0
    for {set x [expr {$dx0 + $bump_x}]} {$x < $dx1} {set x [expr {$x + $bump_pitch}]} {
      set row 0
      for {set y [expr {$dy0 + $bump_y}]} {$y < $dy1} {set y [expr {$y + $bump_pitch}]} {
        if {($column + $row) % 2 == 0} {
          set net [expr {$x > $fx0 && $x < $fx1 && $y > $fy0 && $y < $fy1 ? "VDD_MSG" : "VDD"}]
        } else {
          set net VSS
        }
        lappend pads [list $net [mad_dbu [expr {$x - $half}]] [mad_dbu [expr {$y - $half}]] \
          [mad_dbu [expr {$x + $half}]] [mad_dbu [expr {$y + $half}]]]
        incr row
      }
      incr column
    }

    set m9 [[ord::get_db_tech] findLayer M9]
    set min_width [$m9 getWidth]
    set pins {VDD {} VDD_MSG {} VSS {}}
    set all_pins {}
    foreach pad $pads {
      lassign $pad net px0 py0 px1 py1
      set pieces 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m9} continue
          set x0 [expr {max([$box xMin], $px0)}]
          set y0 [expr {max([$box yMin], $py0)}]
          set x1 [expr {min([$box xMax], $px1)}]
          set y1 [expr {min([$box yMax], $py1)}]
          if {$x1 - $x0 < $min_width || $y1 - $y0 < $min_width} continue
          dict lappend pins $net [list $x0 $y0 $x1 $y1]
          lappend all_pins [list $x0 $y0 $x1 $y1]
          incr pieces
        }
      }
      if {$pieces == 0} {
        error [format "the %s bump at (%.3f, %.3f) um covers no M9 strap of %s" $net \
          [mad_um [expr {($px0 + $px1) / 2}]] [mad_um [expr {($py0 + $py1) / 2}]] $net]
      }
    }

    # M9 OBS is the die less the pins: strips between the pins' x edges, each
    # cut at the pins that cross it, then equal neighbours merged
    set die [$block getDieArea]
    set xs [list [$die xMin] [$die xMax]]
    foreach pin $all_pins {
      lappend xs [lindex $pin 0] [lindex $pin 2]
    }
    set xs [lsort -integer -unique $xs]
    set strips {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set left [lindex $xs $i]
      set right [lindex $xs $i+1]
      set cuts {}
      foreach pin $all_pins {
        lassign $pin x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right} {
          lappend cuts [list $y0 $y1]
        }
      }
      set spans {}
      set y [$die yMin]
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut y0 y1
        if {$y0 > $y} {
          lappend spans [list $y $y0]
        }
        set y [expr {max($y, $y1)}]
      }
      if {$y < [$die yMax]} {
        lappend spans [list $y [$die yMax]]
      }
      if {[llength $strips] > 0 && [lindex $strips end 2] eq $spans} {
        lset strips end 1 $right
      } else {
        lappend strips [list $left $right $spans]
      }
    }
    set m9_obs {}
    foreach strip $strips {
      lassign $strip left right spans
      foreach span $spans {
        lappend m9_obs [list $left [lindex $span 0] $right [lindex $span 1]]
      }
    }

    proc views_rect {box} {
      lassign $box x0 y0 x1 y1
      lassign [mad_die_box] dx0 dy0
      return [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[mad_um $x0] - $dx0}] [expr {[mad_um $y0] - $dy0}] \
        [expr {[mad_um $x1] - $dx0}] [expr {[mad_um $y1] - $dy0}]]
    }

    # REWRITE
    set file [open $raw]
    set lines [split [string trimright [read $file]] \n]
    close $file
    set kept {}
    set in_obs 0
    set in_port ""
    set layer ""
    set dropped 0
    set replaced 0
    set supplies {}
    set pin ""
    foreach line $lines {
      regexp {^\s*(\S*)\s*(\S*)} $line -> word argument
      if {$in_port ne ""} {
        if {$word eq "END" && $argument eq ""} {
          lappend kept "      LAYER M9 ;"
          foreach box [dict get $pins $in_port] {
            lappend kept [views_rect $box]
          }
          lappend kept $line
          lappend supplies $in_port
          set in_port ""
        }
        continue
      } elseif {$in_obs} {
        if {$word eq "END"} {
          if {[llength $columns] > 0} {
            lappend kept "    LAYER M7 ;"
          }
          foreach column $columns {
            lassign $column x0 x1
            lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" \
              [expr {$x0 - $dx0}] 0.0 [expr {$x1 - $dx0}] [expr {$dy1 - $dy0}]]
          }
          lappend kept "    LAYER M9 ;"
          foreach box $m9_obs {
            lappend kept [views_rect $box]
          }
          set in_obs 0
          incr replaced
        } elseif {$word eq "LAYER"} {
          set layer $argument
          if {$layer in {M7 M9}} continue
        } elseif {$layer in {M7 M9}} {
          if {$layer eq "M7"} {
            incr dropped
          }
          continue
        }
      } elseif {$word eq "OBS"} {
        set in_obs 1
      } elseif {$word eq "PIN"} {
        set pin $argument
      } elseif {$word eq "PORT" && [dict exists $pins $pin]} {
        set in_port $pin
      }
      lappend kept $line
    }
    if {$replaced != 1} {
      error "the abstract of $raw has $replaced OBS sections, not one"
    }
    if {[lsort $supplies] ne {VDD VDD_MSG VSS}} {
      error "the abstract of $raw has supply ports for '[lsort $supplies]', not one each for VDD, VDD_MSG and VSS"
    }
    set file [open $out w]
    puts $file [join $kept \n]
    close $file
    utl::info FLW 981 "Abstract: $dropped M7 OBS shapes replaced by [llength $columns] columns between [llength [mad_m7_bands]] bands."
    set counts {}
    foreach net {VDD VDD_MSG VSS} {
      lappend counts "$net [llength [dict get $pins $net]]"
    }
    utl::info FLW 985 "Abstract: [llength $pads] bump pads of $::env(MAD_BUMP_PAD) um, M9 pin shapes [join $counts {, }], [llength $m9_obs] M9 OBS shapes around them."
  }

  spef {
    set corner $::env(MAD_VIEWS_CORNER)
    views_read_corners [list $corner]
    read_db $::env(MAD_VIEWS_ODB)
    if {$step >= 5} {
      # ASAP7 has one set of extraction rules, so both corners get the same values
      define_process_corner -ext_model_index 0 $corner
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $out
    } else {
      # A placed database has no wires: a trial takes the placement estimate
      utl::warn FLW 982 "$stage is not routed, so its $corner SPEF is a placement estimate and no extraction."
      source $::env(PLATFORM_DIR)/setRC.tcl
      estimate_parasitics -placement -spef_file $out
    }
  }

  liberty {
    set corner $::env(MAD_VIEWS_CORNER)
    views_read_corners [list $corner]
    read_db $::env(MAD_VIEWS_ODB)
    views_read_spef [list $corner]

    # write_timing_model sets the port delays aside while it measures, so they
    # change nothing in the model. They are left out of this session because
    # the early arrivals below must be measured without them, and an input
    # delay with a reference pin cannot be removed once it is set.
    foreach command {set_input_delay set_output_delay} {
      rename $command views_liberty_$command
      proc $command {args} {}
    }
    try {
      views_read_sdc
    } finally {
      foreach command {set_input_delay set_output_delay} {
        rename $command {}
        rename views_liberty_$command $command
      }
    }
    write_timing_model -scene $corner -library_name nuthatch_mad_$corner -cell_name nuthatch_mad $out

    # EARLY LIBRARY
    # write_timing_model builds every clock-to-output and input-to-output arc
    # from the latest path. The early library is the same model with the delay
    # tables of these arcs shifted by the earliest less the latest arrival at
    # the port, for each clock edge (or input) and transition. The arrivals
    # are measured as the tool measures them, without port delays or derates.
    # The load axis, the slews and the driver's interpolation along the axis
    # stay those of the late library.
    set out_min $::env(MAD_VIEWS_OUT_MIN)
    unset_timing_derate

    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict lappend clock_ports [get_name $clock] [get_full_name $source]
      }
    }

    # {start {rise|fall {min|max ps}}} at an output port, the start being
    # "clock edge" or "input" for paths from the one input delay set
    proc views_port_arrivals {port} {
      worst_slack -max
      set found {}
      set pin [sta::get_port_pin_error port [get_ports $port]]
      foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
          foreach side {min max} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
              set path [$paths next]
              set tag [$path tag]
              if {[regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock mark]
                  && [dict exists $::clock_ports $clock]} {
                set start [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
              } elseif {[regexp {^\S+ \S+ [\^v](?:min|max) } $tag]} {
                set start input
              } else {
                error "unparsed path tag at $port: $tag"
              }
              set time [sta::time_sta_ui [$path arrival]]
              if {$start ne "input"} {
                set time [expr {$time - [sta::time_sta_ui [[sta::find_clock [lindex $start 0]] time [lindex $start 1]]]}]
              }
              if {[dict exists $found $start $rf $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $start $rf $side]]
              }
              dict set found $start $rf $side $time
            }
            $paths finish
          }
        }
      }
      return $found
    }

    # Arcs of the late library: {output {related pin {timing type}}}
    set file [open $out]
    set lines [split [read $file] \n]
    close $file
    set arcs {}
    set pin ""
    set related ""
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
      } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type] && $type in {rising_edge falling_edge combinational}} {
        dict lappend arcs $pin [list $related $type]
      }
    }

    # Clocked outputs first, then one input delay at a time for the
    # combinational arcs, so that each input's paths stand alone
    set shifts {}
    set inputs {}
    dict for {port port_arcs} $arcs {
      set measured [views_port_arrivals $port]
      foreach arc $port_arcs {
        lassign $arc related type
        if {$type eq "combinational"} {
          dict lappend inputs $related $port
          continue
        }
        set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
        set starts {}
        dict for {start times} $measured {
          if {$start ne "input" && [lindex $start 1] eq $edge && $related in [dict get $clock_ports [lindex $start 0]]} {
            lappend starts $start
          }
        }
        if {[llength $starts] != 1} {
          error "$port: [llength $starts] clock edges match the $type arc from $related"
        }
        dict set shifts $port $related $type [dict get $measured [lindex $starts 0]]
      }
    }
    dict for {input ports} $inputs {
      set_input_delay 0 [get_ports $input]
      foreach port $ports {
        set measured [views_port_arrivals $port]
        if {![dict exists $measured input]} {
          error "no path from $input reaches $port"
        }
        dict set shifts $port $input combinational [dict get $measured input]
      }
      unset_input_delay [get_ports $input]
    }

    # WRITE
    set kept {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set renamed 0
    set shifted 0
    set worst 0.0
    set worst_at ""
    foreach line $lines {
      if {[regexp {^library \(nuthatch_mad_\S+\) \{$} $line]} {
        set line "library (nuthatch_mad_${corner}_min) \{"
        incr renamed
      } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
      } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
        set related ""
        set type ""
        set table ""
      } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
      } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table ""
      } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] && $table ne ""
                && $type in {rising_edge falling_edge combinational}} {
        if {![dict exists $shifts $pin $related $type $table min]
            || ![dict exists $shifts $pin $related $type $table max]} {
          error "no early and late arrival for the $type arc from $related to $pin, $table"
        }
        set times [dict get $shifts $pin $related $type $table]
        set shift [expr {[dict get $times min] - [dict get $times max]}]
        if {$shift > 0} {
          error "the early arrival at $pin from $related ($table) is later than the late one"
        }
        set moved {}
        foreach value [split $values ,] {
          lappend moved [format %.5f [expr {$value + $shift}]]
        }
        set line "$head[join $moved ,]$tail"
        set table ""
        incr shifted
        if {$shift < $worst} {
          set worst $shift
          set worst_at "$pin $type from $related"
        }
      }
      lappend kept $line
    }
    set expected 0
    dict for {port port_arcs} $arcs {
      incr expected [expr {2 * [llength $port_arcs]}]
    }
    if {$renamed != 1} {
      error "$out holds $renamed library groups named nuthatch_mad_*, not one"
    }
    if {$shifted != $expected} {
      error "$shifted delay tables shifted in the early library, for $expected in the late one"
    }
    set file [open $out_min w]
    puts $file [join $kept \n]
    close $file
    utl::info FLW 987 [format "Early library: %d delay tables of %d output arcs shifted, by up to %.3f ps (%s)." \
      $shifted [expr {$expected / 2}] $worst $worst_at]
  }

  sdc {
    # Both corners, as in the flow, so that the reference registers of the
    # port budgets are the ones nearest the mean at each corner
    views_read_corners {slow fast}
    read_db $::env(MAD_VIEWS_ODB)
    views_read_spef {slow fast}
    views_read_sdc
    write_sdc -no_timestamp $out
  }

  upf {
    read_db $::env(MAD_VIEWS_ODB)
    set file [open $::env(MAD_VIEWS_UPF)]
    set text [read $file]
    close $file

    # FLOW CELLS IN THE FENCE
    # The fence takes the buffers and inverters of u_msg's nets (tree, repair,
    # hold and some of synthesis) under names outside u_msg, so they are listed
    # as PD_MSG elements beside it
    set listed {}
    foreach inst [[mad_fence_group] getInsts] {
      if {![mad_in_msg $inst]} {
        lappend listed [$inst getName]
      }
    }
    set listed [lsort $listed]
    set file [open $out w]
    puts -nonewline $file $text
    puts $file ""
    puts $file "# FLOW CELLS IN THE FENCE"
    puts $file "# Written with the views from the $stage database"
    puts $file "create_power_domain PD_MSG -update -elements \{"
    foreach name $listed {
      puts $file "  [list $name]"
    }
    puts $file "\}"
    close $file
    utl::info FLW 1113 "UPF: [llength $listed] fence cells outside u_msg listed as PD_MSG elements."
  }

  default {
    error "unknown view $view"
  }
}
