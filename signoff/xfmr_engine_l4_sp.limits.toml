# Transformer model engine, four-lane tile with power recovery and spare cells: sign-off limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate of the planned four lanes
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

# sustained throughput at four lanes: one factor-and-solve every 96 cycles, unscaled
[[goal]]
figure = "bench_cycles_per_solve"
max = 96

# the derivative's lane count, read back from the identity register by the workload run
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# outline of the four-lane tile, unchanged: 226.8 x 151.2 um die, 3:2 at 56% utilization
[[goal]]
figure = "die_area_um2"
min = 34291.7
max = 34292.7

# power at SS on the workload, at least 15% below the four-lane tile's 106.4 mW
[[goal]]
figure = "power_mw"
max = 90.0
