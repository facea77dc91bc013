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

    // Output hold around capture
    // After the load, scan_en is low for four periods, so each group captures
    // once, and the shift then resumes for four rounds. A hold that overlaps
    // the capture window must last four periods, since no group clocks twice
    // in four, and is kept apart from the shift figure. +capture_hold=N asks
    // for N periods instead of 4. The timing probes stop at the end of the
    // load, so that their checks stay those of shift mode.
    localparam CAPTURE_CYCLES = GROUPS;
    localparam UNLOAD_CYCLES  = 4 * GROUPS;
    localparam real PERIOD    = 12.5;
    integer     capture_start;
    integer     capture_hold;
    integer     capture_faults;
    integer     capture_holds [0:OUTPUTS-1];
    integer     capture_shortest [0:OUTPUTS-1];
    integer     port_holds;
    integer     port_shortest;
    integer     port_unchanged;
    integer     shortest_capture;

    // Captured state
    // With +capture_state=FILE the SDF runs write every flop's value after
    // the capture window, read 1 ns before the first unload pulse, so that
    // the corners can be compared flop by flop.
    reg  [8*512-1:0] state_path;
    integer     state_file;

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

    function automatic string port_name(input integer index);
        if (index >= 14) return "ofs_data";
        if (index >= 4 && index < 12) return "sb_data";
        return output_name(index);
    endfunction

    // A change that ends a hold overlapping the capture window
    task automatic capture_change(input integer index);
        integer held;
        held = unchanged_for[index];
        if (held < capture_hold || held < output_hold) begin
            capture_faults = capture_faults + 1;
            if (capture_faults <= 5) begin
                $display("output %s changed again %0d period(s) after its last change, at cycle %0d, around capture",
                         output_name(index), held, cycle);
            end
        end
        capture_holds[index] = capture_holds[index] + 1;
        if (capture_shortest[index] < 0 || held < capture_shortest[index]) begin
            capture_shortest[index] = held;
        end
    endtask

    // Timing probes of the SDF runs
    // Icarus applies the SDF delays but evaluates no timing check, so every
    // flop and clock gate carries probes on its clock and data pins, with
    // setup and hold limits from the SDF. A change is credited to the group
    // that launched it: the chain neighbour's group on a scan data pin, and
    // on a functional pin the group whose clock last reached a flop, or the
    // ports if an input changed later. Sources 0 to 3 are the groups, 4 is
    // test_clk (counter and gates), 5 the ports; kind 1 is the scan data pin.
    localparam MAX_FLOPS = 8192;
    localparam SOURCES   = 6;
    localparam CAPTURES  = 5;
    localparam KINDS     = 2;
    localparam CROSSINGS = SOURCES * CAPTURES * KINDS;

    integer     timing_faults;
    integer     unselected_checks;
    integer     probes_armed;
    real        armed_time;
    real        input_time;
    real        latest_clock;
    real        pulse_time;
    integer     latest_group;
    integer     crossing;
    integer     crossing_changes [0:CROSSINGS-1];
    real        crossing_margin [0:CROSSINGS-1];
    real        crossing_hold [0:CROSSINGS-1];
    real        crossing_setup [0:CROSSINGS-1];
    real        probe_edge [0:MAX_FLOPS-1];
    integer     probe_group [0:MAX_FLOPS-1];
    reg         probe_falling [0:MAX_FLOPS-1];
    reg  [8*96-1:0] probe_name [0:MAX_FLOPS-1];
    integer     probe_source [0:2*MAX_FLOPS-1];
    real        hold_rise [0:2*MAX_FLOPS-1];
    real        hold_fall [0:2*MAX_FLOPS-1];
    real        setup_rise [0:2*MAX_FLOPS-1];
    real        setup_fall [0:2*MAX_FLOPS-1];
    real        change_time [0:2*MAX_FLOPS-1];
    reg         change_value [0:2*MAX_FLOPS-1];
    integer     change_source [0:2*MAX_FLOPS-1];

    function automatic string source_name(input integer source);
        if (source < 4) return $sformatf("g%0d", source);
        if (source == 4) return "test_clk";
        return "ports";
    endfunction

    function automatic real limit(input reg level, input real rise, input real fall);
        if (level === 1'b1) return rise;
        if (level === 1'b0) return fall;
        return rise > fall ? rise : fall;
    endfunction

    // +fail_fast ends the run at the first violation.
    task automatic timing_fault(input string check, input integer probe, input real slack);
        timing_faults = timing_faults + 1;
        if (timing_faults <= 10) begin
            $display("%s violation at %0s/%0s, %0.3f ns, %0s to %0s, at %0.3f ns", check,
                     probe_name[probe / 2], probe % 2 ? "SCD" : "D", slack,
                     source_name(change_source[probe]), source_name(probe_group[probe / 2]), $realtime);
        end
        if ($test$plusargs("fail_fast")) begin
            $display("SCAN SHIFT FAIL: %s violation with +fail_fast", check);
            $fatal(1);
        end
    endtask

    // A pin's checks apply while the flop's scan enable selects it: D while
    // SCE is 0, SCD while it is 1, both while it is unknown. Checks left out
    // so are counted and reported.
    function automatic reg selected(input integer probe, input reg sce);
        if (probe % 2) return sce !== 1'b0;
        return sce !== 1'b1;
    endfunction

    task automatic probe_clock(input integer flop, input reg sce);
        integer slot;
        integer probe;
        integer index;
        real margin;
        real slack;
        probe_edge[flop] = $realtime;
        if (probe_group[flop] < 4) begin
            latest_group = probe_group[flop];
            latest_clock = $realtime;
        end
        // A change that the capturing group launched at this very pulse and
        // that reached the pin ahead of the clock is a hold race, unless the
        // flop captures on the falling edge of its group clock.
        if (probes_armed) begin
            for (slot = 0; slot < KINDS; slot = slot + 1) begin
                probe = 2 * flop + slot;
                if (probe_source[probe] > -2 && change_time[probe] >= armed_time
                    && !selected(probe, sce)) begin
                    unselected_checks = unselected_checks + 1;
                end else if (probe_source[probe] > -2 && change_time[probe] >= armed_time) begin
                    index = (change_source[probe] * CAPTURES + probe_group[flop]) * KINDS + slot;
                    if (change_time[probe] > pulse_time && change_source[probe] == probe_group[flop]
                        && !probe_falling[flop]) begin
                        margin = change_time[probe] - $realtime;
                        slack = margin - limit(change_value[probe], hold_rise[probe], hold_fall[probe]);
                        crossing_changes[index] = crossing_changes[index] + 1;
                        if (margin < crossing_margin[index]) crossing_margin[index] = margin;
                        if (slack < crossing_hold[index]) crossing_hold[index] = slack;
                        if (slack < 0.0) timing_fault("hold", probe, slack);
                    end else begin
                        slack = $realtime - change_time[probe]
                                - limit(change_value[probe], setup_rise[probe], setup_fall[probe]);
                        if (slack < crossing_setup[index]) crossing_setup[index] = slack;
                        if (slack < 0.0) timing_fault("setup", probe, slack);
                    end
                end
            end
        end
    endtask

    task automatic probe_data(input integer probe, input reg level, input reg sce);
        integer flop;
        integer source;
        integer index;
        real margin;
        real slack;
        flop = probe / 2;
        source = probe_source[probe];
        if (source < 0) begin
            source = input_time > latest_clock ? 5 : latest_group;
        end
        if (probes_armed && probe_edge[flop] >= armed_time && !selected(probe, sce)) begin
            unselected_checks = unselected_checks + 1;
        end else if (probes_armed && probe_edge[flop] >= armed_time) begin
            margin = $realtime - probe_edge[flop];
            slack = margin - limit(level, hold_rise[probe], hold_fall[probe]);
            index = (source * CAPTURES + probe_group[flop]) * KINDS + probe % 2;
            crossing_changes[index] = crossing_changes[index] + 1;
            if (margin < crossing_margin[index]) crossing_margin[index] = margin;
            if (slack < crossing_hold[index]) crossing_hold[index] = slack;
            if (slack < 0.0) begin
                change_source[probe] = source;
                timing_fault("hold", probe, slack);
            end
        end
        change_time[probe] = $realtime;
        change_value[probe] = level;
        change_source[probe] = source;
    endtask

    initial begin
        timing_faults = 0;
        unselected_checks = 0;
        probes_armed = 0;
        armed_time = 0.0;
        input_time = 0.0;
        latest_clock = 0.0;
        pulse_time = 0.0;
        latest_group = 0;
        for (crossing = 0; crossing < CROSSINGS; crossing = crossing + 1) begin
            crossing_changes[crossing] = 0;
            crossing_margin[crossing] = 1.0e9;
            crossing_hold[crossing] = 1.0e9;
            crossing_setup[crossing] = 1.0e9;
        end
        for (crossing = 0; crossing < 2 * MAX_FLOPS; crossing = crossing + 1) begin
            probe_source[crossing] = -2;
            change_time[crossing] = -1.0;
            change_source[crossing] = 0;
        end
        for (crossing = 0; crossing < MAX_FLOPS; crossing = crossing + 1) begin
            probe_edge[crossing] = -1.0;
        end
    end

`ifdef SCAN_SDF
    initial begin
        $sdf_annotate(`SCAN_SDF, dut);
    end

`include "scan_probes.vh"
`endif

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
            // Icarus reads a plusarg into a plain variable only.
            lag = 0;
            if ($value$plusargs($sformatf("length%0d=%%d", chain), lag)) begin
                length[chain] = lag;
            end
            if (lag < 1) begin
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
        if (!$value$plusargs("capture_hold=%d", capture_hold)) begin
            capture_hold = GROUPS;
        end
        capture_faults = 0;
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
            capture_holds[output_index] = 0;
            capture_shortest[output_index] = -1;
        end

        state_file = 0;
        if ($value$plusargs("capture_state=%s", state_path)) begin
`ifdef SCAN_SDF
            state_file = $fopen(state_path, "w");
            if (state_file == 0) begin
                $display("SCAN SHIFT FAIL: cannot write the captured state to %0s", state_path);
                $fatal(1);
            end
`else
            $display("SCAN SHIFT FAIL: +capture_state needs the SDF bench's flop list");
            $fatal(1);
`endif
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
        input_time = $realtime;

        // Test clock cycle n pulses group n mod 4 at its rising edge. A
        // group's inputs change 2 ns after its pulse ends and its outputs
        // are read 1 ns before its next pulse, so falling-edge flops at the
        // chain heads see stable data too. scan_en changes at the same time.
        capture_start = GROUPS * pulses;
        for (cycle = 0; cycle < capture_start + CAPTURE_CYCLES + UNLOAD_CYCLES; cycle = cycle + 1) begin
            if (cycle == capture_start) begin
                probes_armed = 0;
            end
            #2.0;
            if (cycle == capture_start) begin
                scan_en = 1'b0;
            end
            if (cycle == capture_start + CAPTURE_CYCLES) begin
                scan_en = 1'b1;
            end
            if (cycle > 0) begin
                group = (cycle - 1) % GROUPS;
                pulse = (cycle - 1) / GROUPS + 1;
                for (chain = 2 * group; chain < 2 * group + 2; chain = chain + 1) begin
                    if (pulse < pulses) begin
                        shifted_in[chain][pulse] = 1'($urandom);
                        fe_data[chain] = shifted_in[chain][pulse];
                    end
                end
                input_time = $realtime;
            end
            // probes count from the third round of group pulses on
            if (cycle == 2 * GROUPS) begin
                probes_armed = 1;
                armed_time = $realtime;
            end
            #3.25;
`ifdef SCAN_SDF
            if (cycle == capture_start + CAPTURE_CYCLES && state_file != 0) begin
                write_capture_state(state_file);
                $fclose(state_file);
            end
`endif
            group = cycle % GROUPS;
            pulse = cycle / GROUPS;
            for (chain = 2 * group; chain < 2 * group + 2 && pulse < pulses; chain = chain + 1) begin
                shifted_out[chain][pulse] = sb_data[chain];
            end
            // unchanged_for counts the periods since an output last changed,
            // -1 until its first change after the first pulse
            sample_now = {ofs_data, ofs_valid, sb_clk, sb_data, sb_valid, sb_last, spi_miso, spi_irq};
            if (cycle > 0) begin
                for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
                    if (sample_now[output_index] !== sample_before[output_index]) begin
                        // scan_en is low in samples capture_start to + 3, and the
                        // capture pulses show in samples + 1 to + 5. An output has
                        // two periods to settle, so a slow one (sb_last at the slow
                        // corner, 12 ns) shows a pulse one sample later.
                        if (unchanged_for[output_index] >= 0 && cycle >= capture_start
                            && cycle - unchanged_for[output_index] <= capture_start + CAPTURE_CYCLES + 1) begin
                            capture_change(output_index);
                        end else begin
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
            pulse_time = $realtime;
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
                if (matching_lag < 0) begin
                    $display("chain %0d group %0d length %0d: FAIL (%0d of %0d bits wrong, first at pulse %0d; the output matches no delay)",
                             chain, chain / 2, length[chain], errors, pulses - length[chain], first_error);
                end else begin
                    $display("chain %0d group %0d length %0d: FAIL (%0d of %0d bits wrong, first at pulse %0d; the output matches a length of %0d)",
                             chain, chain / 2, length[chain], errors, pulses - length[chain], first_error, matching_lag);
                end
            end
        end

        if (hold_faults == 0) begin
            $display("output hold: PASS (every output held at least %0d periods; shortest %0d)",
                     output_hold, shortest_hold);
        end else begin
            $display("output hold: FAIL (%0d changes held under %0d periods; shortest %0d)",
                     hold_faults, output_hold, shortest_hold);
        end

        // Shortest hold per port around capture
        shortest_capture = -1;
        port_holds = 0;
        port_shortest = -1;
        port_unchanged = -1;
        for (output_index = OUTPUTS - 1; output_index >= 0; output_index = output_index - 1) begin
            port_holds = port_holds + capture_holds[output_index];
            if (capture_shortest[output_index] >= 0 &&
                (port_shortest < 0 || capture_shortest[output_index] < port_shortest)) begin
                port_shortest = capture_shortest[output_index];
            end
            if (unchanged_for[output_index] >= 0 &&
                (port_unchanged < 0 || unchanged_for[output_index] < port_unchanged)) begin
                port_unchanged = unchanged_for[output_index];
            end
            if (output_index == 0 || port_name(output_index - 1) != port_name(output_index)) begin
                if (port_holds == 0 && port_unchanged < 0) begin
                    $display("output hold around capture, %s: no change in the run", port_name(output_index));
                end else if (port_holds == 0) begin
                    $display("output hold around capture, %s: no change, held the last %0d periods (%0.1f ns)",
                             port_name(output_index), port_unchanged, PERIOD * port_unchanged);
                end else begin
                    $display("output hold around capture, %s: shortest %0d periods (%0.1f ns), %0d hold(s)",
                             port_name(output_index), port_shortest, PERIOD * port_shortest, port_holds);
                end
                if (port_shortest >= 0 && (shortest_capture < 0 || port_shortest < shortest_capture)) begin
                    shortest_capture = port_shortest;
                end
                port_holds = 0;
                port_shortest = -1;
                port_unchanged = -1;
            end
        end
        if (shortest_capture < 0) begin
            $display("output hold around capture: FAIL (no output changed)");
            capture_faults = capture_faults + 1;
        end else if (capture_faults == 0) begin
            $display("output hold around capture: PASS (every output held at least %0d periods; shortest %0d)",
                     capture_hold > output_hold ? capture_hold : output_hold, shortest_capture);
        end else begin
            $display("output hold around capture: FAIL (%0d changes held under %0d periods; shortest %0d)",
                     capture_faults, capture_hold > output_hold ? capture_hold : output_hold, shortest_capture);
        end

`ifdef SCAN_SDF
        // Smallest margin per group crossing
        for (crossing = 0; crossing < CROSSINGS; crossing = crossing + 1) begin
            if (crossing_changes[crossing] > 0) begin
                $display("crossing %0s -> %0s %0s: %0d changes, hold margin %0.3f ns, hold slack %0.3f ns, setup slack %0.3f ns",
                         source_name(crossing / (CAPTURES * KINDS)), source_name((crossing / KINDS) % CAPTURES),
                         crossing % KINDS ? "scan" : "data", crossing_changes[crossing], crossing_margin[crossing],
                         crossing_hold[crossing], crossing_setup[crossing]);
            end
        end
        for (group = 0; group < GROUPS; group = group + 1) begin
            if (crossing_changes[(group * CAPTURES + group) * KINDS + 1] == 0) begin
                $display("crossing g%0d -> g%0d scan: no change seen", group, group);
                timing_faults = timing_faults + 1;
            end
        end
        $display("timing checks: %0d violations; %0d checks left out on pins that the scan enable did not select",
                 timing_faults, unselected_checks);
`endif

        if (failed_chains == 0 && hold_faults == 0 && capture_faults == 0 && timing_faults == 0) begin
            $display("SCAN SHIFT PASS");
            $finish;
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d output hold faults, %0d around capture, %0d timing faults",
                     failed_chains, CHAINS, hold_faults, capture_faults, timing_faults);
            $fatal(1);
        end
    end

endmodule
