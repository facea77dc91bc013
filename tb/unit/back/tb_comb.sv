// =============================================================================
// tb_comb.sv  Combiner unit test against the model
// =============================================================================

`timescale 1ns/1ps

module tb_comb;

localparam MAX_JOBS = 16;

reg         clk = 1'b0;
reg         rst_n = 1'b1;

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
reg         sb_space;
wire        sym_start;
wire [6:0]  sym_slot;
wire        sym_fresh;
wire        sym_locked;
wire        sym_valid;
wire [6:0]  sym_index;
wire [15:0] sym_re;
wire [15:0] sym_im;

reg  [47:0] bin_memory [0:MAX_JOBS*256-1];
reg  [8:0]  jobs [0:MAX_JOBS-1];
reg  [31:0] expect_symbols [0:MAX_JOBS*111-1];

integer job_count;
integer errors = 0;
integer cycle = 0;
integer taken = 0;
integer released = 0;
integer started = 0;
integer symbols_seen = 0;
integer grants_in_job = 0;
integer returns_in_job = 0;
integer last_symbol_cycle = -1000;
integer start_cycle = 0;
integer busy_mode = 0;
integer done = 0;
reg         busy;
reg         sb_space_prev;
reg  [47:0] pipe_data [1:3];
reg  [3:1]  pipe_valid;
reg  [6:0]  expected_index;

function integer interval_of(input integer index);
    if (index <= 25) interval_of = 2;
    else if (index <= 50) interval_of = 4;
    else if (index <= 60) interval_of = 2;
    else interval_of = 6;
endfunction

iboc_comb dut (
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

always #5.5555 clk = ~clk;

// FFT read port: granted in the request cycle unless the banks are busy
assign rd_grant = rd_req & ~busy;

// frame queue
always @(*) begin
    frame_ready = (taken < job_count) && (taken < released + 4);
    frame_id = taken[1:0];
    frame_slot = jobs[taken % MAX_JOBS][6:0];
    frame_fresh = jobs[taken % MAX_JOBS][7];
    frame_locked = jobs[taken % MAX_JOBS][8];
end

always @(posedge clk) begin
    cycle <= cycle + 1;
    sb_space_prev <= sb_space;

    // bank use: none, random, or two cycles in three
    case (busy_mode)
        0: busy <= 1'b0;
        1: busy <= ($urandom % 2) == 0;
        default: busy <= (cycle % 3) != 0;
    endcase

    // soft-bit space comes and goes
    if (($urandom % 200) == 0) begin
        sb_space <= ~sb_space;
    end

    pipe_valid <= {pipe_valid[2:1], rd_grant};
    pipe_data[1] <= bin_memory[(taken - 1) * 256 + rd_bin];
    pipe_data[2] <= pipe_data[1];
    pipe_data[3] <= pipe_data[2];
    rd_valid <= pipe_valid[2];
    rd_data <= pipe_data[2];

    if (rst_n && rd_grant) begin
        grants_in_job <= grants_in_job + 1;
        if (rd_frame != (taken - 1) % 4) begin
            $display("ERROR cycle %0d: read of frame %0d during job %0d", cycle, rd_frame, taken - 1);
            errors = errors + 1;
        end
    end

    if (rd_valid) begin
        returns_in_job <= returns_in_job + 1;
    end

    if (rst_n && frame_take) begin
        if (!frame_ready) begin
            $display("ERROR cycle %0d: frame_take without frame_ready", cycle);
            errors = errors + 1;
        end
        if (!sb_space_prev) begin
            $display("ERROR cycle %0d: job started without sb_space", cycle);
            errors = errors + 1;
        end
        if (!sym_start) begin
            $display("ERROR cycle %0d: frame_take without sym_start", cycle);
            errors = errors + 1;
        end
        taken <= taken + 1;
        grants_in_job <= 0;
        returns_in_job <= 0;
        busy_mode <= (taken % 3);
    end

    if (rst_n && frame_release) begin
        if (returns_in_job != 162 || grants_in_job != 162) begin
            $display("ERROR cycle %0d: release after %0d grants, %0d returns", cycle, grants_in_job, returns_in_job);
            errors = errors + 1;
        end
        released <= released + 1;
    end

    if (rst_n && sym_start) begin
        if (cycle - last_symbol_cycle < 20) begin
            $display("ERROR cycle %0d: sym_start %0d cycles after the last symbol", cycle, cycle - last_symbol_cycle);
            errors = errors + 1;
        end
        if (sym_slot != jobs[started][6:0] || sym_fresh != jobs[started][7] || sym_locked != jobs[started][8]) begin
            $display("ERROR cycle %0d: job %0d descriptor %0d/%0d/%0d", cycle, started, sym_slot, sym_fresh, sym_locked);
            errors = errors + 1;
        end
        started <= started + 1;
        start_cycle <= cycle;
        expected_index <= 7'd0;
    end

    if (rst_n && sym_valid) begin
        if (sym_index != expected_index) begin
            $display("ERROR cycle %0d: symbol index %0d, expected %0d", cycle, sym_index, expected_index);
            errors = errors + 1;
        end
        if ({sym_re, sym_im} != expect_symbols[(started - 1) * 111 + sym_index]) begin
            $display("ERROR cycle %0d: job %0d symbol %0d got %h expected %h", cycle, started - 1, sym_index,
                     {sym_re, sym_im}, expect_symbols[(started - 1) * 111 + sym_index]);
            errors = errors + 1;
        end
        if (sym_index == 0 && cycle - start_cycle < 8) begin
            $display("ERROR cycle %0d: first symbol %0d cycles after sym_start", cycle, cycle - start_cycle);
            errors = errors + 1;
        end
        if (sym_index != 0 && cycle - last_symbol_cycle < interval_of(sym_index - 1)) begin
            $display("ERROR cycle %0d: symbol %0d only %0d cycles after the previous", cycle, sym_index,
                     cycle - last_symbol_cycle);
            errors = errors + 1;
        end
        expected_index <= expected_index + 7'd1;
        last_symbol_cycle <= cycle;
        symbols_seen <= symbols_seen + 1;
    end
end

initial begin
    string path;
    integer handle;
    integer status;

    // reset asserted before the first clock edge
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
    $readmemh({path, "/expect.hex"}, expect_symbols);

    sb_space = 1'b1;
    sb_space_prev = 1'b1;
    busy = 1'b0;
    pipe_valid = 3'd0;
    rd_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    while (symbols_seen < job_count * 111 && cycle < 200000) begin
        @(posedge clk);
    end
    repeat (40) @(posedge clk);

    if (symbols_seen != job_count * 111) begin
        $display("ERROR: %0d symbols of %0d", symbols_seen, job_count * 111);
        errors = errors + 1;
    end
    if (released != job_count) begin
        $display("ERROR: %0d releases for %0d jobs", released, job_count);
        errors = errors + 1;
    end
    $display("comb: %0d jobs, %0d symbols, %0d cycles", job_count, symbols_seen, cycle);
    if (errors == 0) begin
        $display("COMB TEST PASS");
    end else begin
        $display("COMB TEST FAIL (%0d errors)", errors);
    end
    $finish;
end

endmodule
