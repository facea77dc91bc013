// =============================================================================
// tb_reset_x.v  Four-state check of the receive-path controls after reset
// =============================================================================

`timescale 1ns/1ps

module tb_reset_x;

reg          clk;
reg          fe_clk;
reg          rst_n;
wire         core_rst_n;
wire         fifo_rst_n;
wire         fe_rst_n;
wire         fe_fifo_rst_n;
wire         regs_rst_n;
wire         fe_pin_rst_n;
wire         fe_soft_n;
wire         report_rst_n;
wire         report_live;
wire         smp_valid;
wire         smp_start;
wire         smp_refused;
wire [15:0]  smp_data;
wire         smp_ready;
wire [6:0]   event_pulse;
wire         in_we;
wire         in_buf;
wire [7:0]   in_addr;
wire [31:0]  in_wdata;
wire         in_commit;
wire         in_commit_buf;
wire [6:0]   in_commit_slot;
wire         in_commit_fresh;
wire         in_commit_locked;
wire         rep_valid;
wire [6:0]   rep_slot;
wire [15:0]  rep_value;
wire [3:0]   ofs_data;
wire         ofs_valid;
integer      errors;

initial clk = 1'b0;
initial fe_clk = 1'b0;
always #5.5555 clk = ~clk;
always #20 fe_clk = ~fe_clk;

iboc_rst u_rst (
    .clk           (clk),
    .fe_clk        (fe_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .spi_csn       (1'b1),
    .core_reset    (1'b0),
    .fe_reset      (1'b0),
    .regs_rst_n    (regs_rst_n),
    .core_rst_n    (core_rst_n),
    .fifo_rst_n    (fifo_rst_n),
    .fe_rst_n      (fe_rst_n),
    .fe_fifo_rst_n (fe_fifo_rst_n),
    .fe_pin_rst_n  (fe_pin_rst_n),
    .fe_soft_n     (fe_soft_n),
    .report_rst_n  (report_rst_n),
    .report_live   (report_live),
    .spi_rst_n     (),
    .frame_rst_n   ()
);

// pins left unknown, as after power-up
iboc_fe_rx u_fe_rx (
    .fe_clk            (fe_clk),
    .fe_rst_n          (fe_rst_n),
    .fe_fifo_rst_n     (fe_fifo_rst_n),
    .fe_data           (16'hxxxx),
    .fe_valid          (1'b0),
    .fe_sob            (1'bx),
    .clk               (clk),
    .fifo_rst_n        (fifo_rst_n),
    .slot_en           ({120{1'b1}}),
    .smp_valid         (smp_valid),
    .smp_start         (smp_start),
    .smp_refused       (smp_refused),
    .smp_data          (smp_data),
    .smp_ready         (smp_ready),
    .evt_slot_range    (event_pulse[0]),
    .evt_slot_disabled (event_pulse[1]),
    .evt_short_block   (event_pulse[2]),
    .evt_long_block    (event_pulse[3]),
    .evt_fifo_overrun  (event_pulse[4])
);

iboc_cr u_cr (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .report_rst_n          (report_rst_n),
    .test_mode             (1'b0),
    .smp_valid             (smp_valid),
    .smp_start             (smp_start),
    .smp_refused           (smp_refused),
    .smp_data              (smp_data),
    .smp_ready             (smp_ready),
    .in_we                 (in_we),
    .in_buf                (in_buf),
    .in_addr               (in_addr),
    .in_wdata              (in_wdata),
    .in_free               (2'b11),
    .in_commit             (in_commit),
    .in_commit_buf         (in_commit_buf),
    .in_commit_slot        (in_commit_slot),
    .in_commit_fresh       (in_commit_fresh),
    .in_commit_locked      (in_commit_locked),
    .rep_valid             (rep_valid),
    .rep_slot              (rep_slot),
    .rep_value             (rep_value),
    .slot_enable_rise      (120'd0),
    .report_en             (1'b1),
    .evt_retune_unexpected (event_pulse[5]),
    .evt_busy_drop         (event_pulse[6])
);

iboc_ofs_tx u_ofs_tx (
    .clk          (clk),
    .wr_rst_n     (regs_rst_n),
    .wr_live      (report_live),
    .rep_valid    (rep_valid),
    .rep_slot     (rep_slot),
    .rep_value    (rep_value),
    .fe_clk       (fe_clk),
    .fe_pin_rst_n (fe_pin_rst_n),
    .fe_soft_n    (fe_soft_n),
    .ofs_data     (ofs_data),
    .ofs_valid    (ofs_valid)
);

task check;
    input [8*24-1:0] name;
    input            value;
    begin
        if (value === 1'bx || value === 1'bz) begin
            $display("ERROR: %0s unknown after reset", name);
            errors = errors + 1;
        end
    end
endtask

initial begin
    errors = 0;
    rst_n = 1'b0;
    #250;
    rst_n = 1'b1;
    #400;
    check("smp_valid", smp_valid);
    check("smp_start", smp_start);
    check("smp_refused", smp_refused);
    check("smp_ready", smp_ready);
    check("event pulses", ^event_pulse);
    check("in_we", in_we);
    check("in_buf", in_buf);
    check("in_commit", in_commit);
    check("rep_valid", rep_valid);
    check("ofs_valid", ofs_valid);
    check("ofs_data", ^ofs_data);
    check("report_live", report_live);
    check("report_rst_n", report_rst_n);
    $display("tb_reset_x: %0d errors", errors);
    if (errors != 0) $display("FAIL");
    $finish;
end

endmodule
