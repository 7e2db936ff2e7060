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

    set file [open $raw]
    set lines [split [string trimright [read $file]] \n]
    close $file
    set kept {}
    set in_obs 0
    set layer ""
    set dropped 0
    set replaced 0
    foreach line $lines {
      regexp {^\s*(\S*)\s*(\S*)} $line -> word argument
      if {$in_obs} {
        if {$word eq "END"} {
          if {[llength $columns] > 0} {
            lappend kept "    LAYER M7 ;"
          }
          foreach column $columns {
            lassign $column x0 x1
            lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" \
              [expr {$x0 - $dx0}] 0.0 [expr {$x1 - $dx0}] [expr {$dy1 - $dy0}]]
          }
          set in_obs 0
          incr replaced
        } elseif {$word eq "LAYER"} {
          set layer $argument
          if {$layer eq "M7"} continue
        } elseif {$layer eq "M7"} {
          incr dropped
          continue
        }
      } elseif {$word eq "OBS"} {
        set in_obs 1
      }
      lappend kept $line
    }
    if {$replaced != 1} {
      error "the abstract of $raw has $replaced OBS sections, not one"
    }
    set file [open $out w]
    puts $file [join $kept \n]
    close $file
    utl::info FLW 981 "Abstract: $dropped M7 OBS shapes replaced by [llength $columns] columns between [llength [mad_m7_bands]] bands."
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
    views_read_sdc
    write_timing_model -scene $corner -library_name nuthatch_mad_$corner -cell_name nuthatch_mad $out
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

  default {
    error "unknown view $view"
  }
}
