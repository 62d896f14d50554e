kind = "block"
kit = "asap7"
# Planned size corrected after trial synthesis of the frozen RTL: about 47,000 cells in the top,
# against a first estimate of 17,000. The setting is twice the planned size, since synthesis
# settings alone move the count by half.
cells = 94000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram7_256x32 = 2.0

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# MESH CLOCK
[[timing.clock]]
name = ["mesh_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["mesh_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# CHANNEL LINKS
[[timing.port]]
name = ["ch0_*", "ch1_*", "ch2_*", "ch3_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PAD LINK
[[timing.port]]
name = ["pad_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MESH SEGMENT
[[timing.port]]
name = ["mesh_in_*", "mesh_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# EVERY OTHER PORT
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# LATENCY AND THROUGHPUT
[[goal]]
figure = "bench_min_hit_latency_cycles"
min = 5

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5

[[goal]]
figure = "bench_node_hash_cycles"
max = 8

[[goal]]
figure = "bench_max_conflict_latency_cycles"
max = 5

[[goal]]
figure = "bench_min_mesh_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_mesh_latency_cycles"
max = 2

# OUTLINE
# Four slices at 53% utilization in a row with channels of at most 12 um, and the top strip above
# them, in a rectangle about twice as wide as tall.
[[goal]]
figure = "die_area_um2"
max = 270000
