include = "signoff/nuthatch_mad.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/nuthatch_mad/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nuthatch_mad/base/6_final.odb"
gds = "build/flow/results/asap7/nuthatch_mad/base/6_final.gds"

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
