// ============================================================================
// sg13g2_slgcp_1.v : clock gate model for the scan shift simulation
// ============================================================================

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latched;

    // Latch open while CLK is low, as the kit's statetable gives it
    always @* begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
