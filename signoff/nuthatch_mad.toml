include = "signoff/nuthatch_mad.limits.toml"
design = "design.json"
# A flat block of about 90,000 cells: every tool gets three times its time-out
patience = 3
# reg_clk is core_clk divided by two at the chip top, rising edges aligned
related_clocks = [["core_clk", "reg_clk"]]

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/nuthatch_mad/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/nuthatch_mad/$variant/6_final.odb"
gds = "build/flow/results/asap7/nuthatch_mad/$variant/6_final.gds"

# Peak workload: the overlap window that the workload run prints
[power]
mode = "func"
corner = "SS"
workload = "test=workload,verilator+quiet"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
# Bump pads on the M9 straps, written by scripts/grid_model.py --toml
sources.VDD = [["M9", 19.760, 19.760], ["M9", 19.760, 26.160], ["M9", 19.760, 32.560], ["M9", 26.160, 19.760], ["M9", 26.160, 26.160], ["M9", 26.160, 32.560], ["M9", 32.560, 19.760], ["M9", 32.560, 26.160], ["M9", 32.560, 32.560], ["M9", 19.760, 115.760], ["M9", 19.760, 122.160], ["M9", 19.760, 128.560], ["M9", 19.760, 134.960], ["M9", 26.160, 115.760], ["M9", 26.160, 122.160], ["M9", 26.160, 128.560], ["M9", 26.160, 134.960], ["M9", 32.560, 115.760], ["M9", 32.560, 122.160], ["M9", 32.560, 128.560], ["M9", 32.560, 134.960], ["M9", 70.960, 70.960], ["M9", 70.960, 77.360], ["M9", 70.960, 83.760], ["M9", 77.360, 70.960], ["M9", 77.360, 77.360], ["M9", 77.360, 83.760], ["M9", 83.760, 70.960], ["M9", 83.760, 77.360], ["M9", 83.760, 83.760], ["M9", 115.760, 19.760], ["M9", 115.760, 26.160], ["M9", 115.760, 32.560], ["M9", 122.160, 19.760], ["M9", 122.160, 26.160], ["M9", 122.160, 32.560], ["M9", 128.560, 19.760], ["M9", 128.560, 26.160], ["M9", 128.560, 32.560], ["M9", 115.760, 115.760], ["M9", 115.760, 122.160], ["M9", 115.760, 128.560], ["M9", 115.760, 134.960], ["M9", 122.160, 115.760], ["M9", 122.160, 122.160], ["M9", 122.160, 128.560], ["M9", 122.160, 134.960], ["M9", 128.560, 115.760], ["M9", 128.560, 122.160], ["M9", 128.560, 128.560], ["M9", 128.560, 134.960]]
sources.VDD_MSG = [["M9", 165.400, 70.960], ["M9", 165.400, 74.160], ["M9", 165.400, 83.760], ["M9", 171.800, 70.960], ["M9", 171.800, 74.160], ["M9", 171.800, 83.760], ["M9", 178.200, 70.960], ["M9", 178.200, 74.160], ["M9", 178.200, 83.760], ["M9", 184.600, 70.960], ["M9", 184.600, 74.160], ["M9", 184.600, 83.760], ["M9", 216.600, 32.560], ["M9", 223.000, 32.560], ["M9", 229.400, 32.560], ["M9", 216.600, 122.160], ["M9", 216.600, 125.360], ["M9", 216.600, 134.960], ["M9", 223.000, 122.160], ["M9", 223.000, 125.360], ["M9", 223.000, 134.960], ["M9", 229.400, 122.160], ["M9", 229.400, 125.360], ["M9", 229.400, 134.960]]
sources.VSS = [["M9", 16.560, 67.760], ["M9", 16.560, 74.160], ["M9", 16.560, 80.560], ["M9", 22.960, 67.760], ["M9", 22.960, 74.160], ["M9", 22.960, 80.560], ["M9", 29.360, 67.760], ["M9", 29.360, 74.160], ["M9", 29.360, 80.560], ["M9", 67.760, 16.560], ["M9", 67.760, 22.960], ["M9", 67.760, 29.360], ["M9", 74.160, 16.560], ["M9", 74.160, 22.960], ["M9", 74.160, 29.360], ["M9", 80.560, 16.560], ["M9", 80.560, 22.960], ["M9", 80.560, 29.360], ["M9", 67.760, 118.960], ["M9", 67.760, 125.360], ["M9", 67.760, 131.760], ["M9", 74.160, 118.960], ["M9", 74.160, 125.360], ["M9", 74.160, 131.760], ["M9", 80.560, 118.960], ["M9", 80.560, 125.360], ["M9", 80.560, 131.760], ["M9", 118.960, 67.760], ["M9", 118.960, 74.160], ["M9", 118.960, 80.560], ["M9", 125.360, 67.760], ["M9", 125.360, 74.160], ["M9", 125.360, 80.560], ["M9", 131.760, 67.760], ["M9", 131.760, 74.160], ["M9", 131.760, 80.560], ["M9", 168.600, 22.960], ["M9", 168.600, 29.360], ["M9", 170.160, 16.560], ["M9", 175.000, 22.960], ["M9", 175.000, 29.360], ["M9", 176.560, 16.560], ["M9", 181.400, 22.960], ["M9", 181.400, 29.360], ["M9", 182.960, 16.560], ["M9", 168.600, 118.960], ["M9", 168.600, 131.760], ["M9", 175.000, 118.960], ["M9", 175.000, 131.760], ["M9", 181.400, 118.960], ["M9", 181.400, 131.760], ["M9", 219.800, 67.760], ["M9", 219.800, 80.560], ["M9", 226.200, 67.760], ["M9", 226.200, 80.560], ["M9", 232.600, 67.760], ["M9", 232.600, 80.560]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "msg_off"
sdc = ["constraints/msg_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow; the RTL only declares the ports"

# Port budgets that the specification leaves to the block
[[timing.port]]
name = "core_rst_n"
modes = ["func", "msg_off"]
input_ns = [0.0, 0.5086]

[[timing.port]]
name = "pwr_msg_rst_n"
modes = ["func", "msg_off"]
input_ns = [0.0, 0.5086]

[[timing.port]]
name = "scan_en"
modes = ["func", "msg_off"]
input_ns = [0.0, 0.2034]

[[timing.port]]
name = "scan_in*"
modes = ["func", "msg_off"]
input_ns = [0.0, 0.5086]

[[timing.port]]
name = "scan_out*"
modes = ["func", "msg_off"]
output_ns = [0.0, 0.2034]

[[timing.port]]
name = "reg_rst_n"
modes = ["func", "msg_off"]
input_ns = [0.0, 1.017]

[[timing.port]]
name = "irq"
modes = ["func", "msg_off"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register-port response is OKAY"
