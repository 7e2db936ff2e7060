source $::env(MAD_FLOW)/mad.tcl

set ::mad::passed 0
set ::mad::failed {}

proc mad_result {check problems} {
  if {[llength $problems] == 0} {
    incr ::mad::passed
    utl::info FLW 920 "PASS $check"
    return
  }
  lappend ::mad::failed $check
  foreach problem [lrange $problems 0 9] {
    utl::warn FLW 921 "FAIL $check: $problem"
  }
  if {[llength $problems] > 10} {
    utl::warn FLW 921 "FAIL $check: [expr {[llength $problems] - 10}] more"
  }
}

proc mad_std_cells {} {
  set found {}
  foreach inst [[mad_block] getInsts] {
    if {[mad_is_logic [$inst getMaster]]} {
      lappend found $inst
    }
  }
  return $found
}

# UTILIZATION
# Cells and macros over the core, near the plan's figure
proc mad_check_utilization {} {
  set core [[mad_block] getCoreArea]
  set core_area [expr {[mad_um [$core dx]] * [mad_um [$core dy]]}]
  set used 0.0
  foreach inst [[mad_block] getInsts] {
    set master [$inst getMaster]
    # Fill takes the rest of the rows after routing and is not utilization
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
    set used [expr {$used + [mad_um [$master getWidth]] * [mad_um [$master getHeight]]}]
  }
  set percent [expr {100.0 * $used / $core_area}]
  set target $::env(MAD_TARGET_UTILIZATION)
  set tolerance $::env(MAD_UTILIZATION_TOLERANCE)
  utl::info FLW 922 [format "Utilization %.1f%% of %.0f um2, plan %s%%" $percent $core_area $target]
  set problems {}
  if {abs($percent - $target) > $tolerance} {
    lappend problems [format "%.1f%% is more than %s points from the plan's %s%%" $percent $tolerance $target]
  }
  mad_result utilization $problems
}

# KEEP-OUTS
# No row, and after detailed placement no standard cell, within the halo of a
# memory. Global placement does not keep cells on rows, so its cells are not
# judged, and the log says so.
proc mad_check_keepouts {legal} {
  set halo [mad_dbu $::env(MAD_HALO)]
  set problems {}
  set macros {}
  foreach inst [[mad_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set boxes {}
  foreach row [[mad_block] getRows] {
    lappend boxes [list "row [$row getName]" [mad_rect [$row getBBox]]]
  }
  if {$legal} {
    foreach inst [mad_std_cells] {
      if {[$inst isPlaced]} {
        lappend boxes [list [$inst getName] [mad_rect [$inst getBBox]]]
      }
    }
  } else {
    utl::info FLW 926 "Keep-outs: rows only; cells are judged after detailed placement."
  }
  foreach item $boxes {
    lassign $item name box
    foreach macro $macros {
      if {[mad_overlap $box [lrange $macro 1 4]] > 0} {
        lappend problems "$name lies in the keep-out of [lindex $macro 0]"
      }
    }
  }
  mad_result keepouts $problems
}

# PIN SIDES
# Ingress west below the RE memories, egress east, the rest south
proc mad_check_pin_sides {} {
  lassign [mad_die_box] dx0 dy0 dx1 dy1
  set re_bottom $dy1
  foreach inst [mad_macros fakeram_256x128 aon] {
    set re_bottom [expr {min($re_bottom, [mad_um [[$inst getBBox] yMin]])}]
  }
  set problems {}
  foreach bterm [[mad_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend problems "$name has no pin"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    lassign [mad_box_um $box] x0 y0 x1 y1
    if {abs($x0 - $dx0) < 0.01} {
      set side west
    } elseif {abs($x1 - $dx1) < 0.01} {
      set side east
    } elseif {abs($y0 - $dy0) < 0.01} {
      set side south
    } else {
      set side north
    }
    if {[string match s_axis_* $name]} {
      set want west
    } elseif {[string match m_axis_* $name]} {
      set want east
    } else {
      set want south
    }
    if {$side ne $want} {
      lappend problems "$name is on the $side edge, not $want"
    } elseif {$side eq "west" && $y1 > $re_bottom} {
      lappend problems "$name lies beside the RE memories"
    }
  }
  mad_result pin_sides $problems
}

# MEMORY ORIENTATION
# The fakeram pins are all on its west edge. A memory's pin edge faces either
# a partner's pin edge across a channel of MAD_CHANNEL or open rows of logic,
# never another memory's back or the edge of the core or fence. Every memory is
# flush with the north edge of the core or the fence.
proc mad_pin_edge {inst} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 - MX { return [list west [mad_um [$box xMin]]] }
    MY - R180 { return [list east [mad_um [$box xMax]]] }
    default { return [list none 0] }
  }
}

proc mad_check_orientation {} {
  set channel $::env(MAD_CHANNEL)
  lassign [mad_core_box] cx0 cy0 cx1 cy1
  lassign [mad_fence_box] fx0 fy0 fx1 fy1
  set macros {}
  foreach inst [[mad_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    lassign [mad_pin_edge $inst] side x
    lassign [mad_box_um [$inst getBBox]] x0 y0 x1 y1
    if {$side eq "none"} {
      lappend problems "$name is turned [$inst getOrient], its pins run horizontally"
      continue
    }
    set top [expr {[mad_in_msg $inst] ? $fy1 : $cy1}]
    set stacked 0
    foreach other $macros {
      lassign [mad_box_um [$other getBBox]] ox0 oy0 ox1 oy1
      set gap [expr {$oy0 - $y1}]
      if {$other ne $inst && $gap > -0.01 && $gap < $::env(MAD_MACRO_GAP) + 0.1
          && abs($ox0 - $x0) < 0.01 && abs($ox1 - $x1) < 0.01} {
        set stacked 1
      }
    }
    if {abs($y1 - $top) > 0.05 && !$stacked} {
      lappend problems "$name is neither flush with the north edge nor stacked under a memory ($y1 against $top)"
    }
    set edges [list $cx0 $cx1]
    if {[mad_in_msg $inst]} {
      lappend edges $fx0 $fx1
    }
    foreach edge $edges {
      if {abs($x - $edge) < 0.01} {
        lappend problems "$name has its pins against the edge at x = $edge"
      }
    }
    set reach [expr {$side eq "west" ? $x - $channel - 0.01 : $x + $channel + 0.01}]
    foreach other $macros {
      if {$other eq $inst} continue
      lassign [mad_box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$oy1 <= $y0 || $oy0 >= $y1} continue
      if {$side eq "west"} {
        set facing [expr {$ox1 <= $x + 0.01 && $ox1 > $reach}]
        set near $ox1
      } else {
        set facing [expr {$ox0 >= $x - 0.01 && $ox0 < $reach}]
        set near $ox0
      }
      if {!$facing} continue
      lassign [mad_pin_edge $other] other_side other_x
      if {abs($other_x - $near) > 0.01 || $other_side eq $side} {
        lappend problems "$name faces the back of [$other getName]"
      } elseif {abs(abs($x - $other_x) - $channel) > 0.05} {
        lappend problems "$name and [$other getName] share a channel of [expr {abs($x - $other_x)}] um, not $channel"
      }
    }
  }
  mad_result orientation $problems
}

# STACKING
# Memories above one another keep MAD_MACRO_GAP between them. Abutting
# memories left a wire to the upper one's lowest pin within M4 spacing of the
# lower one's top edge.
proc mad_check_stacking {} {
  set gap $::env(MAD_MACRO_GAP)
  set macros {}
  foreach inst [[mad_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach lower $macros {
    lassign [mad_box_um [$lower getBBox]] x0 y0 x1 y1
    foreach upper $macros {
      lassign [mad_box_um [$upper getBBox]] ux0 uy0 ux1 uy1
      if {$upper eq $lower || $ux1 <= $x0 || $ux0 >= $x1 || $uy0 < $y0} continue
      set space [expr {$uy0 - $y1}]
      if {$space < $gap - 1e-3} {
        lappend problems [format "%s stands %.3f um below %s, less than %s um" \
          [$lower getName] $space [$upper getName] $gap]
      }
    }
  }
  mad_result stacking $problems
}

# OUTLINE
# The die at the plan's aspect ratio
proc mad_check_outline {} {
  lassign [mad_die_box] dx0 dy0 dx1 dy1
  set width [expr {$dx1 - $dx0}]
  set height [expr {$dy1 - $dy0}]
  set aspect [expr {$width / $height}]
  utl::info FLW 939 [format "Die %.3f x %.3f um, %.0f um2, aspect %.4f:1." $width $height [expr {$width * $height}] $aspect]
  set problems {}
  if {abs($aspect - $::env(MAD_DIE_ASPECT)) > 0.001} {
    lappend problems [format "the die's aspect is %.4f:1, not %s:1" $aspect $::env(MAD_DIE_ASPECT)]
  }
  mad_result outline $problems
}

# SCAN
# Every register is a scan flop with SE on scan_en and SI driven; no latches
proc mad_scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "undriven [$net getName]" $inversions]
    }
    if {![mad_is_helper_cell $driver]} {
      return [list "[$driver getName] ([[$driver getMaster] getName])" $inversions]
    }
    set cell [sta::find_liberty_cell [[$driver getMaster] getName]]
    if {[$cell is_inverter]} {
      incr inversions
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return [list none $inversions]
    }
  }
  return [list none $inversions]
}

proc mad_check_scan {} {
  set problems {}
  set flops 0
  set sources [dict create]
  foreach inst [mad_std_cells] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      incr flops
      set se [[$inst findITerm SE] getNet]
      if {$se eq "NULL"} {
        lappend problems "[$inst getName] has SE open"
      } else {
        if {![dict exists $sources [$se getName]]} {
          dict set sources [$se getName] [mad_scan_source $se]
        }
        lassign [dict get $sources [$se getName]] port inversions
        if {$port ne "scan_en" || $inversions % 2} {
          lappend problems "[$inst getName] has SE from $port through $inversions inversions, not from scan_en"
        }
      }
      if {[[$inst findITerm SI] getNet] eq "NULL"} {
        lappend problems "[$inst getName] has SI open"
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend problems "[$inst getName] is a $master, not a scan flop"
    }
  }
  utl::info FLW 923 "Scan flops: $flops, SE from scan_en over [dict size $sources] nets."
  if {$flops == 0} {
    lappend problems "no scan flops"
  }
  mad_result scan $problems
  mad_check_scan_chains
}

# SCAN CHAINS
# Sixteen chains from scan_in[i] over SI and QN to scan_out[i], those of
# VDD_MSG through their clamp; each flop on one chain, each chain in one domain
# and on one clock, and the chains of a domain and clock within one flop
proc mad_scan_clock {net} {
  set start [$net getName]
  if {[info exists ::mad::scan_clock($start)]} {
    return $::mad::scan_clock($start)
  }
  set found "a path deeper than 64 cells"
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set found [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      set found "undriven [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next NULL
    if {[string match ICG* $master]} {
      set next [[$inst findITerm CLK] getNet]
    } elseif {[mad_is_helper_cell $inst] && ![string match TIE* $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      set found "[$inst getName] ($master)"
      break
    }
    set net $next
  }
  set ::mad::scan_clock($start) $found
  return $found
}

# Flops of one chain from its output back to its input, or an error
proc mad_scan_trace {index} {
  set block [mad_block]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$out_port eq "NULL" || $in_port eq "NULL"} {
    error "chain $index has no port pair"
  }
  set net [$out_port getNet]
  set flops {}
  set clamps 0
  while {1} {
    if {$net eq "NULL"} {
      error "chain $index is open after [llength $flops] flops"
    }
    if {[$in_port getNet] eq $net} {
      break
    }
    foreach bterm [$net getBTerms] {
      if {$bterm ne $out_port} {
        error "chain $index reaches port [$bterm getName] after [llength $flops] flops"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      error "chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[info exists ::mad::scan_seen([$inst getName])]} {
        set other $::mad::scan_seen([$inst getName])
        error [expr {$other == $index ? "chain $index loops at [$inst getName]" : "[$inst getName] is on chains $other and $index"}]
      }
      set ::mad::scan_seen([$inst getName]) $index
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
      continue
    }
    if {[mad_is_helper_cell $inst] && ![string match TIE* $master]} {
      set next NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      set net $next
      continue
    }
    if {$index >= 12 && $clamps == 0 && [llength $flops] == 0 && [string match u_iso/* [$inst getName]]} {
      set data {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[lindex [mad_scan_source [$iterm getNet]] 0] ne "pwr_iso_en"} {
          lappend data $iterm
        }
      }
      if {[llength $data] != 1} {
        error "clamp [$inst getName] of chain $index has [llength $data] inputs not driven from pwr_iso_en"
      }
      incr clamps
      set net [[lindex $data 0] getNet]
      continue
    }
    error "chain $index runs into [$inst getName] ($master) after [llength $flops] flops"
  }
  if {$index >= 12 && $clamps == 0} {
    error "chain $index reaches scan_out\[$index\] without its clamp"
  }
  return [lreverse $flops]
}

proc mad_check_scan_chains {} {
  set problems {}
  array unset ::mad::scan_seen
  array unset ::mad::scan_clock
  set groups [dict create]
  set lengths {}
  for {set index 0} {$index < 16} {incr index} {
    if {[catch {mad_scan_trace $index} flops]} {
      lappend problems $flops
      lappend lengths -
      continue
    }
    lappend lengths [llength $flops]
    set kinds [dict create]
    foreach inst $flops {
      set clock_net [[$inst findITerm CLK] getNet]
      set clock [expr {$clock_net eq "NULL" ? "no clock" : [mad_scan_clock $clock_net]}]
      dict incr kinds "[expr {[mad_in_msg $inst] ? "VDD_MSG" : "VDD"}] $clock"
    }
    set want [expr {$index >= 12 ? "VDD_MSG" : "VDD"}]
    if {[dict size $kinds] != 1} {
      lappend problems "chain $index mixes [join [dict keys $kinds] {, }]"
      continue
    }
    set kind [lindex [dict keys $kinds] 0]
    lassign $kind domain clock
    if {$domain ne $want} {
      lappend problems "chain $index holds $domain flops, not $want"
    }
    if {$clock ni {core_clk reg_clk}} {
      lappend problems "chain $index is clocked from $clock"
    }
    dict lappend groups $kind [llength $flops]
  }
  utl::info FLW 928 "Scan chains: lengths $lengths."

  set missing 0
  foreach inst [mad_std_cells] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![info exists ::mad::scan_seen([$inst getName])]} {
      if {$missing < 5} {
        lappend problems "[$inst getName] is on no chain"
      }
      incr missing
    }
  }
  if {$missing > 5} {
    lappend problems "[expr {$missing - 5}] more flops are on no chain"
  }
  dict for {kind sizes} $groups {
    set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
    utl::info FLW 929 "Scan chains on $kind: [llength $sizes], lengths [lsort -integer -unique $sizes]."
    if {$spread > 1} {
      lappend problems "chains on $kind differ in length by $spread flops"
    }
  }
  set ::mad::scan_problems $problems
  mad_result scan_chains $problems
}

# ROUTING LAYERS
# No signal above M7; the M7 bands hold no shape of the block and are covered
# by routing blockages
proc mad_layer_above {layer top} {
  return [expr {[$layer getRoutingLevel] > [$top getRoutingLevel]}]
}

# {layer x} for every point of a routed wire, vias by their cut's neighbours
proc mad_wire_points {wire} {
  set points {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$layer ne ""} {
        lappend points [list $layer [mad_um [lindex [$decoder getPoint] 0]]]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $points
}

proc mad_in_band {x0 x1 bands} {
  foreach band $bands {
    lassign $band left right
    if {$x1 > $left + 1e-4 && $x0 < $right - 1e-4} {
      return 1
    }
  }
  return 0
}

proc mad_check_layers {} {
  set block [mad_block]
  set tech [[ord::get_db] getTech]
  set top [$tech findLayer M7]
  set m7 $top
  set problems {}
  if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
  }
  set bands [mad_m7_bands]

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach point [mad_wire_points $wire] {
      lassign $point layer x
      if {[mad_layer_above $layer $top]} {
        lappend problems "net [$net getName] is routed on [$layer getName]"
        break
      }
      if {$layer eq $m7 && [mad_in_band $x $x $bands]} {
        lappend problems "net [$net getName] is routed in a reserved M7 band at x = $x"
        break
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[mad_layer_above [$box getTechLayer] $top]} {
          lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layers {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach box [$via getBoxes] {
            lappend layers [$box getTechLayer]
          }
        } else {
          lappend layers [$sbox getTechLayer]
        }
        if {$m7 ni $layers} continue
        if {[mad_in_band [mad_um [$sbox xMin]] [mad_um [$sbox xMax]] $bands]} {
          lappend problems "a [$net getName] shape on M7 at x = [mad_um [$sbox xMin]] lies in a reserved band"
        }
      }
    }
  }
  lassign [mad_die_box] dx0 dy0 dx1 dy1
  foreach band $bands {
    lassign $band left right
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $m7} continue
      lassign [mad_box_um $box] x0 y0 x1 y1
      if {$x0 <= $left + 1e-3 && $x1 >= $right - 1e-3 && $y0 <= $dy0 + 1e-3 && $y1 >= $dy1 - 1e-3} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "no M7 blockage covers the band $left to $right"
    }
  }
  mad_result layers $problems
}

# FENCE
# Exclusive, covering the VDD_MSG bump columns, short of the south and east
# edges, holding u_msg with its buffers and the four VDD_MSG memories
proc mad_check_fence {legal} {
  set block [mad_block]
  set problems {}
  set region [$block findRegion $::mad::fence_region]
  if {$region eq "NULL"} {
    mad_result fence [list "no region $::mad::fence_region"]
    return
  }
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    lappend problems "the region is [$region getRegionType]"
  }
  lassign [mad_fence_box] fx0 fy0 fx1 fy1
  lassign [mad_core_box] cx0 cy0 cx1 cy1
  lassign [mad_die_box] dx0 dy0 dx1 dy1
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    lappend problems "the region has [llength $boxes] boxes"
  } else {
    lassign [mad_box_um [lindex $boxes 0]] rx0 ry0 rx1 ry1
    if {abs($rx0 - $fx0) > 0.01 || abs($ry0 - $fy0) > 0.01 || abs($rx1 - $fx1) > 0.01 || abs($ry1 - $fy1) > 0.01} {
      lappend problems "the region ($rx0 $ry0 $rx1 $ry1) is not MAD_FENCE ($fx0 $fy0 $fx1 $fy1)"
    }
  }
  if {$fy0 <= $cy0 + 1.0 || $fx1 >= $cx1 - 1.0} {
    lappend problems "the fence does not stop short of the south and east edges"
  }
  lassign $::env(MAD_BUMP_GRID) bx by pitch
  set sites 0
  for {set x $bx} {$x < $dx1} {set x [expr {$x + $pitch}]} {
    for {set y $by} {$y < $dy1} {set y [expr {$y + $pitch}]} {
      if {$x > $fx0 && $x < $fx1 && $y > $fy0 && $y < $fy1} {
        incr sites
      }
    }
  }
  foreach x {175.0 225.0} {
    for {set y $by} {$y < $dy1} {set y [expr {$y + $pitch}]} {
      if {!($x > $fx0 && $x < $fx1 && $y > $fy0 && $y < $fy1)} {
        lappend problems "the bump site ($x, $y) lies outside the fence"
      }
    }
  }
  utl::info FLW 924 "Fence: $fx0 $fy0 $fx1 $fy1 um, [format %.0f [expr {($fx1 - $fx0) * ($fy1 - $fy0)}]] um2, $sites bump sites."

  if {!$legal} {
    utl::info FLW 927 "Fence: members are judged by place after detailed placement."
  }
  set group [mad_fence_group]
  set fence [list [mad_dbu $fx0] [mad_dbu $fy0] [mad_dbu $fx1] [mad_dbu $fy1]]
  set cell_area 0.0
  set outside_area 0.0
  set fence_macros 0.0
  set outside_macros 0.0
  foreach inst [$block getInsts] {
    set member [expr {[$inst getGroup] eq $group}]
    set helper [mad_is_helper_cell $inst]
    if {[mad_in_msg $inst] && !$helper && !$member} {
      lappend problems "[$inst getName] is in u_msg but not in the fence group"
    }
    if {$member && ![mad_in_msg $inst] && !$helper} {
      lappend problems "[$inst getName] is in the fence group but not in u_msg"
    }
    set master [$inst getMaster]
    set area [expr {[mad_um [$master getWidth]] * [mad_um [$master getHeight]]}]
    if {[mad_is_logic $master]} {
      if {$member} {
        set cell_area [expr {$cell_area + $area}]
      } else {
        set outside_area [expr {$outside_area + $area}]
      }
    } elseif {[$master isBlock]} {
      if {[mad_in_msg $inst]} {
        set fence_macros [expr {$fence_macros + $area}]
      } else {
        set outside_macros [expr {$outside_macros + $area}]
      }
    }
    if {![$inst isPlaced] || !$legal} continue
    if {$member && ![mad_inside [mad_rect [$inst getBBox]] $fence]} {
      lappend problems "[$inst getName] is in the fence group but placed outside"
    }
  }
  set msg_macros [concat [mad_macros fakeram_256x128 msg] [mad_macros fakeram_256x64 msg]]
  if {[llength $msg_macros] != 4} {
    lappend problems "[llength $msg_macros] memories in u_msg, not 4"
  }
  # Cell area over the room that memories leave, on each side of the fence
  set fence_area [expr {($fx1 - $fx0) * ($fy1 - $fy0)}]
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set inside [expr {100.0 * $cell_area / ($fence_area - $fence_macros)}]
  set outside [expr {100.0 * $outside_area / ($core_area - $fence_area - $outside_macros)}]
  utl::info FLW 925 [format "Fence cells: %.0f um2, %.1f%% of the fence without its memories; always-on cells %.0f um2, %.1f%% of the rest of the core without its memories." \
    $cell_area $inside $outside_area $outside]
  mad_result fence $problems
}

# UPF
# The power intent names only objects that exist: the domain's instance, the
# clamps, the isolation enables and the supply nets

# A signal of the RTL names the register that it became in the flat
# database, u_power/iso_n as u_power.iso_n$_DFF_P_
proc mad_upf_register {block signal} {
  set flat [string map {/ .} $signal]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {($name eq $flat || [string first "$flat\$" $name] == 0) && [[$inst getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

proc mad_check_upf {} {
  set problems {}
  set upf [expr {[info exists ::env(MAD_UPF)] ? $::env(MAD_UPF) : [file join $::env(MAD_ROOT) constraints nuthatch_mad.upf]}]
  set interp [interp create -safe]
  $interp eval {
    set ::log {}
    proc unknown {args} { lappend ::log $args }
  }
  set fh [open $upf]
  set text [read $fh]
  close $fh
  if {[catch {$interp eval $text} message]} {
    lappend problems "UPF does not read: $message"
  }
  set log [$interp eval {set ::log}]
  interp delete $interp
  set block [mad_block]
  set domains {}
  set isolation 0
  foreach command $log {
    set words [lrange $command 1 end]
    switch [lindex $command 0] {
      create_power_domain {
        lappend domains [lindex $words 0]
        set index [lsearch $words -elements]
        if {$index >= 0} {
          foreach element [lindex $words [expr {$index + 1}]] {
            if {[llength [get_cells -quiet $element/*]] == 0} {
              lappend problems "domain element $element has no instances"
            }
          }
        }
      }
      create_supply_net {
        if {[$block findNet [lindex $words 0]] eq "NULL"} {
          lappend problems "supply net [lindex $words 0] is not in the layout"
        }
      }
      set_isolation {
        incr isolation
        set signal [lindex $words [expr {[lsearch $words -isolation_signal] + 1}]]
        if {[$block findBTerm $signal] eq "NULL" && ![mad_upf_register $block $signal]} {
          lappend problems "isolation signal $signal is neither a port nor a register"
        }
        set index [lsearch $words -elements]
        if {$index >= 0} {
          foreach element [lindex $words [expr {$index + 1}]] {
            set owner [lindex [split $element /] 0]
            if {[llength [get_cells -quiet $owner/*]] == 0} {
              lappend problems "isolation element $element is under no instance"
            }
          }
        }
        if {[lindex $words [expr {[lsearch $words -clamp_value] + 1}]] ne "0"} {
          lappend problems "the clamps do not clamp low"
        }
      }
      use_interface_cell {
        set instance [lindex $words 0]
        if {[llength [get_cells -quiet $instance/*]] == 0} {
          lappend problems "interface cells $instance are not in the layout"
        }
      }
    }
  }
  if {$domains ne {PD_AON PD_MSG}} {
    lappend problems "domains are '$domains', not PD_AON and PD_MSG"
  }
  if {$isolation != 2} {
    lappend problems "$isolation isolation strategies, not 2"
  }
  mad_result upf $problems
}

proc mad_check_floorplan {{legal 1}} {
  set ::mad::passed 0
  set ::mad::failed {}
  mad_check_utilization
  mad_check_keepouts $legal
  mad_check_pin_sides
  mad_check_orientation
  mad_check_stacking
  mad_check_outline
  mad_check_scan
  mad_check_layers
  mad_check_fence $legal
  mad_check_upf
  return $::mad::failed
}

if {![info exists ::mad::library_only]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set stage [expr {[info exists ::env(MAD_CHECK_STAGE)] ? $::env(MAD_CHECK_STAGE) : "3_place"}]
  load_design $stage.odb 2_floorplan.sdc
  set failed [mad_check_floorplan [expr {$stage ni {3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp}}]]
  puts "$::mad::passed passed, [llength $failed] failed"
  if {[llength $failed] > 0} {
    error "floorplan checks failed: $failed"
  }
}
