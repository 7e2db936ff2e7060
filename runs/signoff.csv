name,figure,value
nuthatch_mad,bench_occasion_cycles,340782
nuthatch_mad,bench_power_window_end_ns,346446
nuthatch_mad,bench_power_window_start_ns,315674
nuthatch_mad,cell_area_um2,11115.1
nuthatch_mad,core_area_um2,43768.4
nuthatch_mad,die_area_um2,45633.5
nuthatch_mad,excepted_endpoints,0
nuthatch_mad,exceptions,2
nuthatch_mad,hold_slack_ns,0.008967
nuthatch_mad,period_ns,1.01725
nuthatch_mad,power_mw,113.714
nuthatch_mad,setup_slack_ns,0.052204
nuthatch_mad,synth_cells,76369
nuthatch_mad,timed_endpoints,85196
nuthatch_mad,wire_length_um,468002
