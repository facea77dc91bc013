// =============================================================================
// tb_fft.sv  FFT unit testbench against model vectors
// =============================================================================

`timescale 1ns/1ps

module tb_fft;

parameter int FFT_MULTS = 4;

localparam int MAX_JOBS = 256;
localparam int BINS = 256;
localparam int JOB_LIMIT = 1948;
localparam int HOLD_CYCLES = 6000;
localparam longint WATCHDOG_CYCLES = 400000;

// driver flags, as written by the vector script
localparam int WAIT_IDLE = 'h01;
localparam int WRITE_GAPS = 'h02;
localparam int COMMIT_WITH_LAST = 'h04;
localparam int READ_GAPS = 'h08;
localparam int HOLD = 'h10;
localparam int OVERLAP = 'h20;
localparam int RANDOM_ORDER = 'h40;
localparam int RESET_DURING = 'h80;

// -----------------------------------------------------------------------------
// Device under test
// -----------------------------------------------------------------------------

logic        clk = 1'b0;
logic        rst_n = 1'b0;
logic        test_mode = 1'b0;

logic        in_we = 1'b0;
logic        in_buf = 1'b0;
logic [7:0]  in_addr = 8'd0;
logic [31:0] in_wdata = 32'd0;
logic [1:0]  in_free;
logic        in_commit = 1'b0;
logic        in_commit_buf = 1'b0;
logic [6:0]  in_commit_slot = 7'd0;
logic        in_commit_fresh = 1'b0;
logic        in_commit_locked = 1'b0;

logic        frame_ready;
logic [1:0]  frame_id;
logic [6:0]  frame_slot;
logic        frame_fresh;
logic        frame_locked;
logic        frame_take = 1'b0;
logic        frame_release = 1'b0;

logic        rd_req = 1'b0;
logic [1:0]  rd_frame = 2'd0;
logic [7:0]  rd_bin = 8'd0;
logic        rd_grant;
logic        rd_valid;
logic [47:0] rd_data;

always #5 clk = ~clk;

iboc_fft #(
    .FFT_MULTS (FFT_MULTS)
) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .in_we            (in_we),
    .in_buf           (in_buf),
    .in_addr          (in_addr),
    .in_wdata         (in_wdata),
    .in_free          (in_free),
    .in_commit        (in_commit),
    .in_commit_buf    (in_commit_buf),
    .in_commit_slot   (in_commit_slot),
    .in_commit_fresh  (in_commit_fresh),
    .in_commit_locked (in_commit_locked),
    .frame_ready      (frame_ready),
    .frame_id         (frame_id),
    .frame_slot       (frame_slot),
    .frame_fresh      (frame_fresh),
    .frame_locked     (frame_locked),
    .frame_take       (frame_take),
    .frame_release    (frame_release),
    .rd_req           (rd_req),
    .rd_frame         (rd_frame),
    .rd_bin           (rd_bin),
    .rd_grant         (rd_grant),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data)
);

// -----------------------------------------------------------------------------
// Vectors and bookkeeping
// -----------------------------------------------------------------------------

logic [15:0] job_words [0:MAX_JOBS];
logic [31:0] samples [0:MAX_JOBS * BINS - 1];
logic [47:0] expected_bins [0:MAX_JOBS * BINS - 1];
int          job_count;

longint      cycle = 0;
int          errors = 0;
int          bins_checked = 0;
int          jobs_released = 0;
bit          combiner_done = 1'b0;

longint      commit_cycle [0:MAX_JOBS - 1];
longint      last_start = 0;
longint      last_done = -10;
int          jobs_done = 0;
int          shortest_job = 1 << 30;
int          longest_job = 0;
int          longest_period = 0;
int          longest_latency = 0;

int          frame_stall_cycles = 0;
int          buffers_busy_cycles = 0;
int          grants_stage_0 = 0;
int          grants_stage_1_3 = 0;

int          frame_job [0:3];

typedef struct {
    longint      grant_cycle;
    int          job;
    int          bin;
    logic [47:0] expected;
} read_t;

read_t       reads [$];
int          grants_busy = 0;
int          grants_total = 0;
int          request_stalls = 0;
int          worst_162 = 0;

function automatic int flags_of(int job);
    return int'(job_words[job + 1][15:8]);
endfunction

function automatic logic [7:0] digitrev4(int m);
    logic [7:0] value;
    value = 8'(m);
    return {value[1:0], value[3:2], value[5:4], value[7:6]};
endfunction

task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
    end
endtask

always @(posedge clk) begin
    cycle <= cycle + 1;
end

// -----------------------------------------------------------------------------
// Carrier-recovery side: fill a free buffer and commit it
// -----------------------------------------------------------------------------

initial begin : carrier_recovery
    string directory;
    int    flags;
    bit    buffer;

    if (!$value$plusargs("vectors=%s", directory)) begin
        $fatal(1, "no +vectors=DIR given");
    end
    $readmemh({directory, "/jobs.hex"}, job_words);
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/bins.hex"}, expected_bins);
    job_count = int'(job_words[0]);
    if (job_count < 1 || job_count > MAX_JOBS) begin
        $fatal(1, "bad job count %0d", job_count);
    end
    $display("tb_fft: FFT_MULTS %0d, %0d jobs", FFT_MULTS, job_count);

    @(posedge rst_n);
    repeat (3) @(negedge clk);

    for (int job = 0; job < job_count; job++) begin
        flags = flags_of(job);

        if ((flags & WAIT_IDLE) != 0) begin
            while (jobs_released < job) begin
                @(negedge clk);
            end
        end

        #1;
        while (in_free == 2'b00) begin
            @(negedge clk);
            #1;
        end
        if (in_free == 2'b11) begin
            buffer = 1'($urandom_range(0, 1));
        end else begin
            buffer = in_free[1];
        end

        for (int m = 0; m < BINS; m++) begin
            in_we = 1'b1;
            in_buf = buffer;
            in_addr = digitrev4(m);
            in_wdata = samples[job * BINS + m];
            if (m == BINS - 1 && (flags & COMMIT_WITH_LAST) != 0) begin
                in_commit = 1'b1;
                in_commit_buf = buffer;
                in_commit_slot = job_words[job + 1][6:0];
                in_commit_fresh = job_words[job + 1][7];
                in_commit_locked = ^job_words[job + 1][7:0];
                commit_cycle[job] = cycle;
            end
            @(negedge clk);
            in_we = 1'b0;
            in_commit = 1'b0;
            in_addr = 8'hxx;
            in_wdata = 32'hxxxxxxxx;
            if ((flags & WRITE_GAPS) != 0) begin
                repeat ($urandom_range(0, 2)) @(negedge clk);
            end
        end

        if ((flags & COMMIT_WITH_LAST) == 0) begin
            in_commit = 1'b1;
            in_commit_buf = buffer;
            in_commit_slot = job_words[job + 1][6:0];
            in_commit_fresh = job_words[job + 1][7];
            in_commit_locked = ^job_words[job + 1][7:0];
            commit_cycle[job] = cycle;
            @(negedge clk);
            in_commit = 1'b0;
        end

        // the committed buffer must leave the free set at once
        #1;
        if (in_free[buffer]) begin
            fail($sformatf("buffer %0d still free after its commit", buffer));
        end
    end
end

// -----------------------------------------------------------------------------
// Combiner side: take, read every bin, release in order
// -----------------------------------------------------------------------------

task automatic read_pass(int frame, int job, int flags);
    int     order [BINS];
    int     swap;
    int     position;
    longint first;

    for (int i = 0; i < BINS; i++) begin
        order[i] = i;
    end
    if ((flags & RANDOM_ORDER) != 0) begin
        for (int i = BINS - 1; i > 0; i--) begin
            position = $urandom_range(0, i);
            swap = order[i];
            order[i] = order[position];
            order[position] = swap;
        end
    end

    first = cycle;
    for (int i = 0; i < BINS; i++) begin
        rd_req = 1'b1;
        rd_frame = 2'(frame);
        rd_bin = 8'(order[i]);
        #1;
        while (!rd_grant) begin
            request_stalls++;
            @(negedge clk);
            #1;
        end
        reads.push_back('{cycle, job, order[i], expected_bins[job * BINS + order[i]]});
        grants_total++;
        if (dut.state != 2'd0) begin
            grants_busy++;
        end
        if (dut.state == 2'd1 && dut.stage == 2'd0) begin
            grants_stage_0++;
        end
        if (dut.state == 2'd1 && dut.stage != 2'd0) begin
            grants_stage_1_3++;
        end
        if (i == 161 && (flags & READ_GAPS) == 0 && int'(cycle - first) + 1 > worst_162) begin
            worst_162 = int'(cycle - first) + 1;
        end
        @(negedge clk);
        rd_req = 1'b0;
        rd_bin = 8'hxx;
        if ((flags & READ_GAPS) != 0) begin
            repeat ($urandom_range(0, 3)) @(negedge clk);
        end
    end
    rd_req = 1'b0;
endtask

task automatic release_frame();
    frame_release = 1'b1;
    @(negedge clk);
    frame_release = 1'b0;
    jobs_released++;
endtask

initial begin : combiner
    int flags;
    int frame;
    bit held;

    held = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int job = 0; job < job_count; job++) begin
        flags = flags_of(job);

        // reset in the middle of stage 2; the job is lost
        if ((flags & RESET_DURING) != 0) begin
            @(negedge clk);
            while (!(dut.state == 2'd1 && dut.stage == 2'd2)) begin
                @(negedge clk);
            end
            rst_n = 1'b0;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            #1;
            if (in_free !== 2'b11 || frame_ready !== 1'b0 || rd_valid !== 1'b0) begin
                fail($sformatf("after reset: in_free %b frame_ready %b rd_valid %b", in_free, frame_ready,
                               rd_valid));
            end
            jobs_released++;
            continue;
        end

        @(negedge clk);
        #1;
        while (!frame_ready) begin
            @(negedge clk);
            #1;
        end
        if ((flags & WAIT_IDLE) != 0 && int'(cycle - commit_cycle[job]) > longest_latency) begin
            longest_latency = int'(cycle - commit_cycle[job]);
        end
        if (frame_slot != job_words[job + 1][6:0] || frame_fresh != job_words[job + 1][7]
            || frame_locked != ^job_words[job + 1][7:0]) begin
            fail($sformatf("job %0d: frame slot %0d fresh %0d locked %0d, expected %0d %0d %0d", job, frame_slot,
                           frame_fresh, frame_locked, job_words[job + 1][6:0], job_words[job + 1][7],
                           ^job_words[job + 1][7:0]));
        end
        frame = int'(frame_id);
        frame_job[frame] = job;
        frame_take = 1'b1;
        @(negedge clk);
        frame_take = 1'b0;

        read_pass(frame, job, flags);

        // held frames must survive the jobs that run meanwhile
        if ((flags & HOLD) != 0) begin
            repeat (HOLD_CYCLES) @(negedge clk);
            read_pass(frame, job, flags | RANDOM_ORDER);
        end

        if (held) begin
            release_frame();
            held = 1'b0;
        end
        if ((flags & OVERLAP) != 0 && job != job_count - 1) begin
            held = 1'b1;
        end else begin
            release_frame();
        end
    end
    if (held) begin
        release_frame();
    end
    repeat (10) @(negedge clk);
    combiner_done = 1'b1;
end

// -----------------------------------------------------------------------------
// Monitors
// -----------------------------------------------------------------------------

// read data three cycles after the grant
always @(negedge clk) begin
    read_t read;

    #2;
    if (rd_valid) begin
        if (reads.size() == 0) begin
            fail("rd_valid without a granted request");
        end else begin
            read = reads.pop_front();
            if (cycle != read.grant_cycle + 3) begin
                fail($sformatf("bin %0d of job %0d: rd_valid %0d cycles after the grant", read.bin, read.job,
                               cycle - read.grant_cycle));
            end
            if (rd_data !== read.expected) begin
                fail($sformatf("job %0d bin %0d: got %012x, expected %012x", read.job, read.bin, rd_data,
                               read.expected));
            end
            bins_checked++;
        end
    end
end

// Job time from the sequencer: the engine runs one job at a time, so the
// last start belongs to every done.
always @(negedge clk) begin
    int job_time;
    int period;

    if (rst_n && dut.job_start) begin
        period = int'(cycle - last_start);
        if (last_done == cycle - 1 && period > longest_period) begin
            longest_period = period;
        end
        last_start = cycle;
    end
    if (rst_n && dut.job_done) begin
        job_time = int'(cycle - last_start) + 1;
        shortest_job = (job_time < shortest_job) ? job_time : shortest_job;
        longest_job = (job_time > longest_job) ? job_time : longest_job;
        if (job_time >= JOB_LIMIT) begin
            fail($sformatf("job took %0d cycles", job_time));
        end
        last_done = cycle;
        jobs_done++;
    end
end

// scenario coverage
always @(negedge clk) begin
    if (rst_n && dut.state == 2'd0 && dut.u_frames.queue_valid_0 && !dut.u_frames.frame_free) begin
        frame_stall_cycles++;
    end
    if (rst_n && in_free == 2'b00) begin
        buffers_busy_cycles++;
    end
end

// the banks are never read and written by the FFT in one cycle
always @(posedge clk) begin
    if (rst_n && dut.write_valid && dut.bank_issue) begin
        fail("butterfly read and write in the same cycle");
    end
end

// -----------------------------------------------------------------------------
// Summary
// -----------------------------------------------------------------------------

initial begin : summary
    int resets;

    wait (combiner_done || cycle > WATCHDOG_CYCLES);
    if (!combiner_done) begin
        fail($sformatf("watchdog: %0d of %0d jobs finished", jobs_done, job_count));
    end

    resets = 0;
    for (int job = 0; job < job_count; job++) begin
        if ((flags_of(job) & RESET_DURING) != 0) begin
            resets++;
        end
    end
    if (jobs_done != job_count - resets) begin
        fail($sformatf("%0d jobs done, expected %0d", jobs_done, job_count - resets));
    end
    if (bins_checked < (job_count - resets) * BINS) begin
        fail($sformatf("only %0d bins checked", bins_checked));
    end
    if (frame_stall_cycles == 0 || buffers_busy_cycles == 0 || grants_stage_0 == 0 || grants_stage_1_3 == 0
        || longest_period == 0 || longest_latency == 0) begin
        fail("a scenario was not exercised");
    end
    if (reads.size() != 0) begin
        fail($sformatf("%0d reads without rd_valid", reads.size()));
    end
    if (worst_162 > 3 * 162) begin
        fail($sformatf("162 bins took %0d cycles", worst_162));
    end

    $display("tb_fft: FFT_MULTS %0d", FFT_MULTS);
    $display("  job cycles, start to last write   %0d to %0d", shortest_job, longest_job);
    $display("  back-to-back job period           %0d", longest_period);
    $display("  isolated commit to frame_ready    %0d (longest)", longest_latency);
    $display("  jobs done, bins checked           %0d, %0d", jobs_done, bins_checked);
    $display("  grants while the FFT ran          %0d of %0d (stage 0 %0d, stages 1-3 %0d)", grants_busy,
             grants_total, grants_stage_0, grants_stage_1_3);
    $display("  request cycles without grant      %0d", request_stalls);
    $display("  162 bins under contention         %0d cycles (longest)", worst_162);
    $display("  cycles waiting for a free frame   %0d", frame_stall_cycles);
    $display("  cycles with both buffers busy     %0d", buffers_busy_cycles);
    if (errors == 0) begin
        $display("FFT TEST PASS");
        $finish;
    end else begin
        $display("FFT TEST FAIL: %0d errors", errors);
        $fatal(1, "FFT unit test failed");
    end
end

endmodule
