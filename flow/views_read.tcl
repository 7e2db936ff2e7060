set read $::env(MAD_READ)
set corner $::env(MAD_READ_CORNER)
set work $::env(MAD_READ_WORK)
set failures {}

proc read_fail {message} {
  lappend ::failures $message
  puts "VIEWS READ: $message"
}

proc read_finish {what} {
  if {[llength $::failures] > 0} {
    puts "VIEWS READ FAIL: $what, [llength $::failures] problems"
    exit 1
  }
  puts "VIEWS READ PASS: $what"
}

proc read_file_lines {name} {
  if {![file readable $name]} {
    error "$name is missing"
  }
  set file [open $name]
  set lines [split [string trimright [read $file]] \n]
  close $file
  return $lines
}

proc read_libraries {} {
  set libs $::env(MAD_READ_LIBS)
  if {[llength $libs] == 0} {
    error "no Liberty files for the $::corner corner"
  }
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

proc ps {value} {
  return [format %.3f $value]
}

# A port edge without a path reads INF
proc port_slack {port side edge} {
  set value [get_property $port slack_${side}_$edge]
  if {![string is double -strict $value]} {
    error "slack_${side}_$edge of [get_full_name $port] reads $value"
  }
  if {abs($value) > 1e20} {
    return none
  }
  return $value
}

# Warnings from the Tcl layer of STA (unmatched objects in an SDC) are counted
proc watch_warnings {} {
  rename ::sta::sta_warn ::sta::views_read_sta_warn
  proc ::sta::sta_warn {id message} {
    lappend ::warnings "STA-$id $message"
    ::sta::views_read_sta_warn $id $message
  }
  set ::warnings {}
}

switch $read {
  block {
    # BLOCK
    read_libraries
    read_db $::env(MAD_READ_ODB)
    read_spef [file join $::env(MAD_VIEWS_DIR) nuthatch_mad_$corner.spef]
    set ::clock_tree_built 1
    source $::env(MAD_READ_SDC)
    set_propagated_clock [all_clocks]

    # write_timing_model sets the derates aside while it measures, and the
    # chip applies its own, so both sides are compared without them
    unset_timing_derate
    worst_slack -max
    worst_slack -min

    set out [file join $work block_$corner.txt]
    set file [open $out.part w]
    set references 0
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      regexp {^([^,]+),(.*)$} $key -> clock label
      set pin $::clock_arrival::chosen($key)
      set vertex [lindex [$pin vertices] 0]
      foreach side {min max} {
        set times {}
        dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
          lassign $edge edge_clock edge_corner edge_rf
          if {$edge_clock eq $clock && $edge_rf eq "rise"} {
            lappend times $time
          }
        }
        if {[llength $times] == 0} {
          error "no $side arrival of $clock at the reference pin $label"
        }
        set reference_arrival($side) [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
      }
      puts $file "reference $clock $reference_arrival(min) $reference_arrival(max) $label"
      incr references
    }
    if {$references == 0} {
      error "views.sdc chose no reference pin"
    }

    set clocks {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
      }
    }
    set bits {}
    foreach port [get_ports *] {
      lappend bits [list [get_full_name $port] [get_property $port direction]]
    }
    set count 0
    foreach bit [lsort -dictionary -index 0 $bits] {
      lassign $bit name direction
      set port [get_ports $name]
      if {$name in $clocks} {
        puts $file "clock $name $direction"
        continue
      }
      set slacks {}
      foreach side {max min} {
        foreach edge {rise fall} {
          lappend slacks [port_slack $port $side $edge]
        }
      }
      # The late arrival at an output sets the 1% share of its tolerance
      set arrival 0.0
      if {$direction eq "output"} {
        foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1] {
          set arrival [expr {max($arrival, [get_property [lindex [get_property $end points] end] arrival])}]
        }
      }
      puts $file "port $name $direction $slacks $arrival"
      incr count
    }
    close $file
    puts "Block at $corner: $count ports timed, $references reference pins."
    read_finish "block timing at $corner"
    file rename -force $out.part $out
  }

  model {
    # MODEL
    set block_lines [read_file_lines [file join $work block_$corner.txt]]
    set references {}
    set ports {}
    set clock_ports {}
    foreach line $block_lines {
      set words [regexp -all -inline {\S+} $line]
      switch [lindex $words 0] {
        reference {
          dict set references [lindex $words 1] [lrange $words 2 3]
        }
        clock {
          lappend clock_ports [lrange $words 1 2]
        }
        port {
          if {[llength $words] != 8} {
            error "unparsed line of the block timing: $line"
          }
          lappend ports [lrange $words 1 end]
        }
        default {
          error "unparsed line of the block timing: $line"
        }
      }
    }
    if {[llength $ports] == 0 || [dict size $references] == 0} {
      error "the block timing at $corner holds no ports or no reference pins"
    }

    # The late model times setup and the early one hold, as a chip reads them
    set model $::env(MAD_READ_MODEL)
    set early_model $::env(MAD_READ_MODEL_MIN)
    define_corners $corner
    foreach {side file} [list max $model min $early_model] {
      sta::redirect_string_begin
      set status [catch {read_liberty -corner $corner -$side $file} message]
      set text [sta::redirect_string_end]
      puts -nonewline $text
      if {$status} {
        error "read_liberty -$side $file: $message"
      }
      if {[regexp -all -line {^Warning} $text] > 0} {
        read_fail "read_liberty -$side $file: [regexp -all -line {^Warning} $text] warnings"
      }
    }
    set late_library nuthatch_mad_$corner
    foreach library [list $late_library ${late_library}_min] file [list $model $early_model] {
      if {[llength [get_lib_cells -quiet $library/nuthatch_mad]] != 1} {
        error "$file holds no library $library with a cell nuthatch_mad"
      }
    }
    if {[llength [get_lib_cells -quiet */nuthatch_mad]] != 2} {
      error "[llength [get_lib_cells -quiet */nuthatch_mad]] cells nuthatch_mad are loaded, not two"
    }

    # PORTS
    set buses {}
    set bits {}
    foreach entry [concat $clock_ports $ports] {
      lassign $entry name direction
      lappend bits $name
      set lib_pin [get_lib_pins -quiet "$late_library/nuthatch_mad/$name"]
      if {[llength $lib_pin] != 1} {
        read_fail "port $name is missing from the model"
        continue
      }
      set model_direction [get_property $lib_pin direction]
      # write_timing_model has no pg_pin, so a supply port comes out as an input
      if {$direction in {power ground} && $model_direction eq "input"} {
        set model_direction $direction
      }
      if {$model_direction ne $direction} {
        read_fail "port $name is $model_direction in the model and $direction in the block"
      }
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
      } else {
        dict set buses $name {}
      }
    }
    foreach lib_pin [get_lib_pins $late_library/nuthatch_mad/*] {
      set name [get_property $lib_pin name]
      if {![dict exists $buses $name] && $name ni $bits} {
        read_fail "the model has a port $name that the block lacks"
      }
    }
    foreach entry $clock_ports {
      set lib_pin [get_lib_pins -quiet "$late_library/nuthatch_mad/[lindex $entry 0]"]
      if {[llength $lib_pin] == 1 && ![get_property $lib_pin is_clock]} {
        read_fail "clock port [lindex $entry 0] is no clock in the model"
      }
    }

    # WRAPPER
    # Supply ports carry no timing and have no Verilog direction, so the
    # wrapper leaves them out
    set directions {}
    foreach entry [concat $clock_ports $ports] {
      lassign $entry name direction
      regexp {^([^\[]+)} $name -> base
      if {$direction in {power ground}} {
        dict unset buses $base
        continue
      }
      dict set directions $base $direction
    }
    set declarations {}
    set connections {}
    dict for {base indices} $buses {
      set range ""
      if {[llength $indices] > 0} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      }
      lappend declarations "  [dict get $directions $base] $range$base;"
      lappend connections "    .$base\($base\)"
    }
    set wrapper [file join $work views_read_wrapper_$corner.v]
    set file [open $wrapper w]
    puts $file "module nuthatch_mad_wrapper ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  nuthatch_mad u_block (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design nuthatch_mad_wrapper

    # CONSTRAINTS
    # The model holds no register, so the budgets that views.sdc measures
    # from a reference pin are moved onto the clock edge by that pin's
    # arrival in the block: an input delay grows by it and an output delay
    # shrinks. STA takes the late arrival for -max and the early one for -min
    # at inputs and outputs alike.
    set ::clock_tree_built 1
    proc set_timing_derate {args} {}
    foreach command {set_input_delay set_output_delay} {
      rename $command views_read_$command
      proc $command {args} [string map [list COMMAND $command] {
        set clock ""
        set side ""
        set kept {}
        for {set i 0} {$i < [llength $args]} {incr i} {
          set word [lindex $args $i]
          switch -- $word {
            -reference_pin {
              incr i
              continue
            }
            -clock {
              set clock [lindex $args [expr {$i + 1}]]
            }
            -max - -min {
              set side [string range $word 1 end]
            }
          }
          lappend kept $word
        }
        set clock_name [get_full_name [get_clocks $clock]]
        if {$side eq "" || ![dict exists $::references $clock_name]} {
          error "COMMAND $args: no side, or no reference arrival for $clock_name"
        }
        lassign [dict get $::references $clock_name] early late
        set offset [expr {$side eq "max" ? $late : $early}]
        if {"COMMAND" eq "set_output_delay"} {
          set offset [expr {-$offset}]
        }
        for {set i 0} {$i < [llength $kept]} {incr i} {
          set word [lindex $kept $i]
          if {[string is double -strict $word] && [lindex $kept [expr {$i - 1}]] ni {-clock}} {
            lset kept $i [expr {$word + $offset}]
            break
          }
        }
        views_read_COMMAND {*}$kept
      }]
    }
    watch_warnings
    source $::env(MAD_READ_SDC)
    set_propagated_clock [all_clocks]
    foreach warning $::warnings {
      if {![string match "*fakeram*" $warning]} {
        read_fail "views.sdc on the wrapper: $warning"
      }
    }

    # COMPARISON
    # The checks are scalar copies of the block's margins, printed to 0.01 fs.
    # The clock-to-output tables sample the driving cell's own load axis, so
    # the block's interpolation is repeated exactly and only the external
    # load's wire shielding, lumped in the model, is left. Liberty figures
    # that are rebuilt are held to 1% or 0.5 ps, and so are these slacks,
    # with the 1% taken of the path's own delay in the block.
    set worst 0.0
    set worst_at ""
    set worst_by {}
    set compared 0
    set labels {setup_rise setup_fall hold_rise hold_fall}
    foreach entry $ports {
      lassign $entry name direction
      if {$direction in {power ground}} continue
      set block_slacks [lrange $entry 2 5]
      set arrival [lindex $entry 6]
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        read_fail "port $name is missing from the wrapper"
        continue
      }
      set index 0
      foreach side {max min} {
        foreach edge {rise fall} {
          set label [lindex $labels $index]
          set block [lindex $block_slacks $index]
          incr index
          set model_slack [port_slack $port $side $edge]
          if {$block eq "none" && $model_slack eq "none"} continue
          if {$block eq "none" || $model_slack eq "none"} {
            read_fail "port $name $label: block [expr {$block eq "none" ? "none" : [ps $block]}], model [expr {$model_slack eq "none" ? "none" : [ps $model_slack]}]"
            continue
          }
          set tolerance [expr {max(0.5, 0.01 * abs($arrival))}]
          set difference [expr {$model_slack - $block}]
          incr compared
          if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_at "$name $label"
          }
          set key "$direction $label"
          if {![dict exists $worst_by $key] || abs($difference) > abs([lindex [dict get $worst_by $key] 0])} {
            dict set worst_by $key [list $difference $name]
          }
          if {abs($difference) > $tolerance} {
            read_fail "port $name $label: block [ps $block], model [ps $model_slack], off by [ps $difference] ps against [ps $tolerance] ps"
          }
        }
      }
    }
    if {$compared == 0} {
      error "no port edge compared"
    }
    foreach key [lsort [dict keys $worst_by]] {
      lassign [dict get $worst_by $key] difference name
      puts "Model at $corner: worst difference of $key [ps $difference] ps at $name"
    }
    puts "Model at $corner: $compared port edges of [llength $ports] ports compared, worst difference [ps $worst] ps at $worst_at."
    read_finish "models [file tail $model] and [file tail $early_model] at $corner"
  }

  netlist {
    # NETLIST AND PARASITICS
    read_libraries
    read_verilog [file join $::env(MAD_VIEWS_DIR) nuthatch_mad.v]
    link_design nuthatch_mad
    set spef [file join $::env(MAD_VIEWS_DIR) nuthatch_mad_$corner.spef]

    # A SPEF net or pin that the netlist lacks is only a warning to the reader
    sta::redirect_string_begin
    set status [catch {read_spef $spef} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
      error "read_spef $spef: $message"
    }
    set spef_warnings [regexp -all -line {^Warning} $text]
    if {$spef_warnings > 0} {
      read_fail "read_spef $spef: $spef_warnings warnings"
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [split [sta::redirect_string_end] \n]
    set counts {}
    set drivers {}
    set section ""
    foreach line $report {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
        set section $kind
      } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        lappend drivers $name
      }
    }
    foreach kind {unannotated {partially unannotated}} {
      if {![dict exists $counts $kind]} {
        error "no count of $kind drivers in the annotation report"
      }
    }
    set loaded 0
    foreach name $drivers {
      if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {[llength $net] == 0} continue
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
      if {$loads > 0} {
        incr loaded
        read_fail "driver $name has loads and no parasitics"
      }
    }
    puts "SPEF $corner: [llength $drivers] unannotated drivers, $loaded of them with loads, [dict get $counts {partially unannotated}] partly annotated."
    if {[dict get $counts {partially unannotated}] > 0} {
      read_fail "[dict get $counts {partially unannotated}] drivers are partly annotated"
    }

    # MODE
    set mode $::env(MAD_READ_MODE)
    set reference_out [expr {[info exists ::env(MAD_READ_REFERENCE_OUT)] ? $::env(MAD_READ_REFERENCE_OUT) : ""}]
    watch_warnings
    if {$reference_out ne ""} {
      # The block's own mode file, read as the flow reads it once the tree is built
      set ::clock_tree_built 1
      source $::env(MAD_READ_SDC)
      set_propagated_clock [all_clocks]
    } else {
      source $::env(MAD_READ_SDC)
    }
    foreach warning $::warnings {
      read_fail "$mode SDC: $warning"
    }
    if {[llength [all_clocks]] == 0} {
      read_fail "$mode SDC defines no clock"
    }

    # UNCONSTRAINED ENDPOINTS
    # OpenSTA passes no clock edge through a clock gate whose enable is held
    # at 1 by case analysis, so in scan_shift the registers behind the gates
    # come out unconstrained here, while sign-off times them. The view must
    # leave exactly the endpoints unconstrained that the block's own SDC
    # leaves in the same tool, and any other finding of check_setup fails.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [string trim [sta::redirect_string_end]]
    set unconstrained {}
    set count 0
    set section ""
    foreach line [split $text \n] {
      if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        set section unconstrained
      } elseif {$section eq "unconstrained" && [regexp {^  (\S+)$} $line -> name]} {
        lappend unconstrained $name
      } elseif {[string trim $line] ne ""} {
        set section ""
        read_fail "$mode at $corner: check_setup: $line"
      }
    }
    if {[llength $unconstrained] != $count} {
      error "check_setup lists [llength $unconstrained] unconstrained endpoints for a count of $count"
    }
    set unconstrained [lsort -unique $unconstrained]
    if {$reference_out ne ""} {
      set file [open $reference_out w]
      puts $file [join $unconstrained \n]
      close $file
      puts "Reference $mode $corner: [llength $unconstrained] unconstrained endpoints with the block's own SDC."
      read_finish "reference $mode at $corner"
      exit 0
    }
    set reference [lsort -unique [read_file_lines $::env(MAD_READ_REFERENCE)]]
    set reference [lsearch -all -inline -not -exact $reference ""]
    set extra 0
    foreach name $unconstrained {
      if {[lsearch -sorted -exact $reference $name] < 0} {
        incr extra
        if {$extra <= 10} {
          read_fail "$mode at $corner: $name is unconstrained in the view, not with the block's own SDC"
        }
      }
    }
    set missing 0
    foreach name $reference {
      if {[lsearch -sorted -exact $unconstrained $name] < 0} {
        incr missing
      }
    }
    if {$extra > 0 || $missing > 0} {
      read_fail "$mode at $corner: $extra endpoints unconstrained by the view alone, $missing by the block's own SDC alone"
    }
    puts "Unconstrained $mode $corner: [llength $unconstrained] endpoints, the same as with the block's own SDC."

    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      error "no worst slack for $mode at $corner"
    }
    set signoff_corner [dict get {slow SS fast FF} $corner]
    set facts [file join $::env(MAD_READ_SIGNOFF) timing $mode $signoff_corner sta.tsv]
    set signoff {}
    foreach line [read_file_lines $facts] {
      if {[regexp {^worst\t(max|min)\t(-?[0-9.]+)$} $line -> side value]} {
        dict set signoff $side [expr {$value * 1000.0}]
      }
    }
    foreach side {max min} {
      if {![dict exists $signoff $side]} {
        error "no worst $side slack in $facts"
      }
    }
    puts [format "Slack %-10s %-4s setup %9.3f ps (sign-off %s %9.3f, %+.3f)  hold %9.3f ps (sign-off %s %9.3f, %+.3f)" \
      $mode $corner $setup $signoff_corner [dict get $signoff max] [expr {$setup - [dict get $signoff max]}] \
      $hold $signoff_corner [dict get $signoff min] [expr {$hold - [dict get $signoff min]}]]
    if {$setup < 0} {
      read_fail "$mode at $corner: setup slack [ps $setup] ps"
    }
    if {$hold < 0} {
      read_fail "$mode at $corner: hold slack [ps $hold] ps"
    }
    read_finish "$mode at $corner"
  }

  default {
    error "unknown read-back $read"
  }
}
