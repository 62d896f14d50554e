kind = "block"
kit = "asap7"
# Planned size corrected after trial synthesis of the frozen RTL: about 92,000 logic cells per
# slice at pending-table depth 12, against a first estimate of 28,000. The setting is twice the
# planned size, since synthesis settings alone move the count by half.
cells = 184000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x28 = 1.0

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

# OUTLINE
# The slice outline that 53% utilization gives for about 22,200 um2 of cells, taps and macros.
[[goal]]
figure = "die_area_um2"
max = 44300
