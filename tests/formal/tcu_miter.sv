// ============================================================================
// tcu_miter.sv : test control unit against its mutant
// ============================================================================

module tcu_miter (
    input       test_clk,
    input       rst_n,
    input       test_mode,
    input       clk_core,
    input       fe_clk,
    input       spi_sck,
    input [7:0] sb_data_functional
);

    wire [3:0] group_clk_original;
    wire [3:0] group_clk_mutant;
    wire       fe_clk_original;
    wire       fe_clk_mutant;
    wire       spi_sck_original;
    wire       spi_sck_mutant;
    wire [7:0] sb_data_original;
    wire [7:0] sb_data_mutant;

    iboc_tcu original (
        .test_clk           (test_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .clk_core           (clk_core),
        .fe_clk             (fe_clk),
        .spi_sck            (spi_sck),
        .group_clk          (group_clk_original),
        .fe_clk_muxed       (fe_clk_original),
        .spi_sck_muxed      (spi_sck_original),
        .sb_data_functional (sb_data_functional),
        .sb_data            (sb_data_original)
    );

    iboc_tcu_mutant mutant (
        .test_clk           (test_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .clk_core           (clk_core),
        .fe_clk             (fe_clk),
        .spi_sck            (spi_sck),
        .group_clk          (group_clk_mutant),
        .fe_clk_muxed       (fe_clk_mutant),
        .spi_sck_muxed      (spi_sck_mutant),
        .sb_data_functional (sb_data_functional),
        .sb_data            (sb_data_mutant)
    );

    // outputs, then every state element
    always @* begin
        assert (group_clk_original == group_clk_mutant);
        assert (fe_clk_original == fe_clk_mutant);
        assert (spi_sck_original == spi_sck_mutant);
        assert (sb_data_original == sb_data_mutant);
        assert (original.group_enable == mutant.group_enable);
    end

    `include "state.svh"

endmodule
