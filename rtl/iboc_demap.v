// =============================================================================
// iboc_demap.v  Soft demapper for 64-QAM, 16-QAM, QPSK and BPSK
// =============================================================================

module iboc_demap (
    input             clk,
    input             rst_n,

    // equalized symbols
    input             eqo_start,
    input      [6:0]  eqo_slot,
    input      [7:0]  eqo_count,
    input             eqo_valid,
    input      [6:0]  eqo_index,
    input      [15:0] eqo_re,
    input      [15:0] eqo_im,
    input      [7:0]  eqo_nw,

    // soft-bit stream
    output reg        sbw_start,
    output reg [6:0]  sbw_slot,
    output reg [7:0]  sbw_count,
    output            sbw_valid,
    output     [7:0]  sbw_byte,
    output            sbw_end
);

localparam KIND_BPSK  = 2'd0;
localparam KIND_QPSK  = 2'd1;
localparam KIND_QAM16 = 2'd2;
localparam KIND_QAM64 = 2'd3;

localparam LAST_SYMBOL = 7'd110;

integer position;

// metrics
wire [16:0] abs_re;
wire [16:0] abs_im;
wire [16:0] fold_re;
wire [16:0] fold_im;
wire [16:0] fold_abs_re;
wire [16:0] fold_abs_im;
reg  [1:0]  kind;
reg  [2:0]  weight_shift;

// stage 1
reg         metric_valid;
reg         metric_last;
reg  [1:0]  metric_kind;
reg  [2:0]  metric_shift;
reg  [16:0] metric0_re;
reg  [16:0] metric1_re;
reg  [16:0] metric2_re;
reg  [16:0] metric0_im;
reg  [16:0] metric1_im;
reg  [16:0] metric2_im;
reg         metric_start;
reg  [6:0]  metric_slot;
reg  [7:0]  metric_count;

// soft bits
wire [7:0]  soft0_re;
wire [7:0]  soft1_re;
wire [7:0]  soft2_re;
wire [7:0]  soft0_im;
wire [7:0]  soft1_im;
wire [7:0]  soft2_im;

// byte register
reg  [7:0]  byte_q  [0:5];
reg  [5:0]  byte_valid;
reg  [5:0]  byte_end;

// sat(t >> (5 + q), 8)
function [7:0] soft_bit;
    input [16:0] metric;
    input [2:0]  shift;
    reg   [11:0] coarse;
    reg   [11:0] scaled;
    begin
        coarse = metric[16:5];
        scaled = $signed(coarse) >>> shift;
        if (!scaled[11] && (scaled[10:7] != 4'b0000)) begin
            soft_bit = 8'h7f;
        end else if (scaled[11] && (scaled[10:7] != 4'b1111)) begin
            soft_bit = 8'h80;
        end else begin
            soft_bit = scaled[7:0];
        end
    end
endfunction

// modulation of the symbol
always @(*) begin
    if (eqo_index == 7'd0) begin
        kind = KIND_BPSK;
    end else if (eqo_index <= 7'd25) begin
        kind = KIND_QPSK;
    end else if (eqo_index <= 7'd50) begin
        kind = KIND_QAM16;
    end else if (eqo_index <= 7'd60) begin
        kind = KIND_BPSK;
    end else begin
        kind = KIND_QAM64;
    end
end

// q = min(msb(nw), 4)
always @(*) begin
    if (eqo_nw[7:4] != 4'd0) begin
        weight_shift = 3'd4;
    end else if (eqo_nw[3]) begin
        weight_shift = 3'd3;
    end else if (eqo_nw[2]) begin
        weight_shift = 3'd2;
    end else if (eqo_nw[1]) begin
        weight_shift = 3'd1;
    end else begin
        weight_shift = 3'd0;
    end
end

// |u|, |u| - 4L
assign abs_re = eqo_re[15] ? 17'd0 - {1'b1, eqo_re} : {1'b0, eqo_re};
assign abs_im = eqo_im[15] ? 17'd0 - {1'b1, eqo_im} : {1'b0, eqo_im};
assign fold_re = abs_re - 17'd4096;
assign fold_im = abs_im - 17'd4096;
assign fold_abs_re = fold_re[16] ? 17'd0 - fold_re : fold_re;
assign fold_abs_im = fold_im[16] ? 17'd0 - fold_im : fold_im;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        metric_valid <= 1'b0;
        metric_start <= 1'b0;
    end else begin
        metric_valid <= eqo_valid;
        metric_start <= eqo_start;
    end
end

always @(posedge clk) begin
    metric_last <= (eqo_index == LAST_SYMBOL);
    metric_kind <= kind;
    metric_shift <= weight_shift;
    metric0_re <= {eqo_re[15], eqo_re};
    metric1_re <= 17'd4096 - abs_re;
    metric2_re <= 17'd2048 - fold_abs_re;
    metric0_im <= {eqo_im[15], eqo_im};
    metric1_im <= 17'd4096 - abs_im;
    metric2_im <= 17'd2048 - fold_abs_im;
    if (eqo_start) begin
        metric_slot <= eqo_slot;
        metric_count <= eqo_count;
    end
end

assign soft0_re = soft_bit(metric0_re, metric_shift);
assign soft1_re = soft_bit(metric1_re, metric_shift);
assign soft2_re = soft_bit(metric2_re, metric_shift);
assign soft0_im = soft_bit(metric0_im, metric_shift);
assign soft1_im = soft_bit(metric1_im, metric_shift);
assign soft2_im = soft_bit(metric2_im, metric_shift);

// job start, aligned with the bytes
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sbw_start <= 1'b0;
        sbw_slot <= 7'd0;
        sbw_count <= 8'd0;
    end else begin
        sbw_start <= metric_start;
        if (metric_start) begin
            sbw_slot <= metric_slot;
            sbw_count <= metric_count;
        end
    end
end

// The combiner spaces symbols by their byte count, so a symbol's bytes have
// left the register before the next symbol loads it.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        byte_valid <= 6'd0;
        byte_end <= 6'd0;
    end else if (metric_valid) begin
        case (metric_kind)
            KIND_QAM64: begin
                byte_valid <= 6'b111111;
                byte_end <= {metric_last, 5'b00000};
            end
            KIND_QAM16: begin
                byte_valid <= 6'b001111;
                byte_end <= {2'b00, metric_last, 3'b000};
            end
            KIND_QPSK: begin
                byte_valid <= 6'b000011;
                byte_end <= {4'b0000, metric_last, 1'b0};
            end
            default: begin
                byte_valid <= 6'b000001;
                byte_end <= {5'b00000, metric_last};
            end
        endcase
    end else begin
        byte_valid <= {1'b0, byte_valid[5:1]};
        byte_end <= {1'b0, byte_end[5:1]};
    end
end

// byte order: I metrics, then Q metrics
always @(posedge clk) begin
    if (metric_valid) begin
        byte_q[0] <= soft0_re;
        byte_q[1] <= (metric_kind == KIND_QPSK) ? soft0_im : soft1_re;
        byte_q[2] <= (metric_kind == KIND_QAM16) ? soft0_im : soft2_re;
        byte_q[3] <= (metric_kind == KIND_QAM16) ? soft1_im : soft0_im;
        byte_q[4] <= soft1_im;
        byte_q[5] <= soft2_im;
    end else begin
        for (position = 0; position < 5; position = position + 1) begin
            byte_q[position] <= byte_q[position + 1];
        end
    end
end

assign sbw_valid = byte_valid[0];
assign sbw_byte = byte_q[0];
assign sbw_end = byte_end[0];

endmodule
