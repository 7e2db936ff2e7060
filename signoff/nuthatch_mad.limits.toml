# Nuthatch-MAD sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                   # twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.4                # 3% at 1.25 times peak power, taken at the peak workload

[routing]
top_layer = "M7"                 # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x128 = 6.0   # at one access per cycle
macro_mw.fakeram_256x64 = 4.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "msg_off"]
period_ns = 1.01725              # 983.04 MHz
uncertainty_ns = [0.010, 0.03052]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "msg_off"]
period_ns = 2.0345               # 491.52 MHz
uncertainty_ns = [0.010, 0.06104]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0                 # 100 MHz shift
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func", "msg_off"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "msg_off"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "s_axil_*"
modes = ["func", "msg_off"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "pwr_iso_en"
modes = ["func"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_occasion_cycles"
max = 491520                     # one 0.5 ms slot

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 45640                      # 53% utilization at RTL freeze, 1.5:1 (174.42 um high)
