// ============================================================================
// iboc_rst.v : reset synchronizers and soft-reset combining
// ============================================================================

module iboc_rst (
    input  clk,
    input  fe_clk,
    input  rst_n,
    input  test_mode,
    input  spi_csn,
    input  core_reset,
    input  fe_reset,
    output regs_rst_n,
    output core_rst_n,
    output fifo_rst_n,
    output fe_rst_n,
    output fe_fifo_rst_n,
    output fe_pin_rst_n,
    output fe_soft_n,
    output report_rst_n,
    output report_live,
    output spi_rst_n,
    output frame_rst_n
);

    wire core_pulse;
    wire fe_pulse;
    wire core_clear_n;
    wire fe_clear_n;
    wire fifo_clear_n;
    wire regs_sync;
    wire core_sync;
    wire fifo_sync;
    wire fe_sync;
    wire fe_fifo_sync;
    wire fe_pin_sync;
    wire soft_back;
    reg  soft_clear_n;
    reg  report_flushed;
    reg  report_ready;

    // The soft-reset pulses come from scan flops, so they are masked in test
    // mode to keep the synchronizer flops clear of random values in shift.
    assign core_pulse = core_reset & ~test_mode;
    assign fe_pulse = fe_reset & ~test_mode;

    // asynchronous clears
    assign core_clear_n = rst_n & ~core_pulse;
    assign fe_clear_n = rst_n & ~fe_pulse;
    assign fifo_clear_n = rst_n & ~core_pulse & ~fe_pulse;

    // clk_core domain
    iboc_sync u_sync_regs (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (regs_sync)
    );

    iboc_sync u_sync_core (
        .clk   (clk),
        .rst_n (core_clear_n),
        .d     (1'b1),
        .q     (core_sync)
    );

    iboc_sync u_sync_fifo (
        .clk   (clk),
        .rst_n (fifo_clear_n),
        .d     (1'b1),
        .q     (fifo_sync)
    );

    // fe_clk domain
    iboc_sync u_sync_fe (
        .clk   (fe_clk),
        .rst_n (fe_clear_n),
        .d     (1'b1),
        .q     (fe_sync)
    );

    iboc_sync u_sync_fe_fifo (
        .clk   (fe_clk),
        .rst_n (fifo_clear_n),
        .d     (1'b1),
        .q     (fe_fifo_sync)
    );

    // The offset pins take the chip reset alone at once, and the soft resets
    // as a level synchronized into fe_clk, which they apply at an edge. The
    // two pulses are joined in a register ahead of the synchronizer, so that
    // it never samples a glitch of the gate between them.
    always @(posedge clk or negedge regs_rst_n) begin
        if (!regs_rst_n) begin
            soft_clear_n <= 1'b0;
        end else begin
            soft_clear_n <= ~(core_pulse | fe_pulse);
        end
    end

    iboc_sync u_sync_fe_pin (
        .clk   (fe_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (fe_pin_sync)
    );

    iboc_sync u_sync_fe_soft (
        .clk   (fe_clk),
        .rst_n (rst_n),
        .d     (soft_clear_n),
        .q     (fe_soft_n)
    );

    // The report FIFO's fe_clk end is emptied while fe_soft_n is low. Its
    // clk_core end drops reports, and the slots' report marks stay clear,
    // from the pulse until fe_soft_n has been seen low and high again, so
    // that no report is marked outstanding and then emptied.
    iboc_sync u_sync_soft_back (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fe_soft_n),
        .q     (soft_back)
    );

    always @(posedge clk or negedge regs_rst_n) begin
        if (!regs_rst_n) begin
            report_flushed <= 1'b0;
            report_ready <= 1'b0;
        end else if (core_pulse | fe_pulse) begin
            report_flushed <= 1'b0;
            report_ready <= 1'b0;
        end else begin
            if (!soft_back) begin
                report_flushed <= 1'b1;
            end
            if (report_flushed & soft_back) begin
                report_ready <= 1'b1;
            end
        end
    end

    assign report_live = report_ready;

    // test mode bypass
    assign regs_rst_n = test_mode ? rst_n : regs_sync;
    assign core_rst_n = test_mode ? rst_n : core_sync;
    assign fifo_rst_n = test_mode ? rst_n : fifo_sync;
    assign fe_rst_n = test_mode ? rst_n : fe_sync;
    assign fe_fifo_rst_n = test_mode ? rst_n : fe_fifo_sync;
    assign fe_pin_rst_n = test_mode ? rst_n : fe_pin_sync;
    assign report_rst_n = test_mode ? rst_n : report_ready;

    // SPI
    // spi_sck runs only inside a frame, so the handshake flops take rst_n
    // unsynchronized and the frame logic is released by spi_csn falling.
    assign spi_rst_n = rst_n;
    assign frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_csn);

endmodule
