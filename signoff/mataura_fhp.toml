include = "signoff/mataura_fhp.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/mataura_fhp.v"
def = "$build/final/mataura_fhp.def"
gds = "$build/final/mataura_fhp.gds"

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

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane[*].u_fifo.write_gray", "u_lane[*].u_fifo.read_gray", "u_lane[*].u_fifo.core_side_ready", "u_lane[*].u_fifo.overflow_pending", "u_lane[*].u_reset.reset_out", "u_regs.core_side_ready", "u_regs.reg_acknowledge", "u_ring.reg_request", "u_ring_reset.reset_out"]
reason = "Gray pointers, reset confirmations, the overflow flag and the ring handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst*_n", "ring_rst_n", "u_core_reset.reset_out"]
reason = "outside resets and the core reset into each lane, asserted asynchronously and released through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane[*].u_fifo.entry[*].entry_word"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_address", "u_ring.reg_write", "u_ring.reg_write_data"]
reason = "request fields held by the ring side while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_read_data", "u_regs.reg_error"]
reason = "answer fields held by the core side while the synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "strap tied at the chip level, constant while the ring runs"
