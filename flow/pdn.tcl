source $::env(MAD_FLOW)/mad.tcl

# SUPPLY NETS
mad_supply_net VDD POWER
mad_supply_net VDD_MSG POWER
mad_supply_net VSS GROUND
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_MSG -inst_pattern {u_msg/.*} -pin_pattern {^VDD$} -power
global_connect
mad_connect_supplies

# DOMAINS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name MSG -region $::mad::fence_region -power VDD_MSG -ground VSS

# M7 straps stay out of the reserved bands, in pairs at the given shifts from
# the end of each band, offset from the grid's own lower-left corner
proc mad_m7_offsets {origin shifts} {
  lassign $::env(MAD_M7_BAND) band_offset band_width period
  set offsets {}
  foreach shift $shifts {
    set x [expr {$band_offset + $band_width + $shift - $origin}]
    set x [expr {$x - floor($x / $period) * $period}]
    lappend offsets [expr {round($x * 1000) / 1000.0}]
  }
  return $offsets
}

# The fence's horizontal straps take the core grid's tracks: the offset from
# the grid's own corner that lands on the core track at offset from the core's
proc mad_core_track {origin offset pitch} {
  lassign [mad_core_box] cx0 cy0 cx1 cy1
  set y [expr {$cy0 + $offset - $origin}]
  set y [expr {$y - floor($y / $pitch) * $pitch}]
  return [expr {round($y * 1000) / 1000.0}]
}

# Stripes and vias that both grids share. Above M6 the default via arrays
# break the deck's cut spacing, so those connections get an explicit cut pitch.
# M8 and M9 are at the deck's widest, 2 um. The pairs added further down are
# placed against these M5, M6 and M7 straps, so their positions live in ::mad.
set ::mad::mesh_pitch 5.4
set ::mad::m5_offset 0.3
set ::mad::m6_offset 0.513
set ::mad::m7_shifts {3.0 6.0 9.0 12.0 15.0 18.0}
proc mad_grid {grid origin_x} {
  lassign $::env(MAD_M7_BAND) band_offset band_width period
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $::mad::mesh_pitch -offset $::mad::m5_offset
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $::mad::mesh_pitch -offset $::mad::m6_offset
  # Six pairs fill the free part of each band period: with two, the current
  # from M8 ran too far on the thin M6 straps. A tight pair right after each
  # band serves a strip of the core that reaches only 1.4 um past one.
  foreach offset [mad_m7_offsets $origin_x $::mad::m7_shifts] {
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch $period -offset $offset
  }
  foreach offset [mad_m7_offsets $origin_x {0.4}] {
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.1 -pitch $period -offset $offset
  }
  add_pdn_stripe -grid $grid -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.6
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch {0.114 0.114}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# CORE AND FENCE GRIDS
lassign [mad_core_box] cx0 cy0 cx1 cy1
lassign [mad_fence_box] fx0 fy0 fx1 fy1
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
mad_grid core_grid $cx0
add_pdn_stripe -grid core_grid -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.6

# The fence's M8 repeats four core tracks: VSS, VDD_MSG, VDD_MSG, free.
# pdn_post.tcl carries VDD over the fence on the free track and joins the VSS
# track to the core's, since no VDD bump feeds the always-on strips south and
# east of the fence. The three straps come from one call: pdngen drops the
# VDD_MSG straps of a second add_pdn_stripe on a layer, and stops with
# PDN-0179 when the first one lacks a net.
define_pdn_grid -name msg_grid -voltage_domains MSG -pins M9
mad_grid msg_grid $fx0
add_pdn_stripe -grid msg_grid -layer M8 -nets {VSS VDD_MSG VDD_MSG} -width 2.0 -spacing 1.2 -pitch 12.8 -offset [mad_core_track $fy0 1.6 12.8]

# ADDED PAIRS
# Each call is recorded in ::mad, and pdn_post.tcl looks for every strap of it
# in the database. A count of 0 repeats the pair up to the grid's far edge.
set ::mad::added_pairs {}
proc mad_add_pairs {grid layer width spacing pitch offset {count 0}} {
  set options [list -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset]
  if {$count > 0} {
    lappend options -number_of_straps $count
  }
  add_pdn_stripe {*}$options
  lappend ::mad::added_pairs [list $grid $layer $width $spacing $pitch $offset $count]
}

# Pairs half a mesh pitch from the grid's own M5 or M6 straps, wholly between
# low and high: the first pair's offset from the grid's corner at origin, and
# the number of pairs
proc mad_midway_pairs {origin offset width spacing low high} {
  set pitch $::mad::mesh_pitch
  set group [expr {2 * $width + $spacing}]
  set first [expr {$origin + $offset + $pitch / 2}]
  set first [expr {$first + ceil(($low + $width / 2 - $first) / $pitch - 1e-6) * $pitch}]
  set count [expr {int(floor(($high - $first + $width / 2 - $group) / $pitch + 1e-6)) + 1}]
  return [list [format %.3f [expr {$first - $origin}]] [expr {max($count, 0)}]]
}

# South strip M6
# No VDD bump lies over the always-on strip between the core's south edge and
# the fence, so its M6 gets wide pairs between the core grid's own.
lassign [mad_midway_pairs $cy0 $::mad::m6_offset 0.544 0.096 $cy0 $fy0] offset count
if {$count > 0} {
  mad_add_pairs core_grid M6 0.544 0.096 $::mad::mesh_pitch $offset $count
}

# Fence north M6
# The VSS and VDD_MSG peaks lie in the north third of the fence, over the
# memory rows.
set north [expr {$fy1 - ($fy1 - $fy0) / 3}]
lassign [mad_midway_pairs $fy0 $::mad::m6_offset 0.544 0.096 $north $fy1] offset count
if {$count > 0} {
  mad_add_pairs msg_grid M6 0.544 0.096 $::mad::mesh_pitch $offset $count
}

# Fence east M7
# In the free spans east of the fence's middle, farthest from the VSS bumps, a
# pair fills the gap between each two wide pairs, centred in it. pdngen drops
# a strap without a word when it comes too close to one of another
# add_pdn_stripe (0.104 um was too close, 0.154 um was not), so these straps
# are 0.416 um wide: 0.544 um would leave 0.09 um.
set middle [expr {($fx0 + $fx1) / 2}]
set east {}
foreach band [mad_m7_bands] {
  lassign $band left right
  if {$right >= $middle && $right < $fx1} {
    set east $right
    break
  }
}
if {$east eq ""} {
  error "no reserved M7 band ends in the east half of the fence"
}
set period [lindex $::env(MAD_M7_BAND) 2]
set pair_width 0.416
foreach low [lrange $::mad::m7_shifts 0 end-1] high [lrange $::mad::m7_shifts 1 end] {
  set shift [expr {($low + $high) / 2 + (0.544 + 0.544) / 2 - ($pair_width + 0.1) / 2}]
  mad_add_pairs msg_grid M7 $pair_width 0.1 $period [format %.3f [expr {$east + $shift - $fx0}]]
}

# Fence memory M5
# The VDD_MSG memories draw their current through M4 from the M5 straps above
# them, so each memory column gets pairs between the fence grid's own.
set columns {}
foreach master {fakeram_256x128 fakeram_256x64} {
  foreach inst [mad_macros $master msg] {
    lassign [mad_box_um [$inst getBBox]] mx0 my0 mx1 my1
    lappend columns [list $mx0 $mx1]
  }
}
set merged {}
foreach column [lsort -real -index 0 $columns] {
  lassign $column x0 x1
  if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
  } else {
    lappend merged $column
  }
}
foreach column $merged {
  lassign $column x0 x1
  lassign [mad_midway_pairs $fx0 $::mad::m5_offset 0.12 0.072 $x0 $x1] offset count
  if {$count > 0} {
    mad_add_pairs msg_grid M5 0.12 0.072 $::mad::mesh_pitch $offset $count
  }
}

# MEMORY GRIDS
# The memories' supply stripes are on M4: the M5 straps cross them. pdngen
# takes glob patterns, and the names hold escaped brackets.
proc mad_glob {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}
set aon_macros {}
set msg_macros {}
foreach master {fakeram_256x128 fakeram_256x64} {
  foreach inst [mad_macros $master aon] {
    lappend aon_macros [mad_glob [$inst getName]]
  }
  foreach inst [mad_macros $master msg] {
    lappend msg_macros [mad_glob [$inst getName]]
  }
}
set halo [list $::env(MAD_HALO) $::env(MAD_HALO) $::env(MAD_HALO) $::env(MAD_HALO)]
define_pdn_grid -name aon_memories -macro -instances $aon_macros -halo $halo -voltage_domains CORE
add_pdn_connect -grid aon_memories -layers {M4 M5}
define_pdn_grid -name msg_memories -macro -instances $msg_macros -halo $halo -voltage_domains MSG
add_pdn_connect -grid msg_memories -layers {M4 M5}
