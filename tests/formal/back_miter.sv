// ============================================================================
// back_miter.sv : one back-end unit against its mutant, in place
// ============================================================================

// The back end runs once. A mutant copy of the unit under test takes the
// same inputs, and its outputs and state must match the unit's own.
module back_miter (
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
    input         bank_busy
);

    wire        frame_take;
    wire        frame_release;
    wire [1:0]  rd_frame;
    wire [7:0]  rd_bin;
    wire        rd_req;
    wire        sb_clk;
    wire [7:0]  sb_data;
    wire        sb_valid;
    wire        sb_last;
    wire        job_done;

    iboc_back original (
        .clk           (clk),
        .rst_n         (rst_n),
        .clock_rst_n   (clock_rst_n),
        .soft_reset    (soft_reset),
        .test_mode     (test_mode),
        .frame_ready   (frame_ready),
        .frame_id      (frame_id),
        .frame_slot    (frame_slot),
        .frame_fresh   (frame_fresh),
        .frame_locked  (frame_locked),
        .rd_data       (rd_data),
        .bank_busy     (bank_busy),
        .frame_take    (frame_take),
        .frame_release (frame_release),
        .rd_frame      (rd_frame),
        .rd_bin        (rd_bin),
        .rd_req        (rd_req),
        .sb_clk        (sb_clk),
        .sb_data       (sb_data),
        .sb_valid      (sb_valid),
        .sb_last       (sb_last),
        .job_done      (job_done)
    );

    // The macros are cut out and both copies read the same data, so their
    // pins must agree in every cycle.
    `define MACRO_PINS(unit, ram) \
        assert (unit.ram.macro_enable == mutant.ram.macro_enable); \
        assert (unit.ram.macro_write == mutant.ram.macro_write); \
        assert (unit.ram.macro_read == mutant.ram.macro_read); \
        assert (unit.ram.addr == mutant.ram.addr); \
        assert (unit.ram.wdata == mutant.ram.wdata);

`ifdef MUTANT_SB_TX
    wire        sb_space_mutant;
    wire [7:0]  sb_data_mutant;
    wire        sb_valid_mutant;
    wire        sb_last_mutant;
    wire        sb_clk_mutant;
    wire        job_done_mutant;

    iboc_sb_tx_mutant mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .clock_rst_n (clock_rst_n),
        .soft_reset  (soft_reset),
        .test_mode   (test_mode),
        .sbw_start   (original.sbw_start),
        .sbw_slot    (original.sbw_slot),
        .sbw_count   (original.sbw_count),
        .sbw_valid   (original.sbw_valid),
        .sbw_byte    (original.sbw_byte),
        .sbw_end     (original.sbw_end),
        .sb_space    (sb_space_mutant),
        .sb_data     (sb_data_mutant),
        .sb_valid    (sb_valid_mutant),
        .sb_last     (sb_last_mutant),
        .sb_clk      (sb_clk_mutant),
        .job_done    (job_done_mutant)
    );

    always @* begin
        assert (sb_space_mutant == original.sb_space);
        assert (sb_data_mutant == sb_data);
        assert (sb_valid_mutant == sb_valid);
        assert (sb_last_mutant == sb_last);
        assert (sb_clk_mutant == sb_clk);
        assert (job_done_mutant == job_done);
        `MACRO_PINS(original.u_sb_tx, u_sb_buf)
    end

    `include "state.svh"
`endif

`ifdef MUTANT_EQ
    wire        eqo_start_mutant;
    wire [6:0]  eqo_slot_mutant;
    wire [7:0]  eqo_count_mutant;
    wire        eqo_valid_mutant;
    wire [6:0]  eqo_index_mutant;
    wire [15:0] eqo_re_mutant;
    wire [15:0] eqo_im_mutant;
    wire [7:0]  eqo_nw_mutant;

    iboc_eq_mutant mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sym_start  (original.sym_start),
        .sym_slot   (original.sym_slot),
        .sym_fresh  (original.sym_fresh),
        .sym_locked (original.sym_locked),
        .sym_valid  (original.sym_valid),
        .sym_index  (original.sym_index),
        .sym_re     (original.sym_re),
        .sym_im     (original.sym_im),
        .eqo_start  (eqo_start_mutant),
        .eqo_slot   (eqo_slot_mutant),
        .eqo_count  (eqo_count_mutant),
        .eqo_valid  (eqo_valid_mutant),
        .eqo_index  (eqo_index_mutant),
        .eqo_re     (eqo_re_mutant),
        .eqo_im     (eqo_im_mutant),
        .eqo_nw     (eqo_nw_mutant)
    );

    always @* begin
        assert (eqo_start_mutant == original.eqo_start);
        assert (eqo_slot_mutant == original.eqo_slot);
        assert (eqo_count_mutant == original.eqo_count);
        assert (eqo_valid_mutant == original.eqo_valid);
        assert (eqo_index_mutant == original.eqo_index);
        assert (eqo_re_mutant == original.eqo_re);
        assert (eqo_im_mutant == original.eqo_im);
        assert (eqo_nw_mutant == original.eqo_nw);
        `MACRO_PINS(original.u_eq, u_eq_bank_0)
        `MACRO_PINS(original.u_eq, u_eq_bank_1)
        `MACRO_PINS(original.u_eq, u_eq_bank_2)
        `MACRO_PINS(original.u_eq, u_eq_bank_3)
        `MACRO_PINS(original.u_eq, u_eq_bank_4)
    end

    `include "state.svh"
`endif

    // The back end's own invariants are proved in a run without a mutant and
    // assumed in the runs that compare a unit with its mutant.
`ifdef ASSUME_INVARIANTS
    `define INVARIANT assume
`else
    `define INVARIANT assert
`endif

    // Combiner bookkeeping. A bin is counted when granted and again when it
    // returns, pair carriers taking two bins of their symbol.
    function automatic int bin_position(input logic [6:0] symbol, input logic second);
        return (symbol <= 7'd50) ? 2 * int'(symbol) + int'(second) : int'(symbol) + 51;
    endfunction

    wire [2:0] in_flight = original.rd_pipe[1] + original.rd_pipe[2] + original.rd_pipe[3]
                         + original.u_comb.bin_valid;
    wire [7:0] requested = original.u_comb.req_done ? 8'd162
                         : 8'(bin_position(original.u_comb.req_symbol, original.u_comb.req_second));
    wire [7:0] returned  = 8'(bin_position(original.u_comb.return_symbol, original.u_comb.return_second));

    always @* begin
        `INVARIANT (original.u_comb.state != 2'd3);
        `INVARIANT (original.u_comb.req_symbol <= 7'd111 && original.u_comb.return_symbol <= 7'd111);
        `INVARIANT (original.u_comb.req_done == (original.u_comb.req_symbol == 7'd111));
        `INVARIANT (original.u_comb.req_symbol <= 7'd50 || !original.u_comb.req_second);
        `INVARIANT (original.u_comb.return_symbol <= 7'd50 || !original.u_comb.return_second);
        if (original.u_comb.state != 2'd1 || original.u_comb.frame_take)
            `INVARIANT (!original.u_comb.rd_req && in_flight == 3'd0);
        if (original.u_comb.state == 2'd1 && original.u_comb.frame_take)
            `INVARIANT (requested == 8'd0);
        if (original.u_comb.state == 2'd1 && !original.u_comb.frame_take)
            `INVARIANT (requested == returned + 8'(in_flight));
    end

    // A job's header never meets a byte, and a read never meets a pending
    // write.
    always @* begin
        `INVARIANT (!(original.sbw_start && original.sbw_valid));
        `INVARIANT (!(original.u_eq.pending_valid && original.u_eq.read_now));
    end

endmodule
