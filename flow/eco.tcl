source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MAD_FLOW)/mad.tcl
source $::env(MAD_FLOW)/eco_drc.tcl
set eco_start [clock seconds]

# DESIGN
# As load_design, without the SDC of the route stage: sourcing the SDC on top
# of one whose input delays have reference pins crashed the timer (signal 11
# in enqueueRefPinInputDelays), and the SDC is read below in the ECO's mode
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [mad_block]

# PARASITICS
# Extraction drops the routed database's patch wires from the database in
# memory, and without them sign-off read thousands of corner-spacing
# violations on wires that the ECO kept. The SPEF is therefore extracted by a
# session of its own on the file. One rule file serves both corners.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set extract_script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
set file [open $extract_script w]
puts $file "read_db $::env(RESULTS_DIR)/5_3_fillcell.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $spef"
close $file
exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The committed SDC in the ECO's mode, so that the port budgets count from
# the routed tree. A load set after the SPEF is timed wrongly until the SPEF
# is read again, hence the second read.
set ::clock_tree_built 1
source $::env(MAD_ROOT)/constraints/$::env(MAD_ECO_MODE).sdc
set_propagated_clock [all_clocks]

# SHIFT PORTS
# The three modes cannot share a session. With scan_shift's SDC read as a
# second mode the timer aborts (ORD-2018 in enqueueRefPinInputDelays). func
# holds every hold check of msg_off, which only adds case analysis, and of
# scan_shift apart from the ports. In shift, scan_en held high only removes
# paths, and the one clock rises at 0 with the same 10 ps hold uncertainty as
# both functional clocks. Its ports, though, count from the mean arrival over
# the registers of both trees, which lies between the two clocks' own means,
# so each port is held against the other clock's mean as well.
if {[llength [get_clocks -quiet {core_clk reg_clk}]] == 2} {
  set register_ports {s_axil_* irq reg_rst_n scan_in\[11\] scan_out\[11\]}
  set core_reference [at_mean_arrival core_clk]
  set register_reference [at_mean_arrival reg_clk]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {core_clk reg_clk scan_en}} continue
    set reference $register_reference
    foreach pattern $register_ports {
      if {[string match $pattern $name]} {
        set reference $core_reference
      }
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay -add_delay {*}$reference -min 0 $port
    } else {
      set_output_delay -add_delay {*}$reference -min 0 $port
    }
  }
  utl::info FLW 949 "ECO: every port held against the mean arrival of both clocks, as scan_shift counts from their common mean."
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc mad_eco_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc mad_eco_timing {label} {
  set setup [mad_eco_ps [sta::worst_slack_cmd max]]
  set tns [mad_eco_ps [sta::total_negative_slack_cmd max]]
  set hold [mad_eco_ps [sta::worst_slack_cmd min]]
  set hold_tns [mad_eco_ps [sta::total_negative_slack_cmd min]]
  utl::info FLW 950 [format "ECO %s: setup %.1f ps (TNS %.1f ps, %d endpoints), hold %.1f ps (TNS %.1f ps, %d endpoints)." \
    $label $setup $tns [sta::endpoint_violation_count max] $hold $hold_tns [sta::endpoint_violation_count min]]
  return [list $setup $hold]
}

proc mad_eco_slvt_share {label} {
  set cells 0
  set slvt 0
  foreach inst [[mad_block] getInsts] {
    if {![mad_is_logic [$inst getMaster]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  utl::info FLW 951 [format "ECO %s: SLVT %d of %d cells (%.2f%%)." $label $slvt $cells $share]
  return $share
}

mad_eco_timing before
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
mad_eco_slvt_share before

# FLAVOUR SWAPS
# The SLVT twin of an LVT or RVT cell has the same outline and pins, so a swap
# keeps every wire. Each round walks the worst path to every endpoint below
# the target at the slow corner, ranks the cells of its data path by the
# delay that they add on those paths, and tries the first few in turn. The
# clock tree is left alone, since its arrivals set the port budgets. A swap
# stays when it raises WNS or the summed shortfall below the target without
# lowering the other, and when the hold slack through the cell stays above
# the margin (or above its old value, if that was lower). The shortfall
# counts from the target rather than from zero, so that a swap on a path
# other than the worst one is kept while every slack is positive.
proc mad_eco_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [sta::find_liberty_cell ${stem}SL] eq "NULL"
      || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return ${stem}SL
}

proc mad_eco_pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc mad_eco_shortfall {target} {
  set sum 0.0
  foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $target] {
    set sum [expr {$sum + [mad_eco_ps [$path_end slack]] - $target}]
  }
  return $sum
}

proc mad_eco_hold_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter direction==output] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup_target $::env(MAD_ECO_SETUP_TARGET)
set hold_margin $::env(MAD_ECO_HOLD_MARGIN)
set tries_per_round 8
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  if {![mad_is_logic [$inst getMaster]]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
}
set slvt_limit [expr {100.0 * $slvt_cells / $logic_cells + $::env(MAD_ECO_SLVT_ADD)}]
set swapped {}
set refused [dict create]
for {set round 1} {$round <= 40} {incr round} {
  set path_ends [find_timing_paths -scenes slow -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $setup_target]
  if {[llength $path_ends] == 0} break

  # Paths go stale once a property is read, so their pins are taken first.
  # A path lists its pins from the endpoint back, so a cell's input follows
  # its output.
  set pin_lists {}
  foreach path_end $path_ends {
    lappend pin_lists [[$path_end path] pins]
  }
  set weight [dict create]
  set cells [dict create]
  foreach pins $pin_lists {
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
      set pin [lindex $pins $i]
      set input [lindex $pins [expr {$i + 1}]]
      if {[$pin is_top_level_port] || [$input is_top_level_port] || [get_property $pin direction] ne "output"
          || [$pin instance] ne [$input instance]
          || [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} continue
      set cell [$pin instance]
      set name [get_full_name $cell]
      if {[dict exists $refused $name]} continue
      set delay [expr {[mad_eco_pin_arrival $pin] - [mad_eco_pin_arrival $input]}]
      dict set cells $name $cell
      dict set weight $name [expr {([dict exists $weight $name] ? [dict get $weight $name] : 0.0) + $delay}]
    }
  }

  set candidates {}
  dict for {name delay} $weight {
    if {[mad_eco_twin [sta::sta_to_db_inst [dict get $cells $name]]] eq ""} {
      dict set refused $name 1
    } else {
      lappend candidates [list $name $delay]
    }
  }
  set accepted 0
  foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$tries_per_round - 1}]] {
    if {100.0 * $slvt_cells / $logic_cells >= $slvt_limit} {
      utl::warn FLW 952 [format "ECO: the SLVT share has reached %.2f%%, so the swaps stop." $slvt_limit]
      set round 1000
      break
    }
    lassign $candidate name delay
    set cell [dict get $cells $name]
    set inst [sta::sta_to_db_inst $cell]
    set old [[$inst getMaster] getName]
    set new [mad_eco_twin $inst]
    set wns [mad_eco_ps [sta::worst_slack_cmd max]]
    set tns [mad_eco_shortfall $setup_target]
    set hold [mad_eco_hold_through $cell]
    replace_cell $cell $new
    set wns_after [mad_eco_ps [sta::worst_slack_cmd max]]
    set tns_after [mad_eco_shortfall $setup_target]
    set hold_after [mad_eco_hold_through $cell]
    set gain [expr {($tns_after > $tns + 0.05 && $wns_after >= $wns - 0.05)
                    || ($wns_after > $wns + 0.05 && $tns_after >= $tns - 0.05)}]
    if {$gain && $hold_after >= min($hold, $hold_margin)} {
      lappend swapped [list $name $old $new]
      incr slvt_cells
      incr accepted
      utl::info FLW 953 [format "ECO swap %s %s -> %s: %.1f ps on the paths, setup %.1f -> %.1f ps, shortfall %.1f -> %.1f ps." \
        $name $old $new $delay $wns $wns_after $tns $tns_after]
    } else {
      replace_cell $cell $old
      dict set refused $name 1
    }
  }
  if {$accepted == 0} break
}
utl::info FLW 954 "ECO: [llength $swapped] cells swapped to SLVT."

# SLEW
# This stage replaces the default one, so it makes the same slew swaps. The
# drivers of every pin over the Liberty limit of 320 ps less
# MAD_ECO_SLEW_MARGIN percent take their SLVT twin, which keeps every wire.
# On the sixth pass three far loads of u_ingress re_wr_data nets read 324 ps
# at sign-off without them. These swaps mend an electrical rule, so the SLVT
# limit does not stop them.
# The clock network is left alone: with the SDC's clock-path limit the report
# lists tree pins too, and a faster leaf driver after routing would move the
# arrivals that the port budgets and the worst hold paths rest on.
set clock_nets [mad_eco_clock_nets]
utl::info FLW 915 "ECO: [dict size $clock_nets] nets of the clock network are left out of the slew swaps."

set slew_limit [expr {320.0 * (1.0 - $::env(MAD_ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_limit [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
set slew_drivers [dict create]
foreach line [split $text \n] {
  if {[llength $line] != 5 || [lindex $line end] ne "(VIOLATED)"} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    utl::error FLW 994 "ECO: pin [lindex $line 0] of the slew report not found."
  }
  if {[dict exists $clock_nets [get_full_name [get_nets -of_objects $pin]]]} {
    utl::info FLW 916 "ECO: clock pin [lindex $line 0] over the slew limit is left alone."
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set slew_drivers [get_full_name [$driver instance]] [$driver instance]
  }
}
set slew_swaps 0
dict for {name cell} $slew_drivers {
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  set new [mad_eco_twin $inst]
  if {$new eq ""} {
    utl::warn FLW 995 "ECO: $name ($old) drives a pin near the slew limit and has no SLVT twin."
    continue
  }
  replace_cell $cell $new
  incr slew_swaps
  incr slvt_cells
  utl::info FLW 996 "ECO slew swap $name $old -> $new."
}
set_max_transition 320 [current_design]
utl::info FLW 997 [format "ECO: %d drivers of pins over %.0f ps swapped to SLVT, %d pins over 320 ps left." \
  $slew_swaps $slew_limit [sta::max_slew_violation_count]]
mad_eco_timing "after the swaps"
mad_eco_slvt_share "after the swaps"

# PLACEMENT BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SURPLUS HOLD CELLS
# The repairs before routing time hold on estimates, which read the clock up
# to 60 ps late and short data nets light, so many of their cells are not
# needed on the extraction. A hold-repair cell goes when the hold slack
# through it, less its own delay, keeps MAD_ECO_HOLD_KEEP_ALL ps. The check
# is made afresh before each removal, since cells on one path share its
# slack, and again at the cell's loads after it; a cell whose loads then read
# less goes back in. This runs before the global router follows the edits:
# in its incremental mode a removed buffer stops it (GRT-0703, no segment at
# the pin), so the two nets of each cell lose their wires here and are marked
# for the router once it is started.
proc mad_eco_is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match hold* [lindex [split [$inst getName] /] end]]
                && ([string match BUF* $master] || [string match HB* $master])}]
}

proc mad_eco_cell_delay {cell} {
  set in [get_pins -of_objects $cell -filter direction==input]
  set out [get_pins -of_objects $cell -filter direction==output]
  return [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                    [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
}

proc mad_eco_load_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set ::touched_nets [dict create]
proc mad_eco_touch {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched_nets [$net getName] 1
    }
  }
}

# Before the router is started, a cell's nets also lose their wires
proc mad_eco_unwire {inst} {
  mad_eco_touch $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# HOLD BUFFER TRIM
set trimmed [mad_trim_hold_buffers $::env(MAD_ECO_SETUP_MARGIN) $::env(MAD_ECO_HOLD_KEEP) mad_eco_unwire]

set keep_all $::env(MAD_ECO_HOLD_KEEP_ALL)
set surplus {}
foreach inst [$block getInsts] {
  if {![mad_eco_is_hold_cell $inst]} continue
  set cell [get_cells [string map {\[ \\[ \] \\]} [$inst getName]]]
  set residual [expr {[mad_eco_hold_through $cell] - [mad_eco_cell_delay $cell]}]
  if {$residual >= $keep_all} {
    lappend surplus [list [$inst getName] $residual]
  }
}
utl::info FLW 917 "ECO: [llength $surplus] hold-repair cells would each keep $keep_all ps of hold if taken out alone."

set surplus_removed 0
set surplus_short 0
foreach entry [lsort -real -decreasing -index 1 $surplus] {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set cell [get_cells [string map {\[ \\[ \] \\]} $name]]
  if {[llength $cell] != 1} {
    error "ECO: hold cell $name is not one instance"
  }
  set residual [expr {[mad_eco_hold_through $cell] - [mad_eco_cell_delay $cell]}]
  if {$residual < $keep_all} continue

  set out [get_pins -of_objects $cell -filter direction==output]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter direction==input]
  if {[llength $loads] == 0 || [llength [get_ports -quiet -of_objects [get_nets -of_objects $out]]] > 0} continue
  set load_names [lmap pin $loads {get_full_name $pin}]
  mad_eco_unwire $inst
  remove_buffers $cell
  incr surplus_removed

  # A cell put back here, before the router follows the edits, was left
  # open at its load (five such nets in the first release run of this
  # stage). A load that now reads under the keep is left to the hold buffers
  # below, which go in while the router follows.
  set loads [lmap pin_name $load_names {sta::find_pin $pin_name}]
  if {[mad_eco_load_hold $loads] < $keep_all} {
    incr surplus_short
  }
}
utl::info FLW 918 "ECO: $surplus_removed surplus hold-repair cells taken out; after $surplus_short of them a load reads under $keep_all ps."
incr trimmed $surplus_removed
mad_eco_timing "after the hold trim"

# From here every edit changes connections or outlines, so the global router
# follows the nets that they touch
global_route -start_incremental
remove_fillers

# The router's callbacks mark only nets changed from here on, so each net
# that the trim above left without wires gets one pin taken off and put back
set marked 0
dict for {name _} $::touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr marked
}
utl::info FLW 919 "ECO: $marked nets of the hold trim marked for the router."

# SIZING
# repair_timing on a database whose every signal net has a wire crashes
# (signal 11) at its first move unless the global router was started in this
# session (global_route -start_incremental above); even then its buffering
# stops with RSZ-0074, since a routed net has no global route here. Only the
# size-up move is asked for. This session reads no dont-use list of its own,
# so the flow's is set here, and SLVT is freed only below its share limit.
set sized 0
if {[mad_eco_ps [sta::worst_slack_cmd max]] < $setup_target} {
  set_dont_use $::env(DONT_USE_CELLS)
  if {100.0 * $slvt_cells / $logic_cells < $slvt_limit} {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }
  repair_timing -setup -setup_margin $setup_target -sequence sizeup -skip_gate_cloning -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr sized
      utl::info FLW 968 "ECO: $name sized from [lindex [dict get $before $name] 0] to [[$inst getMaster] getName]."
    }
  }
  mad_eco_timing "after sizing"
}
utl::info FLW 955 "ECO: $sized cells sized."

# HOLD BUFFERS
# A delay buffer goes in front of each endpoint below the hold margin and the
# allowance for the route that follows (MAD_ECO_HOLD_ROUTE), unless the setup
# slack at that pin is too small to take it; one that leaves setup below the
# target comes out again.
set hold_cell $::env(MAD_ECO_HOLD_CELL)
set hold_threshold [expr {$hold_margin + $::env(MAD_ECO_HOLD_ROUTE)}]
set hold_cell_setup $::env(MAD_ECO_HOLD_CELL_SETUP)
set hold_buffers {}
set hold_targets [dict create]
set hold_refused [dict create]
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_threshold] {
    lappend endpoints [list [$path_end pin] [mad_eco_ps [$path_end slack]]]
  }
  set inserted 0
  foreach endpoint $endpoints {
    lassign $endpoint pin hold
    set pin_name [get_full_name $pin]
    if {[$pin is_top_level_port] || [dict exists $hold_refused $pin_name]} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup < $setup_target + $hold_cell_setup} {
      dict set hold_refused $pin_name 1
      utl::warn FLW 956 "ECO: no hold buffer at $pin_name, whose setup slack is $setup ps."
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    # insert_buffer appends a number to both names
    set made [insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name hold_eco_ -net_name hold_eco_net_ \
      -location [list [mad_um $x] [mad_um $y]]]
    set made_name [get_full_name $made]
    if {[get_property $pin slack_max] < $setup_target} {
      remove_buffers [get_cells $made_name]
      dict set hold_refused $pin_name 1
      continue
    }
    lappend hold_buffers $made_name
    dict set hold_targets $made_name [list $x $y]
    incr inserted
    utl::info FLW 957 [format "ECO: hold buffer %s at %s (hold %.1f ps before)." $made_name $pin_name $hold]
  }
  if {$inserted == 0} break
}
utl::info FLW 958 "ECO: [llength $hold_buffers] hold buffers added, $trimmed hold buffers taken out."

# FENCE MEMBERS
mad_fence_buffers 0

# SITES FOR NEW AND RESIZED CELLS
# The router finds pin access afresh for every cell and takes no account of
# held wires when it does. On the fifth pass a hold buffer was legalised with
# its output pin under a held clock net's M2 wire and via, its one access
# point on that track, and the router could not move the held metal (an M2
# short through 64 iterations). Each hold buffer therefore goes to the
# nearest free site, within 3 um and 3 rows of its load pin and on its own
# side of the fence, whose pins have no held M1 or M2 metal, nor a via on
# either, within one M2 pitch. Where every such site has some, the site whose
# metal belongs to signal nets alone is taken, and those nets are routed
# again below.
proc mad_eco_reach {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Held M1 and M2 metal within the boxes (dbu), as {net clock x0 y0 x1 y1}.
# Only nets whose pins come within 2 um of a box are read. The boxes are
# binned on a 10 um grid, so that each net meets only the boxes of its bins:
# with every box tried against every net, run 14's 783 new cells took about
# 4 s each to site.
proc mad_eco_bins {box size} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set i [expr {int(floor($x0 / double($size)))}]} {$i <= int(floor($x1 / double($size)))} {incr i} {
    for {set j [expr {int(floor($y0 / double($size)))}]} {$j <= int(floor($y1 / double($size)))} {incr j} {
      lappend keys "$i $j"
    }
  }
  return $keys
}

proc mad_eco_metal {boxes skip} {
  set found {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set size [mad_dbu 10.0]
  set bins [dict create]
  set index 0
  foreach box $boxes {
    foreach key [mad_eco_bins $box $size] {
      dict lappend bins $key $index
    }
    incr index
  }
  foreach net [[mad_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
    set reach [mad_eco_reach [mad_rect [$net getTermBBox]] [mad_dbu 2.0]]
    set hits [dict create]
    foreach key [mad_eco_bins $reach $size] {
      if {[dict exists $bins $key]} {
        foreach index [dict get $bins $key] {
          dict set hits $index 1
        }
      }
    }
    set near {}
    foreach index [lsort -integer [dict keys $hits]] {
      set box [lindex $boxes $index]
      if {[mad_overlap $reach $box] > 0} {
        lappend near $box
      }
    }
    if {$near eq {}} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach box $near {
          if {[mad_overlap $rect $box] > 0} {
            lappend found [list [$net getName] $clock {*}$rect]
            break
          }
        }
      }
    }
  }
  return $found
}

# Held nets with metal within one M2 pitch of a pin box, net -> clock flag
proc mad_eco_conflicts {pins metal} {
  set pitch [[[[ord::get_db] getTech] findLayer M2] getPitch]
  set found [dict create]
  foreach pin $pins {
    set halo [mad_eco_reach $pin $pitch]
    foreach shape $metal {
      lassign $shape net clock
      if {[mad_overlap [lrange $shape 2 5] $halo] > 0} {
        dict set found $net $clock
      }
    }
  }
  return $found
}

proc mad_eco_pin_box {box orient x y width height} {
  lassign $box bx0 by0 bx1 by1
  switch $orient {
    R0 {return [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]}
    MX {return [list [expr {$x + $bx0}] [expr {$y + $height - $by1}] [expr {$x + $bx1}] [expr {$y + $height - $by0}]]}
    MY {return [list [expr {$x + $width - $bx1}] [expr {$y + $by0}] [expr {$x + $width - $bx0}] [expr {$y + $by1}]]}
    default {return [list [expr {$x + $width - $bx1}] [expr {$y + $height - $by1}] [expr {$x + $width - $bx0}] [expr {$y + $height - $by0}]]}
  }
}

proc mad_eco_signal_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend boxes [mad_rect [$iterm getBBox]]
    }
  }
  return $boxes
}

# The free site nearest to target within window, on the cell's own side of
# the fence, whose pins meet no held metal, or else the one that meets the
# fewest held nets when all of them are signal nets. Returns {x y orient
# nets}, or nothing when every free site meets a clock net.
proc mad_eco_clear_site {inst target window metal occupied} {
  set block [mad_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend pins [mad_rect [$mterm getBBox]]
    }
  }
  set fence {}
  foreach um [mad_fence_box] {
    lappend fence [mad_dbu $um]
  }
  set fence_clear [mad_eco_reach $fence [mad_dbu $::env(MAD_FENCE_GAP)]]
  set inside [expr {[$inst getGroup] eq [mad_fence_group]}]
  lassign $window wx0 wy0 wx1 wy1
  lassign $target tx ty
  set near_cells {}
  foreach box $occupied {
    if {[mad_overlap $box $window] > 0} {
      lappend near_cells $box
    }
  }
  set near_metal {}
  foreach shape $metal {
    if {[mad_overlap [lrange $shape 2 5] [mad_eco_reach $window [mad_dbu 0.1]]] > 0} {
      lappend near_metal $shape
    }
  }

  set clean {}
  set fallback {}
  foreach row [$block getRows] {
    lassign [mad_rect [$row getBBox]] rx0 ry0 rx1 ry1
    if {$ry0 < $wy0 || $ry1 > $wy1 || $rx1 <= $wx0 || $rx0 >= $wx1 || $ry1 - $ry0 != $height} continue
    set site_width [[$row getSite] getWidth]
    set orient [$row getOrient]
    set x [expr {$rx0 + max(0, int(ceil(double($wx0 - $rx0) / $site_width))) * $site_width}]
    for {} {$x + $width <= min($rx1, $wx1)} {incr x $site_width} {
      set box [list $x $ry0 [expr {$x + $width}] $ry1]
      if {$inside ? ![mad_inside $box $fence] : [mad_overlap $box $fence_clear] > 0} continue
      set free 1
      foreach other $near_cells {
        if {[mad_overlap $box $other] > 0} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set placed_pins {}
      foreach pin $pins {
        lappend placed_pins [mad_eco_pin_box $pin $orient $x $ry0 $width $height]
      }
      set conflicts [mad_eco_conflicts $placed_pins $near_metal]
      set distance [expr {abs($x + $width / 2 - $tx) + abs($ry0 + $height / 2 - $ty)}]
      set count [dict size $conflicts]
      if {$count == 0} {
        if {$clean eq {} || $distance < [lindex $clean 0]} {
          set clean [list $distance $x $ry0 $orient {}]
        }
      } elseif {[lsearch -exact [dict values $conflicts] 1] < 0} {
        if {$fallback eq {} || $count < [lindex $fallback 0]
            || ($count == [lindex $fallback 0] && $distance < [lindex $fallback 1])} {
          set fallback [list $count $distance $x $ry0 $orient [dict keys $conflicts]]
        }
      }
    }
  }
  if {$clean ne {}} {
    return [lrange $clean 1 end]
  }
  if {$fallback ne {}} {
    return [lrange $fallback 2 end]
  }
  return {}
}

proc mad_eco_occupied {windows skip} {
  set occupied {}
  set size [mad_dbu 10.0]
  set bins [dict create]
  set number 0
  foreach window $windows {
    foreach key [mad_eco_bins $window $size] {
      dict lappend bins $key $number
    }
    incr number
  }
  foreach inst [[mad_block] getInsts] {
    if {[dict exists $skip [$inst getName]] || ![$inst isPlaced]} continue
    set box [mad_rect [$inst getBBox]]
    set near {}
    foreach key [mad_eco_bins $box $size] {
      if {[dict exists $bins $key]} {
        lappend near {*}[dict get $bins $key]
      }
    }
    foreach number [lsort -integer -unique $near] {
      if {[mad_overlap $box [lindex $windows $number]] > 0} {
        lappend occupied $box
        break
      }
    }
  }
  return $occupied
}

proc mad_eco_window {x y} {
  set row_height [[[lindex [[mad_block] getRows] 0] getSite] getHeight]
  set reach_x [mad_dbu 3.0]
  set reach_y [expr {4 * $row_height}]
  return [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
}

proc mad_eco_move {inst site} {
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set master [$inst getMaster]
  return [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}

# A resized cell is sited the same way around its old centre, since the
# legaliser, with every neighbour locked, moved a resized inverter 5.1 um on
# the first trial and took most of the sizing's gain with it.
set targets $hold_targets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lassign [mad_rect [$inst getBBox]] x0 y0 x1 y1
    dict set targets $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
set windows [dict create]
set skip [dict merge $::touched_nets]
dict for {name target} $targets {
  set inst [$block findInst $name]
  dict set windows $name [mad_eco_window {*}$target]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set skip [[$iterm getNet] getName] 1
    }
  }
}
# Metal and cells are binned on a 10 um grid, and each cell's search is given
# only those of the bins about its window
proc mad_eco_index {items offset} {
  set size [mad_dbu 10.0]
  set index [dict create]
  set number 0
  foreach item $items {
    foreach key [mad_eco_bins [lrange $item $offset [expr {$offset + 3}]] $size] {
      dict lappend index $key $number
    }
    incr number
  }
  return $index
}

proc mad_eco_near {items index box} {
  set hits [dict create]
  foreach key [mad_eco_bins $box [mad_dbu 10.0]] {
    if {[dict exists $index $key]} {
      foreach number [dict get $index $key] {
        dict set hits $number 1
      }
    }
  }
  return [lmap number [lsort -integer [dict keys $hits]] {lindex $items $number}]
}

set metal [mad_eco_metal [dict values $windows] $skip]
set occupied [mad_eco_occupied [dict values $windows] $targets]
set metal_index [mad_eco_index $metal 2]
set occupied_index [mad_eco_index $occupied 0]
set sited 0
dict for {name target} $targets {
  set inst [$block findInst $name]
  set window [dict get $windows $name]
  set site [mad_eco_clear_site $inst $target $window \
    [mad_eco_near $metal $metal_index [mad_eco_reach $window [mad_dbu 0.1]]] \
    [mad_eco_near $occupied $occupied_index $window]]
  if {$site eq {}} {
    utl::warn FLW 987 "ECO: every free site near $name meets held clock metal, so it is left to the legaliser."
    continue
  }
  set box [mad_eco_move $inst $site]
  foreach key [mad_eco_bins $box [mad_dbu 10.0]] {
    dict lappend occupied_index $key [llength $occupied]
  }
  lappend occupied $box
  lassign $site x y orient nets
  if {$nets eq {}} {
    incr sited
    utl::info FLW 986 "ECO: $name placed at ([mad_um $x], [mad_um $y]), clear of held metal."
  } else {
    utl::warn FLW 987 "ECO: no clear site for $name, placed at ([mad_um $x], [mad_um $y]) by held signal nets [join $nets {, }]."
  }
}

# LEGALISATION
# Only new and resized cells may move: every other cell is locked around the
# detailed placer and gets its own status back after it.
proc mad_eco_legalise {before} {
  set changed {}
  set locked {}
  foreach inst [[mad_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
      }
      continue
    }
    lappend changed $inst
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
    error "the ECO legalisation left placement violations: $violations"
  }
  return $changed
}
set changed [mad_eco_legalise $before]

# HELD METAL AT CHANGED CELLS
# The legaliser can still put a new or resized cell's pin by held metal. A
# cell by a held clock net moves to a clear site and is legalised again, at
# most three times. A held signal net there is routed again instead. The
# global router routes only nets that its callbacks have marked, so one pin
# of each such net is taken off the net and put back.
proc mad_eco_changed_metal {changed} {
  set boxes {}
  foreach inst $changed {
    mad_eco_touch $inst
    foreach pin [mad_eco_signal_boxes $inst] {
      lappend boxes [mad_eco_reach $pin [mad_dbu 0.1]]
    }
  }
  return [mad_eco_metal $boxes $::touched_nets]
}

set metal [mad_eco_changed_metal $changed]
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach inst $changed {
    set conflicts [mad_eco_conflicts [mad_eco_signal_boxes $inst] $metal]
    if {[lsearch -exact [dict values $conflicts] 1] < 0} continue
    lassign [mad_rect [$inst getBBox]] x0 y0 x1 y1
    set target [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set window [mad_eco_window {*}$target]
    set skip [dict create [$inst getName] 1]
    set site [mad_eco_clear_site $inst $target $window [mad_eco_metal [list $window] $::touched_nets] \
      [mad_eco_occupied [list $window] $skip]]
    if {$site eq {}} continue
    mad_eco_move $inst $site
    incr moved
    utl::info FLW 993 "ECO: [$inst getName] moved off held clock metal to ([mad_um [lindex $site 0]], [mad_um [lindex $site 1]])."
  }
  if {$moved == 0} break
  set changed [mad_eco_legalise $before]
  set metal [mad_eco_changed_metal $changed]
}
mad_check_clamps

set conflicts [dict create]
foreach inst $changed {
  dict for {name clock} [mad_eco_conflicts [mad_eco_signal_boxes $inst] $metal] {
    dict set conflicts $name [list $clock [$inst getName]]
  }
}
set released {}
dict for {name conflict} $conflicts {
  lassign $conflict clock cell
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {$clock || [llength $iterms] == 0} {
    utl::warn FLW 989 "ECO: held net $name has metal at a pin of $cell and stays."
    continue
  }
  odb::dbWire_destroy [$net getWire]
  set iterm [lindex $iterms 0]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched_nets $name 1
  lappend released $name
}
utl::info FLW 988 "ECO: [llength $released] held signal nets at the pins of changed cells routed again: [join $released {, }]."

# WIRES
# Every net on a new, resized or moved cell, and every net that a removed
# buffer left, loses its wires and is routed again; all other wires stay.
set rerouted 0
dict for {name _} $::touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 959 "ECO: [llength $changed] cells new, resized or moved; $rerouted nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# HELD WIRES
# The detailed router reads every routed net's wires afresh: on this block
# its 0th iteration met 980,995 violations on them by 30% of the die, at
# 37 GB on four threads. Each net that keeps its wires is held instead as
# special wiring, its shapes copied into special boxes, so that the router
# takes them as fixed metal and routes only the nets that lost theirs. The
# router rewrites a special net's wiring, so the net's own wire is detached
# while it is held and attached again after. A held net loses its guides,
# since a special signal net with guides stops the global router's checks.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  mad_eco_hold $net
  lappend held $net
}
utl::info FLW 967 "ECO: [llength $held] nets held as special wiring."

# PIN ACCESS
# Swapped and new cells have no pin access in the database while the others
# keep the route stage's, and with such a mixed catalogue the router took
# signal 11 writing its result back (dbITerm::setAccessPoint). The catalogue
# is cleared, so that pin access is found afresh for every cell.
mad_eco_clear_pin_access

# ROUTE
set route_args [mad_eco_route_args]

# A full run beside this one can take 36 GB in its own detailed route, so
# the router waits until the memory that is available, with what this process
# holds already, reaches the figure given
proc mad_eco_wait_for_memory {gigabytes} {
  while 1 {
    set file [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+)} [read $file] -> available
    close $file
    set file [open /proc/self/status]
    regexp {VmRSS:\s+(\d+)} [read $file] -> own
    close $file
    set total [expr {($available + $own) / 1048576.0}]
    if {$total >= $gigabytes} break
    utl::info FLW 963 [format "ECO: %.1f GB for the router, waiting for %s GB." $total $gigabytes]
    after 60000
  }
}

# A violation between a new net and a held one stays and is reported: the
# router cannot move the held net, and a second pass that routed such a net
# again stopped with DRT-0218, its guides not reaching its pins
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
mad_eco_wait_for_memory $::env(MAD_ECO_ROUTE_MEMORY)
set route_start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
set drc_count [detailed_route_num_drvs]
utl::info FLW 964 "ECO: detailed route left $drc_count violations in [expr {[clock seconds] - $route_start}] s."

foreach net $held {
  mad_eco_release $net
}
set unrouted 0
foreach net $held {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "ECO: $unrouted held nets have no wires after detailed routing"
}

# THE ROUTER'S CHECK
# The nets routed here are listed for flow/eco_check.tcl, which runs the
# router's checker over them in sessions of its own after this one and routes
# the nets at each confirmed marker again (flow/eco_drc.tcl)
foreach path [glob -nocomplain $::env(OBJECTS_DIR)/5_4_eco_nets_*.txt] {
  file delete $path
}
set file [open $::env(OBJECTS_DIR)/5_4_eco_nets_0.txt w]
dict for {name _} $::touched_nets {
  puts $file $name
}
close $file
utl::info FLW 978 "ECO: [dict size $::touched_nets] routed nets listed for the router's check."

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
mad_connect_supplies
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  error "the ECO fill left placement violations: $violations"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# TIMING AFTER ROUTING
# The database is written already, so the extraction may drop its patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
mad_eco_timing after
utl::info FLW 998 "ECO after: [sta::max_slew_violation_count] pins over the slew limit."
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
mad_eco_slvt_share after

# EVERY MODE
# Each mode is timed on the output in a session of its own, since one
# session cannot hold them all. A mode whose session fails or reports no
# slack counts as failing.
set mode_template {
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db @ODB@
foreach corner {slow fast} {
  read_spef -corner $corner @SPEF@
}
set ::clock_tree_built 1
source @SDC@
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner @SPEF@
}
foreach corner {slow fast} {
  set line "ECO MODE @MODE@ $corner"
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    append line " [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]"
  }
  puts $line
}
}
set mode_failures {}
foreach mode {func msg_off scan_shift} {
  set mode_script $::env(OBJECTS_DIR)/5_4_eco_$mode.tcl
  set mode_log $::env(LOG_DIR)/5_4_eco_$mode.log
  set file [open $mode_script w]
  puts $file [string map [list @ODB@ $::env(RESULTS_DIR)/5_route.odb @SPEF@ $spef \
    @SDC@ $::env(MAD_ROOT)/constraints/$mode.sdc @MODE@ $mode] $mode_template]
  close $file
  set found 0
  if {[catch {exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $mode_script > $mode_log 2>@1} message]} {
    utl::warn FLW 991 "ECO: the $mode session failed ($mode_log): [lindex [split $message \n] 0]"
  }
  set file [open $mode_log]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "ECO" || [lindex $line 1] ne "MODE" || [llength $line] != 8} continue
    lassign $line - - - corner setup setup_pin hold hold_pin
    incr found
    utl::info FLW 990 [format "ECO %s %s: setup %.1f ps at %s, hold %.1f ps at %s." $mode $corner $setup $setup_pin $hold $hold_pin]
    if {$setup < 0 || $hold < 0} {
      lappend mode_failures "$mode $corner"
    }
  }
  close $file
  if {$found != 2} {
    lappend mode_failures "$mode unread"
  }
}
if {[llength $mode_failures] > 0} {
  utl::warn FLW 992 "ECO: negative or unread slack in [join $mode_failures {, }]."
}

utl::info FLW 965 [format "ECO summary: %d cells swapped for setup and %d for slew, %d sized, %d hold buffers added, %d taken out, %d new or resized cells on clear sites, %d held nets routed again, %d nets routed again in all, %d violations after detailed routing, %d modes and corners failing, %d s." \
  [llength $swapped] $slew_swaps $sized [llength $hold_buffers] $trimmed $sited [llength $released] $rerouted $drc_count \
  [llength $mode_failures] [expr {[clock seconds] - $eco_start}]]
if {$drc_count > 0} {
  utl::warn FLW 966 "ECO: $drc_count routing violations remain ($drc_report)."
}

orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
