include = "signoff/mataura_fhp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mataura_fhp.v"
def = "build/final/mataura_fhp.def"
gds = "build/final/mataura_fhp.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow"

# The specification's port budgets hold in scan mode too, where the same
# delays are set on the functional ports.
[[timing.port]]
name = "rx_data*"
modes = ["scan"]
input_ns = [0.520, 1.832]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rx_ctrl*"
modes = ["scan"]
input_ns = [0.520, 1.832]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "eg_*"
modes = ["scan"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sd_*"
modes = ["scan"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["scan"]
input_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["scan"]
output_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clocks, resets, the node strap and the scan enable
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
