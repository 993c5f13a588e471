include = "signoff/mataura_fhp_256x256.limits.toml"
design = "$build/256x256/source/design.json"

[vars]
build = "build"

# where the derivative's own flow writes its netlist and layout
[files]
synth = "$build/256x256/synth/mataura_fhp.v"
def = "$build/256x256/final/mataura_fhp.def"
gds = "$build/256x256/final/mataura_fhp.gds"

# The derivative takes the block's place in the chip, so its ports, pins, pin order and outline
# are those of the block's routed layout, which keeps release 1.0's. The start is that layout's DEF
# with its 256x128 macros taken out, which the derivative's sign-off does not read
# (derivative/frozen_start.py).
[frozen]
start = "$build/256x256/frozen/start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a derivative with other buffer macros in the same outline and with the same pins as the block"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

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

# outline at RTL freeze, from 54 percent utilization of the frozen netlist
[[goal]]
figure = "die_width_um"
min = 309.0
max = 309.2

[[goal]]
figure = "die_height_um"
min = 141.7
max = 141.8

[[goal]]
figure = "die_area_um2"
min = 43800
max = 43830


# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane[*].u_fifo.write_gray", "u_lane[*].u_fifo.read_gray", "u_lane[*].u_fifo.core_side_ready", "u_lane[*].u_fifo.overflow_pending", "u_lane[*].u_fifo.lane_active", "u_regs.core_side_ready", "u_regs.reg_acknowledge", "u_ring.reg_request", "u_ring.core_reset_seen", "u_ring_reset.reset_out"]
reason = "Gray pointers, reset confirmations, the overflow flag and the ring handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst*_n", "ring_rst_n", "u_core_reset.reset_out"]
reason = "outside resets and the core reset into each lane, which clear only the chain of a reset synchronizer whose registered end is the domain reset"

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

# supply bumps on the M9 straps, written by flow/bump_sources.tcl from the floorplan
[power]
sources.VDD = [
    ["M9", 17.705, 10.800],
    ["M9", 17.705, 12.400],
    ["M9", 17.705, 14.000],
    ["M9", 17.705, 15.600],
    ["M9", 17.705, 17.200],
    ["M9", 17.705, 18.800],
    ["M9", 17.705, 20.400],
    ["M9", 17.705, 22.000],
    ["M9", 17.705, 23.600],
    ["M9", 17.705, 25.200],
    ["M9", 5.205, 10.800],
    ["M9", 5.205, 12.400],
    ["M9", 5.205, 14.000],
    ["M9", 5.205, 15.600],
    ["M9", 5.205, 17.200],
    ["M9", 5.205, 18.800],
    ["M9", 5.205, 20.400],
    ["M9", 5.205, 22.000],
    ["M9", 5.205, 23.600],
    ["M9", 5.205, 25.200],
    ["M9", 17.705, 60.800],
    ["M9", 17.705, 62.400],
    ["M9", 17.705, 64.000],
    ["M9", 17.705, 65.600],
    ["M9", 17.705, 67.200],
    ["M9", 17.705, 68.800],
    ["M9", 17.705, 70.400],
    ["M9", 17.705, 72.000],
    ["M9", 17.705, 73.600],
    ["M9", 17.705, 75.200],
    ["M9", 5.205, 60.800],
    ["M9", 5.205, 62.400],
    ["M9", 5.205, 64.000],
    ["M9", 5.205, 65.600],
    ["M9", 5.205, 67.200],
    ["M9", 5.205, 68.800],
    ["M9", 5.205, 70.400],
    ["M9", 5.205, 72.000],
    ["M9", 5.205, 73.600],
    ["M9", 5.205, 75.200],
    ["M9", 17.705, 110.800],
    ["M9", 17.705, 112.400],
    ["M9", 17.705, 114.000],
    ["M9", 17.705, 115.600],
    ["M9", 17.705, 117.200],
    ["M9", 17.705, 118.800],
    ["M9", 17.705, 120.400],
    ["M9", 17.705, 122.000],
    ["M9", 17.705, 123.600],
    ["M9", 17.705, 125.200],
    ["M9", 5.205, 110.800],
    ["M9", 5.205, 112.400],
    ["M9", 5.205, 114.000],
    ["M9", 5.205, 115.600],
    ["M9", 5.205, 117.200],
    ["M9", 5.205, 118.800],
    ["M9", 5.205, 120.400],
    ["M9", 5.205, 122.000],
    ["M9", 5.205, 123.600],
    ["M9", 5.205, 125.200],
    ["M9", 67.705, 10.800],
    ["M9", 67.705, 12.400],
    ["M9", 67.705, 14.000],
    ["M9", 67.705, 15.600],
    ["M9", 67.705, 17.200],
    ["M9", 67.705, 18.800],
    ["M9", 67.705, 20.400],
    ["M9", 67.705, 22.000],
    ["M9", 67.705, 23.600],
    ["M9", 67.705, 25.200],
    ["M9", 55.205, 10.800],
    ["M9", 55.205, 12.400],
    ["M9", 55.205, 14.000],
    ["M9", 55.205, 15.600],
    ["M9", 55.205, 17.200],
    ["M9", 55.205, 18.800],
    ["M9", 55.205, 20.400],
    ["M9", 55.205, 22.000],
    ["M9", 55.205, 23.600],
    ["M9", 55.205, 25.200],
    ["M9", 67.705, 60.800],
    ["M9", 67.705, 62.400],
    ["M9", 67.705, 64.000],
    ["M9", 67.705, 65.600],
    ["M9", 67.705, 67.200],
    ["M9", 67.705, 68.800],
    ["M9", 67.705, 70.400],
    ["M9", 67.705, 72.000],
    ["M9", 67.705, 73.600],
    ["M9", 67.705, 75.200],
    ["M9", 55.205, 60.800],
    ["M9", 55.205, 62.400],
    ["M9", 55.205, 64.000],
    ["M9", 55.205, 65.600],
    ["M9", 55.205, 67.200],
    ["M9", 55.205, 68.800],
    ["M9", 55.205, 70.400],
    ["M9", 55.205, 72.000],
    ["M9", 55.205, 73.600],
    ["M9", 55.205, 75.200],
    ["M9", 67.705, 110.800],
    ["M9", 67.705, 112.400],
    ["M9", 67.705, 114.000],
    ["M9", 67.705, 115.600],
    ["M9", 67.705, 117.200],
    ["M9", 67.705, 118.800],
    ["M9", 67.705, 120.400],
    ["M9", 67.705, 122.000],
    ["M9", 67.705, 123.600],
    ["M9", 67.705, 125.200],
    ["M9", 55.205, 110.800],
    ["M9", 55.205, 112.400],
    ["M9", 55.205, 114.000],
    ["M9", 55.205, 115.600],
    ["M9", 55.205, 117.200],
    ["M9", 55.205, 118.800],
    ["M9", 55.205, 120.400],
    ["M9", 55.205, 122.000],
    ["M9", 55.205, 123.600],
    ["M9", 55.205, 125.200],
    ["M9", 117.705, 10.800],
    ["M9", 117.705, 12.400],
    ["M9", 117.705, 14.000],
    ["M9", 117.705, 15.600],
    ["M9", 117.705, 17.200],
    ["M9", 117.705, 18.800],
    ["M9", 117.705, 20.400],
    ["M9", 117.705, 22.000],
    ["M9", 117.705, 23.600],
    ["M9", 117.705, 25.200],
    ["M9", 105.205, 10.800],
    ["M9", 105.205, 12.400],
    ["M9", 105.205, 14.000],
    ["M9", 105.205, 15.600],
    ["M9", 105.205, 17.200],
    ["M9", 105.205, 18.800],
    ["M9", 105.205, 20.400],
    ["M9", 105.205, 22.000],
    ["M9", 105.205, 23.600],
    ["M9", 105.205, 25.200],
    ["M9", 117.705, 60.800],
    ["M9", 117.705, 62.400],
    ["M9", 117.705, 64.000],
    ["M9", 117.705, 65.600],
    ["M9", 117.705, 67.200],
    ["M9", 117.705, 68.800],
    ["M9", 117.705, 70.400],
    ["M9", 117.705, 72.000],
    ["M9", 117.705, 73.600],
    ["M9", 117.705, 75.200],
    ["M9", 105.205, 60.800],
    ["M9", 105.205, 62.400],
    ["M9", 105.205, 64.000],
    ["M9", 105.205, 65.600],
    ["M9", 105.205, 67.200],
    ["M9", 105.205, 68.800],
    ["M9", 105.205, 70.400],
    ["M9", 105.205, 72.000],
    ["M9", 105.205, 73.600],
    ["M9", 105.205, 75.200],
    ["M9", 117.705, 110.800],
    ["M9", 117.705, 112.400],
    ["M9", 117.705, 114.000],
    ["M9", 117.705, 115.600],
    ["M9", 117.705, 117.200],
    ["M9", 117.705, 118.800],
    ["M9", 117.705, 120.400],
    ["M9", 117.705, 122.000],
    ["M9", 117.705, 123.600],
    ["M9", 117.705, 125.200],
    ["M9", 105.205, 110.800],
    ["M9", 105.205, 112.400],
    ["M9", 105.205, 114.000],
    ["M9", 105.205, 115.600],
    ["M9", 105.205, 117.200],
    ["M9", 105.205, 118.800],
    ["M9", 105.205, 120.400],
    ["M9", 105.205, 122.000],
    ["M9", 105.205, 123.600],
    ["M9", 105.205, 125.200],
    ["M9", 167.705, 10.800],
    ["M9", 167.705, 12.400],
    ["M9", 167.705, 14.000],
    ["M9", 167.705, 15.600],
    ["M9", 167.705, 17.200],
    ["M9", 167.705, 18.800],
    ["M9", 167.705, 20.400],
    ["M9", 167.705, 22.000],
    ["M9", 167.705, 23.600],
    ["M9", 167.705, 25.200],
    ["M9", 155.205, 10.800],
    ["M9", 155.205, 12.400],
    ["M9", 155.205, 14.000],
    ["M9", 155.205, 15.600],
    ["M9", 155.205, 17.200],
    ["M9", 155.205, 18.800],
    ["M9", 155.205, 20.400],
    ["M9", 155.205, 22.000],
    ["M9", 155.205, 23.600],
    ["M9", 155.205, 25.200],
    ["M9", 167.705, 60.800],
    ["M9", 167.705, 62.400],
    ["M9", 167.705, 64.000],
    ["M9", 167.705, 65.600],
    ["M9", 167.705, 67.200],
    ["M9", 167.705, 68.800],
    ["M9", 167.705, 70.400],
    ["M9", 167.705, 72.000],
    ["M9", 167.705, 73.600],
    ["M9", 167.705, 75.200],
    ["M9", 155.205, 60.800],
    ["M9", 155.205, 62.400],
    ["M9", 155.205, 64.000],
    ["M9", 155.205, 65.600],
    ["M9", 155.205, 67.200],
    ["M9", 155.205, 68.800],
    ["M9", 155.205, 70.400],
    ["M9", 155.205, 72.000],
    ["M9", 155.205, 73.600],
    ["M9", 155.205, 75.200],
    ["M9", 167.705, 110.800],
    ["M9", 167.705, 112.400],
    ["M9", 167.705, 114.000],
    ["M9", 167.705, 115.600],
    ["M9", 167.705, 117.200],
    ["M9", 167.705, 118.800],
    ["M9", 167.705, 120.400],
    ["M9", 167.705, 122.000],
    ["M9", 167.705, 123.600],
    ["M9", 167.705, 125.200],
    ["M9", 155.205, 110.800],
    ["M9", 155.205, 112.400],
    ["M9", 155.205, 114.000],
    ["M9", 155.205, 115.600],
    ["M9", 155.205, 117.200],
    ["M9", 155.205, 118.800],
    ["M9", 155.205, 120.400],
    ["M9", 155.205, 122.000],
    ["M9", 155.205, 123.600],
    ["M9", 155.205, 125.200],
    ["M9", 217.705, 10.800],
    ["M9", 217.705, 12.400],
    ["M9", 217.705, 14.000],
    ["M9", 217.705, 15.600],
    ["M9", 217.705, 17.200],
    ["M9", 217.705, 18.800],
    ["M9", 217.705, 20.400],
    ["M9", 217.705, 22.000],
    ["M9", 217.705, 23.600],
    ["M9", 217.705, 25.200],
    ["M9", 205.205, 10.800],
    ["M9", 205.205, 12.400],
    ["M9", 205.205, 14.000],
    ["M9", 205.205, 15.600],
    ["M9", 205.205, 17.200],
    ["M9", 205.205, 18.800],
    ["M9", 205.205, 20.400],
    ["M9", 205.205, 22.000],
    ["M9", 205.205, 23.600],
    ["M9", 205.205, 25.200],
    ["M9", 217.705, 60.800],
    ["M9", 217.705, 62.400],
    ["M9", 217.705, 64.000],
    ["M9", 217.705, 65.600],
    ["M9", 217.705, 67.200],
    ["M9", 217.705, 68.800],
    ["M9", 217.705, 70.400],
    ["M9", 217.705, 72.000],
    ["M9", 217.705, 73.600],
    ["M9", 217.705, 75.200],
    ["M9", 205.205, 60.800],
    ["M9", 205.205, 62.400],
    ["M9", 205.205, 64.000],
    ["M9", 205.205, 65.600],
    ["M9", 205.205, 67.200],
    ["M9", 205.205, 68.800],
    ["M9", 205.205, 70.400],
    ["M9", 205.205, 72.000],
    ["M9", 205.205, 73.600],
    ["M9", 205.205, 75.200],
    ["M9", 217.705, 110.800],
    ["M9", 217.705, 112.400],
    ["M9", 217.705, 114.000],
    ["M9", 217.705, 115.600],
    ["M9", 217.705, 117.200],
    ["M9", 217.705, 118.800],
    ["M9", 217.705, 120.400],
    ["M9", 217.705, 122.000],
    ["M9", 217.705, 123.600],
    ["M9", 217.705, 125.200],
    ["M9", 205.205, 110.800],
    ["M9", 205.205, 112.400],
    ["M9", 205.205, 114.000],
    ["M9", 205.205, 115.600],
    ["M9", 205.205, 117.200],
    ["M9", 205.205, 118.800],
    ["M9", 205.205, 120.400],
    ["M9", 205.205, 122.000],
    ["M9", 205.205, 123.600],
    ["M9", 205.205, 125.200],
    ["M9", 267.705, 10.800],
    ["M9", 267.705, 12.400],
    ["M9", 267.705, 14.000],
    ["M9", 267.705, 15.600],
    ["M9", 267.705, 17.200],
    ["M9", 267.705, 18.800],
    ["M9", 267.705, 20.400],
    ["M9", 267.705, 22.000],
    ["M9", 267.705, 23.600],
    ["M9", 267.705, 25.200],
    ["M9", 255.205, 10.800],
    ["M9", 255.205, 12.400],
    ["M9", 255.205, 14.000],
    ["M9", 255.205, 15.600],
    ["M9", 255.205, 17.200],
    ["M9", 255.205, 18.800],
    ["M9", 255.205, 20.400],
    ["M9", 255.205, 22.000],
    ["M9", 255.205, 23.600],
    ["M9", 255.205, 25.200],
    ["M9", 267.705, 60.800],
    ["M9", 267.705, 62.400],
    ["M9", 267.705, 64.000],
    ["M9", 267.705, 65.600],
    ["M9", 267.705, 67.200],
    ["M9", 267.705, 68.800],
    ["M9", 267.705, 70.400],
    ["M9", 267.705, 72.000],
    ["M9", 267.705, 73.600],
    ["M9", 267.705, 75.200],
    ["M9", 255.205, 60.800],
    ["M9", 255.205, 62.400],
    ["M9", 255.205, 64.000],
    ["M9", 255.205, 65.600],
    ["M9", 255.205, 67.200],
    ["M9", 255.205, 68.800],
    ["M9", 255.205, 70.400],
    ["M9", 255.205, 72.000],
    ["M9", 255.205, 73.600],
    ["M9", 255.205, 75.200],
    ["M9", 267.705, 110.800],
    ["M9", 267.705, 112.400],
    ["M9", 267.705, 114.000],
    ["M9", 267.705, 115.600],
    ["M9", 267.705, 117.200],
    ["M9", 267.705, 118.800],
    ["M9", 267.705, 120.400],
    ["M9", 267.705, 122.000],
    ["M9", 267.705, 123.600],
    ["M9", 267.705, 125.200],
    ["M9", 255.205, 110.800],
    ["M9", 255.205, 112.400],
    ["M9", 255.205, 114.000],
    ["M9", 255.205, 115.600],
    ["M9", 255.205, 117.200],
    ["M9", 255.205, 118.800],
    ["M9", 255.205, 120.400],
    ["M9", 255.205, 122.000],
    ["M9", 255.205, 123.600],
    ["M9", 255.205, 125.200],
]
sources.VSS = [
    ["M9", 39.580, 10.800],
    ["M9", 39.580, 12.400],
    ["M9", 39.580, 14.000],
    ["M9", 39.580, 15.600],
    ["M9", 39.580, 17.200],
    ["M9", 39.580, 18.800],
    ["M9", 39.580, 20.400],
    ["M9", 39.580, 22.000],
    ["M9", 39.580, 23.600],
    ["M9", 39.580, 25.200],
    ["M9", 39.580, 60.800],
    ["M9", 39.580, 62.400],
    ["M9", 39.580, 64.000],
    ["M9", 39.580, 65.600],
    ["M9", 39.580, 67.200],
    ["M9", 39.580, 68.800],
    ["M9", 39.580, 70.400],
    ["M9", 39.580, 72.000],
    ["M9", 39.580, 73.600],
    ["M9", 39.580, 75.200],
    ["M9", 39.580, 110.800],
    ["M9", 39.580, 112.400],
    ["M9", 39.580, 114.000],
    ["M9", 39.580, 115.600],
    ["M9", 39.580, 117.200],
    ["M9", 39.580, 118.800],
    ["M9", 39.580, 120.400],
    ["M9", 39.580, 122.000],
    ["M9", 39.580, 123.600],
    ["M9", 39.580, 125.200],
    ["M9", 89.580, 10.800],
    ["M9", 89.580, 12.400],
    ["M9", 89.580, 14.000],
    ["M9", 89.580, 15.600],
    ["M9", 89.580, 17.200],
    ["M9", 89.580, 18.800],
    ["M9", 89.580, 20.400],
    ["M9", 89.580, 22.000],
    ["M9", 89.580, 23.600],
    ["M9", 89.580, 25.200],
    ["M9", 89.580, 60.800],
    ["M9", 89.580, 62.400],
    ["M9", 89.580, 64.000],
    ["M9", 89.580, 65.600],
    ["M9", 89.580, 67.200],
    ["M9", 89.580, 68.800],
    ["M9", 89.580, 70.400],
    ["M9", 89.580, 72.000],
    ["M9", 89.580, 73.600],
    ["M9", 89.580, 75.200],
    ["M9", 89.580, 110.800],
    ["M9", 89.580, 112.400],
    ["M9", 89.580, 114.000],
    ["M9", 89.580, 115.600],
    ["M9", 89.580, 117.200],
    ["M9", 89.580, 118.800],
    ["M9", 89.580, 120.400],
    ["M9", 89.580, 122.000],
    ["M9", 89.580, 123.600],
    ["M9", 89.580, 125.200],
    ["M9", 139.580, 10.800],
    ["M9", 139.580, 12.400],
    ["M9", 139.580, 14.000],
    ["M9", 139.580, 15.600],
    ["M9", 139.580, 17.200],
    ["M9", 139.580, 18.800],
    ["M9", 139.580, 20.400],
    ["M9", 139.580, 22.000],
    ["M9", 139.580, 23.600],
    ["M9", 139.580, 25.200],
    ["M9", 139.580, 60.800],
    ["M9", 139.580, 62.400],
    ["M9", 139.580, 64.000],
    ["M9", 139.580, 65.600],
    ["M9", 139.580, 67.200],
    ["M9", 139.580, 68.800],
    ["M9", 139.580, 70.400],
    ["M9", 139.580, 72.000],
    ["M9", 139.580, 73.600],
    ["M9", 139.580, 75.200],
    ["M9", 139.580, 110.800],
    ["M9", 139.580, 112.400],
    ["M9", 139.580, 114.000],
    ["M9", 139.580, 115.600],
    ["M9", 139.580, 117.200],
    ["M9", 139.580, 118.800],
    ["M9", 139.580, 120.400],
    ["M9", 139.580, 122.000],
    ["M9", 139.580, 123.600],
    ["M9", 139.580, 125.200],
    ["M9", 189.580, 10.800],
    ["M9", 189.580, 12.400],
    ["M9", 189.580, 14.000],
    ["M9", 189.580, 15.600],
    ["M9", 189.580, 17.200],
    ["M9", 189.580, 18.800],
    ["M9", 189.580, 20.400],
    ["M9", 189.580, 22.000],
    ["M9", 189.580, 23.600],
    ["M9", 189.580, 25.200],
    ["M9", 189.580, 60.800],
    ["M9", 189.580, 62.400],
    ["M9", 189.580, 64.000],
    ["M9", 189.580, 65.600],
    ["M9", 189.580, 67.200],
    ["M9", 189.580, 68.800],
    ["M9", 189.580, 70.400],
    ["M9", 189.580, 72.000],
    ["M9", 189.580, 73.600],
    ["M9", 189.580, 75.200],
    ["M9", 189.580, 110.800],
    ["M9", 189.580, 112.400],
    ["M9", 189.580, 114.000],
    ["M9", 189.580, 115.600],
    ["M9", 189.580, 117.200],
    ["M9", 189.580, 118.800],
    ["M9", 189.580, 120.400],
    ["M9", 189.580, 122.000],
    ["M9", 189.580, 123.600],
    ["M9", 189.580, 125.200],
    ["M9", 239.580, 10.800],
    ["M9", 239.580, 12.400],
    ["M9", 239.580, 14.000],
    ["M9", 239.580, 15.600],
    ["M9", 239.580, 17.200],
    ["M9", 239.580, 18.800],
    ["M9", 239.580, 20.400],
    ["M9", 239.580, 22.000],
    ["M9", 239.580, 23.600],
    ["M9", 239.580, 25.200],
    ["M9", 239.580, 60.800],
    ["M9", 239.580, 62.400],
    ["M9", 239.580, 64.000],
    ["M9", 239.580, 65.600],
    ["M9", 239.580, 67.200],
    ["M9", 239.580, 68.800],
    ["M9", 239.580, 70.400],
    ["M9", 239.580, 72.000],
    ["M9", 239.580, 73.600],
    ["M9", 239.580, 75.200],
    ["M9", 239.580, 110.800],
    ["M9", 239.580, 112.400],
    ["M9", 239.580, 114.000],
    ["M9", 239.580, 115.600],
    ["M9", 239.580, 117.200],
    ["M9", 239.580, 118.800],
    ["M9", 239.580, 120.400],
    ["M9", 239.580, 122.000],
    ["M9", 239.580, 123.600],
    ["M9", 239.580, 125.200],
    ["M9", 289.580, 10.800],
    ["M9", 289.580, 12.400],
    ["M9", 289.580, 14.000],
    ["M9", 289.580, 15.600],
    ["M9", 289.580, 17.200],
    ["M9", 289.580, 18.800],
    ["M9", 289.580, 20.400],
    ["M9", 289.580, 22.000],
    ["M9", 289.580, 23.600],
    ["M9", 289.580, 25.200],
    ["M9", 289.580, 60.800],
    ["M9", 289.580, 62.400],
    ["M9", 289.580, 64.000],
    ["M9", 289.580, 65.600],
    ["M9", 289.580, 67.200],
    ["M9", 289.580, 68.800],
    ["M9", 289.580, 70.400],
    ["M9", 289.580, 72.000],
    ["M9", 289.580, 73.600],
    ["M9", 289.580, 75.200],
    ["M9", 289.580, 110.800],
    ["M9", 289.580, 112.400],
    ["M9", 289.580, 114.000],
    ["M9", 289.580, 115.600],
    ["M9", 289.580, 117.200],
    ["M9", 289.580, 118.800],
    ["M9", 289.580, 120.400],
    ["M9", 289.580, 122.000],
    ["M9", 289.580, 123.600],
    ["M9", 289.580, 125.200],
]
