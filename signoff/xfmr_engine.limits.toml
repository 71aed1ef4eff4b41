# Transformer model engine sign-off limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop at the slow corner, each SRAM taken at 4 mW
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# core clock, 800 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

# link clock, 1.0 GHz
[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# link to the neighbor tile across a channel
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# time-step strobe
[[timing.port]]
name = "step_strobe"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained throughput, 96 cycles per solve at four lanes
[[goal]]
figure = "lane_cycles_per_solve"
value = "bench_cycles_per_solve * bench_lanes"
max = 384

# outline frozen at RTL freeze: 216.864 x 144.720 um die, 3:2 at 56% utilization
[[goal]]
figure = "die_area_um2"
min = 31384.0
max = 31385.0
