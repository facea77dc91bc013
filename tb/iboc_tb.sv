// ============================================================================
// iboc_tb.sv : self-checking chip testbench from vector cases
// ============================================================================

`timescale 1ns/1ps

module iboc_tb;

  // vector store sizes
  localparam int STIM_WORDS   = 1 << 20;
  localparam int JOB_WORDS    = 1 << 20;
  localparam int REPORT_WORDS = 1 << 14;
  localparam int MAX_JOBS     = 1 << 12;

  // stimulus kinds
  localparam logic [3:0] KIND_CYCLE = 4'd0;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_RESET = 4'd2;
  localparam logic [3:0] KIND_DRAIN = 4'd3;
  localparam logic [3:0] KIND_READ  = 4'd4;
  localparam logic [3:0] KIND_JOBS  = 4'd5;
  localparam logic [3:0] KIND_IDLE  = 4'd6;
  localparam logic [3:0] KIND_MASK  = 4'd7;
  localparam logic [3:0] KIND_END   = 4'd15;

  // job format
  localparam int JOB_BYTES = 463;

  // pin timing
  localparam real FE_PERIOD      = 40.0;
  localparam real FE_INPUT_DELAY = 4.0;
  localparam real SPI_HALF       = 50.0;
  localparam real SPI_MOSI_DELAY = 5.0;
  localparam real SPI_GAP        = 550.0;
  localparam real SPI_MIN_GAP    = 200.0;
  localparam real TEST_HALF      = 6.25;
  localparam real RESET_LENGTH   = 307.3;

  // The first fe_clk edge falls 5 sqrt(2) ns after the clock starts, so it
  // never shares an edge with clk_core.
  localparam real FE_PHASE = 7.0710678;

  // Outputs are compared as they stood 1 ps before the sampling edge, as a
  // board register would see them, so zero-delay launches cannot race.
  localparam real SAMPLE_HOLD = 0.001;

  // waits, in clk_core cycles and ns
  localparam int  LATENCY_LIMIT = 4000;
  localparam int  QUIET_CYCLES  = 4500;
  localparam int  GAP_CYCLES    = 1000;
  localparam int  DRAIN_CYCLES  = 20000;
  localparam real JOB_WAIT_NS   = 2.0e6;

  // scan windows
  localparam int SCAN_WINDOWS = 1024;
  localparam int SCAN_MARGIN  = 64;

  // The shift fill loads every chain in its first half and shifts random
  // data through full chains in its second.
  localparam int FILL_WINDOWS = 2048;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        clk_core  = 1'b0;
  logic        fe_clk    = 1'b0;
  logic [15:0] fe_data   = 16'h0000;
  logic        fe_valid  = 1'b0;
  logic        fe_sob    = 1'b0;
  logic        spi_sck   = 1'b0;
  logic        spi_csn   = 1'b0;
  logic        spi_mosi  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_clk  = 1'b0;

  wire  [3:0]  ofs_data;
  wire         ofs_valid;
  wire         sb_clk;
  wire  [7:0]  sb_data;
  wire         sb_valid;
  wire         sb_last;
  wire         spi_miso;
  wire         spi_irq;

  iboc_chip dut (
    .clk_core  (clk_core),
    .fe_clk    (fe_clk),
    .fe_data   (fe_data),
    .fe_valid  (fe_valid),
    .fe_sob    (fe_sob),
    .ofs_data  (ofs_data),
    .ofs_valid (ofs_valid),
    .sb_clk    (sb_clk),
    .sb_data   (sb_data),
    .sb_valid  (sb_valid),
    .sb_last   (sb_last),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .spi_irq   (spi_irq),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .test_clk  (test_clk)
  );

  // sampled outputs
  wire [7:0] sb_data_seen;
  wire       sb_valid_seen;
  wire       sb_last_seen;
  wire [3:0] ofs_data_seen;
  wire       ofs_valid_seen;
  wire       rst_n_seen;

  assign #(SAMPLE_HOLD) sb_data_seen   = sb_data;
  assign #(SAMPLE_HOLD) sb_valid_seen  = sb_valid;
  assign #(SAMPLE_HOLD) sb_last_seen   = sb_last;
  assign #(SAMPLE_HOLD) ofs_data_seen  = ofs_data;
  assign #(SAMPLE_HOLD) ofs_valid_seen = ofs_valid;
  assign #(SAMPLE_HOLD) rst_n_seen     = rst_n;

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================

  string case_name   = "";
  bit    vector_case = 1'b0;
  string test_name   = "";
  string cases_dir   = "tests/cases";
  real   core_period = 11.111;
  real   core_high   = 5.556;
  real   core_low    = 5.555;
  bit    failed      = 1'b0;
  int    error_limit = 1;
  int    errors      = 0;
  string first_error = "";

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // +errors=N lets a run go on past N - 1 data mismatches, for debugging
  task automatic mismatch(input string reason);
    errors++;
    if (errors == 1)
      first_error = reason;
    if (errors >= error_limit)
      fail(reason);
    else if (errors <= 20)
      $display("mismatch: %s", reason);
  endtask

  function automatic string kind_name(input bit optional);
    if (optional)
      return "optional";
    return "mandatory";
  endfunction

  function automatic real cycles_of(input real nanoseconds);
    return nanoseconds / core_period;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit core_running = 1'b0;
  bit fe_running   = 1'b0;
  bit test_running = 1'b0;

  // A stretch lengthens the next low phase once, so the period only grows.
  // The phase sweeps use it to move clk_core against fe_clk.
  real core_stretch = 0.0;

  initial begin : core_clock
    forever begin
      wait (core_running);
      while (core_running) begin
        #(core_low);
        if (core_stretch > 0.0) begin
          #(core_stretch);
          core_stretch = 0.0;
        end
        clk_core = 1'b1;
        #(core_high);
        clk_core = 1'b0;
      end
    end
  end

  initial begin : fe_clock
    forever begin
      wait (fe_running);
      #(FE_PHASE);
      while (fe_running) begin
        fe_clk = 1'b1;
        #(FE_PERIOD / 2.0);
        fe_clk = 1'b0;
        #(FE_PERIOD / 2.0);
      end
    end
  end

  // Rising edges are counted before test_clk moves, so that a monitor woken
  // by the edge already sees the new count.
  int test_rises = 0;

  initial begin : test_clock
    forever begin
      wait (test_running);
      while (test_running) begin
        #(TEST_HALF);
        test_rises++;
        test_clk = 1'b1;
        #(TEST_HALF);
        test_clk = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [39:0] stim    [0:STIM_WORDS-1];
  logic [11:0] jobs    [0:JOB_WORDS-1];
  logic [27:0] reports [0:REPORT_WORDS-1];

  // job entries
  int entry_count          = 0;
  int entry_start          [0:MAX_JOBS-1];
  bit entry_optional       [0:MAX_JOBS-1];
  int last_mandatory_entry = -1;

  // report entries
  int report_count          = 0;
  int last_mandatory_report = -1;

  // stimulus totals
  int  stim_marks      = 0;
  bit  stim_optional   [0:MAX_JOBS-1];
  int  stim_spi        = 0;
  int  stim_job_waits  = 0;
  real stim_fe_cycles  = 0.0;
  real stim_reset_ns   = 0.0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    folder = {cases_dir, "/", case_name};
    if (!file_exists({folder, "/stim.hex"}) || !file_exists({folder, "/jobs.hex"})
        || !file_exists({folder, "/reports.hex"}))
    begin
      fail($sformatf("case %s: stim.hex, jobs.hex or reports.hex missing in %s", case_name, folder));
      return;
    end

    // Fill with an invalid kind first, so a file without its end marker is
    // caught instead of running into whatever the array held.
    for (int i = 0; i < STIM_WORDS; i++)
      stim[i] = 40'he000000000;
    for (int i = 0; i < JOB_WORDS; i++)
      jobs[i] = 12'he00;
    for (int i = 0; i < REPORT_WORDS; i++)
      reports[i] = 28'he000000;

    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/jobs.hex"}, jobs);
    $readmemh({folder, "/reports.hex"}, reports);

    scan_stimulus();
    if (!failed)
      scan_jobs();
    if (!failed)
      scan_reports();
    if (failed)
      return;
    if (entry_count != stim_marks)
      fail($sformatf("case %s: %0d marked blocks in stim.hex but %0d jobs in jobs.hex",
                     case_name, stim_marks, entry_count));
    $display("case %s: %0d jobs (%0d mandatory), %0d reports, %0d SPI frames, %0.0f fe_clk cycles",
             case_name, entry_count, mandatory_jobs(), report_count, stim_spi, stim_fe_cycles);
  endtask

  function automatic int mandatory_jobs();
    int total = 0;
    for (int k = 0; k < entry_count; k++)
      if (!entry_optional[k]) total++;
    return total;
  endfunction

  task automatic scan_stimulus();
    int  position = 0;
    int  mark     = 0;
    bit  ended    = 1'b0;
    logic [39:0] word;
    bit optional_mark [0:MAX_JOBS-1];
    while (!ended && !failed) begin
      if (position >= STIM_WORDS) begin
        fail("stim.hex: no end word");
        return;
      end
      word = stim[position];
      if (word == 40'he000000000) begin
        fail($sformatf("stim.hex: no end word after %0d words", position));
        return;
      end
      case (word[39:36])
        KIND_CYCLE: begin
          stim_fe_cycles += 1.0;
          if (word[18] && word[19])
            fail($sformatf("stim.hex word %0d: both job marks set", position));
          if (word[18] || word[19]) begin
            if (mark >= MAX_JOBS) begin
              fail("stim.hex: too many marked blocks");
              return;
            end
            optional_mark[mark] = word[19];
            mark++;
          end
        end
        KIND_IDLE: begin
          if (word[15:0] == 16'd0)
            fail($sformatf("stim.hex word %0d: idle of 0 cycles", position));
          stim_fe_cycles += real'(word[15:0]);
        end
        KIND_WRITE: stim_spi++;
        KIND_READ: begin
          if (word[35:23] != 13'd0) begin
            fail($sformatf("stim.hex word %0d: read %010h sets bits 35:23, where a mask would overlap the address, so masks go in kind-7 words",
                           position, word));
            return;
          end
          stim_spi++;
        end
        KIND_MASK: ;
        KIND_RESET: begin
          if (word[15:0] == 16'd0)
            fail($sformatf("stim.hex word %0d: reset of 0 ns", position));
          stim_reset_ns += real'(word[15:0]);
        end
        KIND_DRAIN: ;
        KIND_JOBS: stim_job_waits++;
        KIND_END: ended = 1'b1;
        default: fail($sformatf("stim.hex word %0d: unknown kind %0d", position, word[39:36]));
      endcase
      position++;
    end
    stim_marks = mark;
    for (int k = 0; k < mark; k++)
      stim_optional[k] = optional_mark[k];
  endtask

  task automatic scan_jobs();
    int   position = 0;
    int   bytes    = 0;
    bit   ended    = 1'b0;
    logic [11:0] word;
    while (!ended && !failed) begin
      if (position >= JOB_WORDS) begin
        fail("jobs.hex: no end word");
        return;
      end
      word = jobs[position];
      if (word == 12'he00) begin
        fail($sformatf("jobs.hex: no end word after %0d words", position));
        return;
      end
      if (word == 12'hf00 || word[11:8] == 4'h1 || word[11:8] == 4'h2) begin
        if (entry_count > 0 && bytes != JOB_BYTES)
          fail($sformatf("jobs.hex: job %0d has %0d bytes, not %0d", entry_count - 1, bytes, JOB_BYTES));
        if (word == 12'hf00) begin
          ended = 1'b1;
        end else begin
          if (entry_count >= MAX_JOBS) begin
            fail("jobs.hex: too many jobs");
            return;
          end
          entry_start[entry_count]    = position;
          entry_optional[entry_count] = (word[11:8] == 4'h2);
          if (word[11:8] == 4'h1)
            last_mandatory_entry = entry_count;
          entry_count++;
          bytes = 0;
        end
      end else if (word[11:8] == 4'h0) begin
        if (entry_count == 0)
          fail("jobs.hex: byte before the first job start");
        bytes++;
      end else begin
        fail($sformatf("jobs.hex word %0d: %03h is not a job start, byte or end", position, word));
      end
      position++;
    end
    for (int k = 0; k < entry_count && k < stim_marks; k++)
      if (entry_optional[k] != stim_optional[k])
        fail($sformatf("job %0d is %s in jobs.hex but its block is marked %s in stim.hex", k,
                       kind_name(entry_optional[k]), kind_name(stim_optional[k])));
  endtask

  task automatic scan_reports();
    bit ended = 1'b0;
    while (!ended && !failed) begin
      if (report_count >= REPORT_WORDS) begin
        fail("reports.hex: no end word");
        return;
      end
      if (reports[report_count] == 28'he000000) begin
        fail($sformatf("reports.hex: no end word after %0d words", report_count));
        return;
      end
      case (reports[report_count][27:24])
        4'd0: begin
          last_mandatory_report = report_count;
          report_count++;
        end
        4'd1: report_count++;
        4'd15: ended = 1'b1;
        default: fail($sformatf("reports.hex word %0d: unknown kind %0d", report_count,
                                reports[report_count][27:24]));
      endcase
    end
  endtask

  // ==========================================================================
  // Marked blocks
  // ==========================================================================

  int  mark_count     = 0;
  real mark_time      [0:MAX_JOBS-1];
  real last_mark_time = 0.0;

  // ==========================================================================
  // Soft-bit output check
  // ==========================================================================

  bit  monitors_on      = 1'b0;
  bit  job_open         = 1'b0;
  int  job_entry        = 0;
  int  job_byte         = 0;
  int  next_entry       = 0;
  int  jobs_done        = 0;
  int  jobs_skipped     = 0;
  int  jobs_cut         = 0;
  int  worst_latency    = -1;
  int  latency_jobs     = 0;
  real first_last_time  = 0.0;
  real final_last_time  = 0.0;
  int  last_times       = 0;
  real last_output_time = 0.0;
  real sb_previous_edge = -1.0;
  real last_reset_edge  = 0.0;
  string clock_fault    = "";

  always @(posedge sb_clk)
    if (monitors_on && !failed)
      sample_soft_bits();

  // The soft-bit pins may move only in the time step of a rising sb_clk
  // edge; the constraints' two-cycle setup on these ports rests on that.
  real sb_rise_time = -1.0;

  always @(posedge sb_clk)
    sb_rise_time = $realtime;

  always @(sb_data or sb_valid or sb_last)
    if (monitors_on && !failed && !test_mode && rst_n)
      check_soft_bit_phase();

  // A core soft reset clears the pins at the next rising sb_clk edge, so
  // its changes are held to that edge too. Only rst_n clears them at once,
  // and the check is off while it is low.
  task automatic check_soft_bit_phase();
    real changed = $realtime;
    #(SAMPLE_HOLD);
    if (rst_n && sb_rise_time != changed)
      note_phase_fault($sformatf("sb_data %02h sb_valid %b sb_last %b changed at %0.3f ns, not with a rising sb_clk edge (last one at %0.3f ns, sb_clk now %b)",
                                 sb_data, sb_valid, sb_last, changed, sb_rise_time, sb_clk));
  endtask

  // Pin moves off their launching edge are judged at the end, like the
  // forward clock, so that the register and count checks behind them still
  // run.
  string phase_fault = "";

  task automatic note_phase_fault(input string reason);
    if (phase_fault == "") begin
      phase_fault = reason;
      $display("%0.3f ns: %s", $realtime, reason);
    end
  endtask

  task automatic sample_soft_bits();
    real  now = $realtime;
    logic [11:0] expected;
    bit   last_expected;

    // The forwarded clock is judged at the end, so that one fault in it
    // does not hide the data checks behind it.
    if (sb_previous_edge > last_reset_edge && rst_n && clock_fault == "") begin
      if (now - sb_previous_edge > 2.0 * core_period + 0.003
          || now - sb_previous_edge < 2.0 * core_period - 0.003) begin
        clock_fault = $sformatf("sb_clk rising edges %0.3f ns apart at %0.3f ns, not two clk_core periods (%0.3f ns)",
                                now - sb_previous_edge, now, 2.0 * core_period);
        $display("%0.3f ns: %s", now, clock_fault);
      end
    end
    sb_previous_edge = now;

    if (framing_only) begin
      frame_soft_bits(now);
      return;
    end

    if (!sb_valid_seen) begin
      if (job_open) begin
        if (entry_optional[job_entry]) begin
          $display("%0.3f ns: optional job %0d cut off after %0d bytes", now, job_entry, job_byte);
          jobs_cut++;
          job_open = 1'b0;
          next_entry = job_entry + 1;
        end else begin
          fail($sformatf("job %0d (slot %02h): sb_valid low after %0d of %0d bytes at %0.3f ns",
                         job_entry, jobs[entry_start[job_entry] + 1][7:0], job_byte, JOB_BYTES, now));
        end
      end
      return;
    end

    last_output_time = now;
    if (!job_open)
      open_job(sb_data_seen, now);
    if (failed)
      return;

    expected = jobs[entry_start[job_entry] + 1 + job_byte];
    last_expected = (job_byte == JOB_BYTES - 1);
    if (sb_data_seen !== expected[7:0] || sb_last_seen !== last_expected)
      mismatch($sformatf("job %0d (%s, slot %02h) byte %0d at %0.3f ns: sb_data %02h sb_last %0b, expected %02h sb_last %0b",
                     job_entry, kind_name(entry_optional[job_entry]),
                     jobs[entry_start[job_entry] + 1][7:0], job_byte, now,
                     sb_data_seen, sb_last_seen, expected[7:0], last_expected));
    job_byte++;
    if (last_expected)
      close_job(now);
  endtask

  // An optional job is taken when its first byte matches and is skipped
  // otherwise, as the vector format defines.
  task automatic open_job(input logic [7:0] first, input real now);
    while (1) begin
      if (next_entry >= entry_count) begin
        fail($sformatf("unexpected job with first byte %02h at %0.3f ns, after all %0d expected jobs",
                       first, now, entry_count));
        return;
      end
      if (!entry_optional[next_entry] || jobs[entry_start[next_entry] + 1][7:0] == first)
        break;
      jobs_skipped++;
      next_entry++;
    end
    if (next_entry >= mark_count)
      fail($sformatf("unexpected job with first byte %02h at %0.3f ns: only %0d marked blocks sent so far",
                     first, now, mark_count));
    job_entry = next_entry;
    job_byte  = 0;
    job_open  = 1'b1;
  endtask

  task automatic close_job(input real now);
    int latency;
    job_open   = 1'b0;
    next_entry = job_entry + 1;
    jobs_done++;
    if (!entry_optional[job_entry]) begin
      latency = int'($ceil(cycles_of(now - mark_time[job_entry]) - 1.0e-6));
      if (latency > worst_latency)
        worst_latency = latency;
      latency_jobs++;
      if (last_times == 0)
        first_last_time = now;
      final_last_time = now;
      last_times++;
    end
  endtask

  // ==========================================================================
  // Offset report check
  // ==========================================================================

  int          report_next    = 0;
  int          report_nibbles = 0;
  logic [23:0] report_value   = 24'h000000;
  int          reports_done   = 0;
  int          reports_cut    = 0;

  always @(posedge fe_clk)
    if (monitors_on && !failed)
      sample_reports();

  // ofs_data and ofs_valid are launched by fe_clk, so they may move only in
  // the time step of a rising fe_clk edge, a soft reset included.
  real fe_rise_time = -1.0;

  always @(posedge fe_clk)
    fe_rise_time = $realtime;

  always @(ofs_data or ofs_valid)
    if (monitors_on && !failed && !test_mode && rst_n)
      check_offset_phase();

  task automatic check_offset_phase();
    real changed = $realtime;
    #(SAMPLE_HOLD);
    if (rst_n && fe_rise_time != changed)
      note_phase_fault($sformatf("ofs_data %h ofs_valid %b changed at %0.3f ns, %0.3f ns after the last rising fe_clk edge",
                                 ofs_data, ofs_valid, changed, changed - fe_rise_time));
  endtask

  // rst_n asserts asynchronously in every domain, so the qualifiers and
  // spi_irq fall in the time step of its falling edge.
  always @(negedge rst_n)
    if (monitors_on && !failed)
      check_reset_outputs();

  task automatic check_reset_outputs();
    #(SAMPLE_HOLD);
    if (!rst_n && (ofs_valid !== 1'b0 || sb_valid !== 1'b0 || sb_last !== 1'b0 || spi_irq !== 1'b0))
      fail($sformatf("ofs_valid %b, sb_valid %b, sb_last %b, spi_irq %b at %0.3f ns, %0.3f ns after rst_n fell",
                     ofs_valid, sb_valid, sb_last, spi_irq, $realtime, SAMPLE_HOLD));
  endtask

  task automatic sample_reports();
    real now = $realtime;

    // No output moves while the chip is in reset.
    if (!rst_n_seen && (ofs_valid_seen || sb_valid_seen))
      fail($sformatf("ofs_valid %0b, sb_valid %0b at %0.3f ns while rst_n is low",
                     ofs_valid_seen, sb_valid_seen, now));

    if (framing_only) begin
      frame_reports(now);
      return;
    end

    if (ofs_valid_seen) begin
      last_output_time = now;
      report_value = {report_value[19:0], ofs_data_seen};
      report_nibbles++;
      if (report_nibbles == 6) begin
        take_report(report_value, now);
        report_nibbles = 0;
      end
    end else if (report_nibbles != 0) begin
      take_cut_report(report_value, report_nibbles, now);
      report_nibbles = 0;
    end
  endtask

  task automatic take_report(input logic [23:0] value, input real now);
    while (report_next < report_count && reports[report_next][27:24] == 4'd1
           && reports[report_next][23:0] != value)
      report_next++;
    if (report_next >= report_count) begin
      fail($sformatf("unexpected report slot %02h value %04h at %0.3f ns", value[23:16], value[15:0], now));
    end else if (reports[report_next][23:0] != value) begin
      report_next++;
      mismatch($sformatf("report %0d at %0.3f ns: slot %02h value %04h, expected slot %02h value %04h",
                     report_next - 1, now, value[23:16], value[15:0],
                     reports[report_next - 1][23:16], reports[report_next - 1][15:0]));
    end else begin
      report_next++;
      reports_done++;
    end
  endtask

  // A report cut off by a reset must be an optional one whose first
  // nibbles it matches.
  task automatic take_cut_report(input logic [23:0] value, input int nibbles, input real now);
    int shift = 4 * (6 - nibbles);
    while (report_next < report_count && reports[report_next][27:24] == 4'd1
           && (reports[report_next][23:0] >> shift) != (value & ((24'h1 << (4 * nibbles)) - 1)))
      report_next++;
    if (report_next >= report_count || reports[report_next][27:24] != 4'd1)
      fail($sformatf("report cut off after %0d nibbles at %0.3f ns and no optional report matches", nibbles, now));
    else begin
      $display("%0.3f ns: optional report %0d cut off after %0d nibbles", now, report_next, nibbles);
      report_next++;
      reports_cut++;
    end
  endtask

  // ==========================================================================
  // Framing board for cases without vectors
  // ==========================================================================

  // The board checks the framing of jobs and reports, but not their data.
  // A cut job or report is an error unless the case allows cuts.
  bit          framing_only    = 1'b0;
  bit          cuts_allowed    = 1'b0;
  logic [6:0]  framing_slot    = 7'd0;
  int          jobs_started    = 0;
  int          jobs_whole      = 0;
  int          job_cut_bytes   = 0;
  real         first_byte_time = 0.0;
  logic [7:0]  symbol_counts   [$];
  real         job_times       [$];
  logic [23:0] report_log      [$];
  real         report_times    [$];
  int          report_cut_nibbles = 0;

  // the rising fe_clk edge that launched the latest report's first nibble
  real         report_start_time = 0.0;
  int          reports_started   = 0;

  task automatic frame_soft_bits(input real now);
    if (!sb_valid_seen) begin
      if (job_open) begin
        job_open = 1'b0;
        jobs_cut++;
        job_cut_bytes = job_byte;
        if (!cuts_allowed)
          fail($sformatf("job of slot %02h: sb_valid low after %0d of %0d bytes at %0.3f ns",
                         framing_slot, job_byte, JOB_BYTES, now));
      end
      return;
    end

    last_output_time = now;
    if ($isunknown({sb_data_seen, sb_last_seen})) begin
      fail($sformatf("sb_data %b sb_last %b unknown with sb_valid high at %0.3f ns", sb_data_seen, sb_last_seen, now));
      return;
    end
    if (!job_open) begin
      job_open = 1'b1;
      job_byte = 0;
      jobs_started++;
      first_byte_time = now;
      job_times.push_back(now);
      if (sb_data_seen !== {1'b0, framing_slot})
        fail($sformatf("job at %0.3f ns starts with %02h, expected slot %02h", now, sb_data_seen, framing_slot));
    end
    if (job_byte == 1)
      symbol_counts.push_back(sb_data_seen);
    job_byte++;
    if (sb_last_seen !== (job_byte == JOB_BYTES))
      fail($sformatf("job of slot %02h byte %0d at %0.3f ns: sb_last %b", framing_slot, job_byte - 1, now,
                     sb_last_seen));
    if (job_byte == JOB_BYTES) begin
      job_open = 1'b0;
      jobs_whole++;
      jobs_done++;
    end
  endtask

  task automatic frame_reports(input real now);
    if (ofs_valid_seen) begin
      last_output_time = now;
      if (report_nibbles == 0) begin
        report_start_time = now - FE_PERIOD;
        reports_started++;
      end
      report_value = {report_value[19:0], ofs_data_seen};
      report_nibbles++;
      if (report_nibbles == 6) begin
        report_log.push_back(report_value);
        report_times.push_back(now);
        reports_done++;
        report_nibbles = 0;
      end
    end else if (report_nibbles != 0) begin
      reports_cut++;
      report_cut_nibbles = report_nibbles;
      if (!cuts_allowed)
        fail($sformatf("report cut off after %0d nibbles at %0.3f ns", report_nibbles, now));
      report_nibbles = 0;
    end
  endtask

  // ==========================================================================
  // SPI master
  // ==========================================================================

  logic [39:0] spi_queue [$];
  logic [15:0] spi_mask  [$];
  int          spi_line  [$];
  int          spi_pushed = 0;
  int          spi_done   = 0;
  int          spi_reads  = 0;

  // spi_csn high time between frames
  real spi_gap = SPI_GAP;

  function automatic bit spi_busy();
    return spi_pushed != spi_done;
  endfunction

  // After rst_n the port serves frames from the 5th clk_core edge, and only
  // if spi_csn was high at edges 3 and 4, so the host keeps spi_csn high
  // until the 5th edge has passed.
  localparam int SPI_READY_EDGE = 5;

  int core_edges_after_reset = 0;

  always @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      core_edges_after_reset = 0;
    else if (core_edges_after_reset < SPI_READY_EDGE)
      core_edges_after_reset++;

  task automatic wait_spi_ready();
    wait (rst_n === 1'b1 && core_edges_after_reset >= SPI_READY_EDGE);
  endtask

  initial begin : spi_master
    logic [39:0] operation;
    logic [15:0] mask;
    int          line;
    logic [31:0] frame;
    logic [31:0] received;
    forever begin
      wait (spi_pushed != spi_done);
      operation = spi_queue.pop_front();
      mask      = spi_mask.pop_front();
      line      = spi_line.pop_front();
      frame     = {operation[39:36] == KIND_READ, operation[22:16], 8'h00, operation[15:0]};
      wait_spi_ready();
      spi_frame(frame, 32, received);
      if (received[31:16] != 16'h0000)
        fail($sformatf("stim.hex word %0d: spi_miso %04h outside the data field, expected 0",
                       line, received[31:16]));
      if (operation[39:36] == KIND_READ) begin
        spi_reads++;
        if ((received[15:0] & mask) != (operation[15:0] & mask))
          fail($sformatf("stim.hex word %0d: read of %02h at %0.3f ns gives %04h, expected %04h under mask %04h",
                         line, operation[22:16], $realtime, received[15:0], operation[15:0], mask));
      end
      spi_done++;
    end
  end

  // Mode 0: the master changes spi_mosi after the falling edge and samples
  // spi_miso just before the rising edge. Edges past the 32nd send ones.
  task automatic spi_frame(input logic [31:0] frame, input int edges, output logic [31:0] received);
    received = 32'h0;
    spi_csn  = 1'b0;
    spi_mosi = frame[31];
    #(SPI_HALF);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      if (edge_index < 32)
        received[31 - edge_index] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
      #(SPI_MOSI_DELAY);
      if (edge_index < 31)
        spi_mosi = frame[30 - edge_index];
      else
        spi_mosi = (edge_index < edges - 1);
      #(SPI_HALF - SPI_MOSI_DELAY);
    end
    spi_mosi = 1'b0;
    spi_csn  = 1'b1;
    #(spi_gap);
  endtask

  // register addresses
  localparam logic [6:0] ADDRESS_STATUS   = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_MASK = 7'h03;

  task automatic expect_register(input logic [6:0] address, input logic [15:0] mask,
                                 input logic [15:0] expected, input string step);
    logic [31:0] received;
    spi_frame({1'b1, address, 8'h00, 16'h0000}, 32, received);
    if (received[31:16] != 16'h0000)
      fail($sformatf("registers, %s: spi_miso %04h outside the data field", step, received[31:16]));
    else if ((received[15:0] & mask) != (expected & mask))
      fail($sformatf("registers, %s: read of %02h gives %04h, expected %04h under mask %04h",
                     step, address, received[15:0], expected, mask));
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data, input int edges);
    logic [31:0] received;
    spi_frame({1'b0, address, 8'h00, data}, edges, received);
  endtask

  task automatic expect_irq(input logic expected, input string step);
    if (spi_irq !== expected)
      fail($sformatf("registers, %s: spi_irq %0b, expected %0b", step, spi_irq, expected));
  endtask

  // After the fill every register must read its reset value, with no
  // event from words left in the sample FIFO.
  localparam logic [6:0] ADDRESS_ID      = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;

  task automatic check_reset_registers();
    $display("registers: reset values after the fill");
    expect_register(ADDRESS_ID, 16'hffff, 16'h1b0c, "ID after the fill");
    expect_register(ADDRESS_CONTROL, 16'hffff, 16'h0001, "CONTROL after the fill");
    expect_register(ADDRESS_STATUS, 16'hffff, 16'h0000, "STATUS after the fill");
    expect_register(ADDRESS_IRQ_MASK, 16'hffff, 16'h0000, "IRQ_MASK after the fill");
    expect_irq(1'b0, "after the fill");
  endtask

  // With no case, one rejected header is followed from the fe pins to
  // STATUS and spi_irq.
  task automatic check_rejected_header();
    $display("registers: a header of slot 127 after the fill");
    write_register(ADDRESS_IRQ_MASK, 16'h0001, 32);
    fe_cycle(1'b1, 1'b1, 16'h007f);
    repeat (25)
      fe_cycle(1'b0, 1'b0, 16'h0000);
    expect_register(ADDRESS_STATUS, 16'hffff, 16'h0001, "SLOT_RANGE after a header of slot 127");
    expect_irq(1'b1, "SLOT_RANGE set and unmasked");
    write_register(ADDRESS_STATUS, 16'h0001, 32);
    expect_register(ADDRESS_STATUS, 16'hffff, 16'h0000, "SLOT_RANGE cleared by writing 1");
    expect_irq(1'b0, "SLOT_RANGE cleared by writing 1");
  endtask

  // The vector format has no kind for these: frames of other lengths than
  // 32 bits, and the spi_irq pin. The frames keep spi_csn high for the
  // specification's minimum between frames, so each read follows the write
  // before it as closely as allowed.
  task automatic check_registers();
    $display("registers: STATUS clear, spi_irq, 31-bit and 40-bit frames, %0.0f ns between frames",
             SPI_MIN_GAP);
    spi_gap = SPI_MIN_GAP;
    write_register(ADDRESS_IRQ_MASK, 16'h0001, 32);
    write_register(ADDRESS_STATUS, 16'h0001, 32);
    expect_register(ADDRESS_STATUS, 16'h0001, 16'h0000, "SLOT_RANGE cleared");
    expect_irq(1'b0, "SLOT_RANGE cleared");

    fe_cycle(1'b1, 1'b1, 16'h007f);
    repeat (25)
      fe_cycle(1'b0, 1'b0, 16'h0000);
    expect_register(ADDRESS_STATUS, 16'h0001, 16'h0001, "SLOT_RANGE after a header of slot 127");
    expect_irq(1'b1, "SLOT_RANGE set and unmasked");

    write_register(ADDRESS_STATUS, 16'h0001, 32);
    expect_register(ADDRESS_STATUS, 16'h0001, 16'h0000, "SLOT_RANGE cleared by writing 1");
    expect_irq(1'b0, "SLOT_RANGE cleared by writing 1");

    // Values stay within the seven STATUS bits, which every reading of
    // IRQ_MASK stores.
    write_register(ADDRESS_IRQ_MASK, 16'h0054, 31);
    expect_register(ADDRESS_IRQ_MASK, 16'hffff, 16'h0001, "a 31-bit frame writes nothing");
    write_register(ADDRESS_IRQ_MASK, 16'h002a, 40);
    expect_register(ADDRESS_IRQ_MASK, 16'hffff, 16'h002a, "bits after the 32nd are ignored");
    write_register(ADDRESS_IRQ_MASK, 16'h0000, 32);
    expect_register(ADDRESS_IRQ_MASK, 16'hffff, 16'h0000, "IRQ_MASK cleared");
    expect_irq(1'b0, "IRQ_MASK cleared");
    check_fifo_overrun();
    if (!failed)
      check_read_in_reset();
    if (!failed)
      check_early_frames();
    spi_gap = SPI_GAP;
  endtask

  // clk_core stops while fe_clk runs, so the eight-word sample FIFO fills
  // behind a header of slot 127 and the words after it are lost. The
  // soft-bit monitors are turned off first, because sb_clk stops as well.
  localparam int OVERRUN_WORDS = 12;

  task automatic check_fifo_overrun();
    $display("registers: FIFO_OVERRUN alone in IRQ_MASK drives spi_irq");
    write_register(ADDRESS_IRQ_MASK, 16'h0010, 32);
    write_register(ADDRESS_STATUS, 16'h007f, 32);
    expect_register(ADDRESS_STATUS, 16'hffff, 16'h0000, "STATUS cleared before the overrun");
    expect_irq(1'b0, "STATUS cleared before the overrun");

    monitors_on  = 1'b0;
    core_running = 1'b0;
    fe_cycle(1'b1, 1'b1, 16'h007f);
    repeat (OVERRUN_WORDS)
      fe_cycle(1'b1, 1'b0, 16'h0155);
    fe_cycle(1'b0, 1'b0, 16'h0000);
    core_running = 1'b1;
    repeat (25)
      fe_cycle(1'b0, 1'b0, 16'h0000);

    expect_register(ADDRESS_STATUS, 16'hffff, 16'h0011, "SLOT_RANGE and FIFO_OVERRUN after the overrun");
    expect_irq(1'b1, "FIFO_OVERRUN set and unmasked");
    write_register(ADDRESS_STATUS, 16'h0010, 32);
    expect_register(ADDRESS_STATUS, 16'hffff, 16'h0001, "FIFO_OVERRUN cleared by writing 1");
    expect_irq(1'b0, "FIFO_OVERRUN cleared, SLOT_RANGE masked");
    write_register(ADDRESS_STATUS, 16'h0001, 32);
    write_register(ADDRESS_IRQ_MASK, 16'h0000, 32);
  endtask

  // rst_n falls and rises with every clock stopped, the host reads CONTROL,
  // and two rounds of capture follow before clk_core runs again. The
  // register file is still in reset at the read, so the read gives no
  // defined data, but neither the read nor the capture may change a
  // register. The one write after the first reset leaves the write handshake
  // toggled, as any odd count of writes does, when the second reset comes.
  task automatic check_read_in_reset();
    logic [31:0] received;
    $display("registers: a read of CONTROL after rst_n with the clocks stopped, then capture");
    monitors_on = 1'b0;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(spi_gap);
    write_register(ADDRESS_IRQ_MASK, 16'h0000, 32);

    core_running = 1'b0;
    fe_running   = 1'b0;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(spi_gap);
    spi_frame({1'b1, ADDRESS_CONTROL, 8'h00, 16'h0000}, 32, received);
    if (received[31:16] != 16'h0000)
      fail($sformatf("registers, read in reset: spi_miso %04h outside the data field", received[31:16]));

    enter_capture();
    repeat (8)
      @(negedge test_clk);
    leave_capture();

    expect_register(ADDRESS_CONTROL, 16'hffff, 16'h0001, "CONTROL after a read in reset and capture");
    expect_register(ADDRESS_IRQ_MASK, 16'hffff, 16'h0000, "IRQ_MASK after a read in reset and capture");
    expect_irq(1'b0, "after a read in reset and capture");
  endtask

  // ==========================================================================
  // SPI frames around resets
  // ==========================================================================

  // clk_core off after the refused frames
  localparam real STOPPED_TIME = 2000.0;

  // The early frames take about 440 us at any clk_core period.
  localparam real EARLY_FRAMES_NS = 600.0e3;

  // the specification's minimum rst_n pulse
  localparam real RESET_MINIMUM = 200.0;

  // CONTROL with REPORT_EN kept and one soft reset bit
  localparam logic [15:0] CONTROL_CORE_RESET = 16'h0101;
  localparam logic [15:0] CONTROL_FE_RESET   = 16'h0201;

  // A soft reset write lands within 8 clk_core cycles of its 32nd edge and
  // its pulse lasts 16, so the pulse ends at one of edges 17 to 24 after
  // that edge and the clk_core synchronizers let go 2 edges later. fe_clk
  // runs on while clk_core is stopped, so the front-end logic leaves reset
  // in the stopped cycle that follows the pulse.
  localparam int SOFT_FIRST_EDGE = 17;
  localparam int SOFT_LAST_EDGE  = 26;

  // Stopped 8 edges after the write, the pulse has at least 9 edges to run,
  // one more than a write needs to land.
  localparam int SOFT_WRITE_EDGES = 8;

  // test values, within the seven bits that IRQ_MASK stores
  localparam logic [15:0] MASK_CUT   = 16'h0033;
  localparam logic [15:0] MASK_REST  = 16'h0055;
  localparam logic [15:0] MASK_AFTER = 16'h0046;
  localparam logic [15:0] MASK_BASE  = 16'h0011;

  localparam logic [31:0] ID_ANSWER = {16'h0000, 16'h1b0c};

  // rst_n cuts before edge 3, between edges 3 and 8, between 8 and 32 and
  // after 32, then spi_csn cuts before edge 3, before 8 and between 8 and 32
  localparam int RESET_CUTS [0:3] = '{2, 5, 20, 32};
  localparam int CSN_CUTS   [0:2] = '{2, 7, 20};

  function automatic logic [31:0] read_frame(input logic [6:0] address);
    return {1'b1, address, 8'h00, 16'h0000};
  endfunction

  function automatic logic [31:0] write_frame(input logic [6:0] address, input logic [15:0] data);
    return {1'b0, address, 8'h00, data};
  endfunction

  // Mode 0 as in spi_frame, for any bit pattern of up to 128 edges. Bit
  // edges - 1 goes first, and received holds spi_miso in the same order.
  task automatic spi_bits(input logic [127:0] bits, input int edges, output logic [127:0] received);
    received = '0;
    spi_csn  = 1'b0;
    spi_mosi = bits[edges - 1];
    #(SPI_HALF);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      received[edges - 1 - edge_index] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
      #(SPI_MOSI_DELAY);
      spi_mosi = (edge_index < edges - 1) ? bits[edges - 2 - edge_index] : 1'b0;
      #(SPI_HALF - SPI_MOSI_DELAY);
    end
    spi_mosi = 1'b0;
    spi_csn  = 1'b1;
    #(spi_gap);
  endtask

  // rst_n rises while clk_core is stopped. The register file and the
  // clk_core end of the handshake stay in reset until the second clk_core
  // edge, so every frame sent now must be refused.
  task automatic reset_with_core_stopped();
    core_running = 1'b0;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    last_reset_edge = $realtime;
    #(spi_gap);
  endtask

  task automatic early_read(input logic [6:0] address, input logic [15:0] expected, input string step);
    logic [31:0] received;
    spi_frame(read_frame(address), 32, received);
    $display("%0.3f ns: spiearly, %s: read of %02h gives %08h", $realtime, step, address, received);
    if (received !== {16'h0000, expected})
      fail($sformatf("spiearly, %s: read of %02h gives %08h, expected %08h",
                     step, address, received, {16'h0000, expected}));
  endtask

  task automatic early_write(input logic [6:0] address, input logic [15:0] data, input string step);
    write_register(address, data, 32);
    $display("%0.3f ns: spiearly, %s: write of %04h to %02h sent", $realtime, step, data, address);
  endtask

  // rst_n rises half a clk_core period after an edge with spi_csn high, and
  // clk_core stops after the edge before the given one. A frame follows, and
  // the clock restarts so that the given edge comes half a period after the
  // frame's edge 1, or half a period before it. Only with the 5th edge is
  // spi_csn still high at edges 3 and 4, where readiness looks for it.
  task automatic frame_after_reset(input int core_edge, input bit core_first, input bit write,
                                   input logic [15:0] expected);
    real   lead;
    string side = "before";
    string outcome = "refused";
    string step;
    if (core_first)
      side = "after";
    if (expected != 16'h0000)
      outcome = "served";
    step = $sformatf("rst_n, edge 1 %0.3f ns %s clk_core edge %0d after rst_n, %s",
                     core_period / 2.0, side, core_edge, outcome);

    rst_n = 1'b0;
    last_reset_edge = $realtime;
    #(RESET_LENGTH);
    @(posedge clk_core);
    #(core_period / 2.0);
    rst_n = 1'b1;
    last_reset_edge = $realtime;
    repeat (core_edge - 1)
      @(posedge clk_core);
    core_running = 1'b0;
    #(core_period);

    // The clock starts core_low ahead of its next rising edge.
    lead = core_first ? core_period : 0.0;
    fork
      begin
        #(SPI_HALF - lead);
        core_running = 1'b1;
      end
    join_none
    if (write) begin
      early_write(ADDRESS_IRQ_MASK, MASK_CUT, step);
      early_read(ADDRESS_ID, 16'h1b0c, $sformatf("first frame after the write, %s", step));
      early_read(ADDRESS_IRQ_MASK, 16'h0000, $sformatf("IRQ_MASK after the write, %s", step));
    end else begin
      early_read(ADDRESS_ID, expected, step);
    end
  endtask

  // A port that takes the rest of a frame cut by rst_n as a new frame
  // would serve it shifted. The host therefore clocks 32 edges after the
  // release, and their bits form a complete frame of their own.
  function automatic logic [127:0] cut_bits(input logic [31:0] first, input logic [31:0] rest, input int edges);
    logic [127:0] bits;
    bits = {first, 96'h0} >> (128 - edges);
    bits[31:0] = rest;
    return bits;
  endfunction

  // spi_miso must be 0 from the edge after the cut, and a read must give
  // the leading bits of ID up to the cut.
  task automatic check_cut_miso(input logic [127:0] received, input int edges, input int cut_edge,
                                input bit read, input string step);
    logic [127:0] after_cut;
    logic [127:0] before_cut;
    after_cut  = received & ((128'h1 << (edges - cut_edge)) - 128'h1);
    before_cut = received >> (edges - cut_edge);
    $display("%0.3f ns: spiearly, %s: spi_miso %0h", $realtime, step, received);
    if (after_cut !== 128'h0)
      fail($sformatf("spiearly, %s: spi_miso %0h from edge %0d on (last edge in bit 0), expected 0",
                     step, after_cut, cut_edge + 1));
    else if (read && cut_edge > 0 && before_cut !== 128'(ID_ANSWER >> (32 - cut_edge)))
      fail($sformatf("spiearly, %s: spi_miso %0h up to the cut, expected %0h",
                     step, before_cut, ID_ANSWER >> (32 - cut_edge)));
  endtask

  // rst_n falls 30 ns after the given rising edge and releases 70 ns ahead
  // of the third edge after it, so two edges fall in the reset. A write
  // whose 32nd edge came before rst_n fell may land, but rst_n clears
  // IRQ_MASK after it, so IRQ_MASK must read 0 after every cut.
  localparam real CUT_DELAY = 30.0;

  task automatic frame_cut_by_reset(input int cut_edge, input bit write);
    int           edges;
    logic [127:0] received;
    string        kind = "read";
    string        step;
    edges = cut_edge + 34;
    if (write)
      kind = "write";
    step = $sformatf("rst_n for %0.0f ns from %0.0f ns after edge %0d of a %0d-edge %s",
                     RESET_MINIMUM, CUT_DELAY, cut_edge, edges, kind);
    fork
      begin
        #(SPI_HALF + real'(cut_edge - 1) * 2.0 * SPI_HALF + CUT_DELAY);
        pulse_reset(RESET_MINIMUM);
      end
    join_none
    if (write) begin
      spi_bits(cut_bits(write_frame(ADDRESS_IRQ_MASK, MASK_CUT), write_frame(ADDRESS_IRQ_MASK, MASK_REST), edges),
               edges, received);
      check_cut_miso(received, edges, cut_edge, 1'b0, step);
      if (!failed)
        early_read(ADDRESS_ID, 16'h1b0c, $sformatf("first frame after the cut write, %0d edges", cut_edge));
      if (!failed)
        early_read(ADDRESS_IRQ_MASK, 16'h0000, $sformatf("IRQ_MASK after the cut write, %0d edges", cut_edge));
    end else begin
      spi_bits(cut_bits(read_frame(ADDRESS_ID), read_frame(ADDRESS_ID), edges), edges, received);
      check_cut_miso(received, edges, cut_edge, 1'b1, step);
      if (!failed)
        early_write(ADDRESS_IRQ_MASK, MASK_AFTER, $sformatf("first frame after the cut read, %0d edges", cut_edge));
      if (!failed)
        early_read(ADDRESS_IRQ_MASK, MASK_AFTER, $sformatf("IRQ_MASK after the cut read, %0d edges", cut_edge));
    end
  endtask

  // Edge 1 comes while rst_n is low and spi_csn stays low across the
  // release. A port that started the frame at edge 2 would serve the 32
  // edges that follow it.
  localparam real EDGE_LEAD = 2.0;

  task automatic frame_across_release(input bit write);
    logic [127:0] received;
    string        kind = "read";
    string        step;
    if (write)
      kind = "write";
    step = $sformatf("edge 1 %0.1f ns before rst_n rises, a 33-edge %s", EDGE_LEAD, kind);
    pulse_reset(RESET_MINIMUM);
    #(RESET_MINIMUM - EDGE_LEAD - SPI_HALF);
    if (write)
      spi_bits({96'h0, write_frame(ADDRESS_IRQ_MASK, MASK_REST)}, 33, received);
    else
      spi_bits({96'h0, read_frame(ADDRESS_ID)}, 33, received);
    check_cut_miso(received, 33, 0, !write, step);
    if (!failed)
      early_read(ADDRESS_ID, 16'h1b0c, $sformatf("first frame after the %s", step));
    if (!failed)
      early_read(ADDRESS_IRQ_MASK, 16'h0000, $sformatf("IRQ_MASK after the %s", step));
  endtask

  // spi_csn rises after the given count of edges
  task automatic frames_cut_by_csn(input int edges);
    logic [31:0] received;
    logic [31:0] expected;
    write_register(ADDRESS_IRQ_MASK, MASK_CUT, edges);
    $display("%0.3f ns: spiearly, spi_csn after %0d edges: write of %04h to 03 sent", $realtime, edges, MASK_CUT);
    early_read(ADDRESS_IRQ_MASK, MASK_BASE, $sformatf("IRQ_MASK after a write cut after %0d edges", edges));
    if (failed)
      return;

    // The bits up to the cut are those of a served read.
    spi_frame(read_frame(ADDRESS_ID), edges, received);
    expected = ID_ANSWER & ~(32'hffffffff >> edges);
    $display("%0.3f ns: spiearly, spi_csn after %0d edges: read of 00 gives %08h", $realtime, edges, received);
    if (received !== expected)
      fail($sformatf("spiearly, spi_csn after %0d edges: read of 00 gives %08h, expected %08h",
                     edges, received, expected));
    else
      early_read(ADDRESS_ID, 16'h1b0c, $sformatf("first frame after a read cut after %0d edges", edges));
  endtask

  // clk_core runs for a count of edges after the soft reset write's 32nd
  // edge and then stops, so the next frame's edge 1 falls in the clk_core
  // cycle after that count. The clock restarts at edge 1. The soft resets
  // leave the register file and the SPI handshake running, so the frame is
  // served.
  task automatic frame_after_soft_reset(input logic [15:0] control, input int edges, input string name);
    fork
      begin
        // the write's 32nd rising edge
        #(SPI_HALF + 31.0 * 2.0 * SPI_HALF);
        repeat (edges)
          @(posedge clk_core);
        core_running = 1'b0;
        @(posedge spi_sck);
        core_running = 1'b1;
      end
    join_none
    write_register(ADDRESS_CONTROL, control, 32);
    early_read(ADDRESS_ID, 16'h1b0c,
               $sformatf("%s, edge 1 in the clk_core cycle after edge %0d from the write, served", name, edges));
  endtask

  // clk_core stops while the soft reset pulse runs and restarts at the
  // 32nd edge of a write of IRQ_MASK, so the write lands inside the pulse.
  // The write raises its request only at that edge, so the stop holds
  // nothing.
  task automatic write_in_soft_reset(input logic [15:0] control, input logic [15:0] data, input string name);
    fork
      begin
        #(SPI_HALF + 31.0 * 2.0 * SPI_HALF);
        repeat (SOFT_WRITE_EDGES)
          @(posedge clk_core);
        core_running = 1'b0;
        repeat (32)
          @(posedge spi_sck);
        core_running = 1'b1;
      end
    join_none
    write_register(ADDRESS_CONTROL, control, 32);
    early_write(ADDRESS_IRQ_MASK, data, $sformatf("%s, 32nd edge %0d clk_core edges into the pulse", name,
                                                  SOFT_WRITE_EDGES));
    early_read(ADDRESS_IRQ_MASK, data, $sformatf("IRQ_MASK after the write in the %s", name));
    if (!failed)
      early_read(ADDRESS_CONTROL, 16'h0001, $sformatf("CONTROL after the write in the %s", name));
  endtask

  // Every frame that starts before the SPI port is ready is refused and
  // nothing of it is held, which the first frames after each such frame
  // show. The test writes go to IRQ_MASK, so a write that landed shows in
  // the read of IRQ_MASK that follows.
  task automatic check_early_frames();
    bit monitors = monitors_on;

    // sb_clk stops with clk_core
    monitors_on = 1'b0;

    $display("spiearly: a read of ID and a write of IRQ_MASK after rst_n rises with clk_core stopped");
    reset_with_core_stopped();
    early_read(ADDRESS_ID, 16'h0000, "clk_core stopped, refused");
    early_write(ADDRESS_IRQ_MASK, 16'h007f, "clk_core stopped, refused");
    #(STOPPED_TIME);
    $display("%0.3f ns: spiearly, clk_core starts", $realtime);
    core_running = 1'b1;
    #(spi_gap);
    early_read(ADDRESS_ID, 16'h1b0c, "first frame with clk_core running");
    early_read(ADDRESS_IRQ_MASK, 16'h0000, "IRQ_MASK after the write refused in reset");
    expect_irq(1'b0, "spiearly, after the write refused in reset");
    if (failed)
      return;

    // Edge 2 ends the register file's reset, and readiness follows at edge
    // 5. A frame whose edge 1 comes before edge 2 runs on long after both.
    $display("spiearly: frames around readiness after rst_n, spi_csn high at the release");
    frame_after_reset(2, 1'b0, 1'b0, 16'h0000);
    if (!failed)
      frame_after_reset(2, 1'b0, 1'b1, 16'h0000);
    for (int core_edge = 3; core_edge <= 5 && !failed; core_edge++)
      frame_after_reset(core_edge, 1'b0, 1'b0, 16'h0000);
    if (!failed)
      frame_after_reset(5, 1'b0, 1'b1, 16'h0000);
    if (!failed)
      frame_after_reset(5, 1'b1, 1'b0, 16'h1b0c);
    if (failed)
      return;

    $display("spiearly: frames with spi_csn low across the release of rst_n");
    frame_across_release(1'b0);
    if (!failed)
      frame_across_release(1'b1);
    for (int index = 0; index < 4 && !failed; index++)
      frame_cut_by_reset(RESET_CUTS[index], 1'b1);
    for (int index = 0; index < 4 && !failed; index++)
      frame_cut_by_reset(RESET_CUTS[index], 1'b0);
    if (failed)
      return;

    $display("spiearly: frames cut by spi_csn");
    early_write(ADDRESS_IRQ_MASK, MASK_BASE, "before the cuts");
    for (int index = 0; index < 3 && !failed; index++)
      frames_cut_by_csn(CSN_CUTS[index]);
    if (failed)
      return;

    // IRQ_MASK is set first, because the soft resets must leave it alone
    $display("spiearly: writes during soft reset pulses, frames in clk_core cycles %0d to %0d after them",
             SOFT_FIRST_EDGE + 1, SOFT_LAST_EDGE + 1);
    write_in_soft_reset(CONTROL_CORE_RESET, 16'h0019, "core soft reset");
    if (!failed)
      write_in_soft_reset(CONTROL_FE_RESET, 16'h0066, "front-end soft reset");
    early_write(ADDRESS_IRQ_MASK, 16'h002a, "before the soft resets");
    for (int edges = SOFT_FIRST_EDGE; edges <= SOFT_LAST_EDGE && !failed; edges++)
      frame_after_soft_reset(CONTROL_CORE_RESET, edges, "core soft reset");
    for (int edges = SOFT_FIRST_EDGE; edges <= SOFT_LAST_EDGE && !failed; edges++)
      frame_after_soft_reset(CONTROL_FE_RESET, edges, "front-end soft reset");
    if (!failed)
      early_read(ADDRESS_CONTROL, 16'h0001, "CONTROL after the soft resets");
    if (!failed)
      early_read(ADDRESS_IRQ_MASK, 16'h002a, "IRQ_MASK after the soft resets");
    write_register(ADDRESS_IRQ_MASK, 16'h0000, 32);

    // The stops break the sb_clk period, so its check starts afresh.
    sb_previous_edge = -1.0;
    monitors_on = monitors;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One fe_clk cycle: the inputs change FE_INPUT_DELAY after the rising edge
  // and are taken by the chip at the next one.
  task automatic fe_cycle(input logic valid, input logic start, input logic [15:0] data);
    @(posedge fe_clk);
    #(FE_INPUT_DELAY);
    fe_valid = valid;
    fe_sob   = start;
    if (valid)
      fe_data = data;
  endtask

  // Overlapping pulses are counted and rst_n rises when the last one ends.
  // An end time kept as a real misses the time after #(length) by one
  // rounding step at some times, which left rst_n low.
  int reset_pulses = 0;

  task automatic pulse_reset(input real length);
    reset_pulses++;
    rst_n = 1'b0;
    last_reset_edge = $realtime;
    fork
      begin
        #(length);
        reset_pulses--;
        if (reset_pulses == 0) begin
          rst_n = 1'b1;
          last_reset_edge = $realtime;
        end
      end
    join_none
  endtask

  function automatic bit jobs_caught_up();
    for (int k = next_entry; k < mark_count; k++)
      if (!entry_optional[k])
        return 1'b0;
    if (next_entry < mark_count)
      return !job_open && cycles_of($realtime - last_mark_time) >= real'(QUIET_CYCLES);
    return 1'b1;
  endfunction

  task automatic run_stimulus();
    int          position = 0;
    bit          ended    = 1'b0;
    logic [39:0] word;
    logic [15:0] read_mask = 16'hffff;
    real         start;
    while (!ended && !failed) begin
      word = stim[position];
      case (word[39:36])
        KIND_CYCLE: begin
          fe_cycle(word[17], word[16], word[15:0]);
          if (word[18] || word[19]) begin
            mark_time[mark_count] = $realtime - FE_INPUT_DELAY + FE_PERIOD;
            last_mark_time = mark_time[mark_count];
            mark_count++;
          end
        end
        KIND_IDLE: begin
          fe_cycle(1'b0, 1'b0, 16'h0000);
          repeat (int'(word[15:0]) - 1)
            @(posedge fe_clk);
        end
        KIND_MASK: read_mask = word[15:0];
        KIND_WRITE, KIND_READ: begin
          spi_queue.push_back(word);
          spi_mask.push_back(read_mask);
          spi_line.push_back(position);
          spi_pushed++;
          read_mask = 16'hffff;
        end
        KIND_DRAIN: begin
          while (spi_busy())
            fe_cycle(1'b0, 1'b0, 16'h0000);
        end
        KIND_RESET: pulse_reset(real'(word[15:0]));
        KIND_JOBS: begin
          start = $realtime;
          while (!jobs_caught_up() && $realtime - start < JOB_WAIT_NS)
            fe_cycle(1'b0, 1'b0, 16'h0000);
          if (!jobs_caught_up())
            $display("%0.3f ns: stim.hex word %0d: jobs still missing after 2 ms, going on", $realtime, position);
        end
        KIND_END: ended = 1'b1;
        default: fail($sformatf("stim.hex word %0d: unknown kind", position));
      endcase
      position++;
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic bit mandatory_outstanding();
    return (next_entry <= last_mandatory_entry) || (report_next <= last_mandatory_report);
  endfunction

  task automatic finish_run();
    real deadline;
    while (spi_busy() && !failed)
      fe_cycle(1'b0, 1'b0, 16'h0000);

    deadline = (last_mark_time > $realtime ? last_mark_time : $realtime) + DRAIN_CYCLES * core_period;
    while (mandatory_outstanding() && $realtime < deadline && !failed)
      fe_cycle(1'b0, 1'b0, 16'h0000);

    // quiet window for anything unexpected
    deadline = $realtime + DRAIN_CYCLES * core_period;
    while ((job_open || report_nibbles != 0
            || cycles_of($realtime - last_mark_time) < real'(QUIET_CYCLES)
            || cycles_of($realtime - last_output_time) < real'(GAP_CYCLES))
           && $realtime < deadline && !failed)
      fe_cycle(1'b0, 1'b0, 16'h0000);
    if (failed)
      return;

    if (job_open)
      fail($sformatf("job %0d still open at the end, after %0d bytes", job_entry, job_byte));
    for (int k = next_entry; k < entry_count && !failed; k++)
      if (!entry_optional[k])
        fail($sformatf("job %0d (slot %02h) missing: %0d of %0d mandatory jobs arrived",
                       k, jobs[entry_start[k] + 1][7:0], latency_jobs, mandatory_jobs()));
    for (int k = report_next; k < report_count && !failed; k++)
      if (reports[k][27:24] == 4'd0)
        fail($sformatf("report %0d (slot %02h value %04h) missing", k, reports[k][23:16], reports[k][15:0]));
    if (failed)
      return;
    if (case_name == "spi")
      check_registers();
    if (failed)
      return;

    $display("case %s: %0d jobs checked (%0d optional skipped, %0d cut off), %0d reports (%0d cut off), %0d SPI reads",
             case_name, jobs_done, jobs_skipped, jobs_cut, reports_done, reports_cut, spi_reads);
    if (latency_jobs > 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
    if (case_name == "burst") begin
      if (last_times < 2)
        fail("burst: fewer than two jobs to measure symbol_cycles");
      else
        $display("FIGURE symbol_cycles %0d",
                 int'(cycles_of(final_last_time - first_last_time) / real'(last_times - 1) + 0.5));
    end
    if (worst_latency > LATENCY_LIMIT)
      $display("note: latency %0d cycles is above the %0d-cycle limit", worst_latency, LATENCY_LIMIT);
    if (errors > 0)
      fail($sformatf("%0d mismatches, the first: %s", errors, first_error));
    if (phase_fault != "")
      fail(phase_fault);
    if (clock_fault != "")
      fail(clock_fault);
  endtask

  // A run with no case ends after a quiet window in which no job may leave.
  task automatic finish_quiet();
    #(real'(GAP_CYCLES) * core_period);
    if (failed)
      return;
    if (phase_fault != "")
      fail(phase_fault);
    else if (clock_fault != "")
      fail(clock_fault);
    else if (sb_previous_edge <= last_reset_edge)
      fail("sb_clk did not run after rst_n");
  endtask

  // ==========================================================================
  // Group clocks at the pins
  // ==========================================================================

  // After rst_n the counter reads 0, so the n-th rising edge of test_clk
  // (n from 1) belongs to group (n - 1) mod 4.
  int    group_base     = 0;
  bit    group_watch    = 1'b0;
  string scan_phase     = "";
  int    sb_clk_changes = 0;

  function automatic int edges_since_release();
    return test_rises - group_base;
  endfunction

  // rising edges of one group since the release
  function automatic int group_edges(input int group);
    return (edges_since_release() + 3 - group) / 4;
  endfunction

  function automatic string edge_place();
    if (edges_since_release() == 0)
      return "before the first test_clk edge after reset";
    return $sformatf("test_clk %s after rising edge %0d, a group %0d edge",
                     test_clk ? "high" : "low", edges_since_release(), (edges_since_release() - 1) % 4);
  endfunction

  // An edge kind is 0 to 3 for the rising edge of that group, and 4 to 7
  // for the falling test_clk edge that follows it.
  function automatic string edge_name(input int edge_kind);
    if (edge_kind >= 4)
      return $sformatf("falling edge of group %0d", edge_kind % 4);
    return $sformatf("rising edge of group %0d", edge_kind);
  endfunction

  // Output pins in test mode. Each comes from one flop, so it moves only at
  // the edges of one group. The fe_clk and spi_sck domains take group 0,
  // and spi_miso is launched on the falling spi_sck edge. The group of a
  // clk_core flop follows its place in the core, so for the scan outputs,
  // the soft-bit pins and spi_irq the first move fixes the edge. Every group
  // clock rises with test_clk, so that edge must be a rising one.
  localparam int PINS     = 18;
  localparam int PIN_CLK  = 8;
  localparam int PIN_MISO = 17;

  logic [PINS-1:0] pins_last = '0;
  int              pin_edge  [0:PINS-1];

  function automatic logic [PINS-1:0] test_pins();
    return {spi_miso, ofs_data, ofs_valid, spi_irq, sb_last, sb_valid, sb_clk, sb_data};
  endfunction

  function automatic string pin_name(input int pin);
    if (pin < 8)
      return $sformatf("sb_data[%0d]", pin);
    case (pin)
      8:  return "sb_clk";
      9:  return "sb_valid";
      10: return "sb_last";
      11: return "spi_irq";
      12: return "ofs_valid";
      17: return "spi_miso";
      default: return $sformatf("ofs_data[%0d]", pin - 13);
    endcase
  endfunction

  // the edge a pin is held to from the start, or -1 for one it learns
  function automatic int fixed_edge(input int pin);
    if (pin == PIN_MISO)
      return 4;
    if (pin >= 12)
      return 0;
    return -1;
  endfunction

  task automatic start_pin_watch(input string phase);
    pins_last = test_pins();
    for (int pin = 0; pin < PINS; pin++)
      pin_edge[pin] = fixed_edge(pin);
    sb_clk_changes = 0;
    scan_phase  = phase;
    group_watch = 1'b1;
  endtask

  always @(sb_data or sb_clk or sb_valid or sb_last or spi_irq or ofs_data or ofs_valid or spi_miso)
    if (group_watch && !failed)
      check_pin_moves();

  task automatic check_pin_moves();
    logic [PINS-1:0] now;
    logic [PINS-1:0] moved;
    int edge_kind;
    now = test_pins();
    if ($isunknown(now)) begin
      fail($sformatf("scan %s: output pins unknown (%b) at %0.3f ns", scan_phase, now, $realtime));
      return;
    end
    moved = now ^ pins_last;
    pins_last = now;
    if (moved == '0)
      return;
    if (edges_since_release() == 0) begin
      fail($sformatf("scan %s: output pins moved (%b) at %0.3f ns, %s", scan_phase, moved, $realtime, edge_place()));
      return;
    end
    edge_kind = (test_clk === 1'b1 ? 0 : 4) + (edges_since_release() - 1) % 4;
    if (moved[PIN_CLK])
      sb_clk_changes++;
    for (int pin = 0; pin < PINS && !failed; pin++) begin
      if (!moved[pin])
        continue;
      if (pin_edge[pin] < 0 && edge_kind >= 4)
        fail($sformatf("scan %s: %s moved at the %s at %0.3f ns, where a clk_core register moves only at a rising test_clk edge",
                       scan_phase, pin_name(pin), edge_name(edge_kind), $realtime));
      else if (pin_edge[pin] < 0)
        pin_edge[pin] = edge_kind;
      else if (pin_edge[pin] != edge_kind)
        fail($sformatf("scan %s: %s moved at the %s at %0.3f ns, where it moves at the %s",
                       scan_phase, pin_name(pin), edge_name(edge_kind), $realtime, edge_name(pin_edge[pin])));
    end
  endtask

  // rising edges of the group that clocks sb_clk, once it has moved
  function automatic int sb_clk_group_edges();
    if (pin_edge[PIN_CLK] < 0)
      return 0;
    return group_edges(pin_edge[PIN_CLK] % 4);
  endfunction

  // ==========================================================================
  // Scan shift and capture
  // ==========================================================================

  logic [7:0]  scan_in_bits  [0:FILL_WINDOWS-1];
  logic [7:0]  scan_out_bits [0:FILL_WINDOWS-1];
  int          chain_delay   [0:7];
  logic [31:0] scan_pattern  = 32'h1b0c_5eed;
  logic [7:0]  scan_out_high = 8'h00;

  function automatic logic [7:0] next_pattern();
    for (int i = 0; i < 8; i++)
      scan_pattern = {scan_pattern[30:0], scan_pattern[31] ^ scan_pattern[21] ^ scan_pattern[1] ^ scan_pattern[0]};
    return scan_pattern[7:0];
  endfunction

  // every falling edge in test mode
  task automatic sample_scan_outputs();
    if ($isunknown(sb_data[7:0]))
      fail($sformatf("scan %s: sb_data[7:0] unknown (%b) at %0.3f ns", scan_phase, sb_data[7:0], $realtime));
    scan_out_high = scan_out_high | sb_data[7:0];
  endtask

  // Random values on the pins that are not scan inputs. The functional
  // clocks stay low, and rst_n, test_mode and scan_en stay where they are.
  task automatic fill_other_inputs();
    logic [7:0] high_byte;
    logic [7:0] controls;
    high_byte = next_pattern();
    controls  = next_pattern();
    fe_data[15:8] = high_byte;
    fe_valid = controls[0];
    fe_sob   = controls[1];
    spi_mosi = controls[2];
    spi_csn  = controls[3];
  endtask

  // Every group clock pulses once in four test_clk cycles, so each window
  // of four cycles shifts every chain by one. Inputs change and outputs are
  // read on falling edges, away from every group edge.
  task automatic shift_windows(input int windows, input bit fill);
    for (int window = 0; window < windows; window++) begin
      @(negedge test_clk);
      sample_scan_outputs();
      scan_out_bits[window] = sb_data[7:0];
      scan_in_bits[window]  = next_pattern();
      fe_data[7:0] = scan_in_bits[window];
      if (fill)
        fill_other_inputs();
      repeat (3) begin
        @(negedge test_clk);
        sample_scan_outputs();
      end
    end
  endtask

  function automatic bit chain_follows(input int chain, input int delay, input int windows);
    for (int window = delay; window < windows; window++)
      if (scan_out_bits[window][chain] != scan_in_bits[window - delay][chain])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string chain_activity(input int chain, input int windows);
    int changes = 0;
    for (int window = 1; window < windows; window++)
      if (scan_out_bits[window][chain] != scan_out_bits[window - 1][chain])
        changes++;
    if (changes == 0)
      return $sformatf("held at %0b", scan_out_bits[0][chain]);
    return $sformatf("changed %0d times", changes);
  endfunction

  // Each chain is found by the shortest delay at which its output follows
  // its input for the rest of the windows.
  task automatic find_chains(input int windows, input int longest, output int chains_found);
    chains_found = 0;
    for (int chain = 0; chain < 8; chain++) begin
      chain_delay[chain] = -1;
      for (int delay = 0; delay <= longest && chain_delay[chain] < 0; delay++)
        if (chain_follows(chain, delay, windows))
          chain_delay[chain] = delay;
      if (chain_delay[chain] >= 0) begin
        chains_found++;
        $display("scan: fe_data[%0d] reaches sb_data[%0d] after %0d shifts", chain, chain, chain_delay[chain]);
      end else begin
        $display("scan: fe_data[%0d] does not reach sb_data[%0d] within %0d shifts, sb_data[%0d] %s (no stitched chain)",
                 chain, chain, longest, chain, chain_activity(chain, windows));
      end
    end
  endtask

  // test mode under rst_n, then shift with the group clocks running
  task automatic enter_test_mode(input string phase);
    test_mode = 1'b1;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    fe_valid  = 1'b0;
    fe_sob    = 1'b0;
    test_running = 1'b1;
    #(RESET_LENGTH);
    @(negedge test_clk);
    rst_n      = 1'b1;
    group_base = test_rises;
    start_pin_watch(phase);
    @(negedge test_clk);
    sample_scan_outputs();
    scan_en = 1'b1;
  endtask

  // back to functional mode under reset
  task automatic leave_test_mode(input string name);
    @(negedge test_clk);
    group_watch  = 1'b0;
    test_running = 1'b0;
    rst_n        = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    fe_data      = 16'h0000;
    fe_valid     = 1'b0;
    fe_sob       = 1'b0;
    spi_mosi     = 1'b0;
    spi_csn      = 1'b1;
    $display("%s: done at %0.3f ns, functional mode follows", name, $realtime);
  endtask

  // An output with no chain behind it carries its tie cell, 0, and with no
  // chain stitched sb_clk is a plain toggle in shift as well.
  task automatic check_chain_outputs(input int chains_found);
    for (int chain = 0; chain < 8; chain++)
      if (chain_delay[chain] < 0 && scan_out_high[chain])
        fail($sformatf("scan: sb_data[%0d] carries no chain but read 1 in test mode; an unstitched scan output is tied low",
                       chain));
    if (chains_found != 0 && chains_found != 8)
      fail($sformatf("scan: %0d of the eight chains found", chains_found));
    if (chains_found == 0 && (sb_clk_changes == 0 || sb_clk_changes != sb_clk_group_edges()))
      fail($sformatf("scan: sb_clk changed %0d times at %0d edges of its group in test mode, expected a toggle at each",
                     sb_clk_changes, sb_clk_group_edges()));
    if (pin_edge[PIN_CLK] >= 0)
      $display("scan: sb_clk changed %0d times, all at the %s", sb_clk_changes, edge_name(pin_edge[PIN_CLK]));
  endtask

  task automatic run_scan();
    int chains_found    = 0;
    int capture_changes = 0;
    int capture_edges   = 0;
    $display("scan: shift %0d windows, capture, shift %0d windows", SCAN_WINDOWS, SCAN_WINDOWS);
    enter_test_mode("shift");

    // shift and find each chain
    shift_windows(SCAN_WINDOWS, 1'b0);
    find_chains(SCAN_WINDOWS, SCAN_WINDOWS - SCAN_MARGIN, chains_found);
    scan_chains = chains_found;

    // One capture per group. sb_clk takes its functional input, its own
    // inverse, at its group's edge, on every netlist.
    @(negedge test_clk);
    sample_scan_outputs();
    scan_en = 1'b0;
    scan_phase = "capture";
    capture_changes = sb_clk_changes;
    capture_edges   = edges_since_release();
    repeat (4) begin
      @(negedge test_clk);
      sample_scan_outputs();
    end
    capture_changes = sb_clk_changes - capture_changes;
    capture_edges   = edges_since_release() - capture_edges;
    scan_en = 1'b1;
    scan_phase = "unload";
    if (capture_edges != 4)
      fail($sformatf("scan capture: %0d test_clk edges in the capture cycles, the bench expects four, one per group",
                     capture_edges));
    else if (capture_changes != 1)
      fail($sformatf("scan capture: sb_clk changed %0d times in the capture's four edges, expected one toggle",
                     capture_changes));

    // unload, then the new pattern must follow each found chain
    shift_windows(SCAN_WINDOWS, 1'b0);
    for (int chain = 0; chain < 8; chain++)
      if (chain_delay[chain] >= 0 && !chain_follows(chain, chain_delay[chain], SCAN_WINDOWS))
        fail($sformatf("scan: chain %0d no longer shifts with %0d flops after capture", chain, chain_delay[chain]));

    check_chain_outputs(chains_found);
    leave_test_mode("scan");
  endtask

  // Random-fill shift, the activity for the static drop in shift mode. The
  // FIGURE lines give the window in which every chain is full.
  task automatic run_shiftfill();
    int  chains_found = 0;
    real fill_start;
    $display("shiftfill: shift %0d windows of random scan and pin data", FILL_WINDOWS);
    enter_test_mode("shift fill");
    fill_start = $realtime;
    shift_windows(FILL_WINDOWS, 1'b1);
    find_chains(FILL_WINDOWS, FILL_WINDOWS / 2, chains_found);
    check_chain_outputs(chains_found);
    $display("FIGURE shift_fill_from_ns %0d", int'(fill_start + real'(FILL_WINDOWS / 2) * 4.0 * 2.0 * TEST_HALF));
    $display("FIGURE shift_fill_to_ns %0d", int'($realtime));
    leave_test_mode("shiftfill");
  endtask

  // ==========================================================================
  // Group order in capture
  // ==========================================================================

  localparam logic [6:0] ADDRESS_SLOT_EN0 = 7'h10;
  localparam int         ORDER_EDGES      = 256;

  int scan_chains = 0;

  // The functional clocks stop low before test_mode rises and rst_n stays
  // high, so the registers keep what was written in functional mode.
  task automatic enter_capture();
    core_running = 1'b0;
    fe_running   = 1'b0;
    #(2.0 * FE_PERIOD);
    test_mode    = 1'b1;
    scan_en      = 1'b0;
    test_running = 1'b1;
  endtask

  // test_clk gives one more pulse after test_running falls. In test mode
  // only rst_n resets the SPI frame logic, which counts group 0 edges, so
  // spi_csn stays high for the minimum gap before the next frame.
  task automatic leave_capture();
    @(negedge test_clk);
    test_running = 1'b0;
    @(negedge test_clk);
    test_mode    = 1'b0;
    core_running = 1'b1;
    fe_running   = 1'b1;
    #(spi_gap);
  endtask

  // One header, offered to the group 0 edge. The result counts the rising
  // test_clk edges from that edge to the one that raises spi_irq, or is -1.
  task automatic header_to_irq(input logic [15:0] header, output int edges);
    int taken;
    edges = -1;
    @(negedge test_clk);
    while (edges_since_release() % 4 != 0)
      @(negedge test_clk);
    fe_data  = header;
    fe_valid = 1'b1;
    fe_sob   = 1'b1;
    @(negedge test_clk);
    taken    = edges_since_release();
    fe_valid = 1'b0;
    fe_sob   = 1'b0;
    while (edges < 0 && edges_since_release() - taken < ORDER_EDGES) begin
      @(posedge test_clk);
      #(SAMPLE_HOLD);
      if (spi_irq === 1'b1)
        edges = edges_since_release() - taken;
    end
  endtask

  // Carrier recovery (group 1) takes a header in the round of the group 0
  // edge that offers it, so RETUNE_UNEXPECTED reaches spi_irq at the same
  // edge as SLOT_RANGE, where functional mode takes one clk_core cycle more.
  // Stitched chains give each flop the group of its band, so the check
  // holds only without them.
  task automatic run_group_order();
    int range_edges  = -1;
    int retune_edges = -1;
    if (scan_chains != 0) begin
      $display("group order: not checked, the %0d stitched chains give each flop the group of its band", scan_chains);
      return;
    end
    $display("group order: SLOT_RANGE and RETUNE_UNEXPECTED to spi_irq in capture");
    monitors_on = 1'b0;
    pulse_reset(RESET_LENGTH);
    #(RESET_LENGTH + SPI_GAP);
    group_base = test_rises;

    // SLOT_RANGE from a header of slot 127
    write_register(ADDRESS_IRQ_MASK, 16'h0001, 32);
    write_register(ADDRESS_SLOT_EN0, 16'h0002, 32);
    expect_irq(1'b0, "group order, before the slot 127 header");
    enter_capture();
    header_to_irq(16'h007f, range_edges);
    leave_capture();

    // RETUNE_UNEXPECTED from a flagged header of slot 1
    write_register(ADDRESS_STATUS, 16'h0001, 32);
    write_register(ADDRESS_IRQ_MASK, 16'h0020, 32);
    expect_irq(1'b0, "group order, before the slot 1 header");
    enter_capture();
    header_to_irq(16'h0081, retune_edges);
    leave_capture();
    if (failed)
      return;

    if (range_edges < 0 || retune_edges < 0)
      fail($sformatf("group order: spi_irq not raised within %0d test_clk edges (SLOT_RANGE %0d, RETUNE_UNEXPECTED %0d)",
                     ORDER_EDGES, range_edges, retune_edges));
    else if (retune_edges != range_edges)
      fail($sformatf("group order: RETUNE_UNEXPECTED raised spi_irq %0d test_clk edges after its header, SLOT_RANGE %0d; group 1 must capture in the round of group 0",
                     retune_edges, range_edges));
    else
      $display("group order: both raised spi_irq %0d test_clk edges after the header", range_edges);
    if (!failed)
      run_group_stop(range_edges);
  endtask

  // ==========================================================================
  // Group 1 across a stop in mid-round
  // ==========================================================================

  localparam int STOP_CYCLES = 16;

  // One header, offered to the group 0 edge as above. test_clk stops low
  // after the falling edge that follows rising edge stop_edges, counted from
  // the header's edge, and test_mode falls there. The result counts the
  // clk_core edges from the restart to the one that raises spi_irq, or is -1.
  task automatic header_then_stop(input logic [15:0] header, input int stop_edges, output int cycles);
    int taken;
    cycles = -1;
    @(negedge test_clk);
    while (edges_since_release() % 4 != 0)
      @(negedge test_clk);
    fe_data  = header;
    fe_valid = 1'b1;
    fe_sob   = 1'b1;
    @(negedge test_clk);
    taken    = edges_since_release();
    fe_valid = 1'b0;
    fe_sob   = 1'b0;
    while (edges_since_release() - taken < stop_edges)
      @(posedge test_clk);
    test_running = 1'b0;
    @(negedge test_clk);
    #(TEST_HALF);
    test_mode    = 1'b0;
    core_running = 1'b1;
    fe_running   = 1'b1;
    for (int cycle = 1; cycle <= STOP_CYCLES && cycles < 0; cycle++) begin
      @(posedge clk_core);
      #(SAMPLE_HOLD);
      if (spi_irq === 1'b1)
        cycles = cycle;
    end
    #(spi_gap);
  endtask

  // The stop falls after the group 0 edge at which the front end takes the
  // header word, half a test_clk period before group 1 would take it from
  // there. SLOT_RANGE, raised by the front end at that edge, then reaches
  // spi_irq at the second clk_core edge, through STATUS. Carrier recovery
  // must leave the header until the first clk_core edge, so
  // RETUNE_UNEXPECTED takes one edge more.
  task automatic run_group_stop(input int range_edges);
    int stop_edges    = range_edges - 8;
    int range_cycles  = -1;
    int retune_cycles = -1;
    if (stop_edges < 0 || stop_edges % 4 != 0) begin
      fail($sformatf("group stop: SLOT_RANGE took %0d test_clk edges, where the bench expects two rounds past a group 0 edge",
                     range_edges));
      return;
    end
    $display("group stop: test_mode falls after the falling test_clk edge %0d edges past the header", stop_edges);

    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(SPI_GAP);
    group_base = test_rises;

    write_register(ADDRESS_IRQ_MASK, 16'h0001, 32);
    write_register(ADDRESS_SLOT_EN0, 16'h0002, 32);
    expect_irq(1'b0, "group stop, before the slot 127 header");
    enter_capture();
    header_then_stop(16'h007f, stop_edges, range_cycles);

    write_register(ADDRESS_STATUS, 16'h0001, 32);
    write_register(ADDRESS_IRQ_MASK, 16'h0020, 32);
    expect_irq(1'b0, "group stop, before the slot 1 header");
    enter_capture();
    header_then_stop(16'h0081, stop_edges, retune_cycles);
    if (failed)
      return;

    if (range_cycles != 2)
      fail($sformatf("group stop: SLOT_RANGE raised spi_irq at clk_core edge %0d after the stop, expected 2",
                     range_cycles));
    else if (retune_cycles != 3)
      fail($sformatf("group stop: RETUNE_UNEXPECTED raised spi_irq at clk_core edge %0d after the stop, expected 3; group 1 took the header before its own test_clk edge",
                     retune_cycles));
    else
      $display("group stop: spi_irq at clk_core edge %0d (SLOT_RANGE) and %0d (RETUNE_UNEXPECTED)",
               range_cycles, retune_cycles);
  endtask

  // ==========================================================================
  // Carrier-only station
  // ==========================================================================

  localparam real SAMPLE_RATE   = 46500.0;
  localparam real REPORT_HZ     = SAMPLE_RATE / 262144.0;
  localparam real CARRIER_LEVEL = 10000.0;
  localparam real TURN          = 6.283185307179586;
  localparam int  BLOCK_SAMPLES = 270;

  real  station_hz        = 0.0;
  real  station_phase     = 0.0;
  real  carrier_level     = CARRIER_LEVEL;
  real  block_header_edge = 0.0;
  real  block_end_edge    = 0.0;
  event block_header_sent;

  // One block of an unmodulated carrier, whose phase runs on from block to
  // block. The edges are those at which the chip takes the header and the
  // last sample word. A header may follow the 540th word in the next
  // fe_clk cycle, or after the idle cycle of carrier_block.
  task automatic carrier_words(input logic [7:0] header);
    real step;
    real angle;
    step = TURN * station_hz / SAMPLE_RATE;
    fe_cycle(1'b1, 1'b1, {8'h00, header});
    block_header_edge = $realtime - FE_INPUT_DELAY + FE_PERIOD;
    block_end_edge    = block_header_edge + 540.0 * FE_PERIOD;
    -> block_header_sent;
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      angle = station_phase + step * real'(n);
      fe_cycle(1'b1, 1'b0, 16'(int'(carrier_level * $cos(angle))));
      fe_cycle(1'b1, 1'b0, 16'(int'(carrier_level * $sin(angle))));
    end
    station_phase = station_phase + step * real'(BLOCK_SAMPLES);
    station_phase = station_phase - TURN * $floor(station_phase / TURN);
  endtask

  task automatic carrier_block(input logic [7:0] header);
    carrier_words(header);
    fe_cycle(1'b0, 1'b0, 16'h0000);
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles)
      fe_cycle(1'b0, 1'b0, 16'h0000);
  endtask

  task automatic enable_slot(input logic [6:0] slot);
    write_register(ADDRESS_SLOT_EN0 + 7'(slot / 16), 16'h0001 << (slot % 16), 32);
  endtask

  // report value in Hz
  function automatic real report_hz(input logic [15:0] value);
    return real'($signed(value)) * REPORT_HZ;
  endfunction

  // ==========================================================================
  // Soft resets aimed at the output pins
  // ==========================================================================

  localparam logic [6:0] ADDRESS_JOB_COUNT = 7'h04;

  // A CONTROL write lands within 8 clk_core cycles of its 32nd spi_sck edge,
  // which comes 283.75 cycles after the clk_core edge ahead of the frame at
  // 90 MHz, so the pulse is aimed 4 cycles after the first clk_core edge
  // that follows it (288). The count is kept in picoseconds, as the clocks
  // are, because an spi_sck edge that meets a clk_core edge is taken at the
  // next one (at 14.4 ns, for example).
  function automatic int write_cycles();
    longint period_ps = picoseconds(core_period);
    longint last_ps   = picoseconds(SAMPLE_HOLD) + picoseconds(core_period / 4.0 - SAMPLE_HOLD)
                        + picoseconds(SPI_HALF + 31.0 * 2.0 * SPI_HALF);
    return int'(last_ps / period_ps) + 5;
  endfunction

  // pulse, synchronizers and a rising sb_clk edge after the write's frame
  localparam real SETTLE_NS = 1000.0;

  // the rising sb_clk edge that launches sb_last, counted in clk_core cycles
  // from the one that launches the first byte
  localparam int LAST_LAUNCH = 2 * (JOB_BYTES - 1);

  // The write must start before the first byte leaves for aims below this,
  // so the first byte's edge is predicted from the block's end.
  function automatic int seen_aim();
    return write_cycles() + 4;
  endfunction

  int  sweep_writes = 0;
  real job_delay    = 0.0;
  real report_delay = 0.0;

  // The frame starts a quarter clk_core period after the first clk_core
  // edge at or after the given time, away from every edge that samples its
  // handshake. The result tells whether sb_clk rose at that edge.
  task automatic control_write_at(input real start, input logic [15:0] control, output bit sb_rose);
    if (start > $realtime)
      #(start - $realtime);
    @(posedge clk_core);
    #(SAMPLE_HOLD);
    sb_rose = sb_clk;
    #(core_period / 4.0 - SAMPLE_HOLD);
    write_register(ADDRESS_CONTROL, control, 32);
    sweep_writes++;
  endtask

  // A job with no reset gives the delay from the block's last word to the
  // rising sb_clk edge that launches the job's first byte.
  task automatic calibrate_job(input string name);
    int started = jobs_started;
    carrier_block({1'b0, framing_slot});
    wait (jobs_started != started || failed);
    job_delay = first_byte_time - 2.0 * core_period - block_end_edge;
    wait (!job_open || failed);
    $display("%0.3f ns: %s, first byte launched %0.3f ns after the block's last word", $realtime, name, job_delay);
  endtask

  // One block and its job under a core soft reset aimed at the given clk_core
  // cycle, counted from the rising sb_clk edge that launches the job's first
  // byte. The result is the count of bytes the board took, JOB_BYTES for a
  // whole job.
  task automatic job_with_reset(input int aim, input string name, output int bytes);
    int  started;
    int  whole;
    real launch;
    bit  sb_rose;
    started = jobs_started;
    whole   = jobs_whole;
    bytes   = 0;
    carrier_block({1'b0, framing_slot});
    if (jobs_started != started) begin
      fail($sformatf("%s: a job left while the block was on the bus, %0.3f ns", name, first_byte_time));
      return;
    end
    // A predicted edge is moved to the nearest rising sb_clk edge, so that
    // each aim keeps its own sb_clk phase.
    if (aim < seen_aim()) begin
      launch = block_end_edge + job_delay;
      launch = sb_rise_time + 2.0 * core_period * $floor((launch - sb_rise_time) / (2.0 * core_period) + 0.5);
    end else begin
      wait (jobs_started != started || failed);
      launch = first_byte_time - 2.0 * core_period;
    end
    control_write_at(launch + (real'(aim - write_cycles()) - 0.5) * core_period, CONTROL_CORE_RESET, sb_rose);
    #(SETTLE_NS);
    if (failed)
      return;
    if (job_open) begin
      fail($sformatf("%s: job still open %0.0f ns after a core soft reset aimed at cycle %0d of its drain",
                     name, SETTLE_NS, aim));
      return;
    end
    if (jobs_started > started + 1)
      fail($sformatf("%s: %0d jobs from one block", name, jobs_started - started));
    if (jobs_whole != whole)
      bytes = JOB_BYTES;
    else if (jobs_started != started)
      bytes = job_cut_bytes;
    $display("%0.3f ns: %s, core soft reset aimed at cycle %0d of the drain (frame after a clk_core edge where sb_clk %s): %0d bytes taken%s",
             $realtime, name, aim, sb_rose ? "rose" : "fell", bytes, bytes == JOB_BYTES ? ", whole" : "");
  endtask

  // Pulses aimed at every clk_core cycle around the first byte and around
  // sb_last, and at both phases of sb_clk in mid-drain. The pin monitor
  // checks every change against the rising sb_clk edges.
  localparam int MIDDLE_AIMS [0:3] = '{333, 334, 601, 602};

  task automatic sweep_soft_bits();
    int  bytes;
    bit  early_none   = 1'b0;
    bit  early_cut    = 1'b0;
    bit  last_missing = 1'b0;
    bit  last_whole   = 1'b0;
    string name = "softbitcut";
    framing_slot = 7'd17;
    cuts_allowed = 1'b1;
    station_hz   = 5.0;
    enable_slot(framing_slot);
    calibrate_job(name);

    for (int aim = -8; aim <= 7 && !failed; aim++) begin
      job_with_reset(aim, name, bytes);
      if (bytes == 0)
        early_none = 1'b1;
      else if (bytes < JOB_BYTES)
        early_cut = 1'b1;
    end
    for (int index = 0; index < 4 && !failed; index++)
      job_with_reset(MIDDLE_AIMS[index], name, bytes);
    for (int aim = LAST_LAUNCH - 8; aim <= LAST_LAUNCH + 9 && !failed; aim++) begin
      job_with_reset(aim, name, bytes);
      if (bytes == JOB_BYTES - 1)
        last_missing = 1'b1;
      else if (bytes == JOB_BYTES)
        last_whole = 1'b1;
    end
    if (failed)
      return;

    if (!early_none || !early_cut)
      fail($sformatf("%s: the pulses around the first byte did not span it (a job lost whole %0b, a job cut after its first byte %0b)",
                     name, early_none, early_cut));
    else if (!last_missing || !last_whole)
      fail($sformatf("%s: the pulses around sb_last did not span it (a job cut just before sb_last %0b, a whole job %0b)",
                     name, last_missing, last_whole));
    else
      $display("%s: %0d jobs whole and %0d cut", name, jobs_whole, jobs_cut);
  endtask

  // Pulses aimed from just after the board takes sb_last back to just before
  // sb_last leaves. JOB_COUNT must count exactly the jobs whose sb_last the
  // board took.
  task automatic sweep_job_count();
    int  bytes;
    int  pulses       = 0;
    bit  last_missing = 1'b0;
    bit  last_whole   = 1'b0;
    string name = "jobcount";
    framing_slot = 7'd18;
    cuts_allowed = 1'b1;
    station_hz   = 5.0;
    enable_slot(framing_slot);
    calibrate_job(name);
    expect_register(ADDRESS_JOB_COUNT, 16'hffff, 16'(jobs_whole), "jobcount, after the job with no reset");

    for (int aim = LAST_LAUNCH + 9; aim >= LAST_LAUNCH - 8 && !failed; aim--) begin
      job_with_reset(aim, name, bytes);
      pulses++;
      if (bytes == JOB_BYTES - 1)
        last_missing = 1'b1;
      else if (bytes == JOB_BYTES)
        last_whole = 1'b1;
      if (!failed)
        expect_register(ADDRESS_JOB_COUNT, 16'hffff, 16'(jobs_whole),
                        $sformatf("jobcount, core soft reset aimed at cycle %0d of the drain, %0d bytes taken, %0d whole jobs",
                                  aim, bytes, jobs_whole));
    end
    if (failed)
      return;

    if (!last_missing || !last_whole)
      fail($sformatf("%s: the pulses around sb_last did not span it (a job cut just before sb_last %0b, a whole job %0b)",
                     name, last_missing, last_whole));
    else
      $display("%s: JOB_COUNT equal to the %0d whole jobs after each of %0d pulses", name, jobs_whole, pulses);
  endtask

  // One block of a locked slot with a soft reset aimed at the given clk_core
  // cycle, counted from the rising fe_clk edge predicted to launch the
  // report's first nibble. The result is the count of nibbles the board
  // took, 6 for a whole report.
  task automatic report_with_reset(input int aim, input logic [15:0] control, input string name,
                                   output int nibbles);
    int done   = reports_done;
    int cut    = reports_cut;
    int writes = sweep_writes;
    fork
      begin
        bit sb_rose;
        @(block_header_sent);
        control_write_at(block_end_edge + report_delay + (real'(aim - write_cycles()) - 0.5) * core_period,
                         control, sb_rose);
      end
    join_none
    carrier_block({1'b0, framing_slot});
    wait (sweep_writes != writes || failed);
    #(SETTLE_NS);
    nibbles = 0;
    if (failed)
      return;
    if (report_nibbles != 0)
      fail($sformatf("%s: report still open %0.0f ns after the reset", name, SETTLE_NS));
    else if (reports_done + reports_cut > done + cut + 1)
      fail($sformatf("%s: more than one report from one block", name));
    else if (reports_done != done && report_log[$][23:16] != {1'b0, framing_slot})
      fail($sformatf("%s: report of slot %02h, expected %02h", name, report_log[$][23:16], framing_slot));
    if (reports_done != done)
      nibbles = 6;
    else if (reports_cut != cut)
      nibbles = report_cut_nibbles;
    $display("%0.3f ns: %s, CONTROL %04h aimed at cycle %0d of the report: %0d nibbles taken",
             $realtime, name, control, aim, nibbles);
  endtask

  // fe_clk cycles after a block for its report
  localparam int  REPORT_WAIT       = 64;

  // aims around the six nibbles, 21.6 clk_core cycles long
  localparam int  REPORT_AIM_FIRST  = -8;
  localparam int  REPORT_AIM_LAST   = 27;
  localparam real OFFSET_STATION_HZ = 12.0;

  task automatic sweep_offset_reports();
    int    nibbles;
    int    done;
    bit    taken [0:1][0:6];
    logic [15:0] controls [0:1];
    string name = "offsetcut";
    controls[0] = CONTROL_FE_RESET;
    controls[1] = CONTROL_CORE_RESET;
    framing_slot = 7'd33;
    cuts_allowed = 1'b1;
    station_hz   = OFFSET_STATION_HZ;
    enable_slot(framing_slot);

    // a locked block and its report with no reset
    done = reports_done;
    for (int block = 0; block < 4 && reports_done == done && !failed; block++) begin
      carrier_block({1'b0, framing_slot});
      idle_cycles(REPORT_WAIT);
    end
    if (reports_done == done) begin
      fail($sformatf("%s: slot %0d gave no report in 4 blocks at %0.1f Hz", name, framing_slot, station_hz));
      return;
    end
    report_delay = report_times[$] - 6.0 * FE_PERIOD - block_end_edge;
    $display("%0.3f ns: %s, report %06h, first nibble launched %0.3f ns after the block's last word",
             $realtime, name, report_log[$], report_delay);

    // The front-end reset cancels the outstanding report, so every block
    // reports again.
    write_register(ADDRESS_CONTROL, CONTROL_FE_RESET, 32);
    #(SETTLE_NS);

    for (int kind = 0; kind < 2; kind++)
      for (int count = 0; count <= 6; count++)
        taken[kind][count] = 1'b0;
    for (int kind = 0; kind < 2 && !failed; kind++)
      for (int aim = REPORT_AIM_FIRST; aim <= REPORT_AIM_LAST && !failed; aim++) begin
        report_with_reset(aim, controls[kind], name, nibbles);
        taken[kind][nibbles] = 1'b1;

        // The core reset leaves the slot fresh, and the loop starts at
        // phase 0, so the station does too and its first block locks.
        if (kind == 1)
          station_phase = 0.0;
      end
    if (failed)
      return;

    for (int kind = 0; kind < 2 && !failed; kind++)
      for (int count = 0; count <= 6 && !failed; count++)
        if (!taken[kind][count])
          fail($sformatf("%s: no CONTROL %04h pulse left the board %0d nibbles; the pulses did not span the report",
                         name, controls[kind], count));
    if (!failed)
      $display("%s: %0d reports whole and %0d cut", name, reports_done, reports_cut);
  endtask

  // ==========================================================================
  // Retune flag on a refused header
  // ==========================================================================

  localparam logic [6:0] RETUNE_SLOT       = 7'd100;
  localparam real        RETUNE_HZ         = 66.0;
  localparam real        RETUNE_DRIFT_HZ   = 130.0;
  localparam int         RETUNE_BLOCKS     = 6;

  // A locked loop reports the station's offset to within its dead band.
  localparam int         REPORT_TOLERANCE  = 64;

  localparam logic [6:0] ADDRESS_SLOT_EN6  = ADDRESS_SLOT_EN0 + 7'd6;
  localparam logic [15:0] SLOT_EN6_RETUNE  = 16'h0010;

  task automatic check_report(input string name, input logic [6:0] slot, input string step,
                              output logic [15:0] value);
    logic [23:0] report;
    real expected;
    report   = report_log[$];
    value    = report[15:0];
    expected = station_hz / REPORT_HZ;
    $display("%0.3f ns: %s, %s: report %06h (r = %0d, %0.1f Hz) with the station at %0.1f Hz",
             $realtime, name, step, report, $signed(value), report_hz(value), station_hz);
    if (report[23:16] != {1'b0, slot})
      fail($sformatf("%s, %s: report of slot %02h, expected %02h", name, step, report[23:16], slot));
    else if ($signed(value) < 16 && $signed(value) > -16)
      fail($sformatf("%s, %s: |r| of %0d is below 16", name, step, $signed(value)));
    else if (real'($signed(value)) > expected + REPORT_TOLERANCE || real'($signed(value)) < expected - REPORT_TOLERANCE)
      fail($sformatf("%s, %s: r = %0d, where the station's offset gives %0.0f", name, step, $signed(value),
                     expected));
  endtask

  // Slot 101 is never enabled, so it never has a report outstanding.
  localparam logic [6:0]  QUIET_SLOT     = 7'd101;
  localparam logic [15:0] QUIET_RETUNE   = {8'h00, 1'b1, QUIET_SLOT};
  localparam logic [15:0] RANGE_RETUNE   = 16'h00f8;
  localparam logic [15:0] TOP_RETUNE     = 16'h00ff;
  localparam int          REFUSED_WORDS  = 8;
  localparam int          CUT_WORDS      = 100;

  // a header and the words after it, which the chip discards
  task automatic discarded_words(input logic [15:0] header, input int words);
    fe_cycle(1'b1, 1'b1, header);
    repeat (words)
      fe_cycle(1'b1, 1'b0, 16'h0155);
  endtask

  task automatic refused_status(input logic [15:0] expected, input string step);
    idle_cycles(REPORT_WAIT);
    expect_register(ADDRESS_STATUS, 16'h007f, expected, $sformatf("retunerefused, STATUS after %s", step));
    write_register(ADDRESS_STATUS, 16'h007f, 32);
  endtask

  // A refused header sets only SLOT_RANGE or SLOT_DISABLED, whatever its
  // flag, so none of these may set RETUNE_UNEXPECTED. Each one directly
  // follows a block of the case's slot, whole or cut short, and directly
  // precedes another, and every whole block must give its job.
  task automatic refused_flags_quiet(inout int accepted);
    carrier_words({1'b0, RETUNE_SLOT});
    accepted++;
    discarded_words(QUIET_RETUNE, REFUSED_WORDS);
    carrier_block({1'b0, RETUNE_SLOT});
    accepted++;
    refused_status(16'h0002, "a flagged header of disabled slot 101, with no report outstanding, between two blocks");
    if (failed)
      return;

    carrier_words({1'b0, RETUNE_SLOT});
    accepted++;
    discarded_words(RANGE_RETUNE, REFUSED_WORDS);
    carrier_block({1'b0, RETUNE_SLOT});
    accepted++;
    refused_status(16'h0001, "header 00f8 (slot 120, flagged) between two blocks");
    if (failed)
      return;

    // The cut blocks write no state, so the station does not move on.
    discarded_words({9'h000, RETUNE_SLOT}, CUT_WORDS);
    discarded_words(QUIET_RETUNE, REFUSED_WORDS);
    carrier_block({1'b0, RETUNE_SLOT});
    accepted++;
    refused_status(16'h0006, "a flagged header of disabled slot 101 that cuts a block short");
    if (failed)
      return;

    discarded_words({9'h000, RETUNE_SLOT}, CUT_WORDS);
    discarded_words(TOP_RETUNE, REFUSED_WORDS);
    carrier_block({1'b0, RETUNE_SLOT});
    accepted++;
    refused_status(16'h0005, "header 00ff (slot 127, flagged) that cuts a block short");
  endtask

  task automatic retune_refused();
    logic [15:0] value;
    int          done;
    int          report_block = -1;
    int          accepted     = 0;
    int          before_enable;
    framing_slot  = RETUNE_SLOT;
    station_hz    = RETUNE_HZ;
    write_register(ADDRESS_SLOT_EN6, SLOT_EN6_RETUNE, 32);

    // blocks until one locks and the slot reports
    done = reports_done;
    for (int block = 0; block < RETUNE_BLOCKS && reports_done == done && !failed; block++) begin
      carrier_block({1'b0, RETUNE_SLOT});
      accepted++;
      idle_cycles(REPORT_WAIT);
    end
    if (failed)
      return;
    if (reports_done == done) begin
      fail($sformatf("retunerefused: slot %0d gave no report in %0d blocks at %0.1f Hz", RETUNE_SLOT, RETUNE_BLOCKS,
                     station_hz));
      return;
    end
    check_report("retunerefused", RETUNE_SLOT, "first report", value);
    if (failed)
      return;

    // The slot is disabled, and the board's retuned block with the flag is
    // refused.
    write_register(ADDRESS_SLOT_EN6, 16'h0000, 32);
    station_hz = station_hz - report_hz(value);
    carrier_block({1'b1, RETUNE_SLOT});
    idle_cycles(REPORT_WAIT);
    expect_register(ADDRESS_STATUS, 16'h007f, 16'h0002, "retunerefused, STATUS after the refused header with the retune flag");
    write_register(ADDRESS_STATUS, 16'h0002, 32);
    write_register(ADDRESS_SLOT_EN6, SLOT_EN6_RETUNE, 32);
    if (failed)
      return;

    // The report was applied once and is no longer outstanding, so the
    // slot's first locked block with |r| >= 16 reports again.
    station_hz = station_hz + RETUNE_DRIFT_HZ;
    before_enable = accepted;
    done = reports_done;
    for (int block = 0; block < RETUNE_BLOCKS && !failed; block++) begin
      carrier_block({1'b0, RETUNE_SLOT});
      accepted++;
      idle_cycles(REPORT_WAIT);
      if (reports_done != done && report_block < 0)
        report_block = block;
    end
    if (failed)
      return;
    if (reports_done == done) begin
      fail($sformatf("retunerefused: slot %0d gave no report in the %0d blocks after it was enabled again, with the station at %0.1f Hz; the refused header with the retune flag left the report outstanding",
                     RETUNE_SLOT, RETUNE_BLOCKS, station_hz));
      return;
    end
    if (reports_done > done + 1) begin
      fail($sformatf("retunerefused: %0d reports of slot %0d while one was outstanding", reports_done - done, RETUNE_SLOT));
      return;
    end
    check_report("retunerefused", RETUNE_SLOT,
                 $sformatf("report after block %0d of %0d after the slot was enabled again", report_block + 1,
                           RETUNE_BLOCKS), value);
    if (failed)
      return;

    // The new report is outstanding, so the flagged block that applies it
    // sets no RETUNE_UNEXPECTED.
    station_hz = station_hz - report_hz(value);
    carrier_block({1'b1, RETUNE_SLOT});
    accepted++;
    idle_cycles(REPORT_WAIT);
    expect_register(ADDRESS_STATUS, 16'h007f, 16'h0000, "retunerefused, STATUS after the flagged block that applies the new report");
    if (!failed)
      refused_flags_quiet(accepted);
    if (failed)
      return;

    // Every accepted block gives a whole job, and enabling the slot again
    // made it fresh, so its symbol count starts again at 0.
    wait (jobs_whole == accepted || failed);
    expect_register(ADDRESS_JOB_COUNT, 16'hffff, 16'(accepted), "retunerefused, JOB_COUNT after the last job");
    for (int job = 0; job < accepted && !failed; job++) begin
      int expected = (job < before_enable) ? job : job - before_enable;
      if (symbol_counts[job] != 8'(expected))
        fail($sformatf("retunerefused: job %0d has symbol count %0d, expected %0d", job, symbol_counts[job], expected));
    end
    if (!failed)
      $display("retunerefused: %0d jobs, %0d reports, the second after block %0d of the slot enabled again",
               accepted, reports_done, report_block + 1);
  endtask

  // ==========================================================================
  // Refused retune header behind a committing block
  // ==========================================================================

  localparam logic [6:0]  ORDER_SLOT     = 7'd96;
  localparam logic [15:0] SLOT_EN6_ORDER = 16'h0001;
  localparam real         ORDER_HZ       = 66.0;
  localparam real         ORDER_LEVEL    = 12000.0;
  localparam int          ORDER_BLOCKS   = 6;

  // The SLOT_EN6 write starts this long after the chip takes B2's header
  // and lands inside B2.
  localparam real         ORDER_WRITE_NS = 2000.0;

  int    order_accepted = 0;
  int    order_writes   = 0;
  string order_fault    = "";
  int    order_extra    [0:1] = '{0, 0};

  // Blocks of the slot until a locked one reports, with time for the
  // report after each.
  task automatic order_report(input string step, output logic [15:0] value);
    int done = reports_done;
    value = 16'h0000;
    for (int block = 0; block < ORDER_BLOCKS && reports_done == done && !failed; block++) begin
      carrier_block({1'b0, ORDER_SLOT});
      order_accepted++;
      idle_cycles(REPORT_WAIT);
    end
    if (failed)
      return;
    if (reports_done == done)
      fail($sformatf("refusedorder, %s: slot %0d gave no report in %0d blocks at %0.1f Hz", step, ORDER_SLOT,
                     ORDER_BLOCKS, station_hz));
    else if (reports_done > done + 1)
      fail($sformatf("refusedorder, %s: %0d reports from one block", step, reports_done - done));
    else
      check_report("refusedorder", ORDER_SLOT, step, value);
  endtask

  // every accepted block's job, whole
  task automatic order_drain(input string step);
    real deadline = $realtime + JOB_WAIT_NS;
    while ((jobs_whole < order_accepted || job_open) && $realtime < deadline && !failed)
      idle_cycles(1);
    if (!failed && jobs_whole != order_accepted)
      fail($sformatf("refusedorder, %s: %0d whole jobs for %0d accepted blocks", step, jobs_whole, order_accepted));
  endtask

  // B1 reports, the host disables the slot while B2 runs, and B3, the
  // retuned block with the flag, follows B2's 540th word in the next fe_clk
  // cycle or after one idle cycle. B3 is refused and cancels B1's report,
  // which was still outstanding when B2 committed, so B2 must not report.
  task automatic refused_behind_block(input bit idle);
    logic [15:0] value;
    int          done;
    int          writes;
    real         second_end;
    string       variant = "B3 directly behind B2";
    if (idle)
      variant = "B3 one idle fe_clk cycle behind B2";

    write_register(ADDRESS_CONTROL, 16'h0001, 32);
    write_register(ADDRESS_SLOT_EN6, SLOT_EN6_ORDER, 32);
    station_hz    = ORDER_HZ;
    station_phase = 0.0;
    order_report($sformatf("%s, B1", variant), value);
    if (failed)
      return;

    // B2, with the SLOT_EN6 write in flight
    done   = reports_done;
    writes = order_writes;
    fork
      begin
        @(block_header_sent);
        #(block_header_edge + ORDER_WRITE_NS - $realtime);
        write_register(ADDRESS_SLOT_EN6, 16'h0000, 32);
        order_writes++;
      end
    join_none
    carrier_words({1'b0, ORDER_SLOT});
    order_accepted++;
    second_end = block_end_edge;
    if (idle)
      idle_cycles(1);

    // B3, tuned with B1's report
    station_hz = station_hz - report_hz(value);
    carrier_block({1'b1, ORDER_SLOT});
    idle_cycles(REPORT_WAIT);
    if (order_writes == writes)
      fail($sformatf("refusedorder, %s: the SLOT_EN6 write had not ended by the end of B3", variant));
    if (failed)
      return;
    expect_register(ADDRESS_STATUS, 16'h007f, 16'h0002, $sformatf("refusedorder, %s: STATUS after B3", variant));
    write_register(ADDRESS_STATUS, 16'h007f, 32);
    order_drain(variant);
    if (failed)
      return;

    for (int index = done; index < reports_done; index++) begin
      string fault;
      fault = $sformatf("refusedorder, %s: report %06h (r = %0d) taken at %0.3f ns, %0.0f ns after B2's 540th word; B1's report was still outstanding when B2 committed",
                        variant, report_log[index], $signed(report_log[index][15:0]), report_times[index],
                        report_times[index] - second_end);
      $display("%0.3f ns: %s", $realtime, fault);
      if (order_fault == "")
        order_fault = fault;
    end
    order_extra[idle] = reports_done - done;
    $display("%0.3f ns: refusedorder, %s: STATUS 0002, %0d reports after B1's", $realtime, variant,
             reports_done - done);
  endtask

  // Each run of the sequence starts from a chip reset, with every job out.
  task automatic order_chip_reset();
    order_drain("before the chip reset");
    if (failed)
      return;
    rst_n = 1'b0;
    last_reset_edge = $realtime;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    last_reset_edge = $realtime;
    wait_spi_ready();
    @(posedge fe_clk);
  endtask

  // Enabled again, the slot is fresh and its mark clear, so its next
  // locked block reports.
  task automatic order_enabled_again(input string step);
    logic [15:0] value;
    write_register(ADDRESS_SLOT_EN6, SLOT_EN6_ORDER, 32);
    station_hz    = ORDER_HZ;
    station_phase = 0.0;
    order_report(step, value);
    order_drain(step);
  endtask

  // A report that B2 should not have sent stays outstanding and blocks the
  // slot, so the slot is enabled again only after a run without one.
  task automatic refused_order();
    int again = 0;
    framing_slot  = ORDER_SLOT;
    carrier_level = ORDER_LEVEL;

    refused_behind_block(1'b0);
    if (!failed && order_extra[0] == 0) begin
      order_enabled_again("enabled again after B3 directly behind B2");
      again++;
    end
    if (!failed)
      order_chip_reset();
    if (!failed)
      refused_behind_block(1'b1);
    if (!failed && order_extra[1] == 0) begin
      order_enabled_again("enabled again after B3 one idle fe_clk cycle behind B2");
      again++;
    end
    if (failed)
      return;

    $display("refusedorder: %0d and %0d reports after B1's with B3 directly behind B2 and one idle cycle behind it, STATUS 0002 after each B3, %0d of 2 runs reported again once enabled, %0d jobs",
             order_extra[0], order_extra[1], again, jobs_whole);
    if (order_fault != "")
      fail(order_fault);
  endtask

  // ==========================================================================
  // Soft reset pulses against fe_clk at the offset pin registers
  // ==========================================================================

  // The inputs of the offset pin registers (u_ofs_tx.nibbles_left, shift
  // and fe_soft_n) may change in the time step of a rising edge of their
  // fe_clk, and otherwise not within this window before one.
  localparam real OFFSET_WINDOW = 0.2;

  // Those registers are watched by tb/iboc_ofs_probe.sv, which tb.mk binds
  // into the RTL and which sets offset_probe. A netlist has no such names,
  // so without the probe the case rests on its pin checks.
  bit    offset_probe        = 1'b0;
  bit    offset_watch        = 1'b0;
  real   offset_move_time    = -1.0;
  string offset_move_text    = "";
  real   offset_prior_time   = -1.0;
  string offset_prior_text   = "";
  int    offset_edges        = 0;
  int    offset_input_faults = 0;
  string offset_input_fault  = "";
  real   pulse_rise_time     = -1.0;
  int    pulse_rises         = 0;

  // A move keeps the last one from an earlier time step, so the edge check
  // finds it whether the edge runs before or after its own moves.
  task automatic offset_input_moved(input string name, input logic [31:0] value);
    real now = $realtime;
    if (!offset_watch)
      return;
    if (now != offset_move_time) begin
      offset_prior_time = offset_move_time;
      offset_prior_text = offset_move_text;
    end
    offset_move_time = now;
    offset_move_text = $sformatf("%s moved to %0h", name, value);
  endtask

  task automatic offset_clock_rose();
    real   now = $realtime;
    real   moved;
    string text;
    if (!offset_watch)
      return;
    offset_edges++;
    moved = offset_move_time;
    text  = offset_move_text;
    if (moved > now - 0.0005) begin
      moved = offset_prior_time;
      text  = offset_prior_text;
    end
    if (moved >= 0.0 && now - moved <= OFFSET_WINDOW + 0.0005) begin
      offset_input_faults++;
      if (offset_input_fault == "") begin
        offset_input_fault = $sformatf("offsetphase: %s at %0.3f ns, %0.3f ns before the rising fe_clk edge at %0.3f ns, not at an fe_clk edge",
                                       text, moved, now - moved, now);
        $display("%0.3f ns: %s", now, offset_input_fault);
      end
    end
  endtask

  task automatic soft_pulse_rose();
    pulse_rise_time = $realtime;
    pulse_rises++;
  endtask

  function automatic longint picoseconds(input real nanoseconds);
    return longint'($floor(nanoseconds * 1000.0 + 0.5));
  endfunction

  function automatic string lead_text(input longint lead_ps);
    if (lead_ps < 0)
      return $sformatf("%0.3f ns after", real'(-lead_ps) / 1000.0);
    return $sformatf("%0.3f ns before", real'(lead_ps) / 1000.0);
  endfunction

  // The pulse's clk_core edge is placed this far ahead of the rising fe_clk
  // edge that launches the sixth nibble, from 507 ps before it to 292 ps
  // after it in 47 ps steps. No offset is 0, so the two edges never share a
  // time step.
  localparam int PHASE_TRIALS   = 18;
  localparam int PHASE_FIRST_PS = 507;
  localparam int PHASE_STEP_PS  = 47;
  localparam int PHASE_ATTEMPTS = 3;

  // A CONTROL write whose frame starts a quarter period after a clk_core
  // edge raises the pulse at the edge ahead of the one that write_cycles()
  // counts from that edge (the 287th at 90 MHz). The probe checks this,
  // since the specification bounds the delay only.
  function automatic int pulse_edges();
    return write_cycles() - 1;
  endfunction

  localparam logic [6:0] PHASE_SLOT = 7'd34;

  int    phase_trials     = 0;
  string phase_pin_fault  = "";
  int    phase_pin_faults = 0;

  // One block and its report, with one clk_core low phase stretched before
  // the block so that the pulse of the CONTROL write rises lead_ps ahead of
  // the predicted sixth nibble's edge. The rated periods drift by 2 ps in
  // 200 ns, about 240 ps over a trial, so the stretch (under one period) is
  // worked out afresh from the clocks' own edges in each trial. The results
  // are the nibbles the board took and the measured lead of the pulse edge,
  // or a large value when no nibble showed where the report stood.
  //
  // The stretch sets the clk_core phase at the report's crossing into
  // fe_clk, so at some periods the report starts an fe_clk cycle later than
  // predicted whichever delay is assumed. A report that starts late is
  // caught up by a second stretch of whole fe_clk periods, two edges ahead
  // of the pulse, where the write has already passed its synchronizer. The
  // prediction is then kept, since a late start can be caught up and an
  // early one cannot.
  task automatic phase_trial(input logic [15:0] control, input int lead_ps, output int nibbles,
                             output longint measured_ps);
    longint period_ps = picoseconds(core_period);
    longint base_ps;
    longint sixth_ps;
    longint pulse_ps;
    longint stretch_ps;
    longint frame_ps;
    longint start_ps;
    longint edge_ps;
    longint late_ps = 0;
    real    header_edge;
    int     done    = reports_done;
    int     cut     = reports_cut;
    int     started = reports_started;
    int     rises   = pulse_rises;
    int     writes  = sweep_writes;
    int     nibble;
    measured_ps = 64'd1000000;
    nibbles     = 0;
    phase_trials++;

    // the fe_clk edge that will take the header, and the clk_core edge
    // ahead of the stretched low phase
    @(posedge fe_clk);
    #(FE_INPUT_DELAY);
    header_edge = $realtime - FE_INPUT_DELAY + 2.0 * FE_PERIOD;
    @(posedge clk_core);
    base_ps = picoseconds($realtime);
    #(SAMPLE_HOLD);

    sixth_ps   = picoseconds(header_edge + 540.0 * FE_PERIOD + report_delay + 5.0 * FE_PERIOD);
    pulse_ps   = sixth_ps - lead_ps;
    stretch_ps = (pulse_ps - base_ps) % period_ps;
    frame_ps   = pulse_ps - longint'(pulse_edges()) * period_ps;
    core_stretch = real'(stretch_ps) / 1000.0;
    sb_previous_edge = -1.0;
    fork
      begin
        bit sb_rose;
        control_write_at(real'(frame_ps - period_ps / 2) / 1000.0, control, sb_rose);
      end
      begin
        real due = real'(pulse_ps - 2 * period_ps) / 1000.0 + SAMPLE_HOLD;
        if (due > $realtime)
          #(due - $realtime);
        if (reports_started != started) begin
          late_ps = picoseconds(report_start_time + 5.0 * FE_PERIOD) - sixth_ps;
          if (late_ps > 0) begin
            core_stretch     = real'(late_ps) / 1000.0;
            sb_previous_edge = -1.0;
            sixth_ps         = sixth_ps + late_ps;
            pulse_ps         = pulse_ps + late_ps;
            $display("%0.3f ns: offsetphase, report started %0.3f ns late, pulse moved to %0.3f ns",
                     $realtime, real'(late_ps) / 1000.0, real'(pulse_ps) / 1000.0);
          end
        end
      end
    join_none
    carrier_block({1'b0, framing_slot});
    if (picoseconds(block_header_edge) != picoseconds(header_edge))
      fail($sformatf("offsetphase: header taken at %0.3f ns, predicted at %0.3f ns", block_header_edge, header_edge));
    wait (sweep_writes != writes || failed);
    #(SETTLE_NS);
    if (failed)
      return;

    if (report_nibbles != 0)
      fail($sformatf("offsetphase: report still open %0.0f ns after the reset", SETTLE_NS));
    else if (reports_done + reports_cut > done + cut + 1)
      fail("offsetphase: more than one report from one block");
    else if (reports_done != done && report_log[$][23:16] != {1'b0, framing_slot})
      fail($sformatf("offsetphase: report of slot %02h, expected %02h", report_log[$][23:16], framing_slot));
    if (offset_probe && pulse_rises != rises + 1)
      fail($sformatf("offsetphase: %0d pulse edges from one CONTROL %04h write", pulse_rises - rises, control));
    else if (offset_probe && picoseconds(pulse_rise_time) != pulse_ps)
      fail($sformatf("offsetphase: the pulse rose at %0.3f ns, where the sweep placed it at %0.3f ns",
                     pulse_rise_time, real'(pulse_ps) / 1000.0));
    if (failed)
      return;
    if (reports_done != done)
      nibbles = 6;
    else if (reports_cut != cut)
      nibbles = report_cut_nibbles;
    if (reports_started == started) begin
      $display("%0.3f ns: offsetphase, CONTROL %04h aimed %s the sixth nibble's fe_clk edge: no nibble taken",
               $realtime, control, lead_text(lead_ps));
      return;
    end

    // Pulse edge against the report as it was sent. The nibble launched
    // at the first rising fe_clk edge after the pulse edge was decided
    // before it, so that nibble must leave.
    if (late_ps <= 0)
      report_delay = report_start_time - block_end_edge;
    start_ps     = picoseconds(report_start_time);
    measured_ps  = start_ps + 5 * picoseconds(FE_PERIOD) - pulse_ps;
    edge_ps      = pulse_ps - start_ps;
    nibble       = 1;
    if (edge_ps > 0)
      nibble = int'((edge_ps + picoseconds(FE_PERIOD) - 1) / picoseconds(FE_PERIOD)) + 1;
    $display("%0.3f ns: offsetphase, CONTROL %04h pulse edge %s the sixth nibble's fe_clk edge: %0d nibbles taken",
             $realtime, control, lead_text(measured_ps), nibbles);
    if (nibble <= 6 && nibbles < nibble) begin
      phase_pin_faults++;
      if (phase_pin_fault == "") begin
        phase_pin_fault = $sformatf("offsetphase: CONTROL %04h pulse edge at %0.3f ns cut the report before nibble %0d, launched at %0.3f ns by the first rising fe_clk edge after it",
                                    control, real'(pulse_ps) / 1000.0, nibble,
                                    real'(start_ps) / 1000.0 + real'(nibble - 1) * FE_PERIOD);
        $display("%0.3f ns: %s", $realtime, phase_pin_fault);
      end
    end
  endtask

  task automatic sweep_offset_phase();
    int     nibbles;
    int     done;
    int     hits    [0:1];
    longint earliest[0:1];
    longint latest  [0:1];
    longint step    [0:1];
    longint previous;
    longint measured_ps;
    logic [15:0] controls [0:1];
    string  name = "offsetphase";
    controls[0]  = CONTROL_FE_RESET;
    controls[1]  = CONTROL_CORE_RESET;
    framing_slot = PHASE_SLOT;
    cuts_allowed = 1'b1;
    station_hz   = OFFSET_STATION_HZ;
    offset_watch = 1'b1;
    enable_slot(framing_slot);

    // a locked block and its report with no reset
    done = reports_done;
    for (int block = 0; block < 4 && reports_done == done && !failed; block++) begin
      carrier_block({1'b0, framing_slot});
      idle_cycles(REPORT_WAIT);
    end
    if (reports_done == done) begin
      fail($sformatf("%s: slot %0d gave no report in 4 blocks at %0.1f Hz", name, framing_slot, station_hz));
      return;
    end
    report_delay = report_start_time - block_end_edge;
    $display("%0.3f ns: %s, report %06h, first nibble launched %0.3f ns after the block's last word",
             $realtime, name, report_log[$], report_delay);

    // The front-end reset cancels the outstanding report, so every block
    // reports again.
    write_register(ADDRESS_CONTROL, CONTROL_FE_RESET, 32);
    #(SETTLE_NS);

    for (int kind = 0; kind < 2 && !failed; kind++) begin
      hits[kind]     = 0;
      earliest[kind] = -64'd1000000;
      latest[kind]   = 64'd1000000;
      step[kind]     = 0;
      previous       = 64'd1000000;
      for (int trial = 0; trial < PHASE_TRIALS && !failed; trial++) begin
        int lead_ps = PHASE_FIRST_PS - trial * PHASE_STEP_PS;

        // A report that starts an fe_clk cycle off the prediction moves the
        // pulse by a whole period against it, so the trial is repeated
        // with the delay just measured.
        measured_ps = 64'd1000000;
        for (int attempt = 0; attempt < PHASE_ATTEMPTS && measured_ps != lead_ps && !failed; attempt++) begin
          phase_trial(controls[kind], lead_ps, nibbles, measured_ps);

          // The core reset leaves the slot fresh, and the loop starts at
          // phase 0, so the station does too and its first block locks.
          if (kind == 1)
            station_phase = 0.0;
        end
        if (failed)
          return;
        if (measured_ps != lead_ps) begin
          fail($sformatf("%s: CONTROL %04h could not be placed %0d ps ahead of the sixth nibble in %0d attempts",
                         name, controls[kind], lead_ps, PHASE_ATTEMPTS));
          return;
        end
        if (measured_ps > 0 && measured_ps <= picoseconds(OFFSET_WINDOW))
          hits[kind]++;
        if (measured_ps > earliest[kind])
          earliest[kind] = measured_ps;
        if (measured_ps < latest[kind])
          latest[kind] = measured_ps;
        if (previous != 64'd1000000 && previous - measured_ps > step[kind])
          step[kind] = previous - measured_ps;
        previous = measured_ps;
      end
    end
    offset_watch = 1'b0;
    if (failed)
      return;

    for (int kind = 0; kind < 2; kind++)
      $display("%s: CONTROL %04h, pulse edge from %s to %s the sixth nibble's rising fe_clk edge in steps of %0d ps or less, %0d trials within %0.3f ns before it",
               name, controls[kind], lead_text(earliest[kind]), lead_text(latest[kind]), step[kind], hits[kind],
               OFFSET_WINDOW);
    $display("%s: %0d trials, %0d reports whole and %0d cut", name, phase_trials, reports_done, reports_cut);
    if (offset_probe)
      $display("%s: register monitor on %0d rising fe_clk edges, %0d input moves within %0.3f ns before one; %0d reports cut at the first edge after the pulse",
               name, offset_edges, offset_input_faults, OFFSET_WINDOW, phase_pin_faults);
    else
      $display("%s: no register monitor in this build, pin checks only; %0d reports cut at the first edge after the pulse",
               name, phase_pin_faults);

    if (offset_input_fault != "")
      fail(offset_input_fault);
    else if (phase_pin_fault != "")
      fail(phase_pin_fault);
    else if (hits[0] == 0 || hits[1] == 0 || step[0] > 50 || step[1] > 50)
      fail($sformatf("%s: the sweep did not cover the %0.3f ns window in steps of 50 ps or less for both resets",
                     name, OFFSET_WINDOW));
  endtask

  // ==========================================================================
  // Report marks after a front-end soft reset
  // ==========================================================================

  localparam logic [6:0] MARK_SLOT = 7'd52;

  // Pulse aims in clk_core edges after the fe_clk edge that takes the
  // block's last word, 1 for the first. The first aims lose that word in the
  // sample FIFO, and the later ones let the block commit while the pulse
  // runs.
  localparam int MARK_AIM_FIRST    = 6;
  localparam int MARK_AIM_LAST     = 18;
  localparam int MARK_QUIET_BLOCKS = 2;

  int mark_committed = 0;
  int mark_lost      = 0;
  int mark_kept      = 0;

  // Blocks until one locks and reports, then the delay from that block's
  // last word to its job's first byte.
  task automatic mark_first_report();
    int done = reports_done;
    for (int block = 0; block < 4 && reports_done == done && !failed; block++) begin
      carrier_block({1'b0, MARK_SLOT});
      mark_committed++;
      idle_cycles(REPORT_WAIT);
    end
    if (reports_done == done) begin
      fail($sformatf("reportmark: slot %0d gave no report in 4 blocks at %0.1f Hz", MARK_SLOT, station_hz));
      return;
    end
    wait (jobs_started == mark_committed || failed);
    job_delay = first_byte_time - block_end_edge;
    $display("%0.3f ns: reportmark, report %06h, job's first byte %0.3f ns after the block's last word",
             $realtime, report_log[$], job_delay);
  endtask

  task automatic mark_next_report(input string step, input int done, input int cut);
    if (reports_done == done)
      fail($sformatf("reportmark: slot %0d sent no report from the block after %s; the reset left the slot marked with a report outstanding",
                     MARK_SLOT, step));
    else if (reports_done > done + 1 || reports_cut != cut)
      fail($sformatf("reportmark: %0d whole and %0d cut reports from the block after %s", reports_done - done,
                     reports_cut - cut, step));
    else if (report_log[$][23:16] != {1'b0, MARK_SLOT})
      fail($sformatf("reportmark: report of slot %02h after %s, expected %02h", report_log[$][23:16], step,
                     MARK_SLOT));
  endtask

  // Block B under a front-end soft reset aimed at the given clk_core edge
  // after its last word, then a block with no reset. The pulse clears the
  // slot's mark and B, committed or not, must leave none, so the second
  // block reports. B has committed if its job leaves before the second
  // block's job is due.
  task automatic mark_trial(input int aim);
    longint period_ps = picoseconds(core_period);
    longint pulse_ps  = 0;
    int     done;
    int     cut;
    int     writes;
    int     jobs_before;
    int     block_nibbles = 0;
    bit     committed     = 1'b0;
    real    block_end;
    string  fate;
    string  step;

    // no outstanding report
    write_register(ADDRESS_CONTROL, CONTROL_FE_RESET, 32);
    #(SETTLE_NS);

    done        = reports_done;
    cut         = reports_cut;
    writes      = sweep_writes;
    jobs_before = mark_committed;
    fork
      begin
        bit     sb_rose;
        longint base_ps;
        longint end_ps;
        @(block_header_sent);
        @(posedge clk_core);
        base_ps  = picoseconds($realtime);
        end_ps   = picoseconds(block_end_edge);
        pulse_ps = base_ps + ((end_ps - base_ps) / period_ps + longint'(aim)) * period_ps;
        control_write_at(real'(pulse_ps - longint'(pulse_edges()) * period_ps - period_ps / 2) / 1000.0,
                         CONTROL_FE_RESET, sb_rose);
      end
    join_none
    carrier_block({1'b0, MARK_SLOT});
    block_end = block_end_edge;
    wait (sweep_writes != writes || failed);
    idle_cycles(REPORT_WAIT);
    if (offset_probe && picoseconds(pulse_rise_time) != pulse_ps)
      fail($sformatf("reportmark: the pulse rose at %0.3f ns, where the sweep placed it at %0.3f ns",
                     pulse_rise_time, real'(pulse_ps) / 1000.0));
    if (failed)
      return;
    if (reports_done + reports_cut > done + cut + 1) begin
      fail($sformatf("reportmark: %0d reports from one block", reports_done + reports_cut - done - cut));
      return;
    end
    if (reports_done != done)
      block_nibbles = 6;
    else if (reports_cut != cut)
      block_nibbles = report_cut_nibbles;
    done = reports_done;
    cut  = reports_cut;

    fork
      begin
        #(block_end + job_delay + SETTLE_NS - $realtime);
        committed = (jobs_started > jobs_before);
        if (jobs_started > jobs_before + 1)
          fail($sformatf("reportmark: %0d jobs from one block", jobs_started - jobs_before));
      end
      carrier_block({1'b0, MARK_SLOT});
    join
    idle_cycles(REPORT_WAIT);
    if (failed)
      return;
    mark_committed += 1 + int'(committed);

    if (!committed)
      fate = "lost";
    else if (block_nibbles == 0)
      fate = "committed, no report";
    else
      fate = $sformatf("committed, %0d report nibbles", block_nibbles);
    step = $sformatf("a front-end soft reset at clk_core edge %0d after the last word of a block (%s)", aim, fate);
    $display("%0.3f ns: reportmark, FE_RESET pulse at clk_core edge %0d after the block's last word (%0.2f cycles): block %s; next block's reports %0d",
             $realtime, aim, cycles_of(real'(pulse_ps) / 1000.0 - block_end), fate, reports_done - done);
    if (!committed && block_nibbles != 0)
      fail($sformatf("reportmark: a block lost to a front-end soft reset at clk_core edge %0d after its last word sent %0d report nibbles",
                     aim, block_nibbles));
    else
      mark_next_report(step, done, cut);
    if (committed)
      mark_kept++;
    else
      mark_lost++;
  endtask

  // A pulse with fe_clk stopped throughout never empties the report FIFO's
  // read end, so reports stay dropped until the next soft reset.
  task automatic mark_stopped_clock();
    int done = reports_done;
    int cut  = reports_cut;
    fe_running = 1'b0;
    #(2.0 * FE_PERIOD);
    write_register(ADDRESS_CONTROL, CONTROL_FE_RESET, 32);
    expect_register(ADDRESS_CONTROL, 16'hffff, 16'h0001, "reportmark, CONTROL after FE_RESET with fe_clk stopped");
    fe_running = 1'b1;
    #(SETTLE_NS);
    for (int block = 1; block <= MARK_QUIET_BLOCKS && !failed; block++) begin
      carrier_block({1'b0, MARK_SLOT});
      mark_committed++;
      idle_cycles(REPORT_WAIT);
      if (reports_done != done)
        fail($sformatf("reportmark: report %06h taken at %0.3f ns after block %0d of %0d behind a front-end soft reset whose pulse ran with fe_clk stopped; reports stay dropped until the next soft reset",
                       report_log[$], report_times[$], block, MARK_QUIET_BLOCKS));
      else if (reports_cut != cut)
        fail($sformatf("reportmark: %0d report nibbles after block %0d of %0d behind a front-end soft reset whose pulse ran with fe_clk stopped; reports stay dropped until the next soft reset",
                       report_cut_nibbles, block, MARK_QUIET_BLOCKS));
    end
    if (failed)
      return;
    $display("%0.3f ns: reportmark, FE_RESET with fe_clk stopped, then %0d locked blocks and no report", $realtime,
             MARK_QUIET_BLOCKS);

    write_register(ADDRESS_CONTROL, CONTROL_FE_RESET, 32);
    #(SETTLE_NS);
    carrier_block({1'b0, MARK_SLOT});
    mark_committed++;
    idle_cycles(REPORT_WAIT);
    mark_next_report("the next front-end soft reset with fe_clk running", done, cut);
  endtask

  task automatic report_marks();
    real deadline;
    framing_slot = MARK_SLOT;
    cuts_allowed = 1'b1;
    station_hz   = OFFSET_STATION_HZ;
    enable_slot(framing_slot);
    mark_first_report();
    for (int aim = MARK_AIM_FIRST; aim <= MARK_AIM_LAST && !failed; aim++)
      mark_trial(aim);
    if (!failed)
      mark_stopped_clock();
    if (failed)
      return;

    // every committed block's job, whole
    deadline = $realtime + JOB_WAIT_NS;
    while ((jobs_whole < mark_committed || job_open) && $realtime < deadline && !failed)
      idle_cycles(1);
    if (failed)
      return;
    if (jobs_whole != mark_committed || jobs_cut != 0)
      fail($sformatf("reportmark: %0d whole and %0d cut jobs for %0d committed blocks", jobs_whole, jobs_cut,
                     mark_committed));
    else if (mark_lost == 0 || mark_kept == 0)
      fail($sformatf("reportmark: the aims did not span the last word's entry into carrier recovery (%0d blocks lost, %0d committed)",
                     mark_lost, mark_kept));
    else
      $display("reportmark: %0d blocks lost and %0d committed under the pulse, each followed by a report; %0d jobs",
               mark_lost, mark_kept, jobs_whole);
  endtask

  // ==========================================================================
  // Soft resets at every sample FIFO pointer
  // ==========================================================================

  localparam logic [6:0]  POINTER_SLOT     = 7'd41;
  localparam logic [6:0]  ADDRESS_SLOT_EN2 = ADDRESS_SLOT_EN0 + 7'd2;
  localparam logic [15:0] SLOT_EN2_POINTER = 16'h0200;

  // CONTROL values with REPORT_EN off, so that no report meets a pulse
  localparam logic [15:0] POINTER_FE_RESET   = 16'h0200;
  localparam logic [15:0] POINTER_CORE_RESET = 16'h0100;

  // The eight-word FIFO counts its words in 4-bit pointers, and a whole
  // block moves the write pointer by 541 mod 16.
  localparam int FIFO_POINTERS = 16;
  localparam int BLOCK_POINTER = 13;
  localparam int PULSE_CYCLES  = 16;

  // Each pulse is placed to end at least this far, and less than one
  // clk_core period more, ahead of a rising fe_clk edge, so that every
  // trial meets the same fe_clk phase.
  localparam real POINTER_LEAD = 15.0;

  // Header edges count the rising fe_clk edges after the pulse ends, from
  // 1. With the pointer at 0 the headers go to every edge up to the first
  // at which the specification requires the port to take them. The other
  // pointers take the earliest edge that gave a job there, and after a
  // front-end reset the next edge as well. A core reset trial waits for
  // the last job to leave, so it takes one edge only.
  localparam int POINTER_PROBE_EDGES = 8;
  localparam int POINTER_FE_EDGES    = 2;
  localparam int POINTER_CORE_EDGES  = 1;

  // A header at the last edge before the port takes words is lost, and the
  // block's header then follows at each of these edges from the first one
  // that gave a job.
  localparam int POINTER_PAIR_EDGES = 3;

  // a job belongs to the block whose predicted first byte lies this close
  localparam real POINTER_JOB_WINDOW = 2000.0;

  int          pointer_kind  [$];
  int          pointer_value [$];
  int          pointer_edge  [$];
  int          pointer_early [$];
  real         pointer_end   [$];
  bit          pointer_bound [$];
  int          pointer_jobs  [$];
  logic [7:0]  pointer_count [$];
  int          pointer_taken     = 0;
  real         pointer_job_delay = 0.0;

  function automatic string pointer_name(input int kind);
    if (kind == 0)
      return "front-end reset";
    return "core reset";
  endfunction

  function automatic string pointer_trial_name(input int trial);
    string early = "";
    if (pointer_early[trial] != 0)
      early = $sformatf(", after a header at edge %0d", pointer_early[trial]);
    return $sformatf("%s with the FIFO pointer at %0d, header at fe_clk edge %0d after the pulse%s",
                     pointer_name(pointer_kind[trial]), pointer_value[trial], pointer_edge[trial], early);
  endfunction

  function automatic real next_fe_edge(input real time_ns);
    return fe_rise_time + FE_PERIOD * $ceil((time_ns - fe_rise_time) / FE_PERIOD);
  endfunction

  // Words of an open block move the write pointer from one value to another.
  task automatic pointer_words(input int from, input int to);
    int words = (to - from + FIFO_POINTERS) % FIFO_POINTERS;
    if (words == 0)
      return;
    discarded_words({9'h000, POINTER_SLOT}, words - 1);
    idle_cycles(1);
  endtask

  // A core reset would cut a job on sb_data, so the job of the last block
  // leaves first.
  task automatic pointer_jobs_out();
    real due = block_end_edge + pointer_job_delay + 1000.0;
    if (due > $realtime)
      #(due - $realtime);
    wait (!job_open || failed);
  endtask

  // One soft reset with the bus idle and the write pointer at the given
  // value, and the next block's header taken at the given edge, after a
  // lone header at the early edge unless that is 0.
  task automatic pointer_trial(input int kind, input int pointer, input int edge_index, input int early_edge);
    logic [15:0] control;
    real   base;
    real   finish;
    real   lead;
    real   header_edge;
    real   latest;
    real   required;
    int    writes = sweep_writes;
    int    trial  = pointer_kind.size();
    bit    placed = 1'b0;
    control = (kind == 0) ? POINTER_FE_RESET : POINTER_CORE_RESET;
    if (kind == 1)
      pointer_jobs_out();

    @(posedge clk_core);
    base = $realtime + core_period;
    for (int step = 0; step < 5 && !placed; step++) begin
      finish = base + real'(pulse_edges() + PULSE_CYCLES) * core_period;
      lead   = next_fe_edge(finish) - finish;
      if (lead >= POINTER_LEAD && lead < POINTER_LEAD + core_period)
        placed = 1'b1;
      else
        base = base + core_period;
    end
    if (!placed) begin
      fail($sformatf("fifopointer: no clk_core edge ends the pulse %0.1f ns ahead of an fe_clk edge", POINTER_LEAD));
      return;
    end
    fork
      begin
        bit sb_rose;
        control_write_at(base - core_period / 2.0, control, sb_rose);
      end
    join_none

    // The write lands within 8 clk_core cycles of the frame's 32nd spi_sck
    // edge and the pulse lasts 16, and the fe_clk end leaves reset through a
    // two-stage synchronizer that may miss one edge, so a header from the
    // fourth fe_clk edge after that must be taken.
    latest   = base + core_period / 4.0 + SPI_HALF + 62.0 * SPI_HALF + 24.0 * core_period;
    required = next_fe_edge(latest) + 3.0 * FE_PERIOD;
    header_edge = next_fe_edge(finish) + real'(edge_index - 1) * FE_PERIOD;
    if (early_edge > 0) begin
      #(header_edge - real'(edge_index - early_edge + 1) * FE_PERIOD - 10.0 - $realtime);
      fe_cycle(1'b1, 1'b1, {9'h000, POINTER_SLOT});
      if (early_edge < edge_index - 1)
        fe_cycle(1'b0, 1'b0, 16'h0000);
    end
    #(header_edge - FE_PERIOD - 10.0 - $realtime);
    carrier_block({1'b0, POINTER_SLOT});
    if (picoseconds(block_header_edge) != picoseconds(header_edge))
      fail($sformatf("fifopointer: header taken at %0.3f ns, placed at %0.3f ns", block_header_edge, header_edge));
    wait (sweep_writes != writes || failed);

    pointer_kind.push_back(kind);
    pointer_value.push_back(pointer);
    pointer_edge.push_back(edge_index);
    pointer_early.push_back(early_edge);
    pointer_end.push_back(block_end_edge);
    pointer_bound.push_back(header_edge >= required - 0.001);
    pointer_jobs.push_back(0);
    pointer_count.push_back(8'd0);
    if (failed)
      return;

    idle_cycles(2);
    begin
      logic [31:0] received;
      spi_frame({1'b1, ADDRESS_STATUS, 8'h00, 16'h0000}, 32, received);
      if (received[6:0] != 7'd0)
        fail($sformatf("fifopointer, %s: STATUS %04h after the block, expected 0000",
                       pointer_trial_name(trial), received[15:0]));
    end
  endtask

  // Jobs are matched to blocks by their first byte, since a front-end
  // reset leaves the job of the block before it in the pipeline.
  task automatic pointer_match_jobs();
    for (int job = pointer_taken; job < job_times.size() && !failed; job++) begin
      int owner = -1;
      for (int trial = 0; trial < pointer_end.size(); trial++) begin
        real offset = job_times[job] - pointer_end[trial] - pointer_job_delay;
        if (offset < POINTER_JOB_WINDOW && offset > -POINTER_JOB_WINDOW)
          owner = trial;
      end
      if (owner < 0) begin
        fail($sformatf("fifopointer: job at %0.3f ns belongs to no block", job_times[job]));
        return;
      end
      pointer_jobs[owner]  = 1;
      pointer_count[owner] = symbol_counts[job];
    end
    pointer_taken = job_times.size();
  endtask

  task automatic pointer_drain();
    pointer_jobs_out();
    #(SETTLE_NS);
    pointer_match_jobs();
  endtask

  task automatic sweep_fifo_pointer();
    int  first_edge [0:1];
    int  bound_edge [0:1];
    int  edges      [0:1];
    int  fifo;
    int  started    = jobs_started;
    logic [7:0] count_next;
    string name = "fifopointer";
    edges[0]     = POINTER_FE_EDGES;
    edges[1]     = POINTER_CORE_EDGES;
    framing_slot = POINTER_SLOT;
    station_hz   = 0.0;
    write_register(ADDRESS_CONTROL, 16'h0000, 32);
    write_register(ADDRESS_SLOT_EN2, SLOT_EN2_POINTER, 32);

    // a block with no reset gives the job's delay
    carrier_block({1'b0, POINTER_SLOT});
    wait (jobs_started != started || failed);
    pointer_job_delay = first_byte_time - block_end_edge;
    wait (!job_open || failed);
    pointer_taken = job_times.size();
    $display("%0.3f ns: %s, first byte %0.3f ns after the block's last word", $realtime, name, pointer_job_delay);

    for (int kind = 0; kind < 2 && !failed; kind++) begin
      int row = pointer_end.size();

      // Pointer 0, from a front-end reset with no words after it. A header
      // may be lost here, so each trial starts from an empty FIFO.
      for (int edge_index = 1; edge_index <= POINTER_PROBE_EDGES && !failed; edge_index++) begin
        write_register(ADDRESS_CONTROL, POINTER_FE_RESET, 32);
        pointer_trial(kind, 0, edge_index, 0);
        if (failed || pointer_bound[$])
          break;
      end
      pointer_drain();
      if (failed)
        return;
      if (pointer_jobs[$] == 0) begin
        fail($sformatf("%s, %s: no job, though the specification requires the port to take a header at this edge",
                       name, pointer_trial_name(pointer_end.size() - 1)));
        return;
      end
      bound_edge[kind] = pointer_edge[$];
      for (int trial = pointer_end.size() - 1; trial >= row; trial--)
        if (pointer_jobs[trial] != 0)
          first_edge[kind] = pointer_edge[trial];
      if (first_edge[kind] == 1) begin
        fail($sformatf("%s: a header at the first fe_clk edge after a %s gave a job, so the sweep did not start before the FIFO left reset",
                       name, pointer_name(kind)));
        return;
      end
      $display("%0.3f ns: %s, %s with the FIFO pointer at 0: first job from the header at fe_clk edge %0d after the pulse, edge %0d required",
               $realtime, name, pointer_name(kind), first_edge[kind], bound_edge[kind]);

      // A lone header at the last edge that loses it, with the block's
      // header closely behind. After a core reset the pin registers run,
      // so the lone header meets the FIFO's write end in its last cycle
      // in reset.
      for (int edge_index = first_edge[kind]; edge_index < first_edge[kind] + POINTER_PAIR_EDGES && !failed; edge_index++) begin
        write_register(ADDRESS_CONTROL, POINTER_FE_RESET, 32);
        pointer_trial(kind, 0, edge_index, first_edge[kind] - 1);
      end

      // Every other pointer, with the headers from the earliest edge on.
      // Those headers are all taken, so the pointer follows the words.
      fifo = BLOCK_POINTER;
      for (int pointer = 1; pointer < FIFO_POINTERS && !failed; pointer++)
        for (int edge_index = first_edge[kind]; edge_index < first_edge[kind] + edges[kind] && !failed; edge_index++) begin
          pointer_words(fifo, pointer);
          pointer_trial(kind, pointer, edge_index, 0);
          fifo = BLOCK_POINTER;
        end
      pointer_drain();
    end
    if (failed)
      return;

    // The board takes only whole jobs, and a core reset makes the slot
    // fresh.
    count_next = 8'd1;
    for (int trial = 0; trial < pointer_end.size() && !failed; trial++) begin
      if (pointer_kind[trial] == 1)
        count_next = 8'd0;
      if (pointer_jobs[trial] == 0)
        continue;
      if (pointer_count[trial] != count_next)
        fail($sformatf("%s, %s: symbol count %0d, expected %0d", name, pointer_trial_name(trial),
                       pointer_count[trial], count_next));
      count_next++;
    end

    // What the port takes after a reset cannot depend on the pointer the
    // reset cleared, nor on a header that came before the port was ready.
    for (int trial = 0; trial < pointer_end.size() && !failed; trial++)
      for (int other = 0; other < trial && !failed; other++)
        if (pointer_kind[other] == pointer_kind[trial] && pointer_edge[other] == pointer_edge[trial]
            && pointer_jobs[other] != pointer_jobs[trial])
          fail($sformatf("%s, %s: %0d jobs, where the %s gave %0d", name, pointer_trial_name(trial),
                         pointer_jobs[trial], pointer_trial_name(other), pointer_jobs[other]));
    if (!failed)
      $display("%s: %0d pulses, first job at fe_clk edge %0d (front-end reset) and %0d (core reset) after the pulse, %0d jobs, STATUS 0000 after every block",
               name, pointer_end.size(), first_edge[0], first_edge[1], jobs_whole);
  endtask

  // ==========================================================================
  // Cases without vectors
  // ==========================================================================

  function automatic bit framing_case(input string name);
    return name == "softbitcut" || name == "jobcount" || name == "offsetcut" || name == "retunerefused"
        || name == "refusedorder" || name == "offsetphase" || name == "reportmark"
        || name == "fifopointer";
  endfunction

  task automatic run_framing_case(input string name);
    wait_spi_ready();
    case (name)
      "softbitcut":    sweep_soft_bits();
      "jobcount":      sweep_job_count();
      "offsetcut":     sweep_offset_reports();
      "retunerefused": retune_refused();
      "refusedorder":  refused_order();
      "offsetphase":   sweep_offset_phase();
      "reportmark":    report_marks();
      "fifopointer":   sweep_fifo_pointer();
      default:         fail($sformatf("no case %s", name));
    endcase
  endtask

  // The sweeps take up to 3 ms of functional time.
  localparam real FRAMING_CASE_NS = 6.0e6;

  // ==========================================================================
  // Framing cases after the run's own case
  // ==========================================================================

  // +framing=all or a comma list of framing cases, run after the run's own
  // case so that they add no sign-off run
  string framing_list  = "";
  string framing_queue [$];

  task automatic parse_framing_list();
    string name = "";
    if (framing_list == "all") begin
      framing_queue.push_back("softbitcut");
      framing_queue.push_back("jobcount");
      framing_queue.push_back("offsetcut");
      framing_queue.push_back("retunerefused");
      framing_queue.push_back("refusedorder");
      framing_queue.push_back("offsetphase");
      framing_queue.push_back("reportmark");
      framing_queue.push_back("fifopointer");
      return;
    end
    for (int index = 0; index <= framing_list.len(); index++) begin
      if (index < framing_list.len() && framing_list[index] != ",") begin
        name = {name, framing_list.substr(index, index)};
        continue;
      end
      if (!framing_case(name))
        fail($sformatf("+framing=%s: %s is not a framing case", framing_list, name));
      framing_queue.push_back(name);
      name = "";
    end
  endtask

  // empty board for the next case
  task automatic clear_board();
    job_open           = 1'b0;
    job_byte           = 0;
    jobs_done          = 0;
    jobs_cut           = 0;
    jobs_started       = 0;
    jobs_whole         = 0;
    job_cut_bytes      = 0;
    first_byte_time    = 0.0;
    symbol_counts.delete();
    job_times.delete();
    report_value       = 24'h000000;
    report_nibbles     = 0;
    reports_done       = 0;
    reports_cut        = 0;
    report_cut_nibbles = 0;
    report_log.delete();
    report_times.delete();
    report_start_time  = 0.0;
    reports_started    = 0;
    carrier_level      = CARRIER_LEVEL;
    order_accepted     = 0;
    order_fault        = "";
    order_extra        = '{0, 0};
    offset_watch       = 1'b0;
    offset_edges       = 0;
    offset_input_faults = 0;
    offset_input_fault = "";
    phase_trials       = 0;
    phase_pin_faults   = 0;
    phase_pin_fault    = "";
    mark_committed     = 0;
    mark_lost          = 0;
    mark_kept          = 0;
    pointer_kind.delete();
    pointer_value.delete();
    pointer_edge.delete();
    pointer_early.delete();
    pointer_end.delete();
    pointer_bound.delete();
    pointer_jobs.delete();
    pointer_count.delete();
    pointer_taken      = 0;
    cuts_allowed       = 1'b0;
    framing_slot       = 7'd0;
    station_hz         = 0.0;
    station_phase      = 0.0;
  endtask

  // Each case starts from a chip reset, as it does when it runs alone.
  task automatic run_framing_queue();
    foreach (framing_queue[index]) begin
      if (failed)
        return;
      $display("%0.3f ns: chip reset, then framing case %s", $realtime, framing_queue[index]);
      rst_n = 1'b0;
      last_reset_edge = $realtime;
      #(RESET_LENGTH);
      framing_only = 1'b1;
      clear_board();
      rst_n = 1'b1;
      last_reset_edge = $realtime;
      @(posedge fe_clk);
      run_framing_case(framing_queue[index]);
      if (!failed)
        finish_quiet();
      if (!failed)
        $display("%0.3f ns: framing case %s passed", $realtime, framing_queue[index]);
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  task automatic start_watchdog();
    real budget;
    budget = stim_fe_cycles * FE_PERIOD
           + real'(stim_spi) * (64.0 * SPI_HALF + SPI_HALF + SPI_GAP + 2.0 * SPI_MOSI_DELAY)
           + real'(stim_job_waits) * JOB_WAIT_NS
           + stim_reset_ns
           + 2.0 * DRAIN_CYCLES * core_period
           + 1.0e5;
    if (case_name == "spi" || case_name == "spiearly")
      budget += EARLY_FRAMES_NS;
    if (framing_case(case_name))
      budget += FRAMING_CASE_NS;
    budget += real'(framing_queue.size()) * (FRAMING_CASE_NS + RESET_LENGTH);
    fork
      begin
        #(budget);
        fail($sformatf("watchdog: no verdict after %0.1f us of functional time", budget / 1000.0));
      end
    join_none
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("framing=%s", framing_list));
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 1.0 || core_period > 1000.0)
        fail($sformatf("+period_ns=%0.3f is out of range", core_period));
    end
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    core_low  = core_period - core_high;

    if (test_name != "" && test_name != "scan" && test_name != "shiftfill")
      fail($sformatf("unknown +test=%s", test_name));
    if (framing_list != "" && (test_name != "" || case_name == ""))
      fail("+framing needs a +case run without +test");
    else if (framing_list != "")
      parse_framing_list();
    // Resets that are low from time zero give no falling edge, so flops on
    // clocks that are still stopped (spi_sck) would keep their start values.
    #(1.0);
    rst_n = 1'b0;
    spi_csn = 1'b1;

    // The shift fill may run alone, with its own short functional check.
    // The spiearly case runs the early frames of the spi case alone, and the
    // framing cases drive their own stations, both without vectors.
    vector_case  = (case_name != "" && case_name != "spiearly" && !framing_case(case_name));
    framing_only = framing_case(case_name);
    if (vector_case)
      load_case();
    else if (case_name == "" && test_name != "shiftfill")
      fail("no +case=NAME given");

    if (!failed && test_name == "scan")
      run_scan();
    if (!failed && test_name == "shiftfill")
      run_shiftfill();

    // functional start under reset
    if (!failed) begin
      rst_n        = 1'b0;
      core_running = 1'b1;

      // After the fill, fe_clk starts only once rst_n has risen and the
      // registers have been read, as with a front end that comes up late.
      // rst_n asserts asynchronously, so the fe_clk side must be clear
      // without a single edge.
      fe_running = (test_name != "shiftfill");
      #(RESET_LENGTH);
      rst_n = 1'b1;
      last_reset_edge = $realtime;
      monitors_on = 1'b1;
      start_watchdog();
      if (test_name == "shiftfill") begin
        wait_spi_ready();
        check_reset_registers();
      end
      fe_running = 1'b1;

      // The first word is taken at the third fe_clk edge after release, the
      // first one after the two-stage reset synchronizer lets go.
      @(posedge fe_clk);
      if (vector_case)
        run_stimulus();
      else if (case_name == "spiearly")
        check_early_frames();
      else if (framing_only)
        run_framing_case(case_name);
      else
        check_rejected_header();
    end
    if (!failed && vector_case)
      finish_run();
    else if (!failed)
      finish_quiet();
    if (!failed)
      run_framing_queue();
    if (!failed && test_name == "scan")
      run_group_order();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
