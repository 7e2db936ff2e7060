source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MAD_FLOW)/mad.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [mad_block]

# SWAPS
# Each line names a cell and its master after eco_swap.tcl; a master of
# another outline would move pins under the wires, so it stops the stage
set fh [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set changed 0
foreach line [split [read $fh] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 977 "ECO apply: $name or $master_name not found."
  }
  set old [$inst getMaster]
  if {$old eq $master} continue
  if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    utl::error FLW 978 "ECO apply: $master_name is not of [$old getName]'s outline."
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 979 "ECO apply: $name did not take $master_name."
  }
  incr changed
}
close $fh
utl::info FLW 985 "ECO apply: $changed cells swapped on the routed database."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
