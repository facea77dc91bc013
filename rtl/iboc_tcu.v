// ============================================================================
// iboc_tcu.v : staggered test clocks and scan output muxes
// ============================================================================

module iboc_tcu (
    input        test_clk,
    input        rst_n,
    input        test_mode,
    input        clk_core,
    input        fe_clk,
    input        spi_sck,
    output [3:0] group_clk,
    output       fe_clk_muxed,
    output       spi_sck_muxed,
    input  [7:0] sb_data_functional,
    output [7:0] sb_data
);

    reg  [1:0] phase;
    wire [3:0] group_enable;
    wire [3:0] tck_g;
    wire [7:0] scan_out;

    // group phase counter
    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    assign group_enable[0] = (phase == 2'd0);
    assign group_enable[1] = (phase == 2'd1);
    assign group_enable[2] = (phase == 2'd2);
    assign group_enable[3] = (phase == 2'd3);

    // Each gate latches its enable while test_clk is low, so group g passes
    // the rising edge at which the phase count is g, in shift and capture.
    iboc_clock_gate u_gate_g0 (
        .clk         (test_clk),
        .enable      (group_enable[0]),
        .test_enable (1'b0),
        .gclk        (tck_g[0])
    );

    iboc_clock_gate u_gate_g1 (
        .clk         (test_clk),
        .enable      (group_enable[1]),
        .test_enable (1'b0),
        .gclk        (tck_g[1])
    );

    iboc_clock_gate u_gate_g2 (
        .clk         (test_clk),
        .enable      (group_enable[2]),
        .test_enable (1'b0),
        .gclk        (tck_g[2])
    );

    iboc_clock_gate u_gate_g3 (
        .clk         (test_clk),
        .enable      (group_enable[3]),
        .test_enable (1'b0),
        .gclk        (tck_g[3])
    );

    // core clock per group
    iboc_clock_mux u_mux_g0 (
        .clk0   (clk_core),
        .clk1   (tck_g[0]),
        .select (test_mode),
        .clk    (group_clk[0])
    );

    iboc_clock_mux u_mux_g1 (
        .clk0   (clk_core),
        .clk1   (tck_g[1]),
        .select (test_mode),
        .clk    (group_clk[1])
    );

    iboc_clock_mux u_mux_g2 (
        .clk0   (clk_core),
        .clk1   (tck_g[2]),
        .select (test_mode),
        .clk    (group_clk[2])
    );

    iboc_clock_mux u_mux_g3 (
        .clk0   (clk_core),
        .clk1   (tck_g[3]),
        .select (test_mode),
        .clk    (group_clk[3])
    );

    // north band domains on group 0
    iboc_clock_mux u_mux_fe (
        .clk0   (fe_clk),
        .clk1   (tck_g[0]),
        .select (test_mode),
        .clk    (fe_clk_muxed)
    );

    iboc_clock_mux u_mux_spi (
        .clk0   (spi_sck),
        .clk1   (tck_g[0]),
        .select (test_mode),
        .clk    (spi_sck_muxed)
    );

    // Scan insertion reconnects each chain's last flop in place of these
    // tie cells. Until then every scan output reads 0 in test mode.
    (* keep *) sg13g2_tielo u_scan_tie_0 (.L_LO (scan_out[0]));
    (* keep *) sg13g2_tielo u_scan_tie_1 (.L_LO (scan_out[1]));
    (* keep *) sg13g2_tielo u_scan_tie_2 (.L_LO (scan_out[2]));
    (* keep *) sg13g2_tielo u_scan_tie_3 (.L_LO (scan_out[3]));
    (* keep *) sg13g2_tielo u_scan_tie_4 (.L_LO (scan_out[4]));
    (* keep *) sg13g2_tielo u_scan_tie_5 (.L_LO (scan_out[5]));
    (* keep *) sg13g2_tielo u_scan_tie_6 (.L_LO (scan_out[6]));
    (* keep *) sg13g2_tielo u_scan_tie_7 (.L_LO (scan_out[7]));

    // scan outputs on sb_data
    iboc_scan_mux u_scan_mux_0 (.functional (sb_data_functional[0]), .scan (scan_out[0]), .select (test_mode), .data (sb_data[0]));
    iboc_scan_mux u_scan_mux_1 (.functional (sb_data_functional[1]), .scan (scan_out[1]), .select (test_mode), .data (sb_data[1]));
    iboc_scan_mux u_scan_mux_2 (.functional (sb_data_functional[2]), .scan (scan_out[2]), .select (test_mode), .data (sb_data[2]));
    iboc_scan_mux u_scan_mux_3 (.functional (sb_data_functional[3]), .scan (scan_out[3]), .select (test_mode), .data (sb_data[3]));
    iboc_scan_mux u_scan_mux_4 (.functional (sb_data_functional[4]), .scan (scan_out[4]), .select (test_mode), .data (sb_data[4]));
    iboc_scan_mux u_scan_mux_5 (.functional (sb_data_functional[5]), .scan (scan_out[5]), .select (test_mode), .data (sb_data[5]));
    iboc_scan_mux u_scan_mux_6 (.functional (sb_data_functional[6]), .scan (scan_out[6]), .select (test_mode), .data (sb_data[6]));
    iboc_scan_mux u_scan_mux_7 (.functional (sb_data_functional[7]), .scan (scan_out[7]), .select (test_mode), .data (sb_data[7]));

endmodule
