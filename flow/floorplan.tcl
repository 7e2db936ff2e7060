source $::env(MAD_FLOW)/mad.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CLAMPS
# The clamps stay kit AND gates under u_iso. They are not dont-touch here: the
# resizer then can't buffer any net into them (RSZ-3006 on iso_n), so the
# checks after each step hold them instead (mad_check_clamps).
mad_check_clamps

# SCAN FLOPS
# The platform maps every flop to DFFHQN, and SDFH is its scan twin with the
# same inverted output. Each flop is rebuilt on SDFH with SE on scan_en and SI
# on a tie cell until the chains are stitched.
set scan_en [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm $tie_port] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive flavour]} continue
  set new_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
utl::info FLW 904 "Scan flops: $swapped flops rebuilt on SDFH."

set tie_lib [get_name [get_property [lindex [get_lib_cells [lindex $::env(TIELO_CELL_AND_PORT) 0]] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/[lindex $::env(TIELO_CELL_AND_PORT) 0]/$tie_port

# FENCE
# An exclusive region for u_msg on VDD_MSG. Rows that cross it are cut with a
# gap on either side, so that the VDD and VDD_MSG rails never meet.
lassign [mad_fence_box] fx0 fy0 fx1 fy1
set gap $::env(MAD_FENCE_GAP)
set region [odb::dbRegion_create $block $::mad::fence_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [mad_dbu $fx0] [mad_dbu $fy0] [mad_dbu $fx1] [mad_dbu $fy1]
set group [odb::dbGroup_create $region $::mad::fence_region]

set msg_insts [mad_msg_insts]
if {[llength $msg_insts] == 0} {
  error "no instances under u_msg"
}
foreach inst $msg_insts {
  $group addInst $inst
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [mad_um [$box yMin]]
  set y1 [mad_um [$box yMax]]
  if {$y1 <= $fy0 - $gap + 1e-6 || $y0 >= $fy1 + $gap - 1e-6} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_w [$site getWidth]
  set x_start [$box xMin]
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  set pieces [list [list $x_start [mad_dbu [expr {$fx0 - $gap}]] _west]]
  if {$y0 >= $fy0 - 1e-6 && $y1 <= $fy1 + 1e-6} {
    lappend pieces [list [mad_dbu $fx0] [mad_dbu $fx1] _msg]
  }
  lappend pieces [list [mad_dbu [expr {$fx1 + $gap}]] $x_end _east]
  foreach piece $pieces {
    lassign $piece left right suffix
    set left [expr {$x_start + int(ceil(double($left - $x_start) / $site_w)) * $site_w}]
    set sites [expr {($right - $left) / $site_w}]
    if {$sites < 10} continue
    odb::dbRow_create $block $name$suffix $site $left [$box yMin] $orient HORIZONTAL $sites $site_w
  }
}

mad_fence_buffers
utl::info FLW 905 "Fence $fx0 $fy0 $fx1 $fy1 um holds [llength [$group getInsts]] instances."

# M7 RESERVATION
set m7 [$tech findLayer M7]
lassign [mad_die_box] dx0 dy0 dx1 dy1
foreach band [mad_m7_bands] {
  lassign $band left right
  odb::dbObstruction_create $block $m7 [mad_dbu $left] [mad_dbu $dy0] [mad_dbu $right] [mad_dbu $dy1]
}
utl::info FLW 906 "M7 bands kept free: [llength [mad_m7_bands]]."
