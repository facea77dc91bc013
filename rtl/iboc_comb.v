// =============================================================================
// iboc_comb.v  Complementary-pair combiner and symbol extraction
// =============================================================================

module iboc_comb (
    input             clk,
    input             rst_n,

    // frame hand-over
    input             frame_ready,
    input      [1:0]  frame_id,
    input      [6:0]  frame_slot,
    input             frame_fresh,
    input             frame_locked,
    output reg        frame_take,
    output reg        frame_release,

    // bin read port
    output reg        rd_req,
    output reg [1:0]  rd_frame,
    output reg [7:0]  rd_bin,
    input             rd_grant,
    input             rd_valid,
    input      [47:0] rd_data,

    // soft-bit buffer state
    input             sb_space,

    // symbol stream
    output reg        sym_start,
    output reg [6:0]  sym_slot,
    output reg        sym_fresh,
    output reg        sym_locked,
    output reg        sym_valid,
    output reg [6:0]  sym_index,
    output reg [15:0] sym_re,
    output reg [15:0] sym_im
);

localparam STATE_IDLE   = 2'd0;
localparam STATE_ACTIVE = 2'd1;
localparam STATE_FINISH = 2'd2;

localparam LAST_SYMBOL = 7'd110;
localparam LAST_PAIR   = 7'd50;

// The tail keeps 20 cycles between the last symbol of a job and the next
// sym_start, so the equalizer has formed its last write-back address and the
// demapper has sent its last bytes before the next job's context arrives.
localparam TAIL_CYCLES = 5'd19;

reg  [1:0]  state;

// request position
reg  [6:0]  req_symbol;
reg         req_second;
reg         req_done;
reg  [2:0]  pace;

wire        granted;
wire        current_pair;
wire        current_last;
wire [6:0]  next_symbol;
wire        next_second;
wire        next_done;
wire        next_pair;
wire        next_last;
wire [2:0]  pace_decremented;
reg  [2:0]  current_interval;
wire [2:0]  pace_on_grant;
reg  [7:0]  next_bin;
wire [7:0]  next_carrier;

// return position
reg  [6:0]  return_symbol;
reg         return_second;
wire        return_pair_first;
reg  [4:0]  tail;

// return pipeline
reg         bin_valid;
reg  [23:0] bin_re;
reg  [23:0] bin_im;
reg  [23:0] first_re;
reg  [23:0] first_im;
reg         combined_valid;
reg  [6:0]  combined_index;
reg  [24:0] combined_re;
reg  [24:0] combined_im;
wire [25:0] sum_re;
wire [25:0] sum_im;
wire [23:0] rounded_re;
wire [23:0] rounded_im;
reg  [15:0] saturated_re;
reg  [15:0] saturated_im;

// request stepping
assign granted = rd_req & rd_grant;
assign current_pair = (req_symbol <= LAST_PAIR);
assign current_last = ~current_pair | req_second;
assign next_symbol = current_last ? req_symbol + 7'd1 : req_symbol;
assign next_second = ~current_last;
assign next_done = current_last & (req_symbol == LAST_SYMBOL);
assign next_pair = (next_symbol <= LAST_PAIR);
assign next_last = ~next_pair | next_second;
assign pace_decremented = (pace != 3'd0) ? pace - 3'd1 : 3'd0;
assign pace_on_grant = current_last ? current_interval : pace_decremented;

// Symbols leave at least max(2, bytes) cycles apart, so the demapper's six
// byte register and the equalizer's single-port banks never fall behind.
always @(*) begin
    if (req_symbol <= 7'd25) begin
        current_interval = 3'd1;
    end else if (req_symbol <= LAST_PAIR) begin
        current_interval = 3'd3;
    end else if (req_symbol <= 7'd60) begin
        current_interval = 3'd1;
    end else begin
        current_interval = 3'd5;
    end
end

// carrier map
assign next_carrier = (next_symbol <= 7'd25) ? {1'b0, next_symbol} + 8'd1 : {1'b0, next_symbol} + 8'd2;

always @(*) begin
    if (next_pair) begin
        next_bin = next_second ? 8'd0 - next_carrier : next_carrier;
    end else if (next_symbol <= 7'd54) begin
        next_bin = {1'b0, next_symbol} + 8'd149;
    end else if (next_symbol == 7'd55) begin
        next_bin = 8'd229;
    end else if (next_symbol == 7'd56) begin
        next_bin = 8'd27;
    end else if (next_symbol <= 7'd60) begin
        next_bin = {1'b0, next_symbol} - 8'd4;
    end else if (next_symbol <= 7'd85) begin
        next_bin = {1'b0, next_symbol} + 8'd114;
    end else begin
        next_bin = {1'b0, next_symbol} - 8'd29;
    end
end

// job control and requests
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= STATE_IDLE;
        frame_take <= 1'b0;
        sym_start <= 1'b0;
        sym_slot <= 7'd0;
        sym_fresh <= 1'b0;
        sym_locked <= 1'b0;
        rd_frame <= 2'd0;
        rd_req <= 1'b0;
        rd_bin <= 8'd0;
        req_symbol <= 7'd0;
        req_second <= 1'b0;
        req_done <= 1'b0;
        pace <= 3'd0;
        tail <= 5'd0;
    end else begin
        frame_take <= 1'b0;
        sym_start <= 1'b0;

        case (state)
            STATE_IDLE: begin
                if (frame_ready && sb_space) begin
                    state <= STATE_ACTIVE;
                    frame_take <= 1'b1;
                    sym_start <= 1'b1;
                    sym_slot <= frame_slot;
                    sym_fresh <= frame_fresh;
                    sym_locked <= frame_locked;
                    rd_frame <= frame_id;
                    rd_bin <= 8'd1;
                    req_symbol <= 7'd0;
                    req_second <= 1'b0;
                    req_done <= 1'b0;
                    pace <= 3'd0;
                end
            end

            STATE_ACTIVE: begin
                if (granted) begin
                    req_symbol <= next_symbol;
                    req_second <= next_second;
                    req_done <= next_done;
                    pace <= pace_on_grant;
                    rd_bin <= next_bin;
                    rd_req <= ~next_done & ~(next_last & (pace_on_grant != 3'd0));
                end else begin
                    pace <= pace_decremented;
                    rd_req <= ~req_done & ~(current_last & (pace_decremented != 3'd0));
                end

                if (bin_valid && !return_pair_first && return_symbol == LAST_SYMBOL) begin
                    state <= STATE_FINISH;
                    tail <= TAIL_CYCLES;
                end
            end

            default: begin
                if (tail == 5'd0) begin
                    state <= STATE_IDLE;
                end else begin
                    tail <= tail - 5'd1;
                end
            end
        endcase
    end
end

// return tracking
assign return_pair_first = (return_symbol <= LAST_PAIR) & ~return_second;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        bin_valid <= 1'b0;
        return_symbol <= 7'd0;
        return_second <= 1'b0;
        combined_valid <= 1'b0;
        combined_index <= 7'd0;
        frame_release <= 1'b0;
        sym_valid <= 1'b0;
        sym_index <= 7'd0;
    end else begin
        bin_valid <= rd_valid;
        combined_valid <= 1'b0;
        frame_release <= 1'b0;

        if (frame_take) begin
            return_symbol <= 7'd0;
            return_second <= 1'b0;
        end else if (bin_valid) begin
            if (return_pair_first) begin
                return_second <= 1'b1;
            end else begin
                combined_valid <= 1'b1;
                combined_index <= return_symbol;
                return_symbol <= return_symbol + 7'd1;
                return_second <= 1'b0;
                frame_release <= (return_symbol == LAST_SYMBOL);
            end
        end

        sym_valid <= combined_valid;
        sym_index <= combined_index;
    end
end

// bin capture
always @(posedge clk) begin
    bin_re <= rd_data[47:24];
    bin_im <= rd_data[23:0];
end

// pair difference, single carriers doubled to share the rounding
always @(posedge clk) begin
    if (bin_valid && return_pair_first) begin
        first_re <= bin_re;
        first_im <= bin_im;
    end

    if (bin_valid && !return_pair_first) begin
        if (return_second) begin
            combined_re <= {first_re[23], first_re} - {bin_re[23], bin_re};
            combined_im <= {first_im[23], first_im} + {bin_im[23], bin_im};
        end else begin
            combined_re <= {bin_re, 1'b0};
            combined_im <= {bin_im, 1'b0};
        end
    end
end

// round by 2, saturate to 16 bits
assign sum_re = {combined_re[24], combined_re} + 26'd2;
assign sum_im = {combined_im[24], combined_im} + 26'd2;
assign rounded_re = sum_re[25:2];
assign rounded_im = sum_im[25:2];

always @(*) begin
    if (!rounded_re[23] && (rounded_re[22:15] != 8'h00)) begin
        saturated_re = 16'h7fff;
    end else if (rounded_re[23] && (rounded_re[22:15] != 8'hff)) begin
        saturated_re = 16'h8000;
    end else begin
        saturated_re = rounded_re[15:0];
    end

    if (!rounded_im[23] && (rounded_im[22:15] != 8'h00)) begin
        saturated_im = 16'h7fff;
    end else if (rounded_im[23] && (rounded_im[22:15] != 8'hff)) begin
        saturated_im = 16'h8000;
    end else begin
        saturated_im = rounded_im[15:0];
    end
end

always @(posedge clk) begin
    if (combined_valid) begin
        sym_re <= saturated_re;
        sym_im <= saturated_im;
    end
end

endmodule
