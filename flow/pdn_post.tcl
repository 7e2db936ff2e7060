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
