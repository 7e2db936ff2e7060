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
set south {}
foreach name [mad_ports *] {
  if {$name ni $ingress && $name ni $egress} {
    lappend south $name
  }
}

set_io_pin_constraint -pin_names $ingress -region left:[expr {$dy0 + 2}]-$west_top
set_io_pin_constraint -pin_names $egress -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
utl::info FLW 908 "Pins: [llength $ingress] west, [llength $egress] east, [llength $south] south."
