# iboc_core: limits from the requirements (the main partition)
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 0.32

[routing]
top_layer = "TopMetal1"

# the block carries its own fill: the chip cannot add device or metal fill inside it
[decks]
density = true

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 100.0

[[timing.clock]]
name = ["sb_clk"]
modes = ["func"]
period_ns = 22.222

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 12.5

[[timing.clock]]
name = ["tck_g*"]
modes = ["shift", "capture"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.33]

[[goal]]
figure = "bench_max_latency_cycles"
max = 4000

[[goal]]
figure = "bench_max_symbol_cycles"
max = 4350
