// ============================================================================
// iboc_chip.v : chip top, pad ring around the core
// ============================================================================

module iboc_chip (
    input         clk_core,
    input         fe_clk,
    input  [15:0] fe_data,
    input         fe_valid,
    input         fe_sob,
    output [3:0]  ofs_data,
    output        ofs_valid,
    output        sb_clk,
    output [7:0]  sb_data,
    output        sb_valid,
    output        sb_last,
    input         spi_sck,
    input         spi_csn,
    input         spi_mosi,
    output        spi_miso,
    output        spi_irq,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         test_clk
);

    // pad to core
    wire        core_clk_core;
    wire        core_fe_clk;
    wire [15:0] core_fe_data;
    wire        core_fe_valid;
    wire        core_fe_sob;
    wire [3:0]  core_ofs_data;
    wire        core_ofs_valid;
    wire        core_sb_clk;
    wire [7:0]  core_sb_data;
    wire        core_sb_valid;
    wire        core_sb_last;
    wire        core_spi_sck;
    wire        core_spi_csn;
    wire        core_spi_mosi;
    wire        core_spi_miso;
    wire        core_spi_irq;
    wire        core_rst_n;
    wire        core_test_mode;
    wire        core_scan_en;
    wire        core_test_clk;

    // Pad supply pins are joined by the flow's global connections. Every pad
    // carries keep, because synthesis removes a supply pad, which has no net,
    // and an input pad whose output is read only after scan insertion.

    // west edge, north to south
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_clk           (.pad (fe_clk), .p2c (core_fe_clk));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_valid         (.pad (fe_valid), .p2c (core_fe_valid));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_sob           (.pad (fe_sob), .p2c (core_fe_sob));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_0        (.pad (fe_data[0]), .p2c (core_fe_data[0]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_1        (.pad (fe_data[1]), .p2c (core_fe_data[1]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_2        (.pad (fe_data[2]), .p2c (core_fe_data[2]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_3        (.pad (fe_data[3]), .p2c (core_fe_data[3]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_4        (.pad (fe_data[4]), .p2c (core_fe_data[4]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_5        (.pad (fe_data[5]), .p2c (core_fe_data[5]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_6        (.pad (fe_data[6]), .p2c (core_fe_data[6]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_7        (.pad (fe_data[7]), .p2c (core_fe_data[7]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_8        (.pad (fe_data[8]), .p2c (core_fe_data[8]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_9        (.pad (fe_data[9]), .p2c (core_fe_data[9]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_10       (.pad (fe_data[10]), .p2c (core_fe_data[10]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_11       (.pad (fe_data[11]), .p2c (core_fe_data[11]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_12       (.pad (fe_data[12]), .p2c (core_fe_data[12]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_13       (.pad (fe_data[13]), .p2c (core_fe_data[13]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_14       (.pad (fe_data[14]), .p2c (core_fe_data[14]));
    (* keep *) sg13g2_IOPadIn       u_pad_w_fe_data_15       (.pad (fe_data[15]), .p2c (core_fe_data[15]));
    (* keep *) sg13g2_IOPadIOVdd    u_pad_w_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss    u_pad_w_iovss_0 ();
    (* keep *) sg13g2_IOPadVdd      u_pad_w_vdd_0 ();
    (* keep *) sg13g2_IOPadVss      u_pad_w_vss_0 ();

    // north edge, west to east
    (* keep *) sg13g2_IOPadOut16mA  u_pad_n_ofs_data_0       (.pad (ofs_data[0]), .c2p (core_ofs_data[0]));
    (* keep *) sg13g2_IOPadOut16mA  u_pad_n_ofs_data_1       (.pad (ofs_data[1]), .c2p (core_ofs_data[1]));
    (* keep *) sg13g2_IOPadOut16mA  u_pad_n_ofs_data_2       (.pad (ofs_data[2]), .c2p (core_ofs_data[2]));
    (* keep *) sg13g2_IOPadOut16mA  u_pad_n_ofs_data_3       (.pad (ofs_data[3]), .c2p (core_ofs_data[3]));
    (* keep *) sg13g2_IOPadOut16mA  u_pad_n_ofs_valid        (.pad (ofs_valid), .c2p (core_ofs_valid));
    (* keep *) sg13g2_IOPadIn       u_pad_n_spi_sck          (.pad (spi_sck), .p2c (core_spi_sck));
    (* keep *) sg13g2_IOPadIn       u_pad_n_spi_csn          (.pad (spi_csn), .p2c (core_spi_csn));
    (* keep *) sg13g2_IOPadIn       u_pad_n_spi_mosi         (.pad (spi_mosi), .p2c (core_spi_mosi));
    (* keep *) sg13g2_IOPadOut16mA  u_pad_n_spi_miso         (.pad (spi_miso), .c2p (core_spi_miso));
    (* keep *) sg13g2_IOPadOut16mA  u_pad_n_spi_irq          (.pad (spi_irq), .c2p (core_spi_irq));
    (* keep *) sg13g2_IOPadIn       u_pad_n_rst_n            (.pad (rst_n), .p2c (core_rst_n));
    (* keep *) sg13g2_IOPadIn       u_pad_n_test_mode        (.pad (test_mode), .p2c (core_test_mode));
    (* keep *) sg13g2_IOPadIn       u_pad_n_scan_en          (.pad (scan_en), .p2c (core_scan_en));
    (* keep *) sg13g2_IOPadIn       u_pad_n_test_clk         (.pad (test_clk), .p2c (core_test_clk));
    (* keep *) sg13g2_IOPadVdd      u_pad_n_vdd_0 ();
    (* keep *) sg13g2_IOPadVss      u_pad_n_vss_0 ();
    (* keep *) sg13g2_IOPadIOVdd    u_pad_n_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss    u_pad_n_iovss_0 ();
    (* keep *) sg13g2_IOPadVdd      u_pad_n_vdd_1 ();
    (* keep *) sg13g2_IOPadVss      u_pad_n_vss_1 ();

    // east edge, north to south
    (* keep *) sg13g2_IOPadVdd      u_pad_e_vdd_0 ();
    (* keep *) sg13g2_IOPadIOVdd    u_pad_e_iovdd_0 ();
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_valid         (.pad (sb_valid), .c2p (core_sb_valid));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_data_0        (.pad (sb_data[0]), .c2p (core_sb_data[0]));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_data_1        (.pad (sb_data[1]), .c2p (core_sb_data[1]));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_data_2        (.pad (sb_data[2]), .c2p (core_sb_data[2]));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_data_3        (.pad (sb_data[3]), .c2p (core_sb_data[3]));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_clk           (.pad (sb_clk), .c2p (core_sb_clk));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_data_4        (.pad (sb_data[4]), .c2p (core_sb_data[4]));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_data_5        (.pad (sb_data[5]), .c2p (core_sb_data[5]));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_data_6        (.pad (sb_data[6]), .c2p (core_sb_data[6]));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_data_7        (.pad (sb_data[7]), .c2p (core_sb_data[7]));
    (* keep *) sg13g2_IOPadOut30mA  u_pad_e_sb_last          (.pad (sb_last), .c2p (core_sb_last));
    (* keep *) sg13g2_IOPadIOVss    u_pad_e_iovss_0 ();
    (* keep *) sg13g2_IOPadVss      u_pad_e_vss_0 ();

    // south edge, west to east
    (* keep *) sg13g2_IOPadVdd      u_pad_s_vdd_0 ();
    (* keep *) sg13g2_IOPadVss      u_pad_s_vss_0 ();
    (* keep *) sg13g2_IOPadIOVdd    u_pad_s_iovdd_0 ();
    (* keep *) sg13g2_IOPadIn       u_pad_s_clk_core         (.pad (clk_core), .p2c (core_clk_core));
    (* keep *) sg13g2_IOPadIOVss    u_pad_s_iovss_0 ();
    (* keep *) sg13g2_IOPadVdd      u_pad_s_vdd_1 ();
    (* keep *) sg13g2_IOPadVss      u_pad_s_vss_1 ();
    // core
    iboc_core u_core (
        .clk_core  (core_clk_core),
        .fe_clk    (core_fe_clk),
        .fe_data   (core_fe_data),
        .fe_valid  (core_fe_valid),
        .fe_sob    (core_fe_sob),
        .ofs_data  (core_ofs_data),
        .ofs_valid (core_ofs_valid),
        .sb_clk    (core_sb_clk),
        .sb_data   (core_sb_data),
        .sb_valid  (core_sb_valid),
        .sb_last   (core_sb_last),
        .spi_sck   (core_spi_sck),
        .spi_csn   (core_spi_csn),
        .spi_mosi  (core_spi_mosi),
        .spi_miso  (core_spi_miso),
        .spi_irq   (core_spi_irq),
        .rst_n     (core_rst_n),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .test_clk  (core_test_clk)
    );

endmodule
