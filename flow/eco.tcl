source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MAD_FLOW)/mad.tcl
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
# stays when it raises setup TNS or WNS without lowering the other, and when
# the hold slack through the cell stays above the margin (or above its old
# value, if that was lower).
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
set slvt_limit $::env(MAD_ECO_SLVT_LIMIT)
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
      utl::warn FLW 952 "ECO: the SLVT share has reached $slvt_limit%, so the swaps stop."
      set round 1000
      break
    }
    lassign $candidate name delay
    set cell [dict get $cells $name]
    set inst [sta::sta_to_db_inst $cell]
    set old [[$inst getMaster] getName]
    set new [mad_eco_twin $inst]
    set wns [mad_eco_ps [sta::worst_slack_cmd max]]
    set tns [mad_eco_ps [sta::total_negative_slack_cmd max]]
    set hold [mad_eco_hold_through $cell]
    replace_cell $cell $new
    set wns_after [mad_eco_ps [sta::worst_slack_cmd max]]
    set tns_after [mad_eco_ps [sta::total_negative_slack_cmd max]]
    set hold_after [mad_eco_hold_through $cell]
    set gain [expr {($tns_after > $tns + 0.05 && $wns_after >= $wns - 0.05)
                    || ($wns_after > $wns + 0.05 && $tns_after >= $tns - 0.05)}]
    if {$gain && $hold_after >= min($hold, $hold_margin)} {
      lappend swapped [list $name $old $new]
      incr slvt_cells
      incr accepted
      utl::info FLW 953 [format "ECO swap %s %s -> %s: %.1f ps on the paths, setup %.1f -> %.1f ps, TNS %.1f -> %.1f ps." \
        $name $old $new $delay $wns $wns_after $tns $tns_after]
    } else {
      replace_cell $cell $old
      dict set refused $name 1
    }
  }
  if {$accepted == 0} break
}
utl::info FLW 954 "ECO: [llength $swapped] cells swapped to SLVT."
mad_eco_timing "after the swaps"
mad_eco_slvt_share "after the swaps"

# PLACEMENT BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# From here every edit changes connections or outlines, so the global router
# follows the nets that they touch
global_route -start_incremental
remove_fillers

# HOLD BUFFER TRIM
set ::touched_nets [dict create]
proc mad_eco_touch {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set ::touched_nets [[$iterm getNet] getName] 1
    }
  }
}
set trimmed [mad_trim_hold_buffers $::env(MAD_ECO_SETUP_MARGIN) $::env(MAD_ECO_HOLD_KEEP) mad_eco_touch]

# SIZING
# repair_timing on a database whose every signal net has a wire crashes
# (signal 11) at its first move unless the global router was started in this
# session (global_route -start_incremental above); even then its buffering
# stops with RSZ-0074, since a routed net has no global route here. Only the
# size-up move is asked for.
set sized 0
if {[mad_eco_ps [sta::worst_slack_cmd max]] < 0} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  repair_timing -setup -setup_margin 0 -sequence sizeup -skip_gate_cloning -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr sized
    }
  }
}
utl::info FLW 955 "ECO: $sized cells sized."

# HOLD BUFFERS
# A delay buffer goes in front of each endpoint below the hold margin, unless
# the setup slack at that pin is too small to take it; one that leaves setup
# below the target comes out again.
set hold_cell $::env(MAD_ECO_HOLD_CELL)
set hold_buffers {}
set hold_refused [dict create]
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend endpoints [list [$path_end pin] [mad_eco_ps [$path_end slack]]]
  }
  set inserted 0
  foreach endpoint $endpoints {
    lassign $endpoint pin hold
    set pin_name [get_full_name $pin]
    if {[$pin is_top_level_port] || [dict exists $hold_refused $pin_name]} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup < $setup_target + 50.0} {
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
    incr inserted
    utl::info FLW 957 [format "ECO: hold buffer %s at %s (hold %.1f ps before)." $made_name $pin_name $hold]
  }
  if {$inserted == 0} break
}
utl::info FLW 958 "ECO: [llength $hold_buffers] hold buffers added, $trimmed hold buffers taken out."

# LEGALISATION
# Only new and resized cells may move: every other cell is locked around the
# detailed placer and gets its own status back after it.
mad_fence_buffers 0
set changed {}
set locked {}
foreach inst [$block getInsts] {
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
mad_check_clamps

# WIRES
# Every net on a new, resized or moved cell, and every net that a removed
# buffer left, loses its wires and is routed again; all other wires stay.
foreach inst $changed {
  mad_eco_touch $inst
}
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
set ::held_wires [dict create]
proc mad_eco_hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
    }
  }
  $wire detach
  dict set ::held_wires [$net getName] $wire
  $net clearGuides
  $net setSpecial
}

# Back to a plain net with its own wire
proc mad_eco_release {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $::held_wires [$net getName]] attach $net
}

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
set masters [dict create]
set slots 0
foreach inst [$block getInsts] {
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set slot 0} {$slot < $slots} {incr slot} {
        $mpin clearPinAccess $slot
      }
    }
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

# ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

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
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
mad_eco_slvt_share after
utl::info FLW 965 [format "ECO summary: %d cells swapped, %d sized, %d hold buffers added, %d taken out, %d nets routed again, %d violations after detailed routing, %d s." \
  [llength $swapped] $sized [llength $hold_buffers] $trimmed $rerouted $drc_count [expr {[clock seconds] - $eco_start}]]
if {$drc_count > 0} {
  utl::warn FLW 966 "ECO: $drc_count routing violations remain ($drc_report)."
}

orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
