// ============================================================================
// tb_rst.sv : reset synchronizers, soft resets and test bypass
// ============================================================================

`timescale 1ns/1ps

module tb_rst;

    reg  clk;
    reg  fe_clk;
    reg  clk_run;
    reg  fe_run;
    reg  rst_n;
    reg  test_mode;
    reg  spi_csn;
    reg  core_reset;
    reg  fe_reset;

    wire regs_rst_n;
    wire core_rst_n;
    wire fifo_rst_n;
    wire fe_rst_n;
    wire fe_fifo_rst_n;
    wire fe_pin_rst_n;
    wire fe_soft_n;
    wire report_rst_n;
    wire report_live;
    wire spi_rst_n;
    wire frame_rst_n;

    integer passed;
    integer failed;
    integer count;
    integer pin_resets;

    // clocks, stoppable
    initial clk = 1'b0;
    always #5.5555 clk = clk_run ? ~clk : 1'b0;

    initial fe_clk = 1'b0;
    always #20.0 fe_clk = fe_run ? ~fe_clk : 1'b0;

    iboc_rst u_rst (
        .clk           (clk),
        .fe_clk        (fe_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .spi_csn       (spi_csn),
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
        .spi_rst_n     (spi_rst_n),
        .frame_rst_n   (frame_rst_n)
    );

    task check(input condition, input [8*96-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t ns", name, $time);
            end
        end
    endtask

    // outputs packed as {regs, core, fifo, fe, fe_fifo, spi, frame}
    function [6:0] resets;
        input dummy;
        begin
            resets = {regs_rst_n, core_rst_n, fifo_rst_n, fe_rst_n, fe_fifo_rst_n, spi_rst_n, frame_rst_n};
        end
    endfunction

    // offset path packed as {fe_pin, fe_soft, report, live}
    function [3:0] report_path;
        input dummy;
        begin
            report_path = {fe_pin_rst_n, fe_soft_n, report_rst_n, report_live};
        end
    endfunction

    // Only rst_n may clear the offset pins at once.
    initial pin_resets = 0;
    always @(negedge fe_pin_rst_n) begin
        if (rst_n === 1'b1) begin
            pin_resets = pin_resets + 1;
        end
    end

    // The report path closes at the first clk_core edge of a soft pulse, the
    // report FIFO's fe_clk end is cleared two fe_clk edges later, and the
    // path opens again three clk_core edges after fe_soft_n rises.
    task report_path_after_pulse(input [8*32-1:0] name);
        integer edges;
        begin
            wait (core_reset === 1'b1 || fe_reset === 1'b1);
            #0.1;
            check(fe_pin_rst_n == 1'b1, {name, ": offset pins outside the soft reset"});
            @(posedge clk);
            #0.1;
            check(report_live == 1'b0 && report_rst_n == 1'b0, {name, ": report path closed at the first edge"});
            edges = 0;
            while (fe_soft_n !== 1'b0) begin
                @(posedge fe_clk);
                #0.1;
                edges = edges + 1;
            end
            check(edges == 2, {name, ": fe_soft_n falls two fe_clk edges later"});
            wait (core_reset === 1'b0 && fe_reset === 1'b0);
            check(report_live == 1'b0 && fe_soft_n == 1'b0, {name, ": report path closed for the whole pulse"});
            wait (fe_soft_n === 1'b1);
            #0.1;
            check(report_live == 1'b0, {name, ": report path closed until fe_soft_n rises"});
            edges = 0;
            while (report_live !== 1'b1) begin
                @(posedge clk);
                #0.1;
                edges = edges + 1;
            end
            check(edges == 3, {name, ": report path opens three clk_core edges after fe_soft_n"});
            check(report_rst_n == 1'b1, {name, ": report marks released with the report path"});
        end
    endtask

    task fe_edges_to_soft(output integer edges);
        begin
            edges = 0;
            while (fe_soft_n !== 1'b1) begin
                @(posedge fe_clk);
                #0.1;
                edges = edges + 1;
            end
        end
    endtask

    // clk_core edges until a reset releases
    task core_edges_to_release(output integer edges, input integer which);
        begin
            edges = 0;
            while (((resets(0) >> which) & 7'd1) == 7'd0) begin
                @(posedge clk);
                #0.1;
                edges = edges + 1;
            end
        end
    endtask

    task fe_edges_to_release(output integer edges, input integer which);
        begin
            edges = 0;
            while (((resets(0) >> which) & 7'd1) == 7'd0) begin
                @(posedge fe_clk);
                #0.1;
                edges = edges + 1;
            end
        end
    endtask

    // a soft pulse of 16 clk_core cycles, as the register file makes it
    task soft_pulse(input core, input fe);
        begin
            @(posedge clk);
            #0.2;
            core_reset = core;
            fe_reset = fe;
            repeat (16) @(posedge clk);
            #0.2;
            core_reset = 1'b0;
            fe_reset = 1'b0;
        end
    endtask

    initial begin
        passed = 0;
        failed = 0;
        clk_run = 1'b1;
        fe_run = 1'b1;
        rst_n = 1'b1;
        test_mode = 1'b0;
        spi_csn = 1'b1;
        core_reset = 1'b0;
        fe_reset = 1'b0;

        // rst_n asserts without any clock
        #1.0;
        rst_n = 1'b0;
        #100.0;
        clk_run = 1'b0;
        fe_run = 1'b0;
        #50.0;
        rst_n = 1'b1;
        #10.0;
        rst_n = 1'b0;
        #0.1;
        check(resets(0) == 7'b0000000, "rst_n clears every reset with clocks stopped");
        check(report_path(0) == 4'b0000, "rst_n clears the offset path with clocks stopped");
        #200.0;
        rst_n = 1'b1;
        #0.1;
        check(spi_rst_n == 1'b1, "SPI handshake reset follows rst_n");
        check(frame_rst_n == 1'b0, "frame reset held while spi_csn is high");
        check({regs_rst_n, core_rst_n, fifo_rst_n, fe_rst_n, fe_fifo_rst_n} == 5'b0, "no release without a clock");
        check(report_path(0) == 4'b0000, "no offset path release without a clock");

        // release two edges after rst_n, per domain
        clk_run = 1'b1;
        core_edges_to_release(count, 6);
        check(count == 2, "register reset released after two clk_core edges");
        check(core_rst_n == 1'b1 && fifo_rst_n == 1'b1, "core and FIFO resets with the register reset");
        check(fe_rst_n == 1'b0 && fe_fifo_rst_n == 1'b0, "front end waits for fe_clk");
        check(report_path(0) == 4'b0000, "offset path waits for fe_clk");
        fe_run = 1'b1;
        fe_edges_to_release(count, 3);
        check(count == 2, "front-end reset released after two fe_clk edges");
        check(fe_fifo_rst_n == 1'b1, "front-end FIFO reset released with it");
        check(fe_pin_rst_n == 1'b1, "offset pins released with it");

        // soft_clear_n may rise only after the first fe_clk edge here
        fe_edges_to_soft(count);
        check(count <= 1, "soft clear released within one more fe_clk edge");
        check(report_live == 1'b0 && report_rst_n == 1'b0, "report path closed as fe_soft_n rises");
        count = 0;
        while (report_live !== 1'b1) begin
            @(posedge clk);
            #0.1;
            count = count + 1;
        end
        check(count == 3, "report path opens three clk_core edges after fe_soft_n");
        check(report_rst_n == 1'b1, "report marks released with the report path");

        // spi_csn frames the SPI logic
        spi_csn = 1'b0;
        #0.1;
        check(frame_rst_n == 1'b1, "spi_csn falling releases the frame logic");
        spi_csn = 1'b1;
        #0.1;
        check(frame_rst_n == 1'b0, "spi_csn rising resets the frame logic");
        spi_csn = 1'b0;
        #100.0;
        rst_n = 1'b0;
        #0.1;
        check(frame_rst_n == 1'b0, "rst_n resets the frame logic inside a frame");
        #200.0;
        rst_n = 1'b1;
        spi_csn = 1'b1;
        #300.0;
        check(resets(0) == 7'b1111110, "all released after rst_n, frame idle");
        check(report_path(0) == 4'b1111, "offset path released after rst_n");

        // core soft reset alone
        fork
            soft_pulse(1'b1, 1'b0);
            begin
                #1.0;
                wait (core_reset === 1'b1);
                #0.1;
                check(core_rst_n == 1'b0, "core soft reset asserts at once");
                check(fifo_rst_n == 1'b0 && fe_fifo_rst_n == 1'b0, "core soft reset clears both sample FIFO ends");
                check(regs_rst_n == 1'b1 && fe_rst_n == 1'b1 && spi_rst_n == 1'b1, "core soft reset leaves registers, front end, SPI");
                wait (core_reset === 1'b0);
                core_edges_to_release(count, 5);
                check(count == 2, "core reset releases two edges after the pulse");
                check(fifo_rst_n == 1'b1, "FIFO read end releases with it");
            end
            report_path_after_pulse("core soft reset");
        join
        fe_edges_to_release(count, 2);
        check(count <= 2, "front-end FIFO end releases within two fe_clk edges");

        // front-end soft reset alone
        #200.0;
        fork
            soft_pulse(1'b0, 1'b1);
            begin
                #1.0;
                wait (fe_reset === 1'b1);
                #0.1;
                check(fe_rst_n == 1'b0 && fe_fifo_rst_n == 1'b0 && fifo_rst_n == 1'b0, "front-end soft reset clears front end and both sample FIFO ends");
                check(regs_rst_n == 1'b1 && core_rst_n == 1'b1, "front-end soft reset leaves core and registers");
                wait (fe_reset === 1'b0);
                core_edges_to_release(count, 4);
                check(count == 2, "core-side FIFO end releases two edges after the pulse");
                fe_edges_to_release(count, 3);
                check(count <= 2, "front-end reset releases within two fe_clk edges");
                check(fe_fifo_rst_n == 1'b1, "front-end FIFO end released with it");
            end
            report_path_after_pulse("front-end soft reset");
        join

        // both pulses with fe_clk running
        #200.0;
        fork
            soft_pulse(1'b1, 1'b1);
            report_path_after_pulse("both soft resets");
        join

        // Both pulses together. The 16-cycle pulse covers 4.4 fe_clk periods,
        // and assertion needs no edge at all, even with fe_clk stopped.
        #200.0;
        fe_run = 1'b0;
        fork
            soft_pulse(1'b1, 1'b1);
            begin
                #1.0;
                wait (core_reset === 1'b1);
                #0.1;
                check(resets(0) == 7'b1000010, "both soft resets together");
            end
        join
        #100.0;
        check(fe_rst_n == 1'b0, "front end held until fe_clk runs");
        check(fe_soft_n == 1'b1 && report_live == 1'b0, "fe_soft_n never seen low with fe_clk stopped");
        fe_run = 1'b1;
        #200.0;
        check(resets(0) == 7'b1111110, "all released after both pulses");

        // The report FIFO's fe_clk end was never cleared, so the report path
        // stays closed until a soft pulse that fe_clk sees, or rst_n.
        check(report_live == 1'b0 && report_rst_n == 1'b0, "report path closed after a pulse that fe_clk never saw");
        fork
            soft_pulse(1'b0, 1'b1);
            report_path_after_pulse("front-end soft reset after it");
        join

        check(pin_resets == 0, "only rst_n clears the offset pins at once");

        // test mode: every reset is rst_n
        test_mode = 1'b1;
        clk_run = 1'b0;
        fe_run = 1'b0;
        #50.0;
        rst_n = 1'b0;
        #0.1;
        check(resets(0) == 7'b0000000, "test mode: rst_n low clears all");
        check(fe_pin_rst_n == 1'b0 && report_rst_n == 1'b0 && report_live == 1'b0, "test mode: rst_n low clears the offset pins and report marks");
        rst_n = 1'b1;
        #0.1;
        check(resets(0) == 7'b1111111, "test mode: rst_n high releases all at once, no clock");
        check(fe_pin_rst_n == 1'b1 && report_rst_n == 1'b1, "test mode: offset pins and report marks follow rst_n");
        core_reset = 1'b1;
        fe_reset = 1'b1;
        spi_csn = 1'b1;
        #0.1;
        check(resets(0) == 7'b1111111, "test mode: soft pulses and spi_csn ignored");
        check(fe_pin_rst_n == 1'b1 && report_rst_n == 1'b1, "test mode: soft pulses do not reach the offset path");
        check(u_rst.core_clear_n == 1'b1 && u_rst.fifo_clear_n == 1'b1 && u_rst.fe_clear_n == 1'b1, "test mode: synchronizer clears follow rst_n only");
        core_reset = 1'b0;
        fe_reset = 1'b0;
        rst_n = 1'b0;
        #10.0;
        rst_n = 1'b1;
        #10.0;
        test_mode = 1'b0;
        clk_run = 1'b1;
        fe_run = 1'b1;
        #300.0;
        check(resets(0) == 7'b1111110, "functional again after test mode");
        check(report_path(0) == 4'b1111, "offset path open again after test mode");

        $display("rst: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
