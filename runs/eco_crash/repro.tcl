# Usage: ECO_CRASH_ODB=<database> make -f flow/flow.mk run_orfs_target T="run RUN_SCRIPT=runs/eco_crash/repro.tcl RUN_LOG_NAME_STEM=eco_crash"
# Optional: ECO_CRASH_SPEF (else placement estimates), ECO_CRASH_SEQUENCE (default vt_swap),
# ECO_CRASH_CUT_NET (a net whose wire goes first), ECO_CRASH_START_GRT=1 (global_route -start_incremental first)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_CRASH_ODB)
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(ECO_CRASH_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_CRASH_SPEF)
  }
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

set routed 0
set bare 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr bare
  } else {
    incr routed
  }
}
puts "signal nets: $routed with wires, $bare without"

if {[info exists ::env(ECO_CRASH_CUT_NET)]} {
  set net [[ord::get_db_block] findNet $::env(ECO_CRASH_CUT_NET)]
  odb::dbWire_destroy [$net getWire]
  puts "wire of [$net getName] destroyed"
}
if {[info exists ::env(ECO_CRASH_START_GRT)]} {
  global_route -start_incremental
}

unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set sequence [expr {[info exists ::env(ECO_CRASH_SEQUENCE)] ? $::env(ECO_CRASH_SEQUENCE) : "vt_swap"}]
repair_timing -setup -sequence $sequence -max_iterations 1 -verbose
report_worst_slack -max
puts "repair_timing returned"
