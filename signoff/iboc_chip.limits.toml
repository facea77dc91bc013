# iboc_chip: limits from the requirements (the top with its pad ring)
kind = "block"
kit = "ihp-sg13g2"
cells = 150

[limits]
ir_drop_pct = 1.28

[routing]
top_layer = "TopMetal1"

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

[[timing.port]]
name = ["fe_data*", "fe_valid", "fe_sob"]
modes = ["func"]
input_ns = [2.0, 26.0]

[[timing.port]]
name = ["ofs_*"]
modes = ["func"]
output_ns = [0.0, 26.0]

[[timing.port]]
name = ["sb_data*", "sb_valid", "sb_last"]
modes = ["func"]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["sb_*"]
load_ff = 10000

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

[[goal]]
figure = "bench_max_latency_cycles"
max = 4000

[[goal]]
figure = "bench_max_symbol_cycles"
max = 4350

# outline at RTL freeze: 3,498 um square die, core cells and macros at 53% of the chip's core area
[[goal]]
figure = "die_area_um2"
max = 12240000
