// =============================================================================
// iboc_fe_rx.v  Front-end capture, sample FIFO and block framing
// =============================================================================

module iboc_fe_rx (
    input          fe_clk,
    input          fe_rst_n,
    input          fe_fifo_rst_n,
    input  [15:0]  fe_data,
    input          fe_valid,
    input          fe_sob,

    input          clk,
    input          fifo_rst_n,
    input  [119:0] slot_en,

    output         smp_valid,
    output         smp_start,
    output         smp_refused,
    output [15:0]  smp_data,
    input          smp_ready,

    output         evt_slot_range,
    output         evt_slot_disabled,
    output         evt_short_block,
    output         evt_long_block,
    output         evt_fifo_overrun
);

localparam FIFO_ADDR_WIDTH = 3;
localparam [9:0] BLOCK_WORDS = 10'd540;

// pin capture
reg  [15:0] pin_data;
reg         pin_sob;
reg         pin_valid;

always @(posedge fe_clk) begin
    pin_data <= fe_data;
    pin_sob <= fe_sob;
end

always @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
        pin_valid <= 1'b0;
    end else begin
        pin_valid <= fe_valid;
    end
end

// FIFO write side
reg         fe_in_block;
reg         fe_overrun_toggle;
wire        fifo_full;
wire        fe_want;
wire        fe_push;
wire        fe_lost;

// Words are written only from a header on, so the FIFO holds whole blocks
// after any reset. A lost word ends the block on this side as well.
assign fe_want = pin_valid & (pin_sob | fe_in_block);
assign fe_push = fe_want & ~fifo_full;
assign fe_lost = fe_want & fifo_full;

always @(posedge fe_clk or negedge fe_fifo_rst_n) begin
    if (!fe_fifo_rst_n) begin
        fe_in_block <= 1'b0;
        fe_overrun_toggle <= 1'b0;
    end else begin
        if (fe_push) begin
            fe_in_block <= 1'b1;
        end else if (fe_lost) begin
            fe_in_block <= 1'b0;
        end
        if (fe_lost) begin
            fe_overrun_toggle <= ~fe_overrun_toggle;
        end
    end
end

// sample FIFO
wire        fifo_empty;
wire [16:0] fifo_word;
wire        word_load;

iboc_async_fifo #(
    .WIDTH         (17),
    .ADDR_WIDTH    (FIFO_ADDR_WIDTH),
    .CLEAR_STORAGE (1)
) u_fifo (
    .wr_clk   (fe_clk),
    .wr_rst_n (fe_fifo_rst_n),
    .wr_en    (fe_want),
    .wr_data  ({pin_sob, pin_data}),
    .wr_full  (fifo_full),
    .rd_clk   (clk),
    .rd_rst_n (fifo_rst_n),
    .rd_flush (1'b0),
    .rd_en    (word_load),
    .rd_data  (fifo_word),
    .rd_empty (fifo_empty)
);

// overrun event
wire        overrun_toggle_core;
reg         overrun_seen;
reg         overrun_pulse;

iboc_sync u_sync_overrun (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (fe_overrun_toggle),
    .q     (overrun_toggle_core)
);

always @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
        overrun_seen <= 1'b0;
        overrun_pulse <= 1'b0;
    end else begin
        overrun_seen <= overrun_toggle_core;
        overrun_pulse <= overrun_toggle_core ^ overrun_seen;
    end
end

// word register
reg         word_valid;
reg         word_start;
reg  [15:0] word_data;
wire        word_take;

assign word_load = ~fifo_empty & (~word_valid | word_take);

always @(posedge clk) begin
    if (word_load) begin
        word_start <= fifo_word[16];
        word_data <= fifo_word[15:0];
    end
end

always @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
        word_valid <= 1'b0;
    end else if (word_load) begin
        word_valid <= 1'b1;
    end else if (word_take) begin
        word_valid <= 1'b0;
    end
end

// header checks
wire [127:0] slot_en_padded;
wire         header_range;
wire         header_enabled;
wire         header_accept;

assign slot_en_padded = {8'd0, slot_en};
assign header_range = (word_data[6:3] == 4'b1111);
assign header_enabled = slot_en_padded[word_data[6:0]];
assign header_accept = ~header_range & header_enabled;

// The framing describes the FIFO contents, so it is cleared with the FIFO by
// every reset and a block cut by a reset ends without SHORT_BLOCK.
reg         block_open;
reg  [9:0]  block_count;
reg         out_valid;
reg         out_start;
reg         out_refused;
reg  [15:0] out_data;
wire        block_full;
wire        word_forward;
wire        out_free;

// A refused header with the retune flag is passed on as well, marked as
// refused, so that it cancels the slot's report in word order, after the
// block ahead of it has committed.
assign block_full = (block_count == BLOCK_WORDS);
assign word_forward = word_start ? (header_accept | word_data[7]) : (block_open & ~block_full);
assign out_free = ~out_valid | smp_ready;
assign word_take = word_valid & (~word_forward | out_free);

reg         range_pulse;
reg         disabled_pulse;
reg         short_pulse;
reg         long_pulse;

always @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
        block_open <= 1'b0;
        block_count <= 10'd0;
        range_pulse <= 1'b0;
        disabled_pulse <= 1'b0;
        short_pulse <= 1'b0;
        long_pulse <= 1'b0;
    end else begin
        range_pulse <= 1'b0;
        disabled_pulse <= 1'b0;
        short_pulse <= 1'b0;
        long_pulse <= 1'b0;
        if (word_take) begin
            if (word_start) begin
                range_pulse <= header_range;
                disabled_pulse <= ~header_range & ~header_enabled;
                short_pulse <= block_open & ~block_full;
                block_open <= header_accept;
                block_count <= 10'd0;
            end else if (block_open) begin
                if (block_full) begin
                    long_pulse <= 1'b1;
                end else begin
                    block_count <= block_count + 10'd1;
                end
            end
        end
    end
end

// output register
always @(posedge clk) begin
    if (word_take & word_forward) begin
        out_data <= word_data;
    end
end

always @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
        out_valid <= 1'b0;
        out_start <= 1'b0;
        out_refused <= 1'b0;
    end else if (word_take & word_forward) begin
        out_valid <= 1'b1;
        out_start <= word_start;
        out_refused <= word_start & ~header_accept;
    end else if (smp_ready) begin
        out_valid <= 1'b0;
    end
end

assign smp_valid = out_valid;
assign smp_start = out_start;
assign smp_refused = out_refused;
assign smp_data = out_data;

assign evt_slot_range = range_pulse;
assign evt_slot_disabled = disabled_pulse;
assign evt_short_block = short_pulse;
assign evt_long_block = long_pulse;
assign evt_fifo_overrun = overrun_pulse;

endmodule
