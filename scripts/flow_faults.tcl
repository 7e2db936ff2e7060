source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MAD_FLOW)/checks.tcl
set ::mad::library_only 1
source $::env(MAD_ROOT)/scripts/check_floorplan.tcl

load_design 3_place.odb 2_floorplan.sdc
set block [ord::get_db_block]
set scratch $::env(OBJECTS_DIR)/faults
file mkdir $scratch

set seen 0
set missed {}

# Each fault is planted in the placed database, the group of checks that
# guards against it runs, and the database is put back. A pass is a miss.
proc mad_expect {fault group pattern} {
  if {$group eq "placement"} {
    set failures [mad_check_global_place]
  } else {
    set failures [mad_check_floorplan 1]
  }
  if {[lsearch -glob $failures $pattern] >= 0} {
    incr ::seen
    utl::info FLW 930 "Fault $fault: seen by $pattern"
  } else {
    lappend ::missed $fault
    utl::warn FLW 931 "Fault $fault: not seen (failures: $failures)"
  }
}

proc mad_first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]] && ![mad_in_msg $inst]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

proc mad_first_msg_inst {pattern} {
  foreach inst [mad_msg_insts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern in u_msg"
}

# A constraint that matches nothing
set sdc $scratch/unmatched.sdc
set fh [open $sdc w]
puts $fh "source $::env(MAD_SDC)"
puts $fh "set_input_delay 100 -clock core_clk \[get_ports s_axis_tkeep\]"
close $fh
set saved_sdc $::env(MAD_SDC)
set ::env(MAD_SDC) $sdc
mad_expect unmatched_sdc placement "SDC: *matches nothing"
set ::env(MAD_SDC) $saved_sdc
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc

# An unconstrained endpoint: a flop without its clock
set flop [mad_first_inst {^SDFH}]
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
mad_expect unclocked_flop placement "check_setup*"
$clock_pin connect $clock_net

# An illegal memory: one RE macro pushed onto its neighbour
set re [mad_macros fakeram_256x128 aon]
set macro [lindex $re 1]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - [mad_dbu 20]}] $y
mad_expect macro_overlap placement "macros * overlap"
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# An unconnected supply pin
set cell [mad_first_inst {^NAND2}]
set supply_pin [$cell findITerm VDD]
set supply_net [$supply_pin getNet]
$supply_pin disconnect
mad_expect open_supply placement "*supply pin*"
$supply_pin connect $supply_net

# A pin on the wrong edge
set port [$block findBTerm s_axis_tvalid]
set bpin [lindex [$port getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
odb::dbBox_destroy $box
set width [expr {$bx1 - $bx0}]
set height [expr {$by1 - $by0}]
odb::dbBox_create $bpin $layer [mad_dbu 60] 0 [expr {[mad_dbu 60] + $height}] $width
mad_expect pin_side floorplan pin_sides
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin $layer $bx0 $by0 $bx1 $by1

# A memory turned so that its pins face its neighbour's back
set orient [$macro getOrient]
lassign [list [[$macro getBBox] xMin] [[$macro getBBox] yMin]] bx by
$macro setPlacementStatus PLACED
$macro setOrient [expr {$orient eq "R0" ? "MY" : "R0"}]
$macro setLocation $bx $by
mad_expect orientation floorplan orientation
$macro setOrient $orient
$macro setLocation $bx $by
$macro setPlacementStatus FIRM

# A cell in a memory's keep-out
set cell [mad_first_inst {^NAND2}]
lassign [$cell getLocation] x y
set box [[lindex $re 0] getBBox]
$cell setLocation [expr {[$box xMax] + [mad_dbu 0.5]}] [expr {[$box yMin] + [mad_dbu 10]}]
mad_expect keepout floorplan keepouts
$cell setLocation $x $y

# A plain flop
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] fault_plain_flop]
mad_expect plain_flop floorplan scan
odb::dbInst_destroy $plain

# A supply strap in a reserved M7 band
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
set band [lindex [mad_m7_bands] 1]
set m7 [[[ord::get_db] getTech] findLayer M7]
set strap [odb::dbSBox_create $swire $m7 [mad_dbu [expr {[lindex $band 0] + 1}]] [mad_dbu 10] \
  [mad_dbu [expr {[lindex $band 0] + 1.544}]] [mad_dbu 100] STRIPE]
mad_expect m7_band floorplan layers
odb::dbSWire_destroy $swire

# Utilization far from the plan
set saved_target $::env(MAD_TARGET_UTILIZATION)
set ::env(MAD_TARGET_UTILIZATION) 75
mad_expect utilization floorplan utilization
set ::env(MAD_TARGET_UTILIZATION) $saved_target

# A u_msg cell outside the fence group
set group [mad_fence_group]
set member [mad_first_msg_inst {^SDFH}]
$group removeInst $member
mad_expect fence_member floorplan fence
$group addInst $member

# Power intent naming a domain element that does not exist
set upf $scratch/wrong.upf
set fh [open $::env(MAD_ROOT)/constraints/nuthatch_mad.upf]
set text [string map {"-elements {u_msg}" "-elements {u_engine}"} [read $fh]]
close $fh
set fh [open $upf w]
puts -nonewline $fh $text
close $fh
set ::env(MAD_UPF) $upf
mad_expect upf_element floorplan upf
unset ::env(MAD_UPF)

# The database without faults passes both groups
set clean [expr {[llength [mad_check_global_place]] == 0 && [llength [mad_check_floorplan 1]] == 0}]
if {!$clean} {
  lappend missed clean_database
}

puts "$seen passed, [llength $missed] failed"
if {[llength $missed] > 0} {
  error "faults not seen: $missed"
}
