// =============================================================================
// tb_demap.sv  Demapper unit test against the model
// =============================================================================

`timescale 1ns/1ps

module tb_demap;

localparam MAX_JOBS = 32;

reg         clk = 1'b0;
reg         rst_n = 1'b1;
reg         eqo_start = 1'b0;
reg  [6:0]  eqo_slot = 7'd0;
reg  [7:0]  eqo_count = 8'd0;
reg         eqo_valid = 1'b0;
reg  [6:0]  eqo_index = 7'd0;
reg  [15:0] eqo_re = 16'd0;
reg  [15:0] eqo_im = 16'd0;
reg  [7:0]  eqo_nw = 8'd0;
wire        sbw_start;
wire [6:0]  sbw_slot;
wire [7:0]  sbw_count;
wire        sbw_valid;
wire [7:0]  sbw_byte;
wire        sbw_end;

reg  [15:0] jobs [0:MAX_JOBS-1];
reg  [39:0] inputs [0:MAX_JOBS*111-1];
reg  [7:0]  expect_bytes [0:MAX_JOBS*461-1];

integer job_count;
integer errors = 0;
integer cycle = 0;
integer out_job = -1;
integer out_bytes = 0;
integer total_bytes = 0;
integer ends = 0;

function integer interval_of(input integer index);
    if (index <= 25) interval_of = 2;
    else if (index <= 50) interval_of = 4;
    else if (index <= 60) interval_of = 2;
    else interval_of = 6;
endfunction

iboc_demap dut (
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

always #5.5555 clk = ~clk;

always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n && dut.metric_valid && (dut.byte_valid[5:1] != 5'd0)) begin
        $display("ERROR cycle %0d: symbol loaded over unsent bytes", cycle);
        errors = errors + 1;
    end

    if (rst_n && sbw_start) begin
        if (out_job >= 0 && out_bytes != 461) begin
            $display("ERROR cycle %0d: sbw_start after %0d bytes of job %0d", cycle, out_bytes, out_job);
            errors = errors + 1;
        end
        if (sbw_valid) begin
            $display("ERROR cycle %0d: sbw_start with a byte", cycle);
            errors = errors + 1;
        end
        out_job = out_job + 1;
        out_bytes = 0;
        if ({1'b0, sbw_slot, sbw_count} != jobs[out_job]) begin
            $display("ERROR cycle %0d: job %0d start %h, expected %h", cycle, out_job, {1'b0, sbw_slot, sbw_count},
                     jobs[out_job]);
            errors = errors + 1;
        end
    end

    if (rst_n && sbw_valid) begin
        if (out_job < 0 || out_bytes >= 461) begin
            $display("ERROR cycle %0d: byte outside a job", cycle);
            errors = errors + 1;
        end else if (sbw_byte != expect_bytes[out_job * 461 + out_bytes]) begin
            $display("ERROR cycle %0d: job %0d byte %0d got %h expected %h", cycle, out_job, out_bytes, sbw_byte,
                     expect_bytes[out_job * 461 + out_bytes]);
            errors = errors + 1;
        end
        if (sbw_end != (out_bytes == 460)) begin
            $display("ERROR cycle %0d: sbw_end %0d at byte %0d", cycle, sbw_end, out_bytes);
            errors = errors + 1;
        end
        out_bytes = out_bytes + 1;
        total_bytes = total_bytes + 1;
    end

    if (rst_n && sbw_end) begin
        ends = ends + 1;
        if (!sbw_valid) begin
            $display("ERROR cycle %0d: sbw_end without a byte", cycle);
            errors = errors + 1;
        end
    end
end

// symbols in the combiner's pacing, shifted by the equalizer's latency
task automatic drive_job(input integer job, input integer tight);
    integer index;
    integer wait_cycles;
    @(posedge clk);
    eqo_start <= 1'b1;
    eqo_slot <= jobs[job][14:8];
    eqo_count <= jobs[job][7:0];
    @(posedge clk);
    eqo_start <= 1'b0;
    wait_cycles = tight ? 3 : 3 + ($urandom % 6);
    repeat (wait_cycles) @(posedge clk);
    for (index = 0; index < 111; index = index + 1) begin
        eqo_valid <= 1'b1;
        eqo_index <= index[6:0];
        eqo_re <= inputs[job * 111 + index][39:24];
        eqo_im <= inputs[job * 111 + index][23:8];
        eqo_nw <= inputs[job * 111 + index][7:0];
        @(posedge clk);
        eqo_valid <= 1'b0;
        wait_cycles = interval_of(index) - 1 + (tight ? 0 : ($urandom % 3));
        repeat (wait_cycles) @(posedge clk);
    end
    wait_cycles = tight ? 13 : 13 + ($urandom % 10);
    repeat (wait_cycles) @(posedge clk);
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
    $readmemh({path, "/inputs.hex"}, inputs);
    $readmemh({path, "/expect.hex"}, expect_bytes);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (job = 0; job < job_count; job = job + 1) begin
        drive_job(job, job % 2);
    end
    repeat (20) @(posedge clk);

    if (total_bytes != job_count * 461 || ends != job_count) begin
        $display("ERROR: %0d bytes and %0d ends for %0d jobs", total_bytes, ends, job_count);
        errors = errors + 1;
    end
    $display("demap: %0d jobs, %0d bytes, %0d cycles", job_count, total_bytes, cycle);
    if (errors == 0) begin
        $display("DEMAP TEST PASS");
    end else begin
        $display("DEMAP TEST FAIL (%0d errors)", errors);
    end
    $finish;
end

endmodule
