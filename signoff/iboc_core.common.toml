# ============================================================================
# iboc_core.common.toml : budgets, macros and crossings of the core
# ============================================================================
# ----------------------------------------------------------------------------
# Port budgets: the chip's, less the pad cells (derived in
# constraints/iboc_core_budgets.tcl from the IO Liberty)
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["fe_data*", "fe_valid", "fe_sob"]
modes    = ["func"]
input_ns = [2.0, 26.83]

[[timing.port]]
name      = ["ofs_*"]
modes     = ["func"]
output_ns = [1.03, 29.65]

[[timing.port]]
name      = ["sb_data*", "sb_valid", "sb_last"]
modes     = ["func"]
output_ns = [-0.61, 10.42]
against   = "pin"

[[timing.port]]
name      = ["spi_*"]
modes     = ["func"]
input_ns  = [0.0, 40.83]
output_ns = [1.03, 43.65]

[[timing.port]]
name       = ["sb_*"]
modes      = ["shift", "capture"]
output_pct = [10.7, 54.8]

[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 26.6]
output_pct = [8.3, 49.2]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 40

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Corners, with the pad cells' views for the chip bench
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_en"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, where each flop also takes the group clock of its band; in functional mode (test_mode and scan_en low) every group clock is clk_core"

# ----------------------------------------------------------------------------
# Clock-domain crossings, functional mode
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fe_rx.u_fifo.wr_gray", "u_fe_rx.u_fifo.wr_binary[3]", "u_fe_rx.u_fifo.rd_gray", "u_fe_rx.u_fifo.rd_binary[3]",
          "u_ofs_tx.u_fifo.wr_gray", "u_ofs_tx.u_fifo.wr_binary[1]", "u_ofs_tx.u_fifo.rd_gray", "u_ofs_tx.u_fifo.rd_binary[1]"]
reason = "Gray-coded FIFO pointers between fe_clk and clk_core; synthesis merges each count's top binary bit with its equal Gray bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spi.write_toggle", "u_spi.read_toggle", "u_spi.read_ack", "u_fe_rx.fe_overrun_toggle"]
reason = "single-bit toggles of the register handshake between spi_sck and clk_core, and of the FIFO overrun flag"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst.u_sync_*"]
reason = "chip reset, asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_regs.core_reset_q", "u_regs.fe_reset_q"]
to     = ["u_rst.u_sync_fe.stage*", "u_rst.u_sync_fe_fifo.stage*"]
reason = "soft-reset pulses, counted over 16 clk_core cycles, into the asynchronous clears of the fe_clk reset synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_fe_rx.u_fifo.storage"]
to     = ["u_fe_rx.word_data", "u_fe_rx.word_start"]
reason = "sample FIFO words, read in clk_core only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_ofs_tx.u_fifo.storage"]
to     = ["u_ofs_tx.shift"]
reason = "offset report FIFO words, read in fe_clk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_spi.hold_addr", "u_spi.hold_data"]
to     = ["u_spi.core_addr", "u_spi.core_wdata"]
reason = "address and data held in spi_sck from the write toggle until the synchronized toggle loads them in clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_spi.core_rdata"]
to     = ["u_spi.shift_out"]
reason = "read data held in clk_core until the synchronized read acknowledge lets the SPI shift register load it"

[[crossing]]
scheme = "other"
from   = ["u_regs.irq_q"]
to     = ["spi_irq"]
reason = "interrupt level that the host samples at any time; bounded by set_max_delay to one clk_core period beyond the SPI output budget"
