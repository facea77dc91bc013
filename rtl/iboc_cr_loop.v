// =============================================================================
// iboc_cr_loop.v  Carrier loop and derotator, four cycles per sample
// =============================================================================

module iboc_cr_loop (
    input         clk,
    input         rst_n,

    input         begin_block,
    input         load,
    input  [15:0] load_theta,
    input  [17:0] load_freq,
    input  [12:0] load_amp,

    input         word_valid,
    input  [15:0] word_data,
    output        word_ready,

    output        out_we,
    output [7:0]  out_addr,
    output [31:0] out_data,

    output        done,
    output [15:0] theta,
    output [17:0] freq,
    output [12:0] amp,
    output        locked
);

localparam [9:0] BLOCK_WORDS = 10'd540;
localparam [8:0] GUARD = 9'd14;
localparam [8:0] LAST_SAMPLE = 9'd269;
localparam [15:0] LOCK_LIMIT = 16'd24576;
localparam INTEGRAL_SHIFT = 6;
localparam PROPORTIONAL_SHIFT = 2;
localparam STEP_WIDTH = 13 - INTEGRAL_SHIFT;

// loop state
reg  [19:0] phase;
reg  [17:0] freq_q;
reg  [12:0] amp_q;
reg  [3:0]  shift_left;
reg  [14:0] error_sum;
reg         error_over;
reg  [8:0]  sample;
reg         active;
reg         done_q;

// stage flags
reg         stage_table;
reg         stage_multiply;
reg         stage_normalize;
reg         stage_update;

// 12 - msb(a), the left shift that brings a sample to the amplitude scale
function [3:0] shift_for;
    input [12:0] a;
    begin
        casez (a)
            13'b1????????????: shift_for = 4'd0;
            13'b01???????????: shift_for = 4'd1;
            13'b001??????????: shift_for = 4'd2;
            13'b0001?????????: shift_for = 4'd3;
            13'b00001????????: shift_for = 4'd4;
            13'b000001???????: shift_for = 4'd5;
            13'b0000001??????: shift_for = 4'd6;
            13'b00000001?????: shift_for = 4'd7;
            13'b000000001????: shift_for = 4'd8;
            13'b0000000001???: shift_for = 4'd9;
            13'b00000000001??: shift_for = 4'd10;
            13'b000000000001?: shift_for = 4'd11;
            default: shift_for = 4'd12;
        endcase
    end
endfunction

// input staging, one sample
reg  [9:0]  words_in;
reg         staged;
reg  [15:0] stage_i;
reg  [15:0] stage_q;
reg  [16:0] stage_neg_i;
reg  [16:0] stage_neg_q;
wire        word_accept;
wire        take;

assign word_ready = (words_in != BLOCK_WORDS) & (~staged | stage_table);
assign word_accept = word_valid & word_ready;
assign take = staged & (active | load) & ~stage_table & ~stage_multiply & ~stage_normalize;

always @(posedge clk) begin
    if (word_accept & ~words_in[0]) begin
        stage_i <= word_data;
        stage_neg_i <= -{word_data[15], word_data};
    end
    if (word_accept & words_in[0]) begin
        stage_q <= word_data;
        stage_neg_q <= -{word_data[15], word_data};
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        words_in <= 10'd0;
        staged <= 1'b0;
    end else if (begin_block) begin
        words_in <= 10'd0;
        staged <= 1'b0;
    end else begin
        if (word_accept) begin
            words_in <= words_in + 10'd1;
        end
        if (word_accept & words_in[0]) begin
            staged <= 1'b1;
        end else if (stage_table) begin
            staged <= 1'b0;
        end
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage_table <= 1'b0;
        stage_multiply <= 1'b0;
        stage_normalize <= 1'b0;
        stage_update <= 1'b0;
    end else if (begin_block) begin
        stage_table <= 1'b0;
        stage_multiply <= 1'b0;
        stage_normalize <= 1'b0;
        stage_update <= 1'b0;
    end else begin
        stage_table <= take;
        stage_multiply <= stage_table;
        stage_normalize <= stage_multiply;
        stage_update <= stage_normalize;
    end
end

// table: first-quadrant entry, and the sample turned back by the quadrant
wire [14:0] table_sine;
wire [14:0] table_cosine;
wire [16:0] sample_i;
wire [16:0] sample_q;
reg  [14:0] cosine_q;
reg  [14:0] sine_q;
reg  [16:0] rotated_i;
reg  [16:0] rotated_q;

iboc_cr_sine u_sine (
    .index  (phase[17:10]),
    .sine   (table_sine),
    .cosine (table_cosine)
);

assign sample_i = {stage_i[15], stage_i};
assign sample_q = {stage_q[15], stage_q};

always @(posedge clk) begin
    if (stage_table) begin
        cosine_q <= table_cosine;
        sine_q <= table_sine;
        case (phase[19:18])
            2'd0: begin
                rotated_i <= sample_i;
                rotated_q <= sample_q;
            end
            2'd1: begin
                rotated_i <= sample_q;
                rotated_q <= stage_neg_i;
            end
            2'd2: begin
                rotated_i <= stage_neg_i;
                rotated_q <= stage_neg_q;
            end
            default: begin
                rotated_i <= stage_neg_q;
                rotated_q <= sample_i;
            end
        endcase
    end
end

// multiply
wire signed [16:0] mult_i;
wire signed [16:0] mult_q;
wire signed [15:0] mult_cosine;
wire signed [15:0] mult_sine;
wire signed [33:0] sum_i;
wire signed [33:0] sum_q;
reg  [16:0] derot_i;
reg  [16:0] derot_q;

assign mult_i = rotated_i;
assign mult_q = rotated_q;
assign mult_cosine = {1'b0, cosine_q};
assign mult_sine = {1'b0, sine_q};
assign sum_i = mult_i * mult_cosine + mult_q * mult_sine + 34'sd16384;
assign sum_q = mult_q * mult_cosine - mult_i * mult_sine + 34'sd16384;

always @(posedge clk) begin
    if (stage_multiply) begin
        derot_i <= sum_i[31:15];
        derot_q <= sum_q[31:15];
    end
end

// normalize and error
wire signed [28:0] wide_i;
wire signed [28:0] wide_q;
wire [26:0] scaled_i;
wire [26:0] scaled_q;
wire [15:0] norm_i;
wire [15:0] norm_q;
wire [STEP_WIDTH-1:0] freq_step;
wire [14:0] amp_error;
wire [14:0] amp_error_round;
reg  [15:0] norm_i_q;
reg  [15:0] norm_q_q;
reg  [STEP_WIDTH-1:0] freq_step_q;
reg  [8:0]  amp_step_q;
reg         out_we_q;
reg  [7:0]  out_addr_q;
wire [8:0]  fft_index;

// shift_left is sh + 2, so the two low bits are dropped after the shift
assign wide_i = $signed({{12{derot_i[16]}}, derot_i}) <<< shift_left;
assign wide_q = $signed({{12{derot_q[16]}}, derot_q}) <<< shift_left;
assign scaled_i = wide_i[28:2];
assign scaled_q = wide_q[28:2];

assign norm_i = (~scaled_i[26] & (|scaled_i[25:15])) ? 16'h7fff :
                (scaled_i[26] & ~(&scaled_i[25:15])) ? 16'h8000 :
                scaled_i[15:0];
assign norm_q = (~scaled_q[26] & (|scaled_q[25:15])) ? 16'h7fff :
                (scaled_q[26] & ~(&scaled_q[25:15])) ? 16'h8000 :
                scaled_q[15:0];

// e is norm_q >> 4, so rnd(e, INTEGRAL_SHIFT) is taken from norm_q directly
assign freq_step = {norm_q[15], norm_q[15:INTEGRAL_SHIFT+4]} + {{(STEP_WIDTH-1){1'b0}}, norm_q[INTEGRAL_SHIFT+3]};

assign amp_error = {derot_i[16], derot_i[16:3]} - {2'b00, amp_q};
assign amp_error_round = amp_error + 15'd32;

assign fft_index = sample - GUARD;

always @(posedge clk) begin
    if (stage_normalize) begin
        norm_i_q <= norm_i;
        norm_q_q <= norm_q;
        freq_step_q <= freq_step;
        amp_step_q <= amp_error_round[14:6];
        out_addr_q <= {fft_index[1:0], fft_index[3:2], fft_index[5:4], fft_index[7:6]};
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        out_we_q <= 1'b0;
    end else begin
        out_we_q <= stage_normalize & ~begin_block & (sample >= GUARD);
    end
end

// update
wire signed [11:0] error;
wire [19:0] scaled_error;
wire [18:0] freq_sum;
wire        freq_high;
wire        freq_low;
wire [17:0] freq_next;
wire [19:0] phase_plain;
wire [19:0] phase_high;
wire [19:0] phase_low;
wire [19:0] phase_next;
wire [14:0] amp_sum;
wire [12:0] amp_next;
wire [11:0] error_abs;
wire [15:0] error_sum_next;

assign error = norm_q_q[15:4];
assign scaled_error = {{(8-PROPORTIONAL_SHIFT){error[11]}}, error, {PROPORTIONAL_SHIFT{1'b0}}};

assign freq_sum = {freq_q[17], freq_q} + {{(19-STEP_WIDTH){freq_step_q[STEP_WIDTH-1]}}, freq_step_q};
assign freq_high = ~freq_sum[18] & freq_sum[17];
assign freq_low = freq_sum[18] & ~freq_sum[17];
assign freq_next = freq_high ? 18'h1ffff :
                   freq_low  ? 18'h20000 :
                   freq_sum[17:0];

// The saturated cases are summed in parallel to keep the frequency
// saturation out of the phase adder's path.
assign phase_plain = phase + scaled_error + {{2{freq_q[17]}}, freq_q} + {{(20-STEP_WIDTH){freq_step_q[STEP_WIDTH-1]}}, freq_step_q};
assign phase_high = phase + scaled_error + 20'h1ffff;
assign phase_low = phase + scaled_error + 20'he0000;
assign phase_next = freq_high ? phase_high :
                    freq_low  ? phase_low :
                    phase_plain;

assign amp_sum = {2'b00, amp_q} + {{6{amp_step_q[8]}}, amp_step_q};
assign amp_next = amp_sum[14] ? 13'd0 :
                  amp_sum[13] ? 13'h1fff :
                  amp_sum[12:0];

assign error_abs = error[11] ? -error : error;
assign error_sum_next = {1'b0, error_sum} + {4'd0, error_abs};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        active <= 1'b0;
        done_q <= 1'b0;
        sample <= 9'd0;
        error_over <= 1'b0;
    end else begin
        done_q <= 1'b0;
        if (begin_block) begin
            active <= 1'b0;
            sample <= 9'd0;
        end else if (load) begin
            active <= 1'b1;
            sample <= 9'd0;
            error_over <= 1'b0;
        end else if (stage_update) begin
            sample <= sample + 9'd1;
            if (sample == LAST_SAMPLE) begin
                active <= 1'b0;
                done_q <= 1'b1;
            end
            if ((sample >= GUARD) & (error_sum_next >= LOCK_LIMIT)) begin
                error_over <= 1'b1;
            end
        end
    end
end

always @(posedge clk) begin
    if (load) begin
        phase <= {load_theta, 4'd0};
        freq_q <= load_freq;
        amp_q <= load_amp;
        shift_left <= shift_for(load_amp);
        error_sum <= 15'd0;
    end else if (stage_update) begin
        phase <= phase_next;
        freq_q <= freq_next;
        amp_q <= amp_next;
        shift_left <= shift_for(amp_next);
        if (sample >= GUARD) begin
            error_sum <= error_sum_next[14:0];
        end
    end
end

assign out_we = out_we_q;
assign out_addr = out_addr_q;
assign out_data = {norm_i_q, norm_q_q};

assign done = done_q;
assign theta = phase[19:4];
assign freq = freq_q;
assign amp = amp_q;
assign locked = ~error_over;

endmodule
