kind = "block"
kit = "sky130hd"
cells = 68000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 11.356

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_evt"
modes = ["func", "capture"]
period_ns = 11.356
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_shift"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# Port budgets
[[timing.port]]
name = "evt_*"
modes = ["func", "capture"]
input_ns = [0.5, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "out_*"
modes = ["func", "capture"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "bm_*"
modes = ["func", "capture"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Layers and power
[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

# Goals
[[goal]]
figure = "macro_area_um2"
min = 2276000

# Outline fixed at RTL freeze: die 2,719.06 x 2,268.48 um from 45% starting utilization
[[goal]]
figure = "die_area_um2"
min = 6140000
max = 6200000

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.15
max = 1.25

[[goal]]
figure = "bench_hits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_stall_cycles"
max = 0

[[goal]]
figure = "bench_dropped_hits"
max = 0
