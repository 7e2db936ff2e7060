set upf $::env(UPF_FILE)
set failures {}

proc upf_fail {message} {
  lappend ::failures $message
  puts "UPF CHECK: $message"
}

# READER
# Every command and option of the file must be known here, so that a
# statement that this check does not understand can't pass unread
set grammar {
  upf_version {positional 1}
  set_design_top {positional 1}
  create_power_domain {positional 1 flags {-include_scope} options {-elements}}
  create_supply_port {positional 1 options {-direction}}
  create_supply_net {positional 1 flags {-reuse} options {-domain}}
  connect_supply_net {positional 1 options {-ports}}
  set_domain_supply_net {positional 1 options {-primary_power_net -primary_ground_net}}
  set_isolation {positional 1 options {-domain -applies_to -clamp_value -isolation_power_net
    -isolation_ground_net -isolation_signal -isolation_sense -location}}
  use_interface_cell {positional 1 options {-domain -strategy -lib_cells}}
  set_level_shifter {positional 1 flags {-no_shift} options {-domain -applies_to}}
  add_port_state {positional 1 repeated {-state}}
  create_pst {positional 1 options {-supplies}}
  add_pst_state {positional 1 options {-pst -state}}
}

if {![file readable $upf]} {
  puts "UPF CHECK FAIL: $upf is missing"
  exit 1
}
set file [open $upf]
set text [read $file]
close $file

set statements {}
set pending ""
set number 0
foreach line [split $text \n] {
  incr number
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} continue
  append pending $line \n
  if {[string index [string trimright $line] end] eq "\\"} continue
  if {![info complete $pending]} continue
  set command [string map {\\\n " "} $pending]
  set pending ""
  if {[catch {llength $command}]} {
    upf_fail "line $number is no list: [string trim $command]"
    continue
  }
  lappend statements [list $number $command]
}
if {$pending ne ""} {
  upf_fail "the file ends inside a command"
}

set upf_data {}
foreach statement $statements {
  lassign $statement number command
  set name [lindex $command 0]
  if {![dict exists $grammar $name]} {
    upf_fail "line $number: unknown command $name"
    continue
  }
  set rule [dict get $grammar $name]
  set flags [expr {[dict exists $rule flags] ? [dict get $rule flags] : {}}]
  set options [expr {[dict exists $rule options] ? [dict get $rule options] : {}}]
  set repeated [expr {[dict exists $rule repeated] ? [dict get $rule repeated] : {}}]
  set parsed [dict create command $name line $number positional {}]
  set words [lrange $command 1 end]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in $flags} {
      dict set parsed $word 1
    } elseif {$word in $options || $word in $repeated} {
      if {$i + 1 >= [llength $words]} {
        upf_fail "line $number: $word of $name has no value"
        break
      }
      incr i
      if {$word in $repeated} {
        dict lappend parsed $word [lindex $words $i]
      } elseif {[dict exists $parsed $word]} {
        upf_fail "line $number: $word given twice"
      } else {
        dict set parsed $word [lindex $words $i]
      }
    } elseif {[string index $word 0] eq "-"} {
      upf_fail "line $number: unknown option $word of $name"
    } else {
      dict lappend parsed positional $word
    }
  }
  if {[llength [dict get $parsed positional]] != [dict get $rule positional]} {
    upf_fail "line $number: $name takes [dict get $rule positional] name, not [dict get $parsed positional]"
  }
  lappend upf_data $parsed
}

proc statements {name} {
  set found {}
  foreach parsed $::upf_data {
    if {[dict get $parsed command] eq $name} {
      lappend found $parsed
    }
  }
  return $found
}

proc one {name key value} {
  set found {}
  foreach parsed [statements $name] {
    if {[dict exists $parsed $key] && [dict get $parsed $key] eq $value} {
      lappend found $parsed
    }
  }
  if {[llength $found] != 1} {
    upf_fail "[llength $found] $name statements with $key $value, not one"
    return {}
  }
  return [lindex $found 0]
}

proc expect {parsed key value} {
  if {$parsed eq {}} return
  set have [expr {[dict exists $parsed $key] ? [dict get $parsed $key] : "(none)"}]
  if {$have ne $value} {
    upf_fail "line [dict get $parsed line]: [dict get $parsed command] has $key $have, not $value"
  }
}

# STATEMENTS
set top [one set_design_top positional nuthatch_mad]
set aon [one create_power_domain positional PD_AON]
expect $aon -include_scope 1
set msg [one create_power_domain positional PD_MSG]
expect $msg -elements u_msg
foreach domain {PD_AON PD_MSG} power {VDD VDD_MSG} {
  set supply [one set_domain_supply_net positional $domain]
  expect $supply -primary_power_net $power
  expect $supply -primary_ground_net VSS
}
set isolation [one set_isolation -domain PD_MSG]
foreach {key value} {-applies_to outputs -clamp_value 0 -isolation_signal pwr_iso_en -isolation_sense high
    -location parent -isolation_power_net VDD -isolation_ground_net VSS} {
  expect $isolation $key $value
}
set interface [one use_interface_cell -domain PD_MSG]
expect $interface positional u_iso
if {$isolation ne {}} {
  expect $interface -strategy [dict get $isolation positional]
}
set clamp_cells [expr {$interface ne {} && [dict exists $interface -lib_cells] ? [dict get $interface -lib_cells] : {}}]
if {[llength $clamp_cells] == 0} {
  upf_fail "use_interface_cell names no clamp cell"
}

# DATABASE
suppress_message STA 1212
foreach lib $::env(UPF_LIBS) {
  read_liberty $lib
}
read_db $::env(UPF_ODB)
set block [ord::get_db_block]
set group [$block findGroup msg_fence]
if {$group eq "NULL"} {
  puts "UPF CHECK FAIL: the fence group msg_fence is missing from the database"
  exit 1
}

proc in_fence {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "msg_fence"}]
}

proc helper {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc supply {inst type} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $type && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# PD_MSG holds u_msg, and the clamp rule takes the fence group as VDD_MSG
set elements [expr {$msg ne {} ? [dict get $msg -elements] : {}}]
set fence_count 0
set outside 0
set strays {}
set helpers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set under [expr {[lsearch -exact $elements [lindex [split $name /] 0]] >= 0 && [string first / $name] > 0}]
  set member [in_fence $inst]
  set logic [expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}}]
  if {$member} {
    incr fence_count
    if {!$under} {
      if {[helper $inst]} {
        incr helpers
      } else {
        dict lappend strays [[$inst getMaster] getName] $name
      }
    }
    if {[supply $inst POWER] ne "VDD_MSG" || [supply $inst GROUND] ne "VSS"} {
      upf_fail "fence member $name is on [supply $inst POWER]/[supply $inst GROUND], not VDD_MSG/VSS"
    }
  } elseif {$under && $logic} {
    incr outside
    upf_fail "$name is under PD_MSG but outside the fence"
  }
}
if {$fence_count == 0} {
  upf_fail "the fence group is empty"
}
# The flow places buffers and inverters of u_msg's nets (clock tree, hold,
# repair) in the fence under names of its own, so they belong to PD_MSG by
# place. The clamp rule below keeps them off every net that leaves VDD_MSG.
dict for {master names} $strays {
  upf_fail "[llength $names] fence members of $master are not under the PD_MSG elements $elements, as [lindex $names 0]"
}

# CLAMPS
# The enable leg must come from pwr_iso_en with an odd number of inversions,
# so that a high isolation signal holds the AND output at 0
proc trace_enable {net depth} {
  if {$depth > 40} {
    return "too deep at [$net getName]"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "pwr_iso_en"} {
      return [list pin 0]
    }
    return "port [$bterm getName]"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return "no driver on [$net getName]"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set cell [sta::find_liberty_cell $master]
  set input ""
  set inversions 0
  set through ""
  if {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
    set inversions [expr {[$cell is_inverter] ? 1 : 0}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
  } elseif {[[$inst getMaster] isSequential]} {
    set inversions [expr {[[$driver getMTerm] getName] eq "QN" ? 1 : 0}]
    set input [$inst findITerm D]
    set through register
  } else {
    return "[$inst getName] ($master)"
  }
  if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    return "no input net at [$inst getName]"
  }
  set found [trace_enable [$input getNet] [expr {$depth + 1}]]
  if {[llength $found] != 2 || [lindex $found 0] ni {pin register}} {
    return $found
  }
  if {$through eq "register"} {
    if {[lindex $found 0] eq "register"} {
      return "two registers after pwr_iso_en"
    }
    return [list register [expr {([lindex $found 1] + $inversions) % 2}]]
  }
  return [list [lindex $found 0] [expr {([lindex $found 1] + $inversions) % 2}]]
}

set nets_out 0
set clamps {}
set sources {}
set wrong_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![in_fence [$driver getInst]]} continue
  set leaves 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal] || [in_fence [$iterm getInst]]} continue
    set leaves 1
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match "u_iso/*" $name]} {
      upf_fail "[$net getName] leaves VDD_MSG into $name/[[$iterm getMTerm] getName], no cell of u_iso"
      continue
    }
    dict lappend clamps $name [$net getName]
    if {$master ni $clamp_cells} {
      dict lappend wrong_cells $master $name
    }
    if {[supply $inst POWER] ne "VDD" || [supply $inst GROUND] ne "VSS"} {
      upf_fail "clamp $name is on [supply $inst POWER]/[supply $inst GROUND], not VDD/VSS"
    }
    set enable ""
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"} {
        set enable [$other getNet]
      }
    }
    if {$enable eq ""} {
      upf_fail "clamp $name has no enable leg"
      continue
    }
    set source [trace_enable $enable 0]
    if {[llength $source] != 2 || [lindex $source 0] ni {pin register}} {
      upf_fail "the enable of clamp $name comes from $source, not pwr_iso_en"
    } elseif {[lindex $source 1] != 1} {
      upf_fail "the enable of clamp $name follows pwr_iso_en without inversion, so a high isolation signal does not clamp to 0"
    } else {
      dict lappend sources [lindex $source 0] $name
    }
  }
  foreach bterm [$net getBTerms] {
    set leaves 1
    upf_fail "[$net getName] leaves VDD_MSG at port [$bterm getName] without a clamp"
  }
  if {$leaves} {
    incr nets_out
  }
}
foreach name [dict keys $clamps] {
  if {[in_fence [$block findInst $name]]} {
    upf_fail "clamp $name is inside the fence"
  }
}
set idle {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_iso/*" $name] && [string match "AND2*" [[$inst getMaster] getName]] && ![dict exists $clamps $name]} {
    lappend idle $name
  }
}
if {[llength $idle] > 0} {
  upf_fail "[llength $idle] AND gates of u_iso clamp no net that leaves VDD_MSG, as [lindex $idle 0]"
}
dict for {master names} $wrong_cells {
  upf_fail "[llength $names] clamps are $master, not one of the UPF's $clamp_cells, as [lindex $names 0]"
}
set by_register [expr {[dict exists $sources register] ? [llength [lsort -unique [dict get $sources register]]] : 0}]
set by_pin [expr {[dict exists $sources pin] ? [llength [lsort -unique [dict get $sources pin]]] : 0}]
puts "UPF: [llength $upf_data] statements, PD_MSG elements $elements, $fence_count fence members on VDD_MSG, $helpers of them buffers and inverters of the flow outside $elements."
puts "UPF: $nets_out nets leave VDD_MSG into [dict size $clamps] clamps ([join $clamp_cells {, }]), enabled from the register of pwr_iso_en for $by_register and from the pin for $by_pin."
if {$nets_out == 0 || [dict size $clamps] == 0} {
  upf_fail "no net leaving VDD_MSG or no clamp was found"
}
if {[llength $failures] > 0} {
  puts "UPF CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "UPF CHECK PASS"
