// ============================================================================
// iboc_clock_gate.v : latch-based clock gate cell
// ============================================================================

module iboc_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    (* keep *)
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
