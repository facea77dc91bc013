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
    wire spi_rst_n;
    wire frame_rst_n;

    integer passed;
    integer failed;
    integer count;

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
        .spi_rst_n     (spi_rst_n),
        .frame_rst_n   (frame_rst_n)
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

    // outputs packed as {regs, core, fifo, fe, fe_fifo, spi, frame}
    function [6:0] resets;
        input dummy;
        begin
            resets = {regs_rst_n, core_rst_n, fifo_rst_n, fe_rst_n, fe_fifo_rst_n, spi_rst_n, frame_rst_n};
        end
    endfunction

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
        #200.0;
        rst_n = 1'b1;
        #0.1;
        check(spi_rst_n == 1'b1, "SPI handshake reset follows rst_n");
        check(frame_rst_n == 1'b0, "frame reset held while spi_csn is high");
        check({regs_rst_n, core_rst_n, fifo_rst_n, fe_rst_n, fe_fifo_rst_n} == 5'b0, "no release without a clock");

        // release two edges after rst_n, per domain
        clk_run = 1'b1;
        core_edges_to_release(count, 6);
        check(count == 2, "register reset released after two clk_core edges");
        check(core_rst_n == 1'b1 && fifo_rst_n == 1'b1, "core and FIFO resets with the register reset");
        check(fe_rst_n == 1'b0 && fe_fifo_rst_n == 1'b0, "front end waits for fe_clk");
        fe_run = 1'b1;
        fe_edges_to_release(count, 3);
        check(count == 2, "front-end reset released after two fe_clk edges");
        check(fe_fifo_rst_n == 1'b1, "front-end FIFO reset released with it");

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

        // core soft reset alone
        fork
            soft_pulse(1'b1, 1'b0);
            begin
                #1.0;
                wait (core_reset === 1'b1);
                #0.1;
                check(core_rst_n == 1'b0, "core soft reset asserts at once");
                check(fifo_rst_n == 1'b0 && fe_fifo_rst_n == 1'b0, "core soft reset clears both FIFO ends");
                check(regs_rst_n == 1'b1 && fe_rst_n == 1'b1 && spi_rst_n == 1'b1, "core soft reset leaves registers, front end, SPI");
                wait (core_reset === 1'b0);
                core_edges_to_release(count, 5);
                check(count == 2, "core reset releases two edges after the pulse");
                check(fifo_rst_n == 1'b1, "FIFO read end releases with it");
            end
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
                check(fe_rst_n == 1'b0 && fe_fifo_rst_n == 1'b0 && fifo_rst_n == 1'b0, "front-end soft reset clears front end and both FIFO ends");
                check(regs_rst_n == 1'b1 && core_rst_n == 1'b1, "front-end soft reset leaves core and registers");
                wait (fe_reset === 1'b0);
                core_edges_to_release(count, 4);
                check(count == 2, "core-side FIFO end releases two edges after the pulse");
                fe_edges_to_release(count, 3);
                check(count <= 2, "front-end reset releases within two fe_clk edges");
                check(fe_fifo_rst_n == 1'b1, "front-end FIFO end released with it");
            end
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
        fe_run = 1'b1;
        #200.0;
        check(resets(0) == 7'b1111110, "all released after both pulses");

        // test mode: every reset is rst_n
        test_mode = 1'b1;
        clk_run = 1'b0;
        fe_run = 1'b0;
        #50.0;
        rst_n = 1'b0;
        #0.1;
        check(resets(0) == 7'b0000000, "test mode: rst_n low clears all");
        rst_n = 1'b1;
        #0.1;
        check(resets(0) == 7'b1111111, "test mode: rst_n high releases all at once, no clock");
        core_reset = 1'b1;
        fe_reset = 1'b1;
        spi_csn = 1'b1;
        #0.1;
        check(resets(0) == 7'b1111111, "test mode: soft pulses and spi_csn ignored");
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

        $display("rst: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
