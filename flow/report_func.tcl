source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
# func holds scan_en at 0, as the sign-off mode does
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
puts [format "func setup slow: worst %.1f ps, total negative %.1f ps" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
report_checks -corner slow -path_delay max -group_path_count 1 -digits 1
set paths [find_timing_paths -corner slow -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
puts "func failing endpoints: [llength $paths]"
