// ============================================================================
// iboc_core.v : demodulator core, every unit and SRAM
// ============================================================================

module iboc_core #(
    parameter FFT_MULTS = 2
) (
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

    // clocks
    wire [3:0]   group_clk;
    wire         fe_clk_muxed;
    wire         spi_sck_muxed;

    // resets
    wire         regs_rst_n;
    wire         core_rst_n;
    wire         fifo_rst_n;
    wire         fe_rst_n;
    wire         fe_fifo_rst_n;
    wire         fe_pin_rst_n;
    wire         fe_soft_n;
    wire         report_rst_n;
    wire         report_live;
    wire         spi_rst_n;
    wire         frame_rst_n;

    // configuration
    wire         reg_write;
    wire [6:0]   reg_addr;
    wire [15:0]  reg_wdata;
    wire [15:0]  reg_rdata;
    wire [6:0]   status_event;
    wire         report_en;
    wire [119:0] slot_en;
    wire [119:0] slot_enable_rise;
    wire         core_reset;
    wire         fe_reset;
    wire         job_done;

    // sample stream
    wire         smp_valid;
    wire         smp_start;
    wire         smp_refused;
    wire [15:0]  smp_data;
    wire         smp_ready;

    // FFT input buffer
    wire         in_we;
    wire         in_buf;
    wire [7:0]   in_addr;
    wire [31:0]  in_wdata;
    wire [1:0]   in_free;
    wire         in_commit;
    wire         in_commit_buf;
    wire [6:0]   in_commit_slot;
    wire         in_commit_fresh;
    wire         in_commit_locked;

    // offset reports
    wire         rep_valid;
    wire [6:0]   rep_slot;
    wire [15:0]  rep_value;

    // FFT frames
    wire         frame_ready;
    wire [1:0]   frame_id;
    wire [6:0]   frame_slot;
    wire         frame_fresh;
    wire         frame_locked;
    wire         frame_take;
    wire         rd_req;
    wire [1:0]   rd_frame;
    wire [7:0]   rd_bin;
    wire         rd_grant;
    wire         rd_valid;
    wire [47:0]  rd_data;
    wire         frame_release;

    // combined symbols
    wire         sym_start;
    wire [6:0]   sym_slot;
    wire         sym_fresh;
    wire         sym_locked;
    wire         sym_valid;
    wire [6:0]   sym_index;
    wire [15:0]  sym_re;
    wire [15:0]  sym_im;

    // equalized symbols
    wire         eqo_start;
    wire [6:0]   eqo_slot;
    wire [7:0]   eqo_count;
    wire         eqo_valid;
    wire [6:0]   eqo_index;
    wire [15:0]  eqo_re;
    wire [15:0]  eqo_im;
    wire [7:0]   eqo_nw;

    // soft bits
    wire         sbw_start;
    wire [6:0]   sbw_slot;
    wire [7:0]   sbw_count;
    wire         sbw_valid;
    wire [7:0]   sbw_byte;
    wire         sbw_end;
    wire         sb_space;
    wire [7:0]   sb_data_functional;

    // Scan insertion connects scan_en to the scan flops after synthesis, so
    // the RTL leaves it unread.

    // test control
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

    // resets
    iboc_rst u_rst (
        .clk           (group_clk[0]),
        .fe_clk        (fe_clk_muxed),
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

    // configuration
    iboc_spi u_spi (
        .clk         (group_clk[0]),
        .rst_n       (regs_rst_n),
        .sck         (spi_sck_muxed),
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
        .clk              (group_clk[0]),
        .rst_n            (regs_rst_n),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .status_event     (status_event),
        .job_done         (job_done),
        .spi_irq          (spi_irq),
        .report_en        (report_en),
        .slot_en          (slot_en),
        .slot_enable_rise (slot_enable_rise),
        .core_reset       (core_reset),
        .fe_reset         (fe_reset)
    );

    // front-end receive
    iboc_fe_rx u_fe_rx (
        .clk               (group_clk[0]),
        .fifo_rst_n        (fifo_rst_n),
        .fe_clk            (fe_clk_muxed),
        .fe_rst_n          (fe_rst_n),
        .fe_fifo_rst_n     (fe_fifo_rst_n),
        .fe_data           (fe_data),
        .fe_valid          (fe_valid),
        .fe_sob            (fe_sob),
        .slot_en           (slot_en),
        .smp_valid         (smp_valid),
        .smp_start         (smp_start),
        .smp_refused       (smp_refused),
        .smp_data          (smp_data),
        .smp_ready         (smp_ready),
        .evt_slot_range    (status_event[0]),
        .evt_slot_disabled (status_event[1]),
        .evt_short_block   (status_event[2]),
        .evt_long_block    (status_event[3]),
        .evt_fifo_overrun  (status_event[4])
    );

    // carrier recovery
    iboc_cr u_cr (
        .clk                   (group_clk[1]),
        .rst_n                 (core_rst_n),
        .report_rst_n          (report_rst_n),
        .test_mode             (test_mode),
        .smp_valid             (smp_valid),
        .smp_start             (smp_start),
        .smp_refused           (smp_refused),
        .smp_data              (smp_data),
        .smp_ready             (smp_ready),
        .in_we                 (in_we),
        .in_buf                (in_buf),
        .in_addr               (in_addr),
        .in_wdata              (in_wdata),
        .in_free               (in_free),
        .in_commit             (in_commit),
        .in_commit_buf         (in_commit_buf),
        .in_commit_slot        (in_commit_slot),
        .in_commit_fresh       (in_commit_fresh),
        .in_commit_locked      (in_commit_locked),
        .rep_valid             (rep_valid),
        .rep_slot              (rep_slot),
        .rep_value             (rep_value),
        .slot_enable_rise      (slot_enable_rise),
        .report_en             (report_en),
        .evt_retune_unexpected (status_event[5]),
        .evt_busy_drop         (status_event[6])
    );

    // offset return
    iboc_ofs_tx u_ofs_tx (
        .clk           (group_clk[0]),
        .wr_rst_n      (regs_rst_n),
        .wr_live       (report_live),
        .rep_valid     (rep_valid),
        .rep_slot      (rep_slot),
        .rep_value     (rep_value),
        .fe_clk        (fe_clk_muxed),
        .fe_pin_rst_n  (fe_pin_rst_n),
        .fe_soft_n     (fe_soft_n),
        .ofs_data      (ofs_data),
        .ofs_valid     (ofs_valid)
    );

    // FFT
    iboc_fft #(
        .FFT_MULTS (FFT_MULTS)
    ) u_fft (
        .clk              (group_clk[2]),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .in_we            (in_we),
        .in_buf           (in_buf),
        .in_addr          (in_addr),
        .in_wdata         (in_wdata),
        .in_free          (in_free),
        .in_commit        (in_commit),
        .in_commit_buf    (in_commit_buf),
        .in_commit_slot   (in_commit_slot),
        .in_commit_fresh  (in_commit_fresh),
        .in_commit_locked (in_commit_locked),
        .frame_ready      (frame_ready),
        .frame_id         (frame_id),
        .frame_slot       (frame_slot),
        .frame_fresh      (frame_fresh),
        .frame_locked     (frame_locked),
        .frame_take       (frame_take),
        .rd_req           (rd_req),
        .rd_frame         (rd_frame),
        .rd_bin           (rd_bin),
        .rd_grant         (rd_grant),
        .rd_valid         (rd_valid),
        .rd_data          (rd_data),
        .frame_release    (frame_release)
    );

    // combiner
    iboc_comb u_comb (
        .clk           (group_clk[3]),
        .rst_n         (core_rst_n),
        .frame_ready   (frame_ready),
        .frame_id      (frame_id),
        .frame_slot    (frame_slot),
        .frame_fresh   (frame_fresh),
        .frame_locked  (frame_locked),
        .frame_take    (frame_take),
        .rd_req        (rd_req),
        .rd_frame      (rd_frame),
        .rd_bin        (rd_bin),
        .rd_grant      (rd_grant),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .frame_release (frame_release),
        .sym_start     (sym_start),
        .sym_slot      (sym_slot),
        .sym_fresh     (sym_fresh),
        .sym_locked    (sym_locked),
        .sym_valid     (sym_valid),
        .sym_index     (sym_index),
        .sym_re        (sym_re),
        .sym_im        (sym_im),
        .sb_space      (sb_space)
    );

    // equalizer
    iboc_eq u_eq (
        .clk        (group_clk[3]),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .sym_start  (sym_start),
        .sym_slot   (sym_slot),
        .sym_fresh  (sym_fresh),
        .sym_locked (sym_locked),
        .sym_valid  (sym_valid),
        .sym_index  (sym_index),
        .sym_re     (sym_re),
        .sym_im     (sym_im),
        .eqo_start  (eqo_start),
        .eqo_slot   (eqo_slot),
        .eqo_count  (eqo_count),
        .eqo_valid  (eqo_valid),
        .eqo_index  (eqo_index),
        .eqo_re     (eqo_re),
        .eqo_im     (eqo_im),
        .eqo_nw     (eqo_nw)
    );

    // demapper
    iboc_demap u_demap (
        .clk       (group_clk[3]),
        .rst_n     (core_rst_n),
        .eqo_start (eqo_start),
        .eqo_slot  (eqo_slot),
        .eqo_count (eqo_count),
        .eqo_valid (eqo_valid),
        .eqo_index (eqo_index),
        .eqo_re    (eqo_re),
        .eqo_im    (eqo_im),
        .eqo_nw    (eqo_nw),
        .sbw_start (sbw_start),
        .sbw_slot  (sbw_slot),
        .sbw_count (sbw_count),
        .sbw_valid (sbw_valid),
        .sbw_byte  (sbw_byte),
        .sbw_end   (sbw_end)
    );

    // soft-bit output
    iboc_sb_tx u_sb_tx (
        .clk       (group_clk[3]),
        .rst_n     (core_rst_n),
        .clock_rst_n (regs_rst_n),
        .soft_reset  (core_reset),
        .test_mode (test_mode),
        .sbw_start (sbw_start),
        .sbw_slot  (sbw_slot),
        .sbw_count (sbw_count),
        .sbw_valid (sbw_valid),
        .sbw_byte  (sbw_byte),
        .sbw_end   (sbw_end),
        .sb_space  (sb_space),
        .sb_data   (sb_data_functional),
        .sb_valid  (sb_valid),
        .sb_last   (sb_last),
        .sb_clk    (sb_clk),
        .job_done  (job_done)
    );

endmodule
