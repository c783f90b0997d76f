# Trisoup reconstructor: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of about 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at one read per cycle
[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram7_64x256 = 3.0, fakeregfile_64x64 = 1.0, fakeregfile_32x46 = 0.6 }

# main clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# main clock pin during scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# control clock, asynchronous to clk
[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# record port: the entropy decoder abuts
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.280]

# point port: the point writer sits across a channel
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.355]
load_ff = 10.0

# control port
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_block_interval_cycles"
max = 12

[[goal]]
figure = "edge8_ray_tests"
value = "bench_edge8_ray_cycles * bench_lanes"
max = 1152

[[goal]]
figure = "bench_record_to_triangles_cycles"
max = 42

# outline fixed at RTL freeze: 309.42 x 154.71 um for 62% utilization; it never grows
[[goal]]
figure = "die_area_um2"
max = 47870.4

[[goal]]
figure = "die_width_um"
max = 309.42

[[goal]]
figure = "die_height_um"
max = 154.71
