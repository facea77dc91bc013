// =============================================================================
// iboc_async_fifo.v  Dual-clock FIFO with Gray-coded pointers
// =============================================================================

module iboc_async_fifo #(
    parameter WIDTH         = 17,
    parameter ADDR_WIDTH    = 3,
    parameter CLEAR_STORAGE = 0
) (
    input                  wr_clk,
    input                  wr_rst_n,
    input                  wr_en,
    input  [WIDTH-1:0]     wr_data,
    output                 wr_full,

    input                  rd_clk,
    input                  rd_rst_n,
    input                  rd_flush,
    input                  rd_en,
    output [WIDTH-1:0]     rd_data,
    output                 rd_empty
);

localparam DEPTH = 1 << ADDR_WIDTH;
localparam [ADDR_WIDTH:0] FULL_FLIP = 3 << (ADDR_WIDTH - 1);

reg  [WIDTH-1:0]    storage [0:DEPTH-1];

reg  [ADDR_WIDTH:0] wr_binary;
reg  [ADDR_WIDTH:0] wr_gray;
reg                 wr_full_q;
wire [ADDR_WIDTH:0] wr_binary_next;
wire [ADDR_WIDTH:0] wr_gray_next;
wire [ADDR_WIDTH:0] rd_gray_at_wr;
wire                wr_push;

reg  [ADDR_WIDTH:0] rd_binary;
reg  [ADDR_WIDTH:0] rd_gray;
reg                 rd_empty_q;
wire [ADDR_WIDTH:0] rd_binary_next;
wire [ADDR_WIDTH:0] rd_gray_next;
wire [ADDR_WIDTH:0] wr_gray_at_rd;
wire [ADDR_WIDTH:0] wr_binary_at_rd;
wire                rd_pop;

// write side
assign wr_push = wr_en & ~wr_full_q;
assign wr_binary_next = wr_binary + {{ADDR_WIDTH{1'b0}}, wr_push};
assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

// A write side that a soft reset clears asynchronously clears its storage
// too, since the storage registers sample its pointer and full flag.
generate
    if (CLEAR_STORAGE) begin : g_clear
        integer entry;

        always @(posedge wr_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                for (entry = 0; entry < DEPTH; entry = entry + 1) begin
                    storage[entry] <= {WIDTH{1'b0}};
                end
            end else if (wr_push) begin
                storage[wr_binary[ADDR_WIDTH-1:0]] <= wr_data;
            end
        end
    end else begin : g_keep
        always @(posedge wr_clk) begin
            if (wr_push) begin
                storage[wr_binary[ADDR_WIDTH-1:0]] <= wr_data;
            end
        end
    end
endgenerate

always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
        wr_binary <= {(ADDR_WIDTH+1){1'b0}};
        wr_gray <= {(ADDR_WIDTH+1){1'b0}};
        wr_full_q <= 1'b0;
    end else begin
        wr_binary <= wr_binary_next;
        wr_gray <= wr_gray_next;
        wr_full_q <= (wr_gray_next == (rd_gray_at_wr ^ FULL_FLIP));
    end
end

iboc_sync #(
    .WIDTH (ADDR_WIDTH + 1)
) u_sync_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
);

assign wr_full = wr_full_q;

// read side
assign rd_pop = rd_en & ~rd_empty_q;
assign rd_binary_next = rd_binary + {{ADDR_WIDTH{1'b0}}, rd_pop};
assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);

// A flush empties the read side at a read clock edge by taking the
// synchronized write pointer.
genvar bit_index;
generate
    for (bit_index = 0; bit_index <= ADDR_WIDTH; bit_index = bit_index + 1) begin : g_binary
        assign wr_binary_at_rd[bit_index] = ^wr_gray_at_rd[ADDR_WIDTH:bit_index];
    end
endgenerate

always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
        rd_binary <= {(ADDR_WIDTH+1){1'b0}};
        rd_gray <= {(ADDR_WIDTH+1){1'b0}};
        rd_empty_q <= 1'b1;
    end else if (rd_flush) begin
        rd_binary <= wr_binary_at_rd;
        rd_gray <= wr_gray_at_rd;
        rd_empty_q <= 1'b1;
    end else begin
        rd_binary <= rd_binary_next;
        rd_gray <= rd_gray_next;
        rd_empty_q <= (rd_gray_next == wr_gray_at_rd);
    end
end

iboc_sync #(
    .WIDTH (ADDR_WIDTH + 1)
) u_sync_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
);

// Read data crosses from the write clock unregistered. A word is stable in
// storage for two read-clock edges before its pointer shows it.
assign rd_data = storage[rd_binary[ADDR_WIDTH-1:0]];
assign rd_empty = rd_empty_q;

endmodule
