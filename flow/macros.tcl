source $::env(MAD_FLOW)/mad.tcl

# The fakeram pins are all on the west edge (M4). A pair shares one channel:
# the west macro is mirrored (MY) so that its pins face east, the east one
# stays R0. Every macro is flush with the north edge of the core or the fence,
# or stacked under one that is.
set channel $::env(MAD_CHANNEL)
set halo $::env(MAD_HALO)
lassign [mad_core_box] cx0 cy0 cx1 cy1
lassign [mad_fence_box] fx0 fy0 fx1 fy1

set re [mad_macros fakeram_256x128 aon]
set profile [mad_macros fakeram_256x64 aon]
set residual [mad_macros fakeram_256x128 msg]
set estimate [mad_macros fakeram_256x64 msg]
mad_expect_count "RE memories" $re 4
mad_expect_count "profile memories" $profile 2
mad_expect_count "residual memories" $residual 2
mad_expect_count "estimate memories" $estimate 2

proc mad_place {inst x top orient} {
  set master [$inst getMaster]
  set width [mad_um [$master getWidth]]
  set height [mad_um [$master getHeight]]
  set y [expr {$top - $height}]
  # keep the M4 pins on the M4 track grid (48 nm)
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [mad_dbu $x] [mad_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 907 [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
  return [expr {$x + $width}]
}

# RE memories in the west half: MY, channel, R0 back to back with MY, channel, R0
set x $cx0
set x [mad_place [lindex $re 0] $x $cy1 MY]
set x [mad_place [lindex $re 1] [expr {$x + $channel}] $cy1 R0]
set x [mad_place [lindex $re 2] $x $cy1 MY]
set x [mad_place [lindex $re 3] [expr {$x + $channel}] $cy1 R0]

# Profile memories, one column at the fence boundary, pins towards the combiner,
# MAD_MACRO_GAP apart
set width [mad_um [[[lindex $profile 0] getMaster] getWidth]]
set x [expr {$fx0 - $::env(MAD_FENCE_GAP) - $halo - $width}]
mad_place [lindex $profile 0] $x $cy1 R0
set bottom [mad_um [[[lindex $profile 0] getBBox] yMin]]
mad_place [lindex $profile 1] $x [expr {$bottom - $::env(MAD_MACRO_GAP)}] R0

# VDD_MSG memories along the north edge of the fence: residual pair from the
# west edge, estimate pair from the east edge
set x $fx0
set x [mad_place [lindex $residual 0] $x $fy1 MY]
mad_place [lindex $residual 1] [expr {$x + $channel}] $fy1 R0
set width [mad_um [[[lindex $estimate 1] getMaster] getWidth]]
set x [expr {$fx1 - $width}]
mad_place [lindex $estimate 1] $x $fy1 R0
mad_place [lindex $estimate 0] [expr {$x - $channel - $width}] $fy1 MY
