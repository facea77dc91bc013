// =============================================================================
// tb_eq.sv  Equalizer unit test against the model
// =============================================================================

`timescale 1ns/1ps

module tb_eq;

localparam MAX_JOBS = 32;
localparam BANK_WORDS = 2048;

reg         clk = 1'b0;
reg         rst_n = 1'b1;
reg         sym_start = 1'b0;
reg  [6:0]  sym_slot = 7'd0;
reg         sym_fresh = 1'b0;
reg         sym_locked = 1'b0;
reg         sym_valid = 1'b0;
reg  [6:0]  sym_index = 7'd0;
reg  [15:0] sym_re = 16'd0;
reg  [15:0] sym_im = 16'd0;
wire        eqo_start;
wire [6:0]  eqo_slot;
wire [7:0]  eqo_count;
wire        eqo_valid;
wire [6:0]  eqo_index;
wire [15:0] eqo_re;
wire [15:0] eqo_im;
wire [7:0]  eqo_nw;

reg  [63:0] initial_words [0:5*BANK_WORDS-1];
reg  [63:0] final_words [0:5*BANK_WORDS-1];
reg  [8:0]  jobs [0:MAX_JOBS-1];
reg  [31:0] symbols [0:MAX_JOBS*111-1];
reg  [39:0] expect_out [0:MAX_JOBS*111-1];
reg  [7:0]  counts [0:MAX_JOBS-1];

integer job_count;
integer errors = 0;
integer cycle = 0;
integer out_job = -1;
integer out_symbols = 0;
integer next_index = 0;
integer held_writes = 0;

function integer interval_of(input integer index);
    if (index <= 25) interval_of = 2;
    else if (index <= 50) interval_of = 4;
    else if (index <= 60) interval_of = 2;
    else interval_of = 6;
endfunction

iboc_eq dut (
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

always #5.5555 clk = ~clk;

// output checks
always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n && dut.new_write && dut.read_now && dut.pending_valid) begin
        $display("ERROR cycle %0d: second write while one is pending", cycle);
        errors = errors + 1;
    end

    if (rst_n && dut.new_write && dut.read_now) begin
        held_writes = held_writes + 1;
    end

    if (rst_n && eqo_start) begin
        if (out_job >= 0 && next_index != 111) begin
            $display("ERROR cycle %0d: eqo_start after %0d symbols of job %0d", cycle, next_index, out_job);
            errors = errors + 1;
        end
        out_job = out_job + 1;
        next_index = 0;
        if (eqo_slot != jobs[out_job][6:0] || eqo_count != counts[out_job]) begin
            $display("ERROR cycle %0d: job %0d start slot %0d count %0d, expected %0d %0d", cycle, out_job,
                     eqo_slot, eqo_count, jobs[out_job][6:0], counts[out_job]);
            errors = errors + 1;
        end
    end

    if (rst_n && eqo_valid) begin
        if (out_job < 0 || eqo_index != next_index[6:0]) begin
            $display("ERROR cycle %0d: job %0d index %0d, expected %0d", cycle, out_job, eqo_index, next_index);
            errors = errors + 1;
        end else if ({eqo_re, eqo_im, eqo_nw} != expect_out[out_job * 111 + next_index]) begin
            $display("ERROR cycle %0d: job %0d symbol %0d got %h expected %h", cycle, out_job, next_index,
                     {eqo_re, eqo_im, eqo_nw}, expect_out[out_job * 111 + next_index]);
            errors = errors + 1;
        end
        next_index = next_index + 1;
        out_symbols = out_symbols + 1;
    end
end

task automatic load_banks;
    integer word;
    for (word = 0; word < BANK_WORDS; word = word + 1) begin
        dut.u_eq_bank_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[word];
        dut.u_eq_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[BANK_WORDS + word];
        dut.u_eq_bank_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[2 * BANK_WORDS + word];
        dut.u_eq_bank_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[3 * BANK_WORDS + word];
        dut.u_eq_bank_4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = initial_words[4 * BANK_WORDS + word];
    end
endtask

task automatic check_banks;
    integer word;
    reg [63:0] got [0:4];
    integer bank;
    for (word = 0; word < BANK_WORDS; word = word + 1) begin
        got[0] = dut.u_eq_bank_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        got[1] = dut.u_eq_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        got[2] = dut.u_eq_bank_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        got[3] = dut.u_eq_bank_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        got[4] = dut.u_eq_bank_4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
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

// symbol driver in the combiner's pacing
task automatic drive_job(input integer job, input integer tight);
    integer index;
    integer wait_cycles;
    @(posedge clk);
    sym_start <= 1'b1;
    sym_slot <= jobs[job][6:0];
    sym_fresh <= jobs[job][7];
    sym_locked <= jobs[job][8];
    @(posedge clk);
    sym_start <= 1'b0;
    wait_cycles = tight ? 7 : 7 + ($urandom % 6);
    repeat (wait_cycles) @(posedge clk);
    for (index = 0; index < 111; index = index + 1) begin
        sym_valid <= 1'b1;
        sym_index <= index[6:0];
        sym_re <= symbols[job * 111 + index][31:16];
        sym_im <= symbols[job * 111 + index][15:0];
        @(posedge clk);
        sym_valid <= 1'b0;
        sym_re <= 16'hxxxx;
        sym_im <= 16'hxxxx;
        wait_cycles = interval_of(index) - 1 + (tight ? 0 : ($urandom % 3));
        repeat (wait_cycles) @(posedge clk);
    end
    // minimum gap to the next sym_start is 20 cycles after the last symbol
    wait_cycles = tight ? 13 : 13 + ($urandom % 10);
    repeat (wait_cycles) @(posedge clk);
endtask

initial begin
    string path;
    integer handle;
    integer status;
    integer job;

    // reset asserted before the first clock edge
    #1 rst_n = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) begin
        $display("ERROR: +vectors=<folder> missing");
        $finish;
    end
    handle = $fopen({path, "/count.txt"}, "r");
    status = $fscanf(handle, "%d", job_count);
    $fclose(handle);
    $readmemh({path, "/init.hex"}, initial_words);
    $readmemh({path, "/final.hex"}, final_words);
    $readmemh({path, "/jobs.hex"}, jobs);
    $readmemh({path, "/symbols.hex"}, symbols);
    $readmemh({path, "/expect.hex"}, expect_out);
    $readmemh({path, "/counts.hex"}, counts);

    load_banks();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (job = 0; job < job_count; job = job + 1) begin
        drive_job(job, job % 2);
    end
    repeat (40) @(posedge clk);

    check_banks();
    if (out_symbols != job_count * 111) begin
        $display("ERROR: %0d symbols out of %0d", out_symbols, job_count * 111);
        errors = errors + 1;
    end
    $display("eq: %0d jobs, %0d symbols, %0d cycles, %0d writes held behind a read", job_count, out_symbols,
             cycle, held_writes);
    if (held_writes == 0) begin
        $display("ERROR: no write met a read, the pending path is unchecked");
        errors = errors + 1;
    end
    if (errors == 0) begin
        $display("EQ TEST PASS");
    end else begin
        $display("EQ TEST FAIL (%0d errors)", errors);
    end
    $finish;
end

endmodule
