// =============================================================================
// iboc_ofs_tx.v  Offset report FIFO and nibble serializer
// =============================================================================

module iboc_ofs_tx (
    input         clk,
    input         fifo_rst_n,
    input         rep_valid,
    input  [6:0]  rep_slot,
    input  [15:0] rep_value,

    input         fe_clk,
    input         fe_fifo_rst_n,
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
iboc_async_fifo #(
    .WIDTH      (23),
    .ADDR_WIDTH (1)
) u_fifo (
    .wr_clk   (clk),
    .wr_rst_n (fifo_rst_n),
    .wr_en    (rep_valid),
    .wr_data  ({rep_slot, rep_value}),
    .wr_full  (),
    .rd_clk   (fe_clk),
    .rd_rst_n (fe_fifo_rst_n),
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

always @(posedge fe_clk or negedge fe_fifo_rst_n) begin
    if (!fe_fifo_rst_n) begin
        nibbles_left <= 3'd0;
    end else begin
        if (report_load) begin
            nibbles_left <= 3'd6;
        end else if (nibbles_left != 3'd0) begin
            nibbles_left <= nibbles_left - 3'd1;
        end
    end
end

// The pin registers change only at rising fe_clk edges. Only the chip reset
// clears them at once (fe_pin_rst_n); the soft resets reach them through a
// synchronizer in fe_clk (fe_soft_n) as a synchronous clear. A report cut
// by a soft reset ends at the first fe_clk edge that sees nibbles_left
// cleared, since valid_q follows it.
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
