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

# M7 straps stay out of the reserved bands: two pairs in the free part of each
# band period, offset from the grid's own lower-left corner
proc mad_m7_offsets {origin} {
  lassign $::env(MAD_M7_BAND) band_offset band_width period
  set offsets {}
  foreach shift {3.0 13.0} {
    set x [expr {$band_offset + $band_width + $shift - $origin}]
    set x [expr {$x - floor($x / $period) * $period}]
    lappend offsets [expr {round($x * 1000) / 1000.0}]
  }
  return $offsets
}

# Stripes and vias of one grid. Above M6 the default via arrays break the
# deck's cut spacing, so those connections get an explicit cut pitch.
proc mad_grid {grid origin_x} {
  lassign $::env(MAD_M7_BAND) band_offset band_width period
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  foreach offset [mad_m7_offsets $origin_x] {
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch $period -offset $offset
  }
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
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
define_pdn_grid -name msg_grid -voltage_domains MSG -pins M9
mad_grid msg_grid $fx0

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
