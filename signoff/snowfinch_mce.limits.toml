# Snowfinch-MCE, one flat level: the specification's limits
kind = "block"
kit = "asap7"

# planned size: first estimate 47,500 logic cells, ceiling at about twice that;
# the first synthesis at ENGINES = 2 gave 118,935 cells, inside the size check's 1.5 times
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power assumed for IR drop
[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeregfile_128x64 = 3.0
fakeram7_64x256 = 4.0

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# FFT and IFFT column, west edge
[[timing.port]]
name = ["fft_*", "ifft_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.420]

# configuration stream, north edge
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# the abutted column's drivers and loads, every mode
[[timing.port]]
name = ["fft_*", "ifft_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift, and every port not named above
[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload, printed by the bench as FIGURE lines
[[goal]]
figure = "bench_bins_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 392

[[goal]]
figure = "bench_weight_live_cycles"
max = 320

# outline fixed at RTL freeze: 153.90 x 246.24 um, aspect 1.6, 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 37896.0
max = 37897.0
