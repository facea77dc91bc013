// ============================================================================
// tb_tcu.sv : staggered group clocks, clock and scan muxes
// ============================================================================

`timescale 1ns/1ps

module tb_tcu;

    reg        test_clk;
    reg        test_run;
    reg        rst_n;
    reg        test_mode;
    reg        scan_en;
    reg        clk_core;
    reg        fe_clk;
    reg        spi_sck;
    reg  [7:0] sb_data_functional;

    wire [3:0] group_clk;
    wire       fe_clk_muxed;
    wire       spi_sck_muxed;
    wire [7:0] sb_data;

    integer    passed;
    integer    failed;
    real       last_rise [0:5];
    integer    rises [0:5];
    integer    period_errors [0:5];
    integer    stagger_errors;
    integer    overlap_errors;
    integer    follow_errors;
    integer    group;
    integer    mode;

    // clocks
    initial test_clk = 1'b0;
    always #6.25 test_clk = test_run ? ~test_clk : 1'b0;

    initial clk_core = 1'b0;
    always #5.5555 clk_core = ~clk_core;

    initial fe_clk = 1'b0;
    always #20.0 fe_clk = ~fe_clk;

    initial spi_sck = 1'b0;
    always #50.0 spi_sck = ~spi_sck;

    iboc_tcu u_tcu (
        .test_clk           (test_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .clk_core           (clk_core),
        .fe_clk             (fe_clk),
        .spi_sck            (spi_sck),
        .group_clk          (group_clk),
        .fe_clk_muxed       (fe_clk_muxed),
        .spi_sck_muxed      (spi_sck_muxed),
        .sb_data_functional (sb_data_functional),
        .sb_data            (sb_data)
    );

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t ns", name, $time);
            end
        end
    endtask

    task clear_counts;
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                rises[i] = 0;
                last_rise[i] = -1.0;
                period_errors[i] = 0;
            end
            stagger_errors = 0;
            overlap_errors = 0;
            follow_errors = 0;
        end
    endtask

    // Group g must rise 12.5 ns after group g-1 and 50 ns after its own
    // last edge, and never together with another group.
    task record_rise(input integer index);
        integer previous;
        begin
            if (last_rise[index] >= 0.0 && test_mode) begin
                if (($realtime - last_rise[index]) < 49.99 || ($realtime - last_rise[index]) > 50.01) begin
                    period_errors[index] = period_errors[index] + 1;
                end
            end
            if (index < 4 && test_mode) begin
                previous = (index + 3) % 4;
                if (last_rise[previous] >= 0.0) begin
                    if (($realtime - last_rise[previous]) < 12.49 || ($realtime - last_rise[previous]) > 12.51) begin
                        stagger_errors = stagger_errors + 1;
                    end
                end
            end
            last_rise[index] = $realtime;
            rises[index] = rises[index] + 1;
        end
    endtask

    always @(posedge group_clk[0]) record_rise(0);
    always @(posedge group_clk[1]) record_rise(1);
    always @(posedge group_clk[2]) record_rise(2);
    always @(posedge group_clk[3]) record_rise(3);
    always @(posedge fe_clk_muxed) record_rise(4);
    always @(posedge spi_sck_muxed) record_rise(5);

    // one group per test_clk edge, fe and spi with group 0
    always @(posedge test_clk) begin
        #0.5;
        if (test_mode) begin
            if ((group_clk[0] + group_clk[1] + group_clk[2] + group_clk[3]) != 1) begin
                overlap_errors = overlap_errors + 1;
            end
            if (fe_clk_muxed !== group_clk[0] || spi_sck_muxed !== group_clk[0]) begin
                follow_errors = follow_errors + 1;
            end
        end
    end

    // functional mode passes the functional clocks
    always @(clk_core or fe_clk or spi_sck) begin
        #0.01;
        if (!test_mode) begin
            if (group_clk !== {4{clk_core}} || fe_clk_muxed !== fe_clk || spi_sck_muxed !== spi_sck) begin
                follow_errors = follow_errors + 1;
            end
        end
    end

    initial begin
        passed = 0;
        failed = 0;
        test_run = 1'b0;
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        sb_data_functional = 8'hA5;
        clear_counts;

        // functional
        #100.0;
        rst_n = 1'b1;
        clear_counts;
        #1000.0;
        check(follow_errors == 0, "functional: muxes pass clk_core, fe_clk, spi_sck");
        check(rises[0] >= 89 && rises[0] <= 91 && rises[3] == rises[0], "functional: group clocks at 90 MHz");
        check(sb_data === 8'hA5, "functional: sb_data from the soft-bit output");
        sb_data_functional = 8'h5A;
        #0.1;
        check(sb_data === 8'h5A, "functional: sb_data follows");

        // Shift, then capture. The unit does not see scan_en, so both run the
        // same group sequence by construction.
        for (mode = 0; mode < 2; mode = mode + 1) begin
            rst_n = 1'b0;
            test_mode = 1'b1;
            scan_en = (mode == 0);
            #20.0;
            clear_counts;
            rst_n = 1'b1;
            #3.0;
            test_run = 1'b1;
            @(posedge test_clk);
            #0.5;
            check(group_clk == 4'b0001, "first test_clk edge after rst_n pulses group 0");
            #6.0;
            check(group_clk == 4'b0000, "group pulse ends with the test_clk high phase");
            #(50.0 * 40 - 6.5);
            test_run = 1'b0;
            #20.0;
            for (group = 0; group < 4; group = group + 1) begin
                check(rises[group] == 40, "each group pulses once per four test_clk edges");
                check(period_errors[group] == 0, "group period 50 ns");
            end
            check(rises[4] == 40 && rises[5] == 40, "fe and spi domains on group 0");
            check(stagger_errors == 0, "groups staggered by 12.5 ns");
            check(overlap_errors == 0, "one group per test_clk edge");
            check(follow_errors == 0, "fe and spi muxes select group 0");
            check(sb_data === 8'h00, "test mode: sb_data from the scan outputs");
        end

        // back to functional
        test_mode = 1'b0;
        #100.0;
        check(sb_data === 8'h5A, "functional again");

        $display("tcu: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
