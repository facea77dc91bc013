// =============================================================================
// iboc_cr.v  Carrier recovery, block control and slot marks
// =============================================================================

module iboc_cr (
    input          clk,
    input          rst_n,
    input          report_rst_n,
    input          test_mode,

    input          smp_valid,
    input          smp_start,
    input          smp_refused,
    input  [15:0]  smp_data,
    output         smp_ready,

    output         in_we,
    output         in_buf,
    output [7:0]   in_addr,
    output [31:0]  in_wdata,
    input  [1:0]   in_free,
    output         in_commit,
    output         in_commit_buf,
    output [6:0]   in_commit_slot,
    output         in_commit_fresh,
    output         in_commit_locked,

    output         rep_valid,
    output [6:0]   rep_slot,
    output [15:0]  rep_value,

    input  [119:0] slot_enable_rise,
    input          report_en,

    output         evt_retune_unexpected,
    output         evt_busy_drop
);

localparam [2:0] IDLE   = 3'd0;
localparam [2:0] READ   = 3'd1;
localparam [2:0] WAIT   = 3'd2;
localparam [2:0] LOAD   = 3'd3;
localparam [2:0] RUN    = 3'd4;
localparam [2:0] COMMIT = 3'd5;
localparam [2:0] DROP   = 3'd6;

localparam [12:0] FRESH_AMP = 13'd2048;

reg  [2:0]   state;
reg  [6:0]   slot;
reg          fresh_copy;
reg          retune_apply;
reg          rise_since_header;
reg          buffer;
reg  [15:0]  report_hold;

reg  [119:0] fresh;
reg  [119:0] outstanding;

// state memory port, driven from flops
reg          state_en;
reg          state_we;
reg  [7:0]   state_addr;
reg  [63:0]  state_wdata;
wire [63:0]  state_rdata;

iboc_sram_256x64 u_cr_state (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (state_en),
    .we        (state_we),
    .addr      (state_addr),
    .wdata     (state_wdata),
    .rdata     (state_rdata)
);

// loop
wire         loop_begin;
wire         loop_load;
wire [15:0]  load_theta;
wire [17:0]  load_freq;
wire [12:0]  load_amp;
wire         loop_word_valid;
wire         loop_word_ready;
wire         loop_done;
wire [15:0]  loop_theta;
wire [17:0]  loop_freq;
wire [12:0]  loop_amp;
wire         loop_locked;

iboc_cr_loop u_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .begin_block (loop_begin),
    .load        (loop_load),
    .load_theta  (load_theta),
    .load_freq   (load_freq),
    .load_amp    (load_amp),
    .word_valid  (loop_word_valid),
    .word_data   (smp_data),
    .word_ready  (loop_word_ready),
    .out_we      (in_we),
    .out_addr    (in_addr),
    .out_data    (in_wdata),
    .done        (loop_done),
    .theta       (loop_theta),
    .freq        (loop_freq),
    .amp         (loop_amp),
    .locked      (loop_locked)
);

// word handshake
wire         in_header;
wire         in_block;
wire         header_ready;
wire         pop;
wire         header_pop;
wire         header_take;
wire         refused_pop;

// ready held low in reset
reg          accepting;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        accepting <= 1'b0;
    end else begin
        accepting <= 1'b1;
    end
end

assign in_header = accepting & ((state == IDLE) | (state == DROP));
assign in_block = (state == READ) | (state == WAIT) | (state == LOAD) | (state == RUN);

// A header during a block discards it, but only before the last word: once
// all 540 words are in, the header waits for the commit.
assign header_ready = in_header | ((state == RUN) & loop_word_ready);
assign smp_ready = smp_start ? header_ready : (in_header | (in_block & loop_word_ready));
assign pop = smp_valid & smp_ready;
assign header_pop = pop & smp_start;
assign header_take = header_pop & ~smp_refused;
assign refused_pop = header_pop & smp_refused;
assign loop_word_valid = smp_valid & ~smp_start & in_block;
assign loop_begin = header_take;

// header lookups
wire [6:0]   header_slot;
wire         header_retune;
wire [127:0] fresh_padded;
wire [127:0] outstanding_padded;
wire [127:0] rise_padded;
wire         header_fresh;
wire         header_outstanding;
wire         header_busy;

assign header_slot = smp_data[6:0];
assign header_retune = smp_data[7];
assign fresh_padded = {8'd0, fresh};
assign outstanding_padded = {8'd0, outstanding};
assign rise_padded = {8'd0, slot_enable_rise};
assign header_fresh = fresh_padded[header_slot] | rise_padded[header_slot];
assign header_outstanding = outstanding_padded[header_slot];
assign header_busy = ~in_free[buffer];

// start state
wire [15:0]  stored_theta;
wire [17:0]  stored_freq;
wire [12:0]  stored_amp;
wire [15:0]  stored_report;
wire [18:0]  retuned_sum;
wire [17:0]  retuned_freq;
wire [17:0]  start_freq;

assign stored_theta = state_rdata[15:0];
assign stored_freq = state_rdata[33:16];
assign stored_amp = state_rdata[46:34];
assign stored_report = state_rdata[62:47];

assign start_freq = fresh_copy ? 18'd0 : stored_freq;
assign retuned_sum = {start_freq[17], start_freq} - {stored_report[15], stored_report, 2'b00};
assign retuned_freq = (~retuned_sum[18] & retuned_sum[17]) ? 18'h1ffff :
                      (retuned_sum[18] & ~retuned_sum[17]) ? 18'h20000 :
                      retuned_sum[17:0];

assign loop_load = (state == LOAD);
assign load_theta = fresh_copy ? 16'd0 : stored_theta;
assign load_freq = retune_apply ? retuned_freq : start_freq;
assign load_amp = fresh_copy ? FRESH_AMP : stored_amp;

// commit decision
wire [15:0]  report_value;
wire         report_large;
wire         report_send;
wire         commit;

assign report_value = loop_freq[17:2];
// |r| >= 16, where -16 is the one negative value with r[15:4] all ones
assign report_large = report_value[15] ? (~(&report_value[15:4]) | (report_value[3:0] == 4'd0)) : (|report_value[15:4]);
assign report_send = report_en & loop_locked & ~outstanding_padded[slot] & report_large;
assign commit = (state == COMMIT);

// control
reg          commit_q;
reg          report_q;
reg          retune_unexpected_q;
reg          busy_drop_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        state_en <= 1'b0;
        state_we <= 1'b0;
        buffer <= 1'b0;
        commit_q <= 1'b0;
        report_q <= 1'b0;
        retune_unexpected_q <= 1'b0;
        busy_drop_q <= 1'b0;
        rise_since_header <= 1'b0;
    end else begin
        state_en <= 1'b0;
        state_we <= 1'b0;
        commit_q <= 1'b0;
        report_q <= 1'b0;
        retune_unexpected_q <= 1'b0;
        busy_drop_q <= 1'b0;
        if (rise_padded[slot]) begin
            rise_since_header <= 1'b1;
        end
        if (refused_pop) begin
            state <= IDLE;
        end else if (header_take) begin
            retune_unexpected_q <= header_retune & ~header_outstanding;
            busy_drop_q <= header_busy;
            rise_since_header <= 1'b0;
            if (header_busy) begin
                state <= DROP;
            end else begin
                state <= READ;
                state_en <= 1'b1;
            end
        end else begin
            case (state)
                READ: begin
                    state <= WAIT;
                end
                WAIT: begin
                    state <= LOAD;
                end
                LOAD: begin
                    state <= RUN;
                end
                RUN: begin
                    if (loop_done) begin
                        state <= COMMIT;
                    end
                end
                COMMIT: begin
                    state <= IDLE;
                    state_en <= 1'b1;
                    state_we <= 1'b1;
                    buffer <= ~buffer;
                    commit_q <= 1'b1;
                    report_q <= report_send;
                end
                default: begin
                    state <= state;
                end
            endcase
        end
    end
end

// block registers
always @(posedge clk) begin
    if (header_take) begin
        slot <= header_slot;
        fresh_copy <= header_fresh;
        retune_apply <= header_retune & header_outstanding;
        state_addr <= {1'b0, header_slot};
    end
    if (loop_load) begin
        report_hold <= stored_report;
    end
    if (commit) begin
        state_addr <= {1'b0, slot};
        state_wdata <= {1'b0, report_send ? report_value : report_hold, loop_amp, loop_freq, loop_theta};
    end
end

// slot marks
wire [119:0] slot_decode;
wire [119:0] header_decode;
wire [119:0] fresh_clear;
wire [119:0] outstanding_clear;
wire [119:0] outstanding_set;

assign slot_decode = 120'd1 << slot;
assign header_decode = 120'd1 << header_slot;
assign fresh_clear = {120{commit & ~rise_since_header}} & slot_decode;
assign outstanding_set = {120{commit & report_send}} & slot_decode;

// The front end applies a report only once, so every flagged header of the
// slot clears the mark: one whose block is later discarded, and one that
// the front end refuses, which reaches this point marked as refused.
assign outstanding_clear = {120{header_pop & header_retune}} & header_decode;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        fresh <= {120{1'b1}};
    end else begin
        fresh <= slot_enable_rise | (fresh & ~fresh_clear);
    end
end

always @(posedge clk or negedge report_rst_n) begin
    if (!report_rst_n) begin
        outstanding <= {120{1'b0}};
    end else begin
        outstanding <= (outstanding & ~outstanding_clear) | outstanding_set;
    end
end

// outputs
reg          commit_buffer_q;
reg  [6:0]   commit_slot_q;
reg          commit_fresh_q;
reg          commit_locked_q;
reg  [15:0]  report_value_q;

always @(posedge clk) begin
    if (commit) begin
        commit_buffer_q <= buffer;
        commit_slot_q <= slot;
        commit_fresh_q <= fresh_copy;
        commit_locked_q <= loop_locked;
        report_value_q <= report_value;
    end
end

assign in_buf = buffer;
assign in_commit = commit_q;
assign in_commit_buf = commit_buffer_q;
assign in_commit_slot = commit_slot_q;
assign in_commit_fresh = commit_fresh_q;
assign in_commit_locked = commit_locked_q;

assign rep_valid = report_q;
assign rep_slot = commit_slot_q;
assign rep_value = report_value_q;

assign evt_retune_unexpected = retune_unexpected_q;
assign evt_busy_drop = busy_drop_q;

endmodule
