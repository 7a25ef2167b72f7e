# Daydream-BRG limits, from the specification
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 3.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.900
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.010, 0.400]

[[timing.clock]]
name = "dsi_clk"
modes = ["func"]
period_ns = 8.000
uncertainty_ns = [0.010, 0.240]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.000
uncertainty_ns = [0.010, 0.300]

# pixel port, west edge
[[timing.port]]
name = "pixel_*"
modes = ["func"]
input_ns = [0.150, 6.100]

# DSI word port, east edge
[[timing.port]]
name = "dsi_word_*"
modes = ["func"]
input_ns = [0.100, 4.000]
output_ns = [-0.100, 4.000]

# interrupt, north edge
[[timing.port]]
name = "irq*"
modes = ["func"]
output_ns = [0.000, 0.405]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.000, 4.000]
output_ns = [0.000, 4.000]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeregfile_64x64 = 1.0 }

# drain of a fully dirty band at link rate: 78% of 32,900 core cycles
[[goal]]
figure = "bench_drain_cycles"
max = 25662

# outline at RTL freeze: 341.28 x 170.64 um, 2:1, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 57000
max = 58800
