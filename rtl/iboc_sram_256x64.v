// =============================================================================
// iboc_sram_256x64.v  256-word 64-bit single-port SRAM wrapper
// =============================================================================

module iboc_sram_256x64 (
    input         clk,
    input         test_mode,
    input         en,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

wire        macro_enable;
wire        macro_write;
wire        macro_read;
wire [63:0] macro_dout;
reg  [63:0] rdata_q;

// idle in test mode
assign macro_enable = en & ~test_mode;
assign macro_write = we & en & ~test_mode;
assign macro_read = ~we & en & ~test_mode;

RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
);

// read data register
always @(posedge clk) begin
    rdata_q <= macro_dout;
end

assign rdata = rdata_q;

endmodule
