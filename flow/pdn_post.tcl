source $::env(MAD_FLOW)/mad.tcl

# VSS JOIN
# pdngen leaves the fence grid apart from the core grid. Each VSS M7 strap of
# the fence meets the core strap in line with it below the fence, and a short
# M7 piece between their ends makes VSS one net in metal.
set block [ord::get_db_block]
set vss [$block findNet VSS]
set m7 [[[ord::get_db] getTech] findLayer M7]
lassign [mad_fence_box] fx0 fy0 fx1 fy1
set fence_y0 [mad_dbu $fy0]

set above {}
set below {}
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} continue
    set strap [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
    if {[$sbox yMin] >= $fence_y0} {
      lappend above $strap
    } elseif {[$sbox yMax] <= $fence_y0} {
      lappend below $strap
    }
  }
}

set joins 0
set swire [odb::dbSWire_create $vss ROUTED]
foreach upper $above {
  lassign $upper ux0 ux1 uy0 uy1
  foreach lower $below {
    lassign $lower lx0 lx1 ly0 ly1
    if {$lx0 == $ux0 && $lx1 == $ux1} {
      odb::dbSBox_create $swire $m7 $ux0 $ly1 $ux1 $uy0 STRIPE
      incr joins
    }
  }
}
if {$joins == 0} {
  error "no VSS strap of the fence lines up with one of the core grid"
}
utl::info FLW 909 "VSS: $joins M7 joins between the core and fence grids."

# M8 BRIDGES
# The core grid's M8 straps also stop short of the fence. Where a VDD or VSS
# track has pieces on both sides and nothing of another net lies on it within
# the spacing, one shape fills the gap. VDD reaches the always-on strips east
# and south of the fence only this way.
set bridge_nets {VDD VSS}
set bridge_spacing 1.0
set m8 [[[ord::get_db] getTech] findLayer M8]
set fence_x0 [mad_dbu $fx0]
set fence_x1 [mad_dbu $fx1]
set fence_y1 [mad_dbu $fy1]
set clear [mad_dbu $bridge_spacing]

set others {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m8} {
        lappend others [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set bridges [dict create VDD 0 VSS 0]
foreach name $bridge_nets {
  set net [$block findNet $name]
  set west [dict create]
  set east {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} continue
      if {[$sbox yMin] < $fence_y0 || [$sbox yMax] > $fence_y1} continue
      if {[$sbox xMax] <= $fence_x0} {
        dict set west "[$sbox yMin] [$sbox yMax]" [$sbox xMax]
      } elseif {[$sbox xMin] >= $fence_x1} {
        lappend east [list [$sbox yMin] [$sbox yMax] [$sbox xMin]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach piece $east {
    lassign $piece y0 y1 x1
    if {![dict exists $west "$y0 $y1"]} continue
    set x0 [dict get $west "$y0 $y1"]
    set free 1
    foreach other $others {
      lassign $other owner ox0 oy0 ox1 oy1
      if {$owner ne $name && $ox1 > $x0 && $ox0 < $x1 && $oy1 > $y0 - $clear && $oy0 < $y1 + $clear} {
        set free 0
        break
      }
    }
    if {$free} {
      odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
      dict incr bridges $name
    }
  }
}
if {[dict get $bridges VDD] == 0} {
  error "no VDD track crosses the fence on M8, so the always-on strips have no feed"
}
utl::info FLW 940 "M8: [dict get $bridges VDD] VDD and [dict get $bridges VSS] VSS bridges across the fence."

# ADDED PAIRS
# pdngen drops a strap without a warning when it comes too close to one of
# another add_pdn_stripe, so every strap of the pairs that pdn.tcl added must
# be found in the database, centred where it was asked for.
set centres [dict create]
foreach name {VDD VDD_MSG VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [$sbox getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      } else {
        set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
      dict set centres "$name [$layer getName] $centre" 1
    }
  }
}

set areas [dict create core_grid [mad_core_box] msg_grid [mad_fence_box]]
set power_nets [dict create core_grid VDD msg_grid VDD_MSG]
set found 0
set missing {}
foreach pair $::mad::added_pairs {
  lassign $pair grid layer width spacing pitch offset count
  lassign [dict get $areas $grid] x0 y0 x1 y1
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [list $x0 $x1] low high
  } else {
    lassign [list $y0 $y1] low high
  }
  for {set k 0} {$count == 0 || $k < $count} {incr k} {
    set ground [expr {$low + $offset + $k * $pitch}]
    if {$ground - $width / 2 + 2 * $width + $spacing > $high} break
    set power [expr {$ground + $width + $spacing}]
    foreach {name at} [list VSS $ground [dict get $power_nets $grid] $power] {
      if {[dict exists $centres "$name $layer [mad_dbu $at]"]} {
        incr found
      } else {
        lappend missing "$name $layer at [format %.3f $at]"
      }
    }
  }
}
if {[llength $missing] > 0} {
  error "pdngen left out [llength $missing] added straps: [join [lrange $missing 0 3] {, }]"
}
utl::info FLW 948 "Added pairs: all $found straps in place."
