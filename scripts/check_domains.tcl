# Every net driven from VDD_MSG reaches VDD logic or a port only through a clamp.
# Usage: openroad -exit -no_init scripts/check_domains.tcl
#   with DOMAIN_ODB=<placed database>, or DOMAIN_NETLIST=<netlist> and DOMAIN_LEFS, DOMAIN_LIBS.
# A cell belongs to VDD_MSG when it is in the fence group, or, before the fence exists, under u_msg.

if {[info exists ::env(DOMAIN_ODB)]} {
  read_db $::env(DOMAIN_ODB)
} else {
  foreach lef $::env(DOMAIN_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(DOMAIN_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(DOMAIN_NETLIST)
  link_design nuthatch_mad
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "DOMAIN CHECK FAIL: no design loaded"
  exit 1
}

set fence_group ""
foreach group [$block getGroups] {
  if {[$group getName] eq "msg_fence"} {
    set fence_group $group
  }
}

proc in_msg {inst} {
  global fence_group
  if {$fence_group ne ""} {
    set group [$inst getGroup]
    return [expr {$group ne "NULL" && [$group getName] eq "msg_fence"}]
  }
  return [string match "u_msg/*" [$inst getName]]
}

# Timing repair may swap the clamp's inputs, so either input serves, as long
# as the other one comes from outside VDD_MSG
proc is_clamp_input {iterm} {
  set inst [$iterm getInst]
  if {![string match "u_iso/*" [$inst getName]] || ![regexp {^AND2x[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} {
      continue
    }
    foreach source [[$other getNet] getITerms] {
      if {[$source isOutputSignal] && [in_msg [$source getInst]]} {
        return 0
      }
    }
    if {[llength [[$other getNet] getITerms]] > 0} {
      return 1
    }
  }
  return 0
}

# NETS LEAVING VDD_MSG
set msg_cells 0
set nets_out 0
set faults 0
foreach inst [$block getInsts] {
  if {[in_msg $inst]} {
    incr msg_cells
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![in_msg [$driver getInst]]} {
    continue
  }
  set leaves 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[in_msg $load]} {
      continue
    }
    set leaves 1
    if {![is_clamp_input $iterm]} {
      incr faults
      puts "unclamped: [$net getName] from [[$driver getInst] getName] to [$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    set leaves 1
    incr faults
    puts "unclamped: [$net getName] from [[$driver getInst] getName] to port [$bterm getName]"
  }
  if {$leaves} {
    incr nets_out
  }
}

puts "VDD_MSG cells: $msg_cells, nets leaving the domain: $nets_out, unclamped: $faults"
if {$msg_cells == 0 || $nets_out == 0} {
  puts "DOMAIN CHECK FAIL: no VDD_MSG cell or no net leaving the domain was found"
  exit 1
}
if {$faults > 0} {
  puts "DOMAIN CHECK FAIL"
  exit 1
}
puts "DOMAIN CHECK PASS"
