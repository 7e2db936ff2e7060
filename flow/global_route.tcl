source $::env(MAD_FLOW)/mad.tcl

# REPAIR ON ROUTED PARASITICS
# ORFS's own repair here legalises new buffers with no regard for the fence,
# so it is skipped (SKIP_INCREMENTAL_REPAIR) and done again with the domain
# rule applied before legalisation
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design_helper
repair_timing_helper
mad_fence_buffers 1
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

mad_check_clamps
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
