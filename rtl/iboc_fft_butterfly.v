// =============================================================================
// iboc_fft_butterfly.v  Radix-4 butterfly, two adder levels
// =============================================================================

module iboc_fft_butterfly (
    input         clk,
    input         rst_n,
    input         load,
    input         halve,
    input  [47:0] in_0,
    input  [47:0] in_1,
    input  [47:0] in_2,
    input  [47:0] in_3,
    output        out_valid,
    output [47:0] out_0,
    output [47:0] out_1,
    output [47:0] out_2,
    output [47:0] out_3
);

reg  [2:0]  valid;
reg  [1:0]  halve_pipe;

reg  [23:0] b0_re;
reg  [23:0] b0_im;
reg  [23:0] b1_re;
reg  [23:0] b1_im;
reg  [23:0] b2_re;
reg  [23:0] b2_im;
reg  [23:0] b3_re;
reg  [23:0] b3_im;

reg  [24:0] t0_re;
reg  [24:0] t0_im;
reg  [24:0] t1_re;
reg  [24:0] t1_im;
reg  [24:0] t2_re;
reg  [24:0] t2_im;
reg  [24:0] t3_re;
reg  [24:0] t3_im;

wire [24:0] y0_re;
wire [24:0] y0_im;
wire [24:0] y1_re;
wire [24:0] y1_im;
wire [24:0] y2_re;
wire [24:0] y2_im;
wire [24:0] y3_re;
wire [24:0] y3_im;

reg  [23:0] y0_re_q;
reg  [23:0] y0_im_q;
reg  [23:0] y1_re_q;
reg  [23:0] y1_im_q;
reg  [23:0] y2_re_q;
reg  [23:0] y2_im_q;
reg  [23:0] y3_re_q;
reg  [23:0] y3_im_q;

// control
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        valid <= 3'd0;
    end else begin
        valid <= {valid[1:0], load};
    end
end

// input registers
always @(posedge clk) begin
    if (load) begin
        b0_re <= in_0[47:24];
        b0_im <= in_0[23:0];
        b1_re <= in_1[47:24];
        b1_im <= in_1[23:0];
        b2_re <= in_2[47:24];
        b2_im <= in_2[23:0];
        b3_re <= in_3[47:24];
        b3_im <= in_3[23:0];
        halve_pipe[0] <= halve;
    end
end

// first level: b0 +- b2, b1 +- b3
always @(posedge clk) begin
    if (valid[0]) begin
        t0_re <= {b0_re[23], b0_re} + {b2_re[23], b2_re};
        t0_im <= {b0_im[23], b0_im} + {b2_im[23], b2_im};
        t1_re <= {b0_re[23], b0_re} - {b2_re[23], b2_re};
        t1_im <= {b0_im[23], b0_im} - {b2_im[23], b2_im};
        t2_re <= {b1_re[23], b1_re} + {b3_re[23], b3_re};
        t2_im <= {b1_im[23], b1_im} + {b3_im[23], b3_im};
        t3_re <= {b1_re[23], b1_re} - {b3_re[23], b3_re};
        t3_im <= {b1_im[23], b1_im} - {b3_im[23], b3_im};
        halve_pipe[1] <= halve_pipe[0];
    end
end

// second level: y1 = t1 - j t3, y3 = t1 + j t3
assign y0_re = t0_re + t2_re;
assign y0_im = t0_im + t2_im;
assign y1_re = t1_re + t3_im;
assign y1_im = t1_im - t3_re;
assign y2_re = t0_re - t2_re;
assign y2_im = t0_im - t2_im;
assign y3_re = t1_re - t3_im;
assign y3_im = t1_im + t3_re;

// Stage 0 halves its outputs. Later stages cannot leave 24 bits, so the
// top bits are dropped without saturation.
always @(posedge clk) begin
    if (valid[1]) begin
        if (halve_pipe[1]) begin
            y0_re_q <= y0_re[24:1];
            y0_im_q <= y0_im[24:1];
            y1_re_q <= y1_re[24:1];
            y1_im_q <= y1_im[24:1];
            y2_re_q <= y2_re[24:1];
            y2_im_q <= y2_im[24:1];
            y3_re_q <= y3_re[24:1];
            y3_im_q <= y3_im[24:1];
        end else begin
            y0_re_q <= y0_re[23:0];
            y0_im_q <= y0_im[23:0];
            y1_re_q <= y1_re[23:0];
            y1_im_q <= y1_im[23:0];
            y2_re_q <= y2_re[23:0];
            y2_im_q <= y2_im[23:0];
            y3_re_q <= y3_re[23:0];
            y3_im_q <= y3_im[23:0];
        end
    end
end

assign out_valid = valid[2];
assign out_0 = {y0_re_q, y0_im_q};
assign out_1 = {y1_re_q, y1_im_q};
assign out_2 = {y2_re_q, y2_im_q};
assign out_3 = {y3_re_q, y3_im_q};

endmodule
