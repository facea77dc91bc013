// ============================================================================
// back_unit.sv : group 3 back end behind the FFT's bin port
// ============================================================================

module iboc_back (
    input         clk,
    input         rst_n,
    input         clock_rst_n,
    input         soft_reset,
    input         test_mode,
    input         frame_ready,
    input  [1:0]  frame_id,
    input  [6:0]  frame_slot,
    input         frame_fresh,
    input         frame_locked,
    input  [47:0] rd_data,
    input         bank_busy,
    output        frame_take,
    output        frame_release,
    output [1:0]  rd_frame,
    output [7:0]  rd_bin,
    output        rd_req,
    output        sb_clk,
    output [7:0]  sb_data,
    output        sb_valid,
    output        sb_last,
    output        job_done
);

    // FFT bin port, as in the FFT: a request is granted while the banks are
    // free and its data returns three cycles later. Everything else the FFT
    // drives is left free.
    wire       rd_grant;
    reg  [3:1] rd_pipe;

    assign rd_grant = rd_req & ~bank_busy;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rd_pipe <= 3'd0;
        else
            rd_pipe <= {rd_pipe[2:1], rd_grant};

    // back end as in the core
    wire        rd_valid = rd_pipe[3];
    wire        sym_start;
    wire [6:0]  sym_slot;
    wire        sym_fresh;
    wire        sym_locked;
    wire        sym_valid;
    wire [6:0]  sym_index;
    wire [15:0] sym_re;
    wire [15:0] sym_im;
    wire        sb_space;
    wire        eqo_start;
    wire [6:0]  eqo_slot;
    wire [7:0]  eqo_count;
    wire        eqo_valid;
    wire [6:0]  eqo_index;
    wire [15:0] eqo_re;
    wire [15:0] eqo_im;
    wire [7:0]  eqo_nw;
    wire        sbw_start;
    wire [6:0]  sbw_slot;
    wire [7:0]  sbw_count;
    wire        sbw_valid;
    wire [7:0]  sbw_byte;
    wire        sbw_end;

    iboc_comb u_comb (
        .clk           (clk),
        .rst_n         (rst_n),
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

    iboc_eq u_eq (
        .clk        (clk),
        .rst_n      (rst_n),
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

    iboc_demap u_demap (
        .clk       (clk),
        .rst_n     (rst_n),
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

    iboc_sb_tx u_sb_tx (
        .clk         (clk),
        .rst_n       (rst_n),
        .clock_rst_n (clock_rst_n),
        .soft_reset  (soft_reset),
        .test_mode   (test_mode),
        .sbw_start   (sbw_start),
        .sbw_slot    (sbw_slot),
        .sbw_count   (sbw_count),
        .sbw_valid   (sbw_valid),
        .sbw_byte    (sbw_byte),
        .sbw_end     (sbw_end),
        .sb_space    (sb_space),
        .sb_data     (sb_data),
        .sb_valid    (sb_valid),
        .sb_last     (sb_last),
        .sb_clk      (sb_clk),
        .job_done    (job_done)
    );

endmodule
