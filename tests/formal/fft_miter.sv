// ============================================================================
// fft_miter.sv : FFT unit against its mutant, macros shared
// ============================================================================

module fft_miter (
    input        clk,
    input        rst_n,
    input        test_mode,
    input        in_we,
    input        in_buf,
    input  [7:0] in_addr,
    input [31:0] in_wdata,
    input        in_commit,
    input        in_commit_buf,
    input  [6:0] in_commit_slot,
    input        in_commit_fresh,
    input        in_commit_locked,
    input        frame_take,
    input        frame_release,
    input        rd_req,
    input  [1:0] rd_frame,
    input  [7:0] rd_bin
);

    // outputs of both copies
    wire [1:0]  in_free       [0:1];
    wire        frame_ready   [0:1];
    wire [1:0]  frame_id      [0:1];
    wire [6:0]  frame_slot    [0:1];
    wire        frame_fresh   [0:1];
    wire        frame_locked  [0:1];
    wire        rd_grant      [0:1];
    wire        rd_valid      [0:1];
    wire [47:0] rd_data       [0:1];

    iboc_fft #(
        .FFT_MULTS (2)
    ) original (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .in_we            (in_we),
        .in_buf           (in_buf),
        .in_addr          (in_addr),
        .in_wdata         (in_wdata),
        .in_free          (in_free[0]),
        .in_commit        (in_commit),
        .in_commit_buf    (in_commit_buf),
        .in_commit_slot   (in_commit_slot),
        .in_commit_fresh  (in_commit_fresh),
        .in_commit_locked (in_commit_locked),
        .frame_ready      (frame_ready[0]),
        .frame_id         (frame_id[0]),
        .frame_slot       (frame_slot[0]),
        .frame_fresh      (frame_fresh[0]),
        .frame_locked     (frame_locked[0]),
        .frame_take       (frame_take),
        .frame_release    (frame_release),
        .rd_req           (rd_req),
        .rd_frame         (rd_frame),
        .rd_bin           (rd_bin),
        .rd_grant         (rd_grant[0]),
        .rd_valid         (rd_valid[0]),
        .rd_data          (rd_data[0])
    );

    iboc_fft_mutant #(
        .FFT_MULTS (2)
    ) mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .in_we            (in_we),
        .in_buf           (in_buf),
        .in_addr          (in_addr),
        .in_wdata         (in_wdata),
        .in_free          (in_free[1]),
        .in_commit        (in_commit),
        .in_commit_buf    (in_commit_buf),
        .in_commit_slot   (in_commit_slot),
        .in_commit_fresh  (in_commit_fresh),
        .in_commit_locked (in_commit_locked),
        .frame_ready      (frame_ready[1]),
        .frame_id         (frame_id[1]),
        .frame_slot       (frame_slot[1]),
        .frame_fresh      (frame_fresh[1]),
        .frame_locked     (frame_locked[1]),
        .frame_take       (frame_take),
        .frame_release    (frame_release),
        .rd_req           (rd_req),
        .rd_frame         (rd_frame),
        .rd_bin           (rd_bin),
        .rd_grant         (rd_grant[1]),
        .rd_valid         (rd_valid[1]),
        .rd_data          (rd_data[1])
    );

    // outputs
    always @* begin
        assert (in_free[0] == in_free[1]);
        assert (frame_ready[0] == frame_ready[1]);
        assert (frame_id[0] == frame_id[1]);
        assert (frame_slot[0] == frame_slot[1]);
        assert (frame_fresh[0] == frame_fresh[1]);
        assert (frame_locked[0] == frame_locked[1]);
        assert (rd_grant[0] == rd_grant[1]);
        assert (rd_valid[0] == rd_valid[1]);
        assert (rd_data[0] == rd_data[1]);
    end

    // The macros are cut out and both copies read the same data, so their
    // pins must agree in every cycle.
    `define MACRO_PINS(ram) \
        assert (original.ram.macro_enable == mutant.ram.macro_enable); \
        assert (original.ram.macro_write == mutant.ram.macro_write); \
        assert (original.ram.macro_read == mutant.ram.macro_read); \
        assert (original.ram.addr == mutant.ram.addr); \
        assert (original.ram.wdata == mutant.ram.wdata);

    always @* begin
        `MACRO_PINS(u_fft_ws_0)
        `MACRO_PINS(u_fft_ws_1)
        `MACRO_PINS(u_fft_ws_2)
        `MACRO_PINS(u_fft_ws_3)
        `MACRO_PINS(u_fft_in_0)
        `MACRO_PINS(u_fft_in_1)
    end

    `include "state.svh"

`ifdef WORD_CLEAR
    // word counts only in stage 0 and wraps to 0 at its end
    always @*
        assert ((original.state == 2'd1 && original.first_stage) || original.word == 8'd0);
`endif

`ifdef FIRST_STAGE_RESET
    // The copies may differ in first_stage only between a reset and the next
    // job start, while nothing moves through the pipeline.
    always @*
        assert (original.first_stage == mutant.first_stage
                || (original.state == 2'd0 && !original.bank_issue
                    && original.input_read_pipe == 3'd0 && original.bank_read_pipe == 3'd0
                    && !original.twiddle_busy && !original.mul_start
                    && original.u_cmul.g_two.valid == 5'd0 && !original.u_cmul.g_two.second));
`endif

endmodule
