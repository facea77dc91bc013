// =============================================================================
// tb_ofs_tx.sv  Offset return unit testbench, self-checking
// =============================================================================

`timescale 1ns/1ps

module tb_ofs_tx;

logic        clk = 1'b0;
logic        fe_clk = 1'b0;
logic        rst_n = 1'b1;
logic        core_reset = 1'b0;
logic        fe_reset = 1'b0;
logic        rep_valid = 1'b0;
logic [6:0]  rep_slot = 7'd0;
logic [15:0] rep_value = 16'd0;
wire  [3:0]  ofs_data;
wire         ofs_valid;
wire         regs_rst_n;
wire         fe_pin_rst_n;
wire         fe_soft_n;
wire         report_live;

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
    .core_rst_n    (),
    .fifo_rst_n    (),
    .fe_rst_n      (),
    .fe_fifo_rst_n (),
    .fe_pin_rst_n  (fe_pin_rst_n),
    .fe_soft_n     (fe_soft_n),
    .report_rst_n  (),
    .report_live   (report_live),
    .spi_rst_n     (),
    .frame_rst_n   ()
);

iboc_ofs_tx dut (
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

// Bit 23 of a pending entry marks a report written before a soft pulse. It
// may still leave whole until the read end has been flushed, or be cut off.
logic [23:0] pending [$];
int          errors = 0;
int          sent = 0;
int          writes = 0;
int          dropped = 0;
int          received = 0;
int          cancelled = 0;
int          cut = 0;
int          resets = 0;
int          nibble_count = 0;
logic [23:0] report_bits;
logic        soft_seen = 1'b1;
realtime     last_fe_edge = 0.0;

// writes as the FIFO takes them
always @(posedge clk) begin
    if (rep_valid && regs_rst_n) begin
        if (!report_live) begin
            dropped++;
        end else if (dut.u_fifo.wr_full) begin
            $display("ERROR: report offered with the FIFO full");
            errors++;
        end else begin
            pending.push_back({1'b0, rep_slot, rep_value});
            sent++;
            writes++;
        end
    end
end

// decode and compare in order
always @(posedge fe_clk) begin
    last_fe_edge = $realtime;
    if (ofs_valid) begin
        report_bits = {report_bits[19:0], ofs_data};
        nibble_count++;
        if (nibble_count == 6) begin
            nibble_count = 0;
            while (pending.size() != 0 && pending[0][23] && pending[0][22:0] != report_bits[22:0]) begin
                void'(pending.pop_front());
                cancelled++;
            end
            if (pending.size() == 0) begin
                $display("ERROR: report %06x with none pending", report_bits);
                errors++;
            end else if (report_bits != {1'b0, pending[0][22:0]}) begin
                $display("ERROR: report %06x, expected %06x", report_bits, {1'b0, pending[0][22:0]});
                errors++;
                void'(pending.pop_front());
            end else begin
                void'(pending.pop_front());
                received++;
            end
        end
    end else if (nibble_count != 0) begin
        if (soft_seen && fe_pin_rst_n) begin
            $display("ERROR: report cut after %0d nibbles outside reset", nibble_count);
            errors++;
        end
        cut++;
        nibble_count = 0;
    end
    soft_seen = fe_soft_n;
end

// The pins move only at a rising fe_clk edge, except when rst_n clears them.
always @(ofs_valid or ofs_data) begin
    if (fe_pin_rst_n && $realtime != last_fe_edge) begin
        $display("ERROR: ofs pins changed %0.3f ns after a rising fe_clk edge", $realtime - last_fe_edge);
        errors++;
    end
end

// rst_n clears the pins at once and cancels what is queued
always @(negedge fe_pin_rst_n) begin
    #0.1;
    if (ofs_valid || ofs_data != 4'd0) begin
        $display("ERROR: ofs pins still set in rst_n");
        errors++;
    end
    if (nibble_count != 0) cut++;
    cancelled += pending.size();
    pending.delete();
    nibble_count = 0;
end

// A soft pulse cancels every report written before it.
always @(negedge report_live) begin
    foreach (pending[index]) pending[index][23] = 1'b1;
end

always @(posedge fe_soft_n) begin
    while (pending.size() != 0 && pending[0][23]) begin
        void'(pending.pop_front());
        cancelled++;
    end
end

// Only rst_n resets the write end, so its pointer counts the reports that
// it took since then.
always @(negedge regs_rst_n) writes = 0;

always @(negedge clk) begin
    if (dut.u_fifo.wr_binary != 2'(writes)) begin
        $display("ERROR: write pointer %0d after %0d writes", dut.u_fifo.wr_binary, writes);
        errors++;
        writes = dut.u_fifo.wr_binary;
    end
end

task automatic report(input int spacing);
    repeat (spacing) @(posedge clk);
    #1;
    rep_valid = 1'b1;
    rep_slot = $urandom;
    rep_value = $urandom;
    @(posedge clk);
    #1;
    rep_valid = 1'b0;
endtask

// The pins fall at the third fe_clk edge after the first clk_core edge of
// the pulse: two synchronizer stages and the clear itself. On silicon a
// first stage that misses an edge adds one, which no simulation here shows.
task automatic soft_reset(input logic core, input logic fe);
    @(posedge clk);
    #1;
    core_reset = core;
    fe_reset = fe;
    fork
        begin
            @(posedge clk);
            repeat (3) @(posedge fe_clk);
            #0.1;
            if (ofs_valid || ofs_data != 4'd0) begin
                $display("ERROR: ofs pins still set 3 fe_clk edges into the soft reset");
                errors++;
            end
        end
    join_none
    repeat (16) @(posedge clk);
    #1;
    core_reset = 1'b0;
    fe_reset = 1'b0;
endtask

initial begin
    int period_ps;
    int phase_ps;
    int seed;

    if ($value$plusargs("fe_period_ps=%d", period_ps)) fe_half_period = period_ps / 2000.0;
    if ($value$plusargs("fe_phase_ps=%d", phase_ps)) fe_phase = phase_ps / 1000.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    // a falling edge at time 0 applies the asynchronous resets
    #1;
    rst_n = 1'b0;
    #300;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    for (int step = 0; step < 400; step++) begin
        case ($urandom % 10)
            0: begin
                // two reports in consecutive cycles fill both entries
                report(60);
                report(0);
            end
            1, 2: begin
                // a reset in the middle of a report, and reports offered
                // from the pulse until the write end is live again
                report(40);
                fork
                    begin
                        repeat (8 + $urandom % 20) @(posedge clk);
                        resets++;
                        case ($urandom % 4)
                            0: soft_reset(1'b1, 1'b0);
                            1: soft_reset(1'b0, 1'b1);
                            2: soft_reset(1'b1, 1'b1);
                            default: begin
                                #($urandom % 40);
                                rst_n = 1'b0;
                                #200;
                                rst_n = 1'b1;
                            end
                        endcase
                    end
                    begin
                        wait (!report_live);
                        while (!report_live) report(1 + $urandom % 6);
                    end
                join
                // a report in the first cycle after the write end is live
                wait (report_live);
                report(0);
            end
            default: report(40 + $urandom % 40);
        endcase
    end
    repeat (200) @(posedge clk);
    if (pending.size() != 0) begin
        $display("ERROR: %0d reports never sent", pending.size());
        errors++;
    end
    $display("tb_ofs_tx: %0d sent, %0d dropped, %0d received, %0d cancelled, %0d cut by a reset, %0d resets, %0d errors",
             sent, dropped, received, cancelled, cut, resets, errors);
    if (errors != 0) $display("FAIL");
    $finish;
end

endmodule
