// ============================================================================
// tb_config.sv : SPI slave, register file and resets
// ============================================================================

`timescale 1ns/1ps

module tb_config;

    localparam real CORE_HALF  = 5.5555;
    localparam real SCK_HALF   = 50.0;
    localparam real READY_WAIT = 14.0 * CORE_HALF;

    reg          clk_core;
    reg          fe_clk;
    reg          spi_sck;
    reg          spi_csn;
    reg          spi_mosi;
    reg          rst_n;
    reg          test_mode;
    reg  [6:0]   status_inject;
    reg  [6:0]   status_raise;
    reg          job_done;

    wire         spi_miso;
    wire         spi_irq;
    wire         reg_write;
    wire [6:0]   reg_addr;
    wire [15:0]  reg_wdata;
    wire [15:0]  reg_rdata;
    wire [6:0]   status_event;
    wire         report_en;
    wire [119:0] slot_en;
    wire [119:0] slot_enable_rise;
    reg  [119:0] rise_seen;
    integer      rise_cycles;
    integer      rise_misaligned;
    integer      miso_on_rise;
    wire         core_reset;
    wire         fe_reset;
    wire         regs_rst_n;
    wire         core_rst_n;
    wire         fifo_rst_n;
    wire         fe_rst_n;
    wire         fe_fifo_rst_n;
    wire         spi_rst_n;
    wire         frame_rst_n;

    integer      passed;
    integer      failed;
    reg  [15:0]  read_value;
    reg          miso_clean;

    // clocks
    initial clk_core = 1'b0;
    always #(CORE_HALF) clk_core = ~clk_core;

    initial fe_clk = 1'b0;
    always #20.0 fe_clk = ~fe_clk;

    // A status event can be raised in the cycle of a register write, to test
    // set against clear, or at any cycle on its own.
    assign status_event = status_raise | (reg_write ? status_inject : 7'd0);

    iboc_rst u_rst (
        .clk           (clk_core),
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
        .fe_pin_rst_n  (),
        .fe_soft_n     (),
        .report_rst_n  (),
        .report_live   (),
        .spi_rst_n     (spi_rst_n),
        .frame_rst_n   (frame_rst_n)
    );

    iboc_spi u_spi (
        .clk         (clk_core),
        .rst_n       (regs_rst_n),
        .sck         (spi_sck),
        .sck_rst_n   (spi_rst_n),
        .frame_rst_n (frame_rst_n),
        .spi_csn     (spi_csn),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata)
    );

    iboc_regs u_regs (
        .clk          (clk_core),
        .rst_n        (regs_rst_n),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .status_event (status_event),
        .job_done     (job_done),
        .spi_irq      (spi_irq),
        .report_en    (report_en),
        .slot_en          (slot_en),
        .slot_enable_rise (slot_enable_rise),
        .core_reset   (core_reset),
        .fe_reset     (fe_reset)
    );

    // Enable rises are collected per cycle; each must come with a write.
    always @(posedge clk_core) begin
        if (slot_enable_rise != 120'd0) begin
            rise_seen = rise_seen | slot_enable_rise;
            rise_cycles = rise_cycles + 1;
            if (!reg_write) begin
                rise_misaligned = rise_misaligned + 1;
            end
        end
    end

    // mode 0: miso may change only while spi_sck is low
    initial miso_on_rise = 0;
    always @(spi_miso) begin
        if (spi_sck === 1'b1 && spi_csn === 1'b0) begin
            miso_on_rise = miso_on_rise + 1;
        end
    end

    // checks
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

    // One SPI frame in mode 0. edges is the number of rising edges sent;
    // cut_early raises spi_csn 5 ns after the last rising edge.
    task spi_frame(input read, input [6:0] addr, input [15:0] data,
                   input integer edges, input cut_early,
                   output [15:0] rdata, output clean);
        reg     [31:0] frame;
        integer        i;
        begin
            frame = {read, addr, 8'h00, data};
            rdata = 16'd0;
            clean = 1'b1;
            #($urandom % 13);
            spi_csn = 1'b0;
            for (i = 0; i < edges; i = i + 1) begin
                spi_mosi = (i < 32) ? frame[31 - i] : ($urandom % 2);
                #(SCK_HALF);
                spi_sck = 1'b1;
                if ((i >= 16) && (i < 32)) begin
                    rdata[31 - i] = spi_miso;
                end else if (spi_miso !== 1'b0) begin
                    clean = 1'b0;
                end
                if (cut_early && (i == edges - 1)) begin
                    #5.0;
                    spi_csn = 1'b1;
                    #(SCK_HALF - 5.0);
                end else begin
                    #(SCK_HALF);
                end
                spi_sck = 1'b0;
            end
            #(SCK_HALF);
            spi_csn = 1'b1;
            spi_mosi = 1'b0;
            #1.0;
            if (spi_miso !== 1'b0) begin
                clean = 1'b0;
            end
            #200.0;
        end
    endtask

    task spi_write(input [6:0] addr, input [15:0] data);
        reg [15:0] ignored;
        reg        clean;
        begin
            spi_frame(1'b0, addr, data, 32, 1'b0, ignored, clean);
            check(clean, "miso stays 0 in a write frame");
        end
    endtask

    task spi_read(input [6:0] addr, output [15:0] data);
        reg clean;
        begin
            spi_frame(1'b1, addr, 16'h0000, 32, 1'b0, data, clean);
            check(clean, "miso is 0 outside the data field");
        end
    endtask

    // A frame is served once spi_csn has stayed high for 7 clk_core periods
    // after rst_n rises.
    task reset_chip;
        begin
            rst_n = 1'b0;
            #200.0;
            rst_n = 1'b1;
            #(READY_WAIT);
        end
    endtask

    // pulse length in clk_core cycles
    task measure_pulse(input which, output integer cycles);
        begin
            cycles = 0;
            if (which == 1'b0) begin
                wait (core_reset === 1'b1);
                while (core_reset === 1'b1) begin
                    @(posedge clk_core);
                    #0.1;
                    cycles = cycles + 1;
                end
            end else begin
                wait (fe_reset === 1'b1);
                while (fe_reset === 1'b1) begin
                    @(posedge clk_core);
                    #0.1;
                    cycles = cycles + 1;
                end
            end
        end
    endtask

    integer    cycles;
    integer    core_low;
    integer    index;
    reg [15:0] expected;

    initial begin
        passed = 0;
        failed = 0;
        spi_sck = 1'b0;
        spi_csn = 1'b1;
        spi_mosi = 1'b0;
        test_mode = 1'b0;
        status_inject = 7'd0;
        status_raise = 7'd0;
        job_done = 1'b0;
        rst_n = 1'b1;
        #3.0;

        // A frame that starts at once after rst_n is refused: a read
        // returns 0, a write changes nothing.
        rst_n = 1'b0;
        #200.0;
        rst_n = 1'b1;
        spi_frame(1'b1, 7'h00, 16'h0000, 32, 1'b0, read_value, miso_clean);
        check(read_value == 16'h0000 && miso_clean, "read refused at once after rst_n");
        rst_n = 1'b0;
        #200.0;
        rst_n = 1'b1;
        #0.5;
        spi_write(7'h03, 16'h007F);
        check(u_regs.irq_mask == 7'h00, "write refused at once after rst_n");
        spi_read(7'h03, read_value);
        check(read_value == 16'h0000, "IRQ_MASK unchanged by the refused write");

        // first frame once the port is ready, a read and then a write
        reset_chip;
        spi_read(7'h00, read_value);
        check(read_value == 16'h1B0C, "ID in the first frame after rst_n");
        reset_chip;
        fork
            spi_write(7'h03, 16'h007F);
            begin
                wait (u_spi.bit_count == 6'd32);
                repeat (8) @(posedge clk_core);
                #0.1;
                check(u_regs.irq_mask == 7'h7F, "write lands within 8 cycles of edge 32");
            end
        join
        spi_read(7'h03, read_value);
        check(read_value == 16'h007F, "IRQ_MASK read back");

        // reset values
        reset_chip;
        spi_read(7'h01, read_value);
        check(read_value == 16'h0001, "CONTROL reset value");
        spi_read(7'h02, read_value);
        check(read_value == 16'h0000, "STATUS reset value");
        spi_read(7'h03, read_value);
        check(read_value == 16'h0000, "IRQ_MASK reset value");
        spi_read(7'h04, read_value);
        check(read_value == 16'h0000, "JOB_COUNT reset value");
        for (index = 0; index < 8; index = index + 1) begin
            spi_read(7'h10 + index, read_value);
            check(read_value == 16'h0000, "SLOT_EN reset value");
        end
        check(report_en == 1'b1, "REPORT_EN after rst_n");

        // slot enables
        for (index = 0; index < 8; index = index + 1) begin
            spi_write(7'h10 + index, 16'hA5C3 ^ (index * 16'h1111));
        end
        for (index = 0; index < 8; index = index + 1) begin
            spi_read(7'h10 + index, read_value);
            expected = 16'hA5C3 ^ (index * 16'h1111);
            if (index == 7) begin
                expected = {8'h00, expected[7:0]};
            end
            check(read_value == expected, "SLOT_EN read back");
            check(slot_en[16 * index +: 8] == expected[7:0], "slot_en output low byte");
            if (index < 7) begin
                check(slot_en[16 * index + 8 +: 8] == expected[15:8], "slot_en output high byte");
            end
        end

        // enable rises, 0 to 1 only
        rise_seen = 120'd0;
        rise_cycles = 0;
        rise_misaligned = 0;
        spi_write(7'h17, 16'h0000);
        spi_write(7'h10, 16'hA5C3);
        check(rise_cycles == 0 && rise_seen == 120'd0, "no rise when enables are rewritten");
        spi_write(7'h17, 16'hFFFF);
        check(rise_cycles == 1 && rise_seen == {8'hFF, 112'd0}, "rise of slots 112 to 119 only");
        spi_write(7'h10, 16'hA5C7);
        check(rise_cycles == 2 && rise_seen == {8'hFF, 112'd4}, "rise of slot 2 alone");
        spi_write(7'h10, 16'h0000);
        check(rise_cycles == 2, "no rise when a slot is disabled");
        check(rise_misaligned == 0, "rises come in the write cycle");

        // unlisted addresses
        spi_write(7'h05, 16'hFFFF);
        spi_read(7'h05, read_value);
        check(read_value == 16'h0000, "unlisted address reads 0");
        spi_read(7'h7F, read_value);
        check(read_value == 16'h0000, "address 0x7F reads 0");
        spi_write(7'h00, 16'h0000);
        spi_read(7'h00, read_value);
        check(read_value == 16'h1B0C, "ID ignores writes");

        // REPORT_EN
        spi_write(7'h01, 16'h0000);
        check(report_en == 1'b0, "REPORT_EN cleared");
        spi_write(7'h01, 16'h0001);
        check(report_en == 1'b1, "REPORT_EN set");

        // status set, clear and interrupt
        reset_chip;
        spi_write(7'h03, 16'h0004);
        @(posedge clk_core);
        status_raise = 7'h05;
        @(posedge clk_core);
        status_raise = 7'h00;
        repeat (3) @(posedge clk_core);
        check(spi_irq == 1'b1, "irq from a masked-in bit");
        spi_read(7'h02, read_value);
        check(read_value == 16'h0005, "STATUS holds both events");
        spi_write(7'h02, 16'h0004);
        repeat (2) @(posedge clk_core);
        check(spi_irq == 1'b0, "irq falls after its bit is cleared");
        spi_read(7'h02, read_value);
        check(read_value == 16'h0001, "W1C clears only the written bit");

        // W1C and a set in the same cycle
        status_inject = 7'h01;
        spi_write(7'h02, 16'h007F);
        status_inject = 7'h00;
        spi_read(7'h02, read_value);
        check(read_value == 16'h0001, "set wins over W1C in the same cycle");
        spi_write(7'h02, 16'h0001);
        spi_read(7'h02, read_value);
        check(read_value == 16'h0000, "W1C without a set clears");

        // read snapshot taken within 8 cycles of the 8th edge
        fork
            spi_read(7'h02, read_value);
            begin
                wait (spi_sck === 1'b1 && u_spi.bit_count == 6'd8);
                repeat (9) @(posedge clk_core);
                status_raise = 7'h40;
                @(posedge clk_core);
                status_raise = 7'h00;
            end
        join
        check(read_value == 16'h0000, "event after the snapshot not in the read");
        spi_read(7'h02, read_value);
        check(read_value == 16'h0040, "event seen by the next read");
        spi_write(7'h02, 16'h0040);

        // job counter
        repeat (5) begin
            @(posedge clk_core);
            job_done = 1'b1;
            @(posedge clk_core);
            job_done = 1'b0;
        end
        spi_read(7'h04, read_value);
        check(read_value == 16'd5, "JOB_COUNT counts jobs");

        // frames cut short write nothing
        reset_chip;
        spi_frame(1'b0, 7'h03, 16'h0055, 31, 1'b0, read_value, miso_clean);
        spi_frame(1'b0, 7'h03, 16'h0055, 8, 1'b0, read_value, miso_clean);
        spi_frame(1'b0, 7'h03, 16'h0055, 1, 1'b0, read_value, miso_clean);
        spi_read(7'h03, read_value);
        check(read_value == 16'h0000, "frames of 31, 8 and 1 bits write nothing");

        // spi_csn rising right after the 32nd edge
        spi_frame(1'b0, 7'h03, 16'h002A, 32, 1'b1, read_value, miso_clean);
        spi_read(7'h03, read_value);
        check(read_value == 16'h002A, "write survives spi_csn rising after edge 32");

        // bits after the 32nd are ignored
        spi_frame(1'b0, 7'h03, 16'h0015, 40, 1'b0, read_value, miso_clean);
        check(miso_clean, "miso 0 after the data field");
        spi_read(7'h03, read_value);
        check(read_value == 16'h0015, "40-bit frame writes its first 32 bits");
        spi_frame(1'b1, 7'h03, 16'h0000, 24, 1'b0, read_value, miso_clean);
        check(miso_clean, "short read frame keeps miso 0 outside data");
        spi_read(7'h03, read_value);
        check(read_value == 16'h0015, "short read frame writes nothing");

        // rst_n during a frame
        fork
            spi_frame(1'b0, 7'h03, 16'h0033, 32, 1'b0, read_value, miso_clean);
            begin
                #1500.0;
                rst_n = 1'b0;
                #200.0;
                rst_n = 1'b1;
            end
        join
        check(u_regs.irq_mask == 7'h00, "rst_n during a frame writes nothing");
        spi_read(7'h03, read_value);
        check(read_value == 16'h0000, "frame after an abandoned frame works");

        // core soft-reset pulse
        reset_chip;
        fork
            spi_write(7'h01, 16'h0101);
            begin
                measure_pulse(1'b0, cycles);
                check(cycles == 16, "CORE_RESET pulse lasts 16 cycles");
            end
            begin
                wait (core_reset === 1'b1);
                #1.0;
                check(reg_addr == 7'h01 && reg_rdata == 16'h0101, "CORE_RESET reads 1 while active");
                check(regs_rst_n == 1'b1, "register file outside the core reset");
                check(fe_rst_n == 1'b1, "front end outside the core reset");
                core_low = 0;
                while (core_rst_n !== 1'b1) begin
                    @(posedge clk_core);
                    #0.1;
                    core_low = core_low + 1;
                end
                check(core_low == 18, "core domain reset for the pulse and two stages");
            end
        join
        check(reg_rdata == 16'h0001, "CORE_RESET reads 0 after its pulse");
        check(report_en == 1'b1, "soft reset keeps the registers");

        // front-end soft-reset pulse
        fork
            spi_write(7'h01, 16'h0201);
            begin
                measure_pulse(1'b1, cycles);
                check(cycles == 16, "FE_RESET pulse lasts 16 cycles");
            end
            begin
                wait (fe_reset === 1'b1);
                #1.0;
                check(reg_rdata == 16'h0201, "FE_RESET reads 1 while active");
                check(core_rst_n == 1'b1, "core outside the front-end reset");
                check(fifo_rst_n == 1'b0 && fe_rst_n == 1'b0, "FIFO ends and front end in reset");
            end
        join

        // both pulses, and a restart while a pulse runs
        fork
            spi_write(7'h01, 16'h0301);
            begin
                measure_pulse(1'b0, cycles);
                check(cycles == 16, "both pulses written together");
            end
        join
        wait (core_reset === 1'b0 && fe_reset === 1'b0);
        @(posedge clk_core);
        force u_regs.reg_wdata = 16'h0101;
        force u_regs.reg_addr = 7'h01;
        force u_regs.reg_write = 1'b1;
        @(posedge clk_core);
        #0.1;
        force u_regs.reg_write = 1'b0;
        repeat (10) @(posedge clk_core);
        #0.1;
        force u_regs.reg_write = 1'b1;
        @(posedge clk_core);
        #0.1;
        release u_regs.reg_write;
        release u_regs.reg_addr;
        release u_regs.reg_wdata;
        cycles = 1;
        while (core_reset === 1'b1) begin
            @(posedge clk_core);
            #0.1;
            cycles = cycles + 1;
        end
        check(cycles == 17, "restart: pulse ends 16 cycles after the latest start");

        // writing 0 has no effect
        fork
            spi_write(7'h01, 16'h0101);
            begin
                wait (core_reset === 1'b1);
                force u_regs.reg_wdata = 16'h0001;
                force u_regs.reg_addr = 7'h01;
                force u_regs.reg_write = 1'b1;
                @(posedge clk_core);
                #0.1;
                release u_regs.reg_write;
                release u_regs.reg_addr;
                release u_regs.reg_wdata;
                measure_pulse(1'b0, cycles);
                check(cycles == 15, "writing 0 does not stop the pulse");
            end
        join

        // an SPI write lands while the core reset pulse runs
        fork
            spi_write(7'h03, 16'h0011);
            begin
                wait (u_spi.bit_count == 6'd31);
                #40.0;
                @(posedge clk_core);
                #0.1;
                force u_regs.reg_wdata = 16'h0101;
                force u_regs.reg_addr = 7'h01;
                force u_regs.reg_write = 1'b1;
                @(posedge clk_core);
                #0.1;
                release u_regs.reg_write;
                release u_regs.reg_addr;
                release u_regs.reg_wdata;
                wait (reg_write === 1'b1 && reg_addr == 7'h03);
                check(core_reset === 1'b1 && core_rst_n === 1'b0, "write arrives inside the core reset pulse");
                @(posedge clk_core);
                #0.1;
                check(u_regs.irq_mask == 7'h11, "write lands during the core reset pulse");
            end
        join

        // test mode ignores the soft resets
        #500.0;
        test_mode = 1'b1;
        force u_regs.reg_wdata = 16'h0301;
        force u_regs.reg_addr = 7'h01;
        force u_regs.reg_write = 1'b1;
        @(posedge clk_core);
        #0.1;
        release u_regs.reg_write;
        release u_regs.reg_addr;
        release u_regs.reg_wdata;
        #1.0;
        check(core_reset == 1'b1 && core_rst_n == 1'b1 && fe_rst_n == 1'b1, "test mode: pulses do not reach the resets");
        test_mode = 1'b0;
        #400.0;

        check(miso_on_rise == 0, "miso changes only on falling edges");
        $display("config: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // watchdog
    initial begin
        #2000000.0;
        $display("FAIL watchdog");
        $display("config: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
