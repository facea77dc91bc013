// =============================================================================
// tb_chain.sv  Combiner to soft-bit pins, jobs checked against the model
// =============================================================================

`timescale 1ns/1ps

module tb_chain;

localparam MAX_JOBS = 16;
localparam BANK_WORDS = 2048;

reg         clk = 1'b0;
reg         rst_n = 1'b1;

// FFT side
reg         frame_ready;
reg  [1:0]  frame_id;
reg  [6:0]  frame_slot;
reg         frame_fresh;
reg         frame_locked;
wire        frame_take;
wire        frame_release;
wire        rd_req;
wire [1:0]  rd_frame;
wire [7:0]  rd_bin;
wire        rd_grant;
reg         rd_valid;
reg  [47:0] rd_data;

// between the units
wire        sb_space;
wire        sym_start;
wire [6:0]  sym_slot;
wire        sym_fresh;
wire        sym_locked;
wire        sym_valid;
wire [6:0]  sym_index;
wire [15:0] sym_re;
wire [15:0] sym_im;
wire        eqo_start;
wire [6:0]  eqo_slot;
wire [7:0]  eqo_count;
wire        eqo_valid;
wire [6:0]  eqo_index;
wire [15:0] eqo_re;
wire [15:0] eqo_im;
wire [7:0]  eqo_nw;
wire        sbw_start;
wire [6:0]  sbw_slot;
wire [7:0]  sbw_count;
wire        sbw_valid;
wire [7:0]  sbw_byte;
wire        sbw_end;

// pins
wire        sb_clk;
wire [7:0]  sb_data;
wire        sb_valid;
wire        sb_last;
wire        job_done;

reg  [47:0] bin_memory [0:MAX_JOBS*256-1];
reg  [8:0]  jobs [0:MAX_JOBS-1];
reg  [7:0]  expect_bytes [0:MAX_JOBS*463-1];
reg  [63:0] initial_words [0:5*BANK_WORDS-1];
reg  [63:0] final_words [0:5*BANK_WORDS-1];

integer job_count;
integer errors = 0;
integer cycle = 0;
integer taken = 0;
integer released = 0;
integer busy_mode = 0;
integer pin_job = 0;
integer pin_byte = 0;
integer done_pulses = 0;
integer first_grant_cycle = 0;
integer waiting_first_byte = 0;
integer first_byte_latency = 0;
integer worst_first_byte = 0;
integer worst_last_byte = 0;
integer grant_cycles [0:MAX_JOBS-1];
reg         busy;
reg  [47:0] pipe_data [1:2];
reg  [2:1]  pipe_valid;
reg  [9:0]  first_half;

iboc_comb u_comb (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_ready   (frame_ready),
    .frame_id      (frame_id),
    .frame_slot    (frame_slot),
    .frame_fresh   (frame_fresh),
    .frame_locked  (frame_locked),
    .frame_take    (frame_take),
    .frame_release (frame_release),
    .rd_req        (rd_req),
    .rd_frame      (rd_frame),
    .rd_bin        (rd_bin),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .sb_space      (sb_space),
    .sym_start     (sym_start),
    .sym_slot      (sym_slot),
    .sym_fresh     (sym_fresh),
    .sym_locked    (sym_locked),
    .sym_valid     (sym_valid),
    .sym_index     (sym_index),
    .sym_re        (sym_re),
    .sym_im        (sym_im)
);

iboc_eq u_eq (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sym_start  (sym_start),
    .sym_slot   (sym_slot),
    .sym_fresh  (sym_fresh),
    .sym_locked (sym_locked),
    .sym_valid  (sym_valid),
    .sym_index  (sym_index),
    .sym_re     (sym_re),
    .sym_im     (sym_im),
    .eqo_start  (eqo_start),
    .eqo_slot   (eqo_slot),
    .eqo_count  (eqo_count),
    .eqo_valid  (eqo_valid),
    .eqo_index  (eqo_index),
    .eqo_re     (eqo_re),
    .eqo_im     (eqo_im),
    .eqo_nw     (eqo_nw)
);

iboc_demap u_demap (
    .clk       (clk),
    .rst_n     (rst_n),
    .eqo_start (eqo_start),
    .eqo_slot  (eqo_slot),
    .eqo_count (eqo_count),
    .eqo_valid (eqo_valid),
    .eqo_index (eqo_index),
    .eqo_re    (eqo_re),
    .eqo_im    (eqo_im),
    .eqo_nw    (eqo_nw),
    .sbw_start (sbw_start),
    .sbw_slot  (sbw_slot),
    .sbw_count (sbw_count),
    .sbw_valid (sbw_valid),
    .sbw_byte  (sbw_byte),
    .sbw_end   (sbw_end)
);

iboc_sb_tx u_sb_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .clock_rst_n (rst_n),
    .test_mode (1'b0),
    .sbw_start (sbw_start),
    .sbw_slot  (sbw_slot),
    .sbw_count (sbw_count),
    .sbw_valid (sbw_valid),
    .sbw_byte  (sbw_byte),
    .sbw_end   (sbw_end),
    .sb_space  (sb_space),
    .sb_clk    (sb_clk),
    .sb_data   (sb_data),
    .sb_valid  (sb_valid),
    .sb_last   (sb_last),
    .job_done  (job_done)
);

always #5.5555 clk = ~clk;

assign rd_grant = rd_req & ~busy;

always @(*) begin
    frame_ready = (taken < job_count) && (taken < released + 4);
    frame_id = taken[1:0];
    frame_slot = jobs[taken % MAX_JOBS][6:0];
    frame_fresh = jobs[taken % MAX_JOBS][7];
    frame_locked = jobs[taken % MAX_JOBS][8];
end

// FFT read port with bank use like stages 2 to 4
always @(posedge clk) begin
    cycle <= cycle + 1;

    case (busy_mode)
        0: busy <= 1'b0;
        1: busy <= ($urandom % 2) == 0;
        default: busy <= (cycle % 3) != 0;
    endcase

    pipe_valid <= {pipe_valid[1], rd_grant};
    pipe_data[1] <= bin_memory[(taken - 1) * 256 + rd_bin];
    pipe_data[2] <= pipe_data[1];
    rd_valid <= pipe_valid[2];
    rd_data <= pipe_data[2];

    if (rst_n && frame_take) begin
        taken <= taken + 1;
        busy_mode <= taken % 3;
        waiting_first_byte <= 1;
    end

    if (rst_n && rd_grant && waiting_first_byte == 1) begin
        grant_cycles[taken - 1] = cycle;
        waiting_first_byte <= 2;
    end

    if (rst_n && sbw_valid && waiting_first_byte == 2) begin
        first_byte_latency = cycle - grant_cycles[taken - 1];
        if (first_byte_latency > worst_first_byte) begin
            worst_first_byte = first_byte_latency;
        end
        waiting_first_byte <= 0;
    end

    if (rst_n && frame_release) begin
        released <= released + 1;
    end

    if (rst_n && job_done) begin
        $display("chain: job %0d done %0d cycles after its first granted read", done_pulses,
                 cycle - grant_cycles[done_pulses]);
        if (cycle - grant_cycles[done_pulses] > worst_last_byte) begin
            worst_last_byte = cycle - grant_cycles[done_pulses];
        end
        done_pulses = done_pulses + 1;
    end
end

// pins, sampled in the second half of each sb_clk period
always @(negedge clk) begin
    if (rst_n && sb_clk) begin
        first_half = {sb_data, sb_valid, sb_last};
    end

    if (rst_n && !sb_clk && cycle > 8) begin
        if ({sb_data, sb_valid, sb_last} != first_half) begin
            $display("ERROR cycle %0d: pins changed at the falling sb_clk edge", cycle);
            errors = errors + 1;
        end
        if (sb_valid) begin
            if (pin_job >= job_count) begin
                $display("ERROR cycle %0d: byte after the last job", cycle);
                errors = errors + 1;
            end else if (sb_data != expect_bytes[pin_job * 463 + pin_byte]) begin
                if (errors < 40) begin
                    $display("ERROR cycle %0d: job %0d byte %0d got %h expected %h", cycle, pin_job, pin_byte,
                             sb_data, expect_bytes[pin_job * 463 + pin_byte]);
                end
                errors = errors + 1;
            end
            if (sb_last != (pin_byte == 462)) begin
                $display("ERROR cycle %0d: sb_last %0d at byte %0d", cycle, sb_last, pin_byte);
                errors = errors + 1;
            end
            pin_byte = pin_byte + 1;
            if (sb_last) begin
                pin_job = pin_job + 1;
                pin_byte = 0;
            end
        end else if (pin_byte != 0) begin
            $display("ERROR cycle %0d: sb_valid fell after %0d bytes of job %0d", cycle, pin_byte, pin_job);
            errors = errors + 1;
            pin_byte = 0;
            pin_job = pin_job + 1;
        end
    end
end

task automatic load_banks;
    integer word;
    for (word = 0; word < BANK_WORDS; word = word + 1) begin
        u_eq.u_eq_bank_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[word];
        u_eq.u_eq_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[BANK_WORDS + word];
        u_eq.u_eq_bank_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[2 * BANK_WORDS + word];
        u_eq.u_eq_bank_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[3 * BANK_WORDS + word];
        u_eq.u_eq_bank_4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[4 * BANK_WORDS + word];
    end
endtask

task automatic check_banks;
    integer word;
    integer bank;
    reg [63:0] got [0:4];
    for (word = 0; word < BANK_WORDS; word = word + 1) begin
        got[0] = u_eq.u_eq_bank_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        got[1] = u_eq.u_eq_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        got[2] = u_eq.u_eq_bank_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        got[3] = u_eq.u_eq_bank_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        got[4] = u_eq.u_eq_bank_4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        for (bank = 0; bank < 5; bank = bank + 1) begin
            if (got[bank] !== final_words[bank * BANK_WORDS + word]) begin
                if (errors < 40) begin
                    $display("ERROR: bank %0d word %0d got %h expected %h", bank, word, got[bank],
                             final_words[bank * BANK_WORDS + word]);
                end
                errors = errors + 1;
            end
        end
    end
endtask

initial begin
    string path;
    integer handle;
    integer status;

    #1 rst_n = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) begin
        $display("ERROR: +vectors=<folder> missing");
        $finish;
    end
    handle = $fopen({path, "/count.txt"}, "r");
    status = $fscanf(handle, "%d", job_count);
    $fclose(handle);
    $readmemh({path, "/bins.hex"}, bin_memory);
    $readmemh({path, "/jobs.hex"}, jobs);
    $readmemh({path, "/expect.hex"}, expect_bytes);
    $readmemh({path, "/init.hex"}, initial_words);
    $readmemh({path, "/final.hex"}, final_words);

    load_banks();
    busy = 1'b0;
    pipe_valid = 2'd0;
    rd_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    while (pin_job < job_count && cycle < 200000) begin
        @(posedge clk);
    end
    repeat (20) @(posedge clk);

    check_banks();
    if (pin_job != job_count || done_pulses != job_count || released != job_count) begin
        $display("ERROR: %0d jobs at the pins, %0d job_done, %0d releases of %0d", pin_job, done_pulses, released,
                 job_count);
        errors = errors + 1;
    end
    $display("chain: %0d jobs in %0d cycles", pin_job, cycle);
    $display("chain: first granted read to first soft byte, worst %0d cycles", worst_first_byte);
    $display("chain: first granted read to job_done, worst %0d cycles (includes waiting for the buffer)",
             worst_last_byte);
    if (errors == 0) begin
        $display("CHAIN TEST PASS");
    end else begin
        $display("CHAIN TEST FAIL (%0d errors)", errors);
    end
    $finish;
end

endmodule
