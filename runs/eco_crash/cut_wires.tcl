# Usage: CUT_ODB=<routed database> CUT_SPEF=<its SPEF> CUT_OUT=<new database> [CUT_ENDPOINT=<pin>], run as repro.tcl is

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CUT_ODB)
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CUT_SPEF)
}

set endpoint [expr {[info exists ::env(CUT_ENDPOINT)] ? $::env(CUT_ENDPOINT)
                    : {u_msg/u_engine.u_lane1.acc_im\[1\]\[17\]$_DFFE_PP_/D}}]
set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
puts [format "worst path to %s: slack %.2f ps" $endpoint [expr {[$path_end slack] * 1e12}]]
set keep [dict create]
foreach pin [[$path_end path] pins] {
  set net [$pin net]
  if {$net ne "NULL" && $net ne ""} {
    dict set keep [[sta::sta_to_db_net $net] getName] 1
  }
}

set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $keep [$net getName]]} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "[dict size $keep] nets of the path keep their wires, $destroyed lose them"
write_db $::env(CUT_OUT)
