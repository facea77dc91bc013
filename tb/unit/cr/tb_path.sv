// =============================================================================
// tb_path.sv  Receive path testbench, pins to FFT input and offset return
// =============================================================================

`timescale 1ns/1ps

module tb_path;

localparam int FFT_HOLD = 950;

logic         clk = 1'b0;
logic         fe_clk = 1'b0;
logic         rst_n = 1'b1;
logic         core_reset = 1'b0;
logic         fe_reset = 1'b0;
logic [15:0]  fe_data = 16'd0;
logic         fe_valid = 1'b0;
logic         fe_sob = 1'b0;
logic [119:0] slot_en;
wire          core_rst_n;
wire          fifo_rst_n;
wire          fe_rst_n;
wire          fe_fifo_rst_n;
wire          regs_rst_n;
wire          fe_pin_rst_n;
wire          fe_soft_n;
wire          report_rst_n;
wire          report_live;
wire          smp_valid;
wire          smp_start;
wire          smp_refused;
wire  [15:0]  smp_data;
wire          smp_ready;
wire          in_we;
wire          in_buf;
wire  [7:0]   in_addr;
wire  [31:0]  in_wdata;
logic [1:0]   in_free;
wire          in_commit;
wire          in_commit_buf;
wire  [6:0]   in_commit_slot;
wire          in_commit_fresh;
wire          in_commit_locked;
wire          rep_valid;
wire  [6:0]   rep_slot;
wire  [15:0]  rep_value;
wire  [3:0]   ofs_data;
wire          ofs_valid;
wire  [6:0]   event_pulse;

real fe_half_period = 20.0;
real fe_phase = 0.0;

always #5.5555 clk = ~clk;

initial begin
    #(fe_phase);
    forever #(fe_half_period) fe_clk = ~fe_clk;
end

iboc_rst u_rst (
    .clk           (clk),
    .fe_clk        (fe_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .spi_csn       (1'b1),
    .core_reset    (core_reset),
    .fe_reset      (fe_reset),
    .regs_rst_n    (regs_rst_n),
    .core_rst_n    (core_rst_n),
    .fifo_rst_n    (fifo_rst_n),
    .fe_rst_n      (fe_rst_n),
    .fe_fifo_rst_n (fe_fifo_rst_n),
    .fe_pin_rst_n  (fe_pin_rst_n),
    .fe_soft_n     (fe_soft_n),
    .report_rst_n  (report_rst_n),
    .report_live   (report_live),
    .spi_rst_n     (),
    .frame_rst_n   ()
);

iboc_fe_rx u_fe_rx (
    .fe_clk            (fe_clk),
    .fe_rst_n          (fe_rst_n),
    .fe_fifo_rst_n     (fe_fifo_rst_n),
    .fe_data           (fe_data),
    .fe_valid          (fe_valid),
    .fe_sob            (fe_sob),
    .clk               (clk),
    .fifo_rst_n        (fifo_rst_n),
    .slot_en           (slot_en),
    .smp_valid         (smp_valid),
    .smp_start         (smp_start),
    .smp_refused       (smp_refused),
    .smp_data          (smp_data),
    .smp_ready         (smp_ready),
    .evt_slot_range    (event_pulse[0]),
    .evt_slot_disabled (event_pulse[1]),
    .evt_short_block   (event_pulse[2]),
    .evt_long_block    (event_pulse[3]),
    .evt_fifo_overrun  (event_pulse[4])
);

iboc_cr u_cr (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .report_rst_n         (report_rst_n),
    .test_mode            (1'b0),
    .smp_valid            (smp_valid),
    .smp_start            (smp_start),
    .smp_refused          (smp_refused),
    .smp_data             (smp_data),
    .smp_ready            (smp_ready),
    .in_we                (in_we),
    .in_buf               (in_buf),
    .in_addr              (in_addr),
    .in_wdata             (in_wdata),
    .in_free              (in_free),
    .in_commit            (in_commit),
    .in_commit_buf        (in_commit_buf),
    .in_commit_slot       (in_commit_slot),
    .in_commit_fresh      (in_commit_fresh),
    .in_commit_locked     (in_commit_locked),
    .rep_valid            (rep_valid),
    .rep_slot             (rep_slot),
    .rep_value            (rep_value),
    .slot_enable_rise     (120'd0),
    .report_en            (1'b1),
    .evt_retune_unexpected(event_pulse[5]),
    .evt_busy_drop        (event_pulse[6])
);

iboc_ofs_tx u_ofs_tx (
    .clk          (clk),
    .wr_rst_n     (regs_rst_n),
    .wr_live      (report_live),
    .rep_valid    (rep_valid),
    .rep_slot     (rep_slot),
    .rep_value    (rep_value),
    .fe_clk       (fe_clk),
    .fe_pin_rst_n (fe_pin_rst_n),
    .fe_soft_n    (fe_soft_n),
    .ofs_data     (ofs_data),
    .ofs_valid    (ofs_valid)
);

// FFT stand-in, in the core domain like the FFT
int hold [2] = '{0, 0};

always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
        if (!core_rst_n) begin
            hold[b] <= 0;
        end else if (in_commit && in_commit_buf == b[0]) begin
            hold[b] <= FFT_HOLD;
        end else if (hold[b] > 0) begin
            hold[b] <= hold[b] - 1;
        end
    end
end

assign in_free[0] = (hold[0] == 0);
assign in_free[1] = (hold[1] == 0);

// capture
logic [31:0] buffer_memory [2][256];
int          output_file;
int          errors = 0;
int          core_cycle = 0;
int          max_view = 0;
int          last_word_cycle = 0;
int          words_since_header = 0;
int          max_commit_delay = 0;
logic        marks_before = 1'b0;

always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (in_we) buffer_memory[in_buf][in_addr] <= in_wdata;
    // random initial values last until the first clock edge applies the reset
    if (core_cycle >= 2) begin
        // A commit sets its slot's report mark at the edge before in_commit,
        // and the mark stays only if the marks' reset was high on both sides
        // of it.
        if (in_commit && !(marks_before && u_cr.report_rst_n)) $fdisplay(output_file, "M");
        if (in_commit) begin
            $fdisplay(output_file, "C %0d %0d %0d %0d", in_commit_buf, in_commit_slot, in_commit_fresh, in_commit_locked);
            for (int a = 0; a < 256; a++) $fdisplay(output_file, "D %08x", buffer_memory[in_commit_buf][a]);
            if (core_cycle - last_word_cycle > max_commit_delay) max_commit_delay = core_cycle - last_word_cycle;
        end
        if (rep_valid) $fdisplay(output_file, "P %0d %04x", rep_slot, rep_value);
        // a report offered while the write end is not live is dropped
        if (rep_valid && !report_live) $fdisplay(output_file, "L");
        // a commit and the next header can meet in one cycle; the commit is older
        if (u_cr.header_pop) $fdisplay(output_file, "H %04x %0d", smp_data, smp_refused);
        if (event_pulse[0]) $fdisplay(output_file, "E slot_range");
        if (event_pulse[1]) $fdisplay(output_file, "E slot_disabled");
        if (event_pulse[2]) $fdisplay(output_file, "E short_block");
        if (event_pulse[3]) $fdisplay(output_file, "E long_block");
        if (event_pulse[4]) $fdisplay(output_file, "E fifo_overrun");
        if (event_pulse[5]) $fdisplay(output_file, "U");
        if (event_pulse[6]) $fdisplay(output_file, "B");
    end
    marks_before = u_cr.report_rst_n;
end

// reset order as carrier recovery sees it
always @(negedge core_rst_n) $fdisplay(output_file, "R core");

always @(negedge fifo_rst_n) begin
    #0.01;
    if (core_rst_n) $fdisplay(output_file, "R fe");
end

always @(negedge u_cr.report_rst_n) begin
    #0.02;
    $fdisplay(output_file, "R marks");
end


task automatic soft_reset(input logic core, input logic fe);
    @(posedge clk);
    #1;
    core_reset = core;
    fe_reset = fe;
    repeat (16) @(posedge clk);
    #1;
    core_reset = 1'b0;
    fe_reset = 1'b0;
endtask

task automatic chip_reset();
    #($urandom % 40);
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
endtask

// offset return decoding
int          nibble_count = 0;
logic [23:0] report_bits;
logic        soft_seen = 1'b1;

always @(posedge fe_clk) begin
    if (ofs_valid) begin
        report_bits = {report_bits[19:0], ofs_data};
        nibble_count++;
        if (nibble_count == 6) begin
            if (report_bits[23]) begin
                $display("ERROR: report slot byte %02x", report_bits[23:16]);
                errors++;
            end
            $fdisplay(output_file, "O %0d %04x", report_bits[22:16], report_bits[15:0]);
            nibble_count = 0;
        end
    end else if (nibble_count != 0) begin
        // only rst_n, or the edge after one that saw fe_soft_n low, cuts a report
        if (fe_pin_rst_n && soft_seen) begin
            $display("ERROR: report cut after %0d nibbles", nibble_count);
            errors++;
        end
        nibble_count = 0;
    end
    soft_seen = fe_soft_n;
end

always @(negedge fe_pin_rst_n) nibble_count = 0;

function automatic int gray_to_binary(input int gray);
    int value;
    value = gray;
    for (int shift = 1; shift < 8; shift = shift * 2) value = value ^ (value >> shift);
    return value;
endfunction

always @(posedge fe_clk) begin
    int view;
    view = (u_fe_rx.u_fifo.wr_binary - gray_to_binary(u_fe_rx.u_fifo.rd_gray_at_wr)) & 15;
    if (fe_fifo_rst_n && fifo_rst_n && view > max_view) max_view = view;
end

initial begin
    string stimulus_name;
    string output_name;
    string kind;
    int    stimulus_file;
    int    sob;
    int    data;
    int    delay;
    int    period_ps;
    int    phase_ps;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) stimulus_name = "stimulus.txt";
    if (!$value$plusargs("output=%s", output_name)) output_name = "output.txt";
    if ($value$plusargs("fe_period_ps=%d", period_ps)) fe_half_period = period_ps / 2000.0;
    if ($value$plusargs("fe_phase_ps=%d", phase_ps)) fe_phase = phase_ps / 1000.0;
    if (!$value$plusargs("slot_en=%h", slot_en)) slot_en = '1;
    stimulus_file = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus_file == 0 || output_file == 0) begin
        $display("ERROR: cannot open %s or %s", stimulus_name, output_name);
        $finish;
    end
    // a falling edge at time 0 applies the asynchronous resets
    #1;
    rst_n = 1'b0;
    #300;
    rst_n = 1'b1;
    repeat (4) @(posedge fe_clk);
    forever begin
        if ($fscanf(stimulus_file, "%s", kind) != 1 || kind == "Q") break;
        if (kind == "R") begin
            void'($fscanf(stimulus_file, "%s %d", kind, delay));
            // Kind and delay are copied as the fork starts, since the loop
            // reads the next record before the forked reset runs.
            fork
                automatic string reset_kind = kind;
                automatic int reset_delay = delay;
                begin
                    repeat (reset_delay) @(posedge fe_clk);
                    case (reset_kind)
                        "fe": soft_reset(1'b0, 1'b1);
                        "core": soft_reset(1'b1, 1'b0);
                        "both": soft_reset(1'b1, 1'b1);
                        default: chip_reset();
                    endcase
                end
            join_none
            continue;
        end
        void'($fscanf(stimulus_file, "%d %h", sob, data));
        @(posedge fe_clk);
        #10;
        fe_valid = (kind == "1");
        fe_sob = sob[0];
        fe_data = data[15:0];
        if (kind == "1") begin
            words_since_header = sob[0] ? 0 : words_since_header + 1;
            // the 540th word is on the pins from this edge on
            if (words_since_header == 540) last_word_cycle = core_cycle;
        end
    end
    @(posedge fe_clk);
    #10;
    fe_valid = 1'b0;
    repeat (3000) @(posedge clk);
    $fclose(output_file);
    $display("tb_path: %0d core cycles, write side %0d, last word to commit %0d cycles, %0d errors",
             core_cycle, max_view, max_commit_delay, errors);
    if (errors != 0) $display("FAIL");
    $finish;
end

endmodule
