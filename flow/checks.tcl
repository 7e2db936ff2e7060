source $::env(MAD_FLOW)/mad.tcl

# CHECKS AFTER GLOBAL PLACEMENT
# Each finding goes to ::mad::failures, so that one run shows every fault.
proc mad_fail {message} {
  utl::warn FLW 910 $message
  lappend ::mad::failures $message
}

proc mad_check_global_place {} {
  set ::mad::failures {}
  if {[catch {mad_check_clamps} message]} {
    mad_fail "clamps: $message"
  }

  # Constraints: every name in the SDC matches, nothing is unconstrained
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach query $queries {
    rename ::$query ::mad_strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::mad_strict_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        mad_fail "SDC: QUERY [lindex $args end] matches nothing"
      }
      return $found
    }]
  }
  set sdc_error [catch {source $::env(MAD_SDC)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::mad_strict_$query ::$query
  }
  if {$sdc_error} {
    mad_fail "SDC: $message"
  }
  if {![check_setup -verbose]} {
    mad_fail "check_setup reports unconstrained or unclocked paths"
  }

  # Macros: fixed, inside the core, on the grid, apart, on the side of the fence
  # that their domain gives
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  lassign [mad_fence_box] fx0 fy0 fx1 fy1
  set fence [list [mad_dbu $fx0] [mad_dbu $fy0] [mad_dbu $fx1] [mad_dbu $fy1]]
  set core_box [mad_rect $core]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 10} {
    mad_fail "expected 10 memories, found [llength $macros]"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [mad_rect [$inst getBBox]]
    if {![$inst isFixed]} {
      mad_fail "macro $name is not fixed"
    }
    if {![mad_inside $box $core_box]} {
      mad_fail "macro $name leaves the core"
    }
    if {[lindex $box 0] % $grid || [lindex $box 1] % $grid} {
      mad_fail "macro $name is off the manufacturing grid"
    }
    if {[mad_in_msg $inst] && ![mad_inside $box $fence]} {
      mad_fail "macro $name of u_msg lies outside the fence"
    }
    if {![mad_in_msg $inst] && [mad_overlap $box $fence] > 0} {
      mad_fail "macro $name overlaps the fence"
    }
    foreach other $macros {
      if {[string compare $name [$other getName]] < 0 && [mad_overlap $box [mad_rect [$other getBBox]]] > 0} {
        mad_fail "macros $name and [$other getName] overlap"
      }
    }
    foreach row [$block getRows] {
      if {[mad_overlap $box [mad_rect [$row getBBox]]] > 0} {
        mad_fail "row [$row getName] runs under macro $name"
        break
      }
    }
  }

  # Supplies: every supply pin on the net of its domain, and each grid in one
  # piece. Cells are not on their rows yet, so the grids are checked alone here
  # and with the cells after detailed placement.
  set group [mad_fence_group]
  set vdd [$block findNet VDD]
  set vdd_msg [$block findNet VDD_MSG]
  set vss [$block findNet VSS]
  set wrong 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] eq $group || ([$master isBlock] && [mad_in_msg $inst])} {
      set power $vdd_msg
    } elseif {![mad_is_logic $master] && ![$master isBlock] && [mad_point_in_fence $inst]} {
      set power $vdd_msg
    } else {
      set power $vdd
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" && [$iterm getNet] ne $power) || ($type eq "GROUND" && [$iterm getNet] ne $vss)} {
        if {$wrong < 20} {
          mad_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]"
        }
        incr wrong
      }
    }
  }
  if {$wrong > 0} {
    mad_fail "$wrong supply pins are unconnected or on the wrong net"
  }

  # M8 and M9 carry no resistance in the platform (PSM-0021); the values are the
  # extraction rules'
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  foreach net {VDD VDD_MSG VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      mad_fail "check_power_grid $net: $message"
    }
  }
  return $::mad::failures
}
