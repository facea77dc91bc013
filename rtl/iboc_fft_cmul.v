// =============================================================================
// iboc_fft_cmul.v  Twiddle multiplier with rounding, two to four multipliers
// =============================================================================

module iboc_fft_cmul #(
    parameter FFT_MULTS = 4
) (
    input         clk,
    input         rst_n,
    input         start,
    input  [47:0] operand,
    input  [15:0] twiddle_re,
    input  [15:0] twiddle_im,
    output        product_valid,
    output [47:0] product
);

// Each multiplier forms its product as two registered halves, the twiddle's
// signed high byte and unsigned low byte, because a full 24x16 multiply
// leaves almost no margin in one cycle at the slow corner.
generate
    if (FFT_MULTS == 2) begin : g_two

        // One complex product takes two cycles: the real part in the
        // start cycle, the imaginary part in the next. Operand and twiddle
        // are held by the caller over both cycles.
        reg               second;
        reg        [4:0]  valid;
        reg        [4:0]  imaginary;
        reg signed [23:0] x_re;
        reg signed [23:0] x_im;
        reg        [15:0] w_0;
        reg        [15:0] w_1;
        wire signed [7:0] w_0_high;
        wire signed [8:0] w_0_low;
        wire signed [7:0] w_1_high;
        wire signed [8:0] w_1_low;
        reg signed [31:0] h_0_high;
        reg signed [32:0] h_0_low;
        reg signed [31:0] h_1_high;
        reg signed [32:0] h_1_low;
        reg signed [39:0] p_0;
        reg signed [39:0] p_1;
        reg        [39:0] sum;
        reg        [23:0] rounded;
        reg        [23:0] rounded_re;

        // control
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second <= 1'b0;
                valid <= 5'd0;
                imaginary <= 5'd0;
            end else begin
                second <= start;
                valid <= {valid[3:0], start | second};
                imaginary <= {imaginary[3:0], second};
            end
        end

        // input registers
        always @(posedge clk) begin
            x_re <= operand[47:24];
            x_im <= operand[23:0];
            w_0 <= second ? twiddle_im : twiddle_re;
            w_1 <= second ? twiddle_re : twiddle_im;
        end

        assign w_0_high = w_0[15:8];
        assign w_0_low = {1'b0, w_0[7:0]};
        assign w_1_high = w_1[15:8];
        assign w_1_low = {1'b0, w_1[7:0]};

        // half products
        always @(posedge clk) begin
            h_0_high <= x_re * w_0_high;
            h_0_low <= x_re * w_0_low;
            h_1_high <= x_im * w_1_high;
            h_1_low <= x_im * w_1_low;
        end

        // full products
        always @(posedge clk) begin
            p_0 <= {h_0_high, 8'd0} + {{7{h_0_low[32]}}, h_0_low};
            p_1 <= {h_1_high, 8'd0} + {{7{h_1_low[32]}}, h_1_low};
        end

        // sum
        always @(posedge clk) begin
            if (imaginary[2]) begin
                sum <= p_0 + p_1;
            end else begin
                sum <= p_0 - p_1;
            end
        end

        // round
        always @(posedge clk) begin
            rounded <= sum[38:15] + {23'd0, sum[14]};
        end

        // pair real and imaginary parts
        always @(posedge clk) begin
            if (valid[4] & ~imaginary[4]) begin
                rounded_re <= rounded;
            end
        end

        assign product_valid = valid[4] & imaginary[4];
        assign product = {rounded_re, rounded};

    end else if (FFT_MULTS == 3) begin : g_three

        // k1 = wr (ar + ai), k2 = ar (wi - wr), k3 = ai (wr + wi)
        reg        [4:0]  valid;
        reg signed [24:0] x_sum;
        reg signed [23:0] x_re;
        reg signed [23:0] x_im;
        reg        [15:0] w_re;
        reg        [16:0] w_diff;
        reg        [16:0] w_sum;
        wire signed [7:0] w_re_high;
        wire signed [8:0] w_re_low;
        wire signed [8:0] w_diff_high;
        wire signed [8:0] w_diff_low;
        wire signed [8:0] w_sum_high;
        wire signed [8:0] w_sum_low;
        reg signed [32:0] h_1_high;
        reg signed [33:0] h_1_low;
        reg signed [32:0] h_2_high;
        reg signed [32:0] h_2_low;
        reg signed [32:0] h_3_high;
        reg signed [32:0] h_3_low;
        reg signed [40:0] k_1;
        reg signed [40:0] k_2;
        reg signed [40:0] k_3;
        reg        [40:0] sum_re;
        reg        [40:0] sum_im;
        reg        [23:0] rounded_re;
        reg        [23:0] rounded_im;

        // control
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid <= 5'd0;
            end else begin
                valid <= {valid[3:0], start};
            end
        end

        // input registers and pre-adds
        always @(posedge clk) begin
            x_sum <= {operand[47], operand[47:24]} + {operand[23], operand[23:0]};
            x_re <= operand[47:24];
            x_im <= operand[23:0];
            w_re <= twiddle_re;
            w_diff <= {twiddle_im[15], twiddle_im} - {twiddle_re[15], twiddle_re};
            w_sum <= {twiddle_re[15], twiddle_re} + {twiddle_im[15], twiddle_im};
        end

        assign w_re_high = w_re[15:8];
        assign w_re_low = {1'b0, w_re[7:0]};
        assign w_diff_high = w_diff[16:8];
        assign w_diff_low = {1'b0, w_diff[7:0]};
        assign w_sum_high = w_sum[16:8];
        assign w_sum_low = {1'b0, w_sum[7:0]};

        // half products
        always @(posedge clk) begin
            h_1_high <= x_sum * w_re_high;
            h_1_low <= x_sum * w_re_low;
            h_2_high <= x_re * w_diff_high;
            h_2_low <= x_re * w_diff_low;
            h_3_high <= x_im * w_sum_high;
            h_3_low <= x_im * w_sum_low;
        end

        // full products
        always @(posedge clk) begin
            k_1 <= {h_1_high, 8'd0} + {{7{h_1_low[33]}}, h_1_low};
            k_2 <= {h_2_high, 8'd0} + {{8{h_2_low[32]}}, h_2_low};
            k_3 <= {h_3_high, 8'd0} + {{8{h_3_low[32]}}, h_3_low};
        end

        // sum
        always @(posedge clk) begin
            sum_re <= k_1 - k_3;
            sum_im <= k_1 + k_2;
        end

        // round
        always @(posedge clk) begin
            rounded_re <= sum_re[38:15] + {23'd0, sum_re[14]};
            rounded_im <= sum_im[38:15] + {23'd0, sum_im[14]};
        end

        assign product_valid = valid[4];
        assign product = {rounded_re, rounded_im};

    end else begin : g_four

        reg        [4:0]  valid;
        reg signed [23:0] x_re;
        reg signed [23:0] x_im;
        reg        [15:0] w_re;
        reg        [15:0] w_im;
        wire signed [7:0] w_re_high;
        wire signed [8:0] w_re_low;
        wire signed [7:0] w_im_high;
        wire signed [8:0] w_im_low;
        reg signed [31:0] h_rr_high;
        reg signed [32:0] h_rr_low;
        reg signed [31:0] h_ii_high;
        reg signed [32:0] h_ii_low;
        reg signed [31:0] h_ri_high;
        reg signed [32:0] h_ri_low;
        reg signed [31:0] h_ir_high;
        reg signed [32:0] h_ir_low;
        reg signed [39:0] p_rr;
        reg signed [39:0] p_ii;
        reg signed [39:0] p_ri;
        reg signed [39:0] p_ir;
        reg        [39:0] sum_re;
        reg        [39:0] sum_im;
        reg        [23:0] rounded_re;
        reg        [23:0] rounded_im;

        // control
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid <= 5'd0;
            end else begin
                valid <= {valid[3:0], start};
            end
        end

        // input registers
        always @(posedge clk) begin
            x_re <= operand[47:24];
            x_im <= operand[23:0];
            w_re <= twiddle_re;
            w_im <= twiddle_im;
        end

        assign w_re_high = w_re[15:8];
        assign w_re_low = {1'b0, w_re[7:0]};
        assign w_im_high = w_im[15:8];
        assign w_im_low = {1'b0, w_im[7:0]};

        // half products
        always @(posedge clk) begin
            h_rr_high <= x_re * w_re_high;
            h_rr_low <= x_re * w_re_low;
            h_ii_high <= x_im * w_im_high;
            h_ii_low <= x_im * w_im_low;
            h_ri_high <= x_re * w_im_high;
            h_ri_low <= x_re * w_im_low;
            h_ir_high <= x_im * w_re_high;
            h_ir_low <= x_im * w_re_low;
        end

        // full products
        always @(posedge clk) begin
            p_rr <= {h_rr_high, 8'd0} + {{7{h_rr_low[32]}}, h_rr_low};
            p_ii <= {h_ii_high, 8'd0} + {{7{h_ii_low[32]}}, h_ii_low};
            p_ri <= {h_ri_high, 8'd0} + {{7{h_ri_low[32]}}, h_ri_low};
            p_ir <= {h_ir_high, 8'd0} + {{7{h_ir_low[32]}}, h_ir_low};
        end

        // sum
        always @(posedge clk) begin
            sum_re <= p_rr - p_ii;
            sum_im <= p_ri + p_ir;
        end

        // round
        always @(posedge clk) begin
            rounded_re <= sum_re[38:15] + {23'd0, sum_re[14]};
            rounded_im <= sum_im[38:15] + {23'd0, sum_im[14]};
        end

        assign product_valid = valid[4];
        assign product = {rounded_re, rounded_im};

    end
endgenerate

endmodule
