// ============================================================================
// tb_reset_xcheck.sv : chip control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module tb_reset_xcheck;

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

    // SRAM controls at the macro pins
    wire [38:0] sram_controls = {
        u_chip.u_core.u_cr.u_cr_state.u_macro.A_MEN,
        u_chip.u_core.u_cr.u_cr_state.u_macro.A_WEN,
        u_chip.u_core.u_cr.u_cr_state.u_macro.A_REN,
        u_chip.u_core.u_fft.u_fft_in_0.u_macro.A_MEN,
        u_chip.u_core.u_fft.u_fft_in_0.u_macro.A_WEN,
        u_chip.u_core.u_fft.u_fft_in_0.u_macro.A_REN,
        u_chip.u_core.u_fft.u_fft_in_1.u_macro.A_MEN,
        u_chip.u_core.u_fft.u_fft_in_1.u_macro.A_WEN,
        u_chip.u_core.u_fft.u_fft_in_1.u_macro.A_REN,
        u_chip.u_core.u_fft.u_fft_ws_0.u_macro.A_MEN,
        u_chip.u_core.u_fft.u_fft_ws_0.u_macro.A_WEN,
        u_chip.u_core.u_fft.u_fft_ws_0.u_macro.A_REN,
        u_chip.u_core.u_fft.u_fft_ws_1.u_macro.A_MEN,
        u_chip.u_core.u_fft.u_fft_ws_1.u_macro.A_WEN,
        u_chip.u_core.u_fft.u_fft_ws_1.u_macro.A_REN,
        u_chip.u_core.u_fft.u_fft_ws_2.u_macro.A_MEN,
        u_chip.u_core.u_fft.u_fft_ws_2.u_macro.A_WEN,
        u_chip.u_core.u_fft.u_fft_ws_2.u_macro.A_REN,
        u_chip.u_core.u_fft.u_fft_ws_3.u_macro.A_MEN,
        u_chip.u_core.u_fft.u_fft_ws_3.u_macro.A_WEN,
        u_chip.u_core.u_fft.u_fft_ws_3.u_macro.A_REN,
        u_chip.u_core.u_eq.u_eq_bank_0.u_macro.A_MEN,
        u_chip.u_core.u_eq.u_eq_bank_0.u_macro.A_WEN,
        u_chip.u_core.u_eq.u_eq_bank_0.u_macro.A_REN,
        u_chip.u_core.u_eq.u_eq_bank_1.u_macro.A_MEN,
        u_chip.u_core.u_eq.u_eq_bank_1.u_macro.A_WEN,
        u_chip.u_core.u_eq.u_eq_bank_1.u_macro.A_REN,
        u_chip.u_core.u_eq.u_eq_bank_2.u_macro.A_MEN,
        u_chip.u_core.u_eq.u_eq_bank_2.u_macro.A_WEN,
        u_chip.u_core.u_eq.u_eq_bank_2.u_macro.A_REN,
        u_chip.u_core.u_eq.u_eq_bank_3.u_macro.A_MEN,
        u_chip.u_core.u_eq.u_eq_bank_3.u_macro.A_WEN,
        u_chip.u_core.u_eq.u_eq_bank_3.u_macro.A_REN,
        u_chip.u_core.u_eq.u_eq_bank_4.u_macro.A_MEN,
        u_chip.u_core.u_eq.u_eq_bank_4.u_macro.A_WEN,
        u_chip.u_core.u_eq.u_eq_bank_4.u_macro.A_REN,
        u_chip.u_core.u_sb_tx.u_sb_buf.u_macro.A_MEN,
        u_chip.u_core.u_sb_tx.u_sb_buf.u_macro.A_WEN,
        u_chip.u_core.u_sb_tx.u_sb_buf.u_macro.A_REN
    };

    reg         watching;
    integer     samples;
    integer     unknown;
    reg  [15:0] read_value;
    integer     index;

    // clocks
    initial clk_core = 1'b0;
    always #5.5555 clk_core = ~clk_core;

    initial fe_clk = 1'b0;
    always #20.0 fe_clk = ~fe_clk;

    iboc_chip u_chip (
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

    // Every control output and SRAM control is sampled on both clk_core
    // edges once rst_n has been low for 20 ns.
    always @(clk_core) begin
        if (watching) begin
            samples = samples + 1;
            if ((^{ofs_valid, sb_valid, sb_last, sb_clk, spi_miso, spi_irq, sram_controls}) === 1'bx) begin
                if (unknown < 10) begin
                    $display("UNKNOWN at %0t ps: ofs_valid=%b sb_valid=%b sb_last=%b sb_clk=%b spi_miso=%b spi_irq=%b sram %b",
                             $time, ofs_valid, sb_valid, sb_last, sb_clk, spi_miso, spi_irq, sram_controls);
                end
                unknown = unknown + 1;
            end
        end
    end

    // one SPI read in mode 0
    task spi_read(input [6:0] address, output [15:0] data);
        reg     [31:0] frame;
        integer        bit_index;
        begin
            frame = {1'b1, address, 24'd0};
            data = 16'd0;
            spi_csn = 1'b0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                spi_mosi = frame[31 - bit_index];
                #50.0;
                spi_sck = 1'b1;
                if (bit_index >= 16) begin
                    data[31 - bit_index] = spi_miso;
                end
                #50.0;
                spi_sck = 1'b0;
            end
            #50.0;
            spi_csn = 1'b1;
            spi_mosi = 1'b0;
            #250.0;
        end
    endtask

    initial begin
        watching = 1'b0;
        samples = 0;
        unknown = 0;
        fe_data = 16'd0;
        fe_valid = 1'b0;
        fe_sob = 1'b0;
        spi_sck = 1'b0;
        spi_csn = 1'b1;
        spi_mosi = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        test_clk = 1'b0;

        // rst_n at its minimum length
        rst_n = 1'b1;
        #7.0;
        rst_n = 1'b0;
        #20.0;
        watching = 1'b1;
        #180.0;
        rst_n = 1'b1;

        // idle, then register reads
        #2000.0;
        spi_read(7'h00, read_value);
        $display("ID read 0x%04h", read_value);
        spi_read(7'h02, read_value);
        $display("STATUS read 0x%04h", read_value);

        // a header and a few words on the sample bus
        @(posedge fe_clk);
        #2.0;
        fe_valid = 1'b1;
        fe_sob = 1'b1;
        fe_data = 16'h0000;
        for (index = 0; index < 16; index = index + 1) begin
            @(posedge fe_clk);
            #2.0;
            fe_sob = 1'b0;
            fe_data = index * 16'h0123;
        end
        @(posedge fe_clk);
        #2.0;
        fe_valid = 1'b0;
        #2000.0;

        watching = 1'b0;
        if (unknown == 0 && samples > 0) begin
            $display("XCHECK PASS: %0d samples, no unknown control output", samples);
        end else begin
            $display("XCHECK FAIL: %0d of %0d samples with an unknown control output", unknown, samples);
        end
        $finish;
    end

endmodule
