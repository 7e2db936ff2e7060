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
# M8 and M9 are at the deck's widest, 2 um.
proc mad_grid {grid origin_x} {
  lassign $::env(MAD_M7_BAND) band_offset band_width period
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  # Six pairs fill the free part of each band period: with two, the current
  # from M8 ran too far on the thin M6 straps. A tight pair right after each
  # band serves a strip of the core that reaches only 1.4 um past one.
  foreach offset [mad_m7_offsets $origin_x {3.0 6.0 9.0 12.0 15.0 18.0}] {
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
