// =============================================================================
// tb_sb.sv  Soft-bit output unit test, framing and pin timing
// =============================================================================

`timescale 1ns/1ps

module tb_sb;

localparam MAX_JOBS = 16;

reg         clk = 1'b0;
reg         rst_n = 1'b1;
reg         sbw_start = 1'b0;
reg  [6:0]  sbw_slot = 7'd0;
reg  [7:0]  sbw_count = 8'd0;
reg         sbw_valid = 1'b0;
reg  [7:0]  sbw_byte = 8'd0;
reg         sbw_end = 1'b0;
wire        sb_space;
wire        sb_clk;
wire [7:0]  sb_data;
wire        sb_valid;
wire        sb_last;
wire        job_done;

reg  [15:0] jobs [0:MAX_JOBS-1];
reg  [7:0]  soft_bytes [0:MAX_JOBS*461-1];

integer job_count;
integer errors = 0;
integer cycle = 0;
integer started = 0;
integer done_pulses = 0;
integer pin_job = 0;
integer pin_byte = 0;
integer space_low_cycles = 0;
integer first_byte_cycle = 0;
integer last_write_cycle = 0;
integer since_reset = 0;
integer cut_jobs = 0;
reg         prev_sb_clk = 1'b0;
reg         prev_sb_last = 1'b0;
reg  [9:0]  first_half;

function integer bytes_of(input integer index);
    if (index == 0) bytes_of = 1;
    else if (index <= 25) bytes_of = 2;
    else if (index <= 50) bytes_of = 4;
    else if (index <= 60) bytes_of = 1;
    else bytes_of = 6;
endfunction

function integer interval_of(input integer index);
    if (index <= 25) interval_of = 2;
    else if (index <= 50) interval_of = 4;
    else if (index <= 60) interval_of = 2;
    else interval_of = 6;
endfunction

function [7:0] expected_pin_byte(input integer job, input integer position);
    if (position == 0) expected_pin_byte = {1'b0, jobs[job][14:8]};
    else if (position == 1) expected_pin_byte = jobs[job][7:0];
    else expected_pin_byte = soft_bytes[job * 461 + position - 2];
endfunction

iboc_sb_tx dut (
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

// clock, job counter pulse and buffer state, sampled before each edge
always @(posedge clk) begin
    cycle <= cycle + 1;
    since_reset <= rst_n ? since_reset + 1 : 0;
    prev_sb_clk <= sb_clk;
    prev_sb_last <= sb_last;

    if (rst_n) begin
        if (since_reset > 2 && sb_clk == prev_sb_clk) begin
            $display("ERROR cycle %0d: sb_clk did not toggle", cycle);
            errors = errors + 1;
        end
        if (job_done != (prev_sb_last && !sb_last)) begin
            $display("ERROR cycle %0d: job_done %0d when sb_last fell %0d", cycle, job_done,
                     prev_sb_last && !sb_last);
            errors = errors + 1;
        end
        if (!sb_space) begin
            space_low_cycles = space_low_cycles + 1;
            if (started - done_pulses != 2) begin
                $display("ERROR cycle %0d: sb_space low with %0d jobs held", cycle, started - done_pulses);
                errors = errors + 1;
            end
        end
        if (job_done) begin
            done_pulses = done_pulses + 1;
        end
    end
end

// Board view: a value is launched with the rising sb_clk edge and sampled at
// the next one, so it must hold across the falling edge.
always @(negedge clk) begin
    if (rst_n && sb_clk) begin
        first_half = {sb_data, sb_valid, sb_last};
    end

    if (rst_n && !sb_clk && since_reset > 2) begin
        if ({sb_data, sb_valid, sb_last} != first_half) begin
            $display("ERROR cycle %0d: pins changed at the falling sb_clk edge", cycle);
            errors = errors + 1;
        end

        if (sb_valid) begin
            if (pin_byte == 0) begin
                first_byte_cycle = cycle;
            end
            if (pin_job >= job_count) begin
                $display("ERROR cycle %0d: byte after the last job", cycle);
                errors = errors + 1;
            end else if (sb_data != expected_pin_byte(pin_job, pin_byte)) begin
                $display("ERROR cycle %0d: job %0d byte %0d got %h expected %h", cycle, pin_job, pin_byte, sb_data,
                         expected_pin_byte(pin_job, pin_byte));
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
        end else if (sb_last) begin
            $display("ERROR cycle %0d: sb_last without sb_valid", cycle);
            errors = errors + 1;
        end else if (pin_byte != 0) begin
            $display("ERROR cycle %0d: sb_valid fell after %0d bytes of job %0d", cycle, pin_byte, pin_job);
            errors = errors + 1;
            pin_byte = 0;
            pin_job = pin_job + 1;
        end
    end
end

// A reset cuts the job at the pins, and the buffer forgets both halves.
always @(negedge rst_n) begin
    if (pin_byte != 0) begin
        pin_job = pin_job + 1;
        pin_byte = 0;
        cut_jobs = cut_jobs + 1;
    end
    started = done_pulses;
end

always @(posedge clk) begin
    if (!rst_n && since_reset == 0 && cycle > 20) begin
        if (sb_valid || sb_last || sb_clk || !sb_space) begin
            $display("ERROR cycle %0d: pins %0d %0d %0d, sb_space %0d during reset", cycle, sb_valid, sb_last,
                     sb_clk, sb_space);
            errors = errors + 1;
        end
    end
end

// job bytes in the demapper's order and pacing
task automatic write_job(input integer job, input integer slow, input integer delay);
    integer index;
    integer offset;
    integer position;
    integer wait_cycles;
    position = 0;
    while (!sb_space) begin
        @(posedge clk);
    end
    // start reaches the buffer about 14 cycles after the combiner saw sb_space
    repeat (delay) @(posedge clk);
    sbw_start <= 1'b1;
    sbw_slot <= jobs[job][14:8];
    sbw_count <= jobs[job][7:0];
    started = started + 1;
    @(posedge clk);
    sbw_start <= 1'b0;
    repeat (6) @(posedge clk);
    for (index = 0; index < 111; index = index + 1) begin
        for (offset = 0; offset < bytes_of(index); offset = offset + 1) begin
            sbw_valid <= 1'b1;
            sbw_byte <= soft_bytes[job * 461 + position];
            sbw_end <= (position == 460);
            position = position + 1;
            @(posedge clk);
        end
        sbw_valid <= 1'b0;
        sbw_end <= 1'b0;
        wait_cycles = interval_of(index) - bytes_of(index) + (slow ? ($urandom % 5) : 0);
        repeat (wait_cycles) @(posedge clk);
    end
    last_write_cycle = cycle;
    repeat (20) @(posedge clk);
endtask

initial begin
    string path;
    integer handle;
    integer status;
    integer job;

    #1 rst_n = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) begin
        $display("ERROR: +vectors=<folder> missing");
        $finish;
    end
    handle = $fopen({path, "/count.txt"}, "r");
    status = $fscanf(handle, "%d", job_count);
    $fclose(handle);
    $readmemh({path, "/jobs.hex"}, jobs);
    $readmemh({path, "/bytes.hex"}, soft_bytes);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // back to back, so two jobs share the buffer, then spaced jobs
    for (job = 0; job < job_count - 2; job = job + 1) begin
        write_job(job, job % 3 == 2, 14);
        if (job == job_count / 2) begin
            repeat (3000) @(posedge clk);
        end
    end

    // core reset in mid-job, then a job in the first cycle after it
    while (pin_job < job_count - 2 && cycle < 100000) begin
        @(posedge clk);
    end
    write_job(job_count - 2, 0, 14);
    while (pin_byte < 100 && cycle < 100000) begin
        @(posedge clk);
    end
    #3 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    write_job(job_count - 1, 0, 0);

    while (pin_job < job_count && cycle < 100000) begin
        @(posedge clk);
    end
    repeat (20) @(posedge clk);

    $display("sb: last write at cycle %0d, last job's first pin byte at cycle %0d", last_write_cycle,
             first_byte_cycle);
    if (pin_job != job_count || done_pulses != job_count - 1 || cut_jobs != 1) begin
        $display("ERROR: %0d jobs at the pins, %0d job_done pulses, %0d sent", pin_job, done_pulses, job_count);
        errors = errors + 1;
    end
    if (space_low_cycles == 0) begin
        $display("ERROR: the buffer never held two jobs");
        errors = errors + 1;
    end
    $display("sb: %0d jobs, %0d cycles, sb_space low for %0d cycles", pin_job, cycle, space_low_cycles);
    if (errors == 0) begin
        $display("SB TEST PASS");
    end else begin
        $display("SB TEST FAIL (%0d errors)", errors);
    end
    $finish;
end

endmodule
