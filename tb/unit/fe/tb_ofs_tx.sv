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
wire         fifo_rst_n;
wire         fe_fifo_rst_n;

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
    .regs_rst_n    (),
    .core_rst_n    (),
    .fifo_rst_n    (fifo_rst_n),
    .fe_rst_n      (),
    .fe_fifo_rst_n (fe_fifo_rst_n),
    .spi_rst_n     (),
    .frame_rst_n   ()
);

iboc_ofs_tx dut (
    .clk           (clk),
    .fifo_rst_n    (fifo_rst_n),
    .rep_valid     (rep_valid),
    .rep_slot      (rep_slot),
    .rep_value     (rep_value),
    .fe_clk        (fe_clk),
    .fe_fifo_rst_n (fe_fifo_rst_n),
    .ofs_data      (ofs_data),
    .ofs_valid     (ofs_valid)
);

logic [22:0] pending [$];
int          errors = 0;
int          sent = 0;
int          received = 0;
int          cut = 0;
int          resets = 0;
int          nibble_count = 0;
logic [23:0] report_bits;

// decode and compare in order
always @(posedge fe_clk) begin
    if (ofs_valid) begin
        report_bits = {report_bits[19:0], ofs_data};
        nibble_count++;
        if (nibble_count == 6) begin
            nibble_count = 0;
            if (pending.size() == 0) begin
                $display("ERROR: report %06x with none pending", report_bits);
                errors++;
            end else if (report_bits != {1'b0, pending[0]}) begin
                $display("ERROR: report %06x, expected %06x", report_bits, {1'b0, pending[0]});
                errors++;
                void'(pending.pop_front());
            end else begin
                void'(pending.pop_front());
                received++;
            end
        end
    end else if (nibble_count != 0) begin
        if (fe_fifo_rst_n) begin
            $display("ERROR: report cut after %0d nibbles outside reset", nibble_count);
            errors++;
        end
        nibble_count = 0;
    end
end

// every reset cancels what is queued, and ofs_valid falls with it
always @(negedge fe_fifo_rst_n) begin
    #0.1;
    if (ofs_valid) begin
        $display("ERROR: ofs_valid still high in reset");
        errors++;
    end
    if (nibble_count != 0) cut++;
    pending.delete();
    nibble_count = 0;
end

task automatic report(input int spacing);
    repeat (spacing) @(posedge clk);
    #1;
    rep_valid = 1'b1;
    rep_slot = $urandom;
    rep_value = $urandom;
    if (fifo_rst_n && fe_fifo_rst_n !== 1'bx) begin
        pending.push_back({rep_slot, rep_value});
        sent++;
    end
    @(posedge clk);
    #1;
    rep_valid = 1'b0;
endtask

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
            1: begin
                // reset in the middle of a report
                report(40);
                fork
                    begin
                        repeat (8 + $urandom % 20) @(posedge clk);
                        resets++;
                        case ($urandom % 3)
                            0: soft_reset(1'b1, 1'b0);
                            1: soft_reset(1'b0, 1'b1);
                            default: begin
                                #($urandom % 40);
                                rst_n = 1'b0;
                                #200;
                                rst_n = 1'b1;
                            end
                        endcase
                    end
                join
                // a report in the first cycle after the core end is released
                wait (fifo_rst_n);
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
    $display("tb_ofs_tx: %0d sent, %0d received, %0d cut by a reset, %0d resets, %0d errors",
             sent, received, cut, resets, errors);
    if (errors != 0) $display("FAIL");
    $finish;
end

endmodule
