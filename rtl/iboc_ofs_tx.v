// =============================================================================
// iboc_ofs_tx.v  Offset report FIFO and nibble serializer
// =============================================================================

module iboc_ofs_tx (
    input         clk,
    input         wr_rst_n,
    input         wr_live,
    input         rep_valid,
    input  [6:0]  rep_slot,
    input  [15:0] rep_value,

    input         fe_clk,
    input         fe_pin_rst_n,
    input         fe_soft_n,
    output [3:0]  ofs_data,
    output        ofs_valid
);

// report FIFO
wire        fifo_empty;
wire [22:0] fifo_word;
wire        report_load;

// One report per committed block, at most one per 1,948 cycles, and six
// fe_clk cycles to send it, so two entries never fill.
//
// Every fe_clk register up to the pins takes the soft resets only as the
// synchronized clear fe_soft_n, which empties the FIFO's read end, so that
// nothing ahead of the pin registers changes between fe_clk edges. The
// clk_core end is not reset by them and drops reports until the read end
// has been emptied (wr_live).
iboc_async_fifo #(
    .WIDTH      (23),
    .ADDR_WIDTH (1)
) u_fifo (
    .wr_clk   (clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (rep_valid & wr_live),
    .wr_data  ({rep_slot, rep_value}),
    .wr_full  (),
    .rd_clk   (fe_clk),
    .rd_rst_n (fe_pin_rst_n),
    .rd_flush (~fe_soft_n),
    .rd_en    (report_load),
    .rd_data  (fifo_word),
    .rd_empty (fifo_empty)
);

// serializer
reg  [2:0]  nibbles_left;
reg  [23:0] shift;
reg  [3:0]  data_q;
reg         valid_q;

assign report_load = (nibbles_left == 3'd0) & ~fifo_empty;

always @(posedge fe_clk) begin
    if (report_load) begin
        shift <= {1'b0, fifo_word};
    end else if (nibbles_left != 3'd0) begin
        shift <= {shift[19:0], 4'd0};
    end
end

always @(posedge fe_clk or negedge fe_pin_rst_n) begin
    if (!fe_pin_rst_n) begin
        nibbles_left <= 3'd0;
    end else if (!fe_soft_n) begin
        nibbles_left <= 3'd0;
    end else if (report_load) begin
        nibbles_left <= 3'd6;
    end else if (nibbles_left != 3'd0) begin
        nibbles_left <= nibbles_left - 3'd1;
    end
end

// pin registers
always @(posedge fe_clk or negedge fe_pin_rst_n) begin
    if (!fe_pin_rst_n) begin
        data_q <= 4'd0;
        valid_q <= 1'b0;
    end else if (!fe_soft_n) begin
        data_q <= 4'd0;
        valid_q <= 1'b0;
    end else begin
        if (nibbles_left != 3'd0) begin
            data_q <= shift[23:20];
        end else begin
            data_q <= 4'd0;
        end
        valid_q <= (nibbles_left != 3'd0);
    end
end

assign ofs_data = data_q;
assign ofs_valid = valid_q;

endmodule
