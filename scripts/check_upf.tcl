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
  create_power_domain {positional 1 flags {-include_scope -update} options {-elements}}
  create_supply_port {positional 1 options {-direction}}
  create_supply_net {positional 1 flags {-reuse} options {-domain}}
  connect_supply_net {positional 1 options {-ports}}
  set_domain_supply_net {positional 1 options {-primary_power_net -primary_ground_net}}
  set_isolation {positional 1 options {-domain -elements -applies_to -clamp_value -isolation_power_net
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
set msg {}
set updates {}
foreach parsed [statements create_power_domain] {
  if {[dict get $parsed positional] ne "PD_MSG"} continue
  if {[dict exists $parsed -update]} {
    lappend updates $parsed
  } elseif {$msg eq {}} {
    set msg $parsed
  } else {
    upf_fail "line [dict get $parsed line]: PD_MSG is created twice"
  }
}
if {$msg eq {}} {
  upf_fail "no create_power_domain PD_MSG"
}
expect $msg -elements u_msg
if {[llength $updates] > 1} {
  upf_fail "[llength $updates] updates of PD_MSG, not at most one"
}
foreach domain {PD_AON PD_MSG} power {VDD VDD_MSG} {
  set supply [one set_domain_supply_net positional $domain]
  expect $supply -primary_power_net $power
  expect $supply -primary_ground_net VSS
}

# Data and handshakes clamp on the isolation register, active low, and the
# scan outputs on the pin, active high
set strategies {
  data {elements {} signal u_power/iso_n sense low source register}
  scan {elements u_msg/scan_out signal pwr_iso_en sense high source pin}
}
set isolation {}
foreach parsed [statements set_isolation] {
  if {![dict exists $parsed -domain] || [dict get $parsed -domain] ne "PD_MSG"} {
    upf_fail "line [dict get $parsed line]: set_isolation for [expr {[dict exists $parsed -domain] ? [dict get $parsed -domain] : {no domain}}], not PD_MSG"
    continue
  }
  set kind [expr {[dict exists $parsed -elements] ? "scan" : "data"}]
  if {[dict exists $isolation $kind]} {
    upf_fail "line [dict get $parsed line]: a second set_isolation [expr {$kind eq "data" ? "for every output" : "with -elements"}]"
    continue
  }
  dict set isolation $kind $parsed
}
foreach kind {data scan} {
  if {![dict exists $isolation $kind]} {
    upf_fail "no set_isolation of PD_MSG [expr {$kind eq "data" ? "for every output" : "with -elements"}]"
    continue
  }
  set parsed [dict get $isolation $kind]
  set rule [dict get $strategies $kind]
  if {$kind eq "data"} {
    expect $parsed -applies_to outputs
  } else {
    expect $parsed -elements [dict get $rule elements]
  }
  foreach {key value} [list -clamp_value 0 -isolation_signal [dict get $rule signal] \
      -isolation_sense [dict get $rule sense] -location parent -isolation_power_net VDD -isolation_ground_net VSS] {
    expect $parsed $key $value
  }
}
set interface [one use_interface_cell -domain PD_MSG]
expect $interface positional u_iso
set names {}
foreach kind {data scan} {
  if {[dict exists $isolation $kind]} {
    lappend names [dict get [dict get $isolation $kind] positional]
  }
}
if {$interface ne {} && [dict exists $interface -strategy]} {
  if {[lsort [dict get $interface -strategy]] ne [lsort $names]} {
    upf_fail "use_interface_cell names strategies [dict get $interface -strategy], not $names"
  }
} elseif {$interface ne {}} {
  upf_fail "use_interface_cell names no strategy"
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

# PD_MSG holds u_msg and the cells listed beside it, and the clamp rule takes
# the fence group as VDD_MSG
set elements [expr {$msg ne {} ? [dict get $msg -elements] : {}}]
set listed {}
foreach parsed $updates {
  if {[dict exists $parsed -elements]} {
    foreach name [dict get $parsed -elements] {
      dict set listed $name 0
    }
  }
}
set fence_count 0
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set under [expr {[lsearch -exact $elements [lindex [split $name /] 0]] >= 0 && [string first / $name] > 0}]
  set member [in_fence $inst]
  set logic [expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}}]
  if {[dict exists $listed $name]} {
    dict set listed $name 1
    if {!$member} {
      upf_fail "PD_MSG element $name is outside the fence"
    }
  }
  if {$member} {
    incr fence_count
    if {!$under && ![dict exists $listed $name]} {
      dict lappend strays [[$inst getMaster] getName] $name
    }
    if {[supply $inst POWER] ne "VDD_MSG" || [supply $inst GROUND] ne "VSS"} {
      upf_fail "fence member $name is on [supply $inst POWER]/[supply $inst GROUND], not VDD_MSG/VSS"
    }
  } elseif {$under && $logic} {
    upf_fail "$name is under PD_MSG but outside the fence"
  }
}
if {$fence_count == 0} {
  upf_fail "the fence group is empty"
}
dict for {master names} $strays {
  upf_fail "[llength $names] fence members of $master are in PD_AON, under no PD_MSG element, as [lindex $names 0]"
}
set missing [dict keys [dict filter $listed value 0]]
if {[llength $missing] > 0} {
  upf_fail "[llength $missing] PD_MSG elements are not in the database, as [lindex $missing 0]"
}

# CLAMPS
# A leg is traced back through buffers and inverters to a port or to a
# register output, counting inversions from the port or from the register's Q
proc trace_source {net depth} {
  if {$depth > 40} {
    return [list error "too deep at [$net getName]" 0]
  }
  foreach bterm [$net getBTerms] {
    return [list pin [$bterm getName] 0]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return [list error "no driver on [$net getName]" 0]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential]} {
    return [list register [$inst getName] [expr {[[$driver getMTerm] getName] eq "QN" ? 1 : 0}]]
  }
  if {![helper $inst]} {
    return [list error "[$inst getName] ($master)" 0]
  }
  set cell [sta::find_liberty_cell $master]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {$input eq "" || [$input getNet] eq "NULL"} {
    return [list error "no input net at [$inst getName]" 0]
  }
  lassign [trace_source [$input getNet] [expr {$depth + 1}]] kind name parity
  return [list $kind $name [expr {($parity + [$cell is_inverter]) % 2}]]
}

# Ports reached from a net through buffers and inverters
proc driven_ports {net depth} {
  if {$depth > 40} {
    return {}
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![helper [$iterm getInst]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ports {*}[driven_ports [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $ports
}

# A UPF signal is a port, or the register that a signal of the RTL became
# (u_power/iso_n is u_power.iso_n$_DFF_P_ in the flat database)
proc signal_matches {signal kind name} {
  if {$kind eq "pin"} {
    return [expr {$name eq $signal}]
  }
  set flat [string map {. /} $name]
  return [expr {$kind eq "register" && ($flat eq $signal || [string first "$signal\$" $flat] == 0)}]
}

# A clamp that drives a port named after the element of a strategy with
# -elements takes that strategy, every other clamp the one for all outputs
set scan_port ""
if {[dict exists $isolation scan]} {
  set scan_port [lindex [split [lindex [dict get [dict get $isolation scan] -elements] 0] /] end]
}

set nets_out 0
set clamps {}
set by_strategy {}
set wrong_source {}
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
    set output ""
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"} {
        set enable [$other getNet]
      }
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {$enable eq ""} {
      upf_fail "clamp $name has no enable leg"
      continue
    }
    set kind data
    if {$scan_port ne "" && $output ne ""} {
      foreach port [driven_ports $output 0] {
        if {[regsub {\[\d+\]$} $port ""] eq $scan_port} {
          set kind scan
        }
      }
    }
    if {![dict exists $isolation $kind]} {
      upf_fail "clamp $name falls under no isolation strategy"
      continue
    }
    set strategy [dict get $isolation $kind]
    set signal [expr {[dict exists $strategy -isolation_signal] ? [dict get $strategy -isolation_signal] : ""}]
    set sense [expr {[dict exists $strategy -isolation_sense] ? [dict get $strategy -isolation_sense] : ""}]
    lassign [trace_source $enable 0] source source_name parity
    dict lappend by_strategy [dict get $strategy positional] $name
    if {$source eq "error" || ![signal_matches $signal $source $source_name]} {
      dict lappend wrong_source "[dict get $strategy positional] on $signal from $source $source_name" $name
    } elseif {$parity != ($sense eq "high" ? 1 : 0)} {
      dict lappend wrong_source "[dict get $strategy positional] sense $sense with [expr {$parity ? {an odd} : {an even}}] number of inversions from $source_name" $name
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
dict for {kind parsed} $isolation {
  if {![dict exists $by_strategy [dict get $parsed positional]]} {
    upf_fail "no clamp falls under strategy [dict get $parsed positional]"
  }
}
dict for {what names} $wrong_source {
  upf_fail "the enables of [llength $names] clamps do not follow their strategy: $what, as [lindex $names 0]"
}

# The register of the data strategy follows the pin, inverted, one cycle late
set register_line ""
if {[dict exists $isolation data]} {
  set signal [dict get [dict get $isolation data] -isolation_signal]
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [signal_matches $signal register [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 1} {
    set register [lindex $registers 0]
    set data_pin [$register findITerm D]
    if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
      upf_fail "register [$register getName] has no D net"
    } else {
      lassign [trace_source [$data_pin getNet] 0] source source_name parity
      if {$source ne "pin" || $source_name ne "pwr_iso_en" || $parity != 1} {
        upf_fail "register [$register getName] of $signal takes $source $source_name with parity $parity, not pwr_iso_en inverted"
      } else {
        set register_line "register [$register getName] takes pwr_iso_en inverted"
      }
    }
  } elseif {![string match {[a-z]*/*} $signal] && [$block findBTerm $signal] ne "NULL"} {
    set register_line "signal $signal is a port"
  } else {
    upf_fail "[llength $registers] registers match the signal $signal of the data strategy, not one"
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
puts "UPF: [llength $upf_data] statements, PD_MSG elements $elements and [dict size $listed] listed cells, $fence_count fence members on VDD_MSG."
set counts {}
dict for {strategy names} $by_strategy {
  lappend counts "[llength [lsort -unique $names]] on $strategy"
}
puts "UPF: $nets_out nets leave VDD_MSG into [dict size $clamps] clamps ([join $clamp_cells {, }]), [join $counts {, }]; $register_line."
if {$nets_out == 0 || [dict size $clamps] == 0} {
  upf_fail "no net leaving VDD_MSG or no clamp was found"
}
if {[llength $failures] > 0} {
  puts "UPF CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "UPF CHECK PASS"
