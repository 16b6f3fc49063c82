kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_walk_cycles_per_100_nodes"
max = 200

[[goal]]
figure = "bench_enqueue_visible_cycles"
max = 5

# outline fixed at RTL freeze: 149.904 x 112.320 um
[[goal]]
figure = "die_area_um2"
max = 16837.3
