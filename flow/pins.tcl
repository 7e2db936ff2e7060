source $::env(MAD_FLOW)/mad.tcl

# Ingress on the west edge below the RE memories, egress on the east edge,
# everything else (register port, power control, scan, clocks, resets) south
proc mad_ports {pattern} {
  set names {}
  foreach bterm [[mad_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

lassign [mad_die_box] dx0 dy0 dx1 dy1
set re_bottom $dy1
foreach inst [mad_macros fakeram_256x128 aon] {
  set re_bottom [expr {min($re_bottom, [mad_um [[$inst getBBox] yMin]])}]
}
set west_top [expr {$re_bottom - $::env(MAD_HALO)}]

set ingress [mad_ports s_axis_*]
set egress [mad_ports m_axis_*]

# Chain ends under their own domain. The chains are stitched after global
# placement and take the pin nearest to their region, so only the side of the
# fence is fixed here: chains 12 to 15 are VDD_MSG.
set msg_scan {}
set aon_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    if {$chain >= 12} {
      lappend msg_scan $port
    } else {
      lappend aon_scan $port
    }
  }
}
set south {}
foreach name [mad_ports *] {
  if {$name ni $ingress && $name ni $egress && $name ni $msg_scan && $name ni $aon_scan} {
    lappend south $name
  }
}
lassign [mad_fence_box] fx0 fy0 fx1 fy1
set_io_pin_constraint -pin_names $msg_scan -region bottom:[expr {$fx0 + 2}]-[expr {$fx1 - 2}]
set_io_pin_constraint -pin_names $aon_scan -region bottom:[expr {$dx0 + 2}]-[expr {$fx0 - 2}]

set_io_pin_constraint -pin_names $ingress -region left:[expr {$dy0 + 2}]-$west_top
set_io_pin_constraint -pin_names $egress -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
utl::info FLW 908 "Pins: [llength $ingress] west, [llength $egress] east, [expr {[llength $south] + 32}] south."
