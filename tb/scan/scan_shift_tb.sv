// ============================================================================
// scan_shift_tb.sv : random data shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS     = 8;
    localparam GROUPS     = 4;
    localparam MAX_PULSES = 8192;

    reg         clk_core;
    reg         fe_clk;
    reg  [15:0] fe_data;
    reg         fe_valid;
    reg         fe_sob;
    reg         spi_sck;
    reg         spi_csn;
    reg         spi_mosi;
    reg         rst_n;
    reg         test_mode;
    reg         scan_en;
    reg         test_clk;

    wire [3:0]  ofs_data;
    wire        ofs_valid;
    wire        sb_clk;
    wire [7:0]  sb_data;
    wire        sb_valid;
    wire        sb_last;
    wire        spi_miso;
    wire        spi_irq;

    integer     length [0:CHAINS-1];
    reg         shifted_in [0:CHAINS-1][0:MAX_PULSES-1];
    reg         shifted_out [0:CHAINS-1][0:MAX_PULSES-1];
    integer     pulses;
    integer     longest;
    integer     cycle;
    integer     chain;
    integer     pulse;
    integer     group;
    integer     errors;
    integer     first_error;
    integer     lag;
    integer     matching_lag;
    integer     failed_chains;

    // Output hold in shift mode
    // The test-mode SDC gives the paths from the group clocks to the output
    // ports a setup of two test_clk periods, since each group pulses once in
    // four. That holds only if every output, once changed, keeps its value
    // for the next test_clk period too. The bench samples every output port
    // once a period, 1 ns before the rising edge, and counts the changes
    // that the next sample undoes or changes again. +output_hold=N asks for
    // N periods instead of 2.
    localparam OUTPUTS = 18;
    integer     output_hold;
    reg  [OUTPUTS-1:0] sample_now;
    reg  [OUTPUTS-1:0] sample_before;
    integer     unchanged_for [0:OUTPUTS-1];
    integer     hold_faults;
    integer     output_index;
    integer     shortest_hold;

    iboc_core dut (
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

    // Port name of a bit of the output sample
    function automatic string output_name(input integer index);
        if (index >= 14) return $sformatf("ofs_data[%0d]", index - 14);
        if (index == 13) return "ofs_valid";
        if (index == 12) return "sb_clk";
        if (index >= 4)  return $sformatf("sb_data[%0d]", index - 4);
        if (index == 3)  return "sb_valid";
        if (index == 2)  return "sb_last";
        if (index == 1)  return "spi_miso";
        return "spi_irq";
    endfunction

    // Mismatches of one chain's output against its input delayed by lag pulses
    function automatic integer mismatches(input integer c, input integer delay);
        integer p;
        integer count;
        count = 0;
        for (p = delay; p < pulses; p = p + 1) begin
            if (shifted_out[c][p] !== shifted_in[c][p - delay]) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    initial begin
        // chain lengths
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("SCAN SHIFT FAIL: no +length%0d", chain);
                $fatal(1);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end

        if (!$value$plusargs("output_hold=%d", output_hold)) begin
            output_hold = 2;
        end
        hold_faults = 0;
        shortest_hold = -1;
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
            unchanged_for[output_index] = -1;
        end

        // Every chain sees at least as many checked bits as its length.
        pulses = 2 * longest + 16;
        if (pulses > MAX_PULSES) begin
            $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench's %0d pulses", longest, MAX_PULSES);
            $fatal(1);
        end

        // idle functional inputs
        clk_core = 1'b0;
        fe_clk = 1'b0;
        fe_data = 16'd0;
        fe_valid = 1'b0;
        fe_sob = 1'b0;
        spi_sck = 1'b0;
        spi_csn = 1'b1;
        spi_mosi = 1'b0;
        test_clk = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;

        // reset, then shift mode
        rst_n = 1'b1;
        #20.0;
        rst_n = 1'b0;
        #200.0;
        rst_n = 1'b1;
        #20.0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        #20.0;

        // first bit of every chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            shifted_in[chain][0] = 1'($urandom);
            fe_data[chain] = shifted_in[chain][0];
        end

        // Test clock cycle n pulses group n mod 4 at its rising edge. A
        // group's inputs change 2 ns after its pulse ends and its outputs
        // are read 1 ns before its next pulse, so falling-edge flops at the
        // chain heads see stable data too.
        for (cycle = 0; cycle < GROUPS * pulses; cycle = cycle + 1) begin
            #2.0;
            if (cycle > 0) begin
                group = (cycle - 1) % GROUPS;
                pulse = (cycle - 1) / GROUPS + 1;
                for (chain = 2 * group; chain < 2 * group + 2; chain = chain + 1) begin
                    if (pulse < pulses) begin
                        shifted_in[chain][pulse] = 1'($urandom);
                        fe_data[chain] = shifted_in[chain][pulse];
                    end
                end
            end
            #3.25;
            group = cycle % GROUPS;
            pulse = cycle / GROUPS;
            for (chain = 2 * group; chain < 2 * group + 2; chain = chain + 1) begin
                shifted_out[chain][pulse] = sb_data[chain];
            end
            // unchanged_for counts the periods since an output last changed,
            // -1 until its first change after the first pulse
            sample_now = {ofs_data, ofs_valid, sb_clk, sb_data, sb_valid, sb_last, spi_miso, spi_irq};
            if (cycle > 0) begin
                for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
                    if (sample_now[output_index] !== sample_before[output_index]) begin
                        if (unchanged_for[output_index] >= 0 && unchanged_for[output_index] < output_hold) begin
                            hold_faults = hold_faults + 1;
                            if (hold_faults <= 5) begin
                                $display("output %s changed again %0d period(s) after its last change, at cycle %0d",
                                         output_name(output_index), unchanged_for[output_index], cycle);
                            end
                        end
                        if (unchanged_for[output_index] >= 0 &&
                            (shortest_hold < 0 || unchanged_for[output_index] < shortest_hold)) begin
                            shortest_hold = unchanged_for[output_index];
                        end
                        unchanged_for[output_index] = 1;
                    end else if (unchanged_for[output_index] >= 0) begin
                        unchanged_for[output_index] = unchanged_for[output_index] + 1;
                    end
                end
            end
            sample_before = sample_now;
            #1.0;
            test_clk = 1'b1;
            #6.25;
            test_clk = 1'b0;
        end

        // Output before pulse p must equal the input of pulse p - length.
        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors = mismatches(chain, length[chain]);
            if (errors == 0) begin
                $display("chain %0d group %0d length %0d: PASS (%0d bits compared)",
                         chain, chain / 2, length[chain], pulses - length[chain]);
            end else begin
                failed_chains = failed_chains + 1;
                first_error = -1;
                for (pulse = length[chain]; pulse < pulses && first_error < 0; pulse = pulse + 1) begin
                    if (shifted_out[chain][pulse] !== shifted_in[chain][pulse - length[chain]]) begin
                        first_error = pulse;
                    end
                end
                matching_lag = -1;
                for (lag = 0; lag < pulses - 16 && matching_lag < 0; lag = lag + 1) begin
                    if (mismatches(chain, lag) == 0) begin
                        matching_lag = lag;
                    end
                end
                $display("chain %0d group %0d length %0d: FAIL (%0d of %0d bits wrong, first at pulse %0d; %s)",
                         chain, chain / 2, length[chain], errors, pulses - length[chain], first_error,
                         matching_lag < 0 ? "the output matches no delay"
                                          : $sformatf("the output matches a length of %0d", matching_lag));
            end
        end

        if (hold_faults == 0) begin
            $display("output hold: PASS (every output held at least %0d periods; shortest %0d)",
                     output_hold, shortest_hold);
        end else begin
            $display("output hold: FAIL (%0d changes held under %0d periods; shortest %0d)",
                     hold_faults, output_hold, shortest_hold);
        end

        if (failed_chains == 0 && hold_faults == 0) begin
            $display("SCAN SHIFT PASS");
            $finish;
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d output hold faults", failed_chains, CHAINS, hold_faults);
            $fatal(1);
        end
    end

endmodule
