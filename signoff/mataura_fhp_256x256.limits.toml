# Mataura-FHP sign-off limits for the derivative whose reassembly buffer is four 256x256 macros,
# one a bank, at 1.0 GHz in the block's outline and with its pins.
# Corners are the kit's defaults: SS (0.63 V, 100 C) slow, TT typical, FF (0.77 V, 0 C) fast.

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0     # the two 256x128 macros of a bank, 3.0 mW each, that it replaces
macro_mw.fakeram_256x64 = 1.6

[timing]
max_delay_ns = 0.8             # crossings and asynchronous inputs

# functional mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_fclk*"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.520, 1.832]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rx_ctrl*"
modes = ["func"]
input_ns = [0.520, 1.832]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift mode

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = "scan_in*"
modes = ["scan"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["scan"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# throughput and latency from the testbench

[[goal]]
figure = "bench_line_rate_pct"
min = 100

[[goal]]
figure = "bench_max_latency_ns"
max = 24

# the block's outline, so that the derivative takes the same place in the chip:
# die 309.096 x 141.750 um

[[goal]]
figure = "die_area_um2"
max = 43830
