// ============================================================================
// iboc_ofs_probe.sv : offset pin register inputs for RTL runs
// ============================================================================

`timescale 1ns/1ps

// Bound into the RTL core by tb.mk's build alone. Sign-off also runs the
// bench on netlists, which have no such hierarchy.
module iboc_ofs_probe (
  input        fe_clk,
  input [2:0]  nibbles_left,
  input [23:0] shift,
  input        fe_soft_n,
  input        fe_reset,
  input        core_reset
);

  initial
    iboc_tb.offset_probe = 1'b1;

  always @(posedge fe_clk)
    iboc_tb.offset_clock_rose();

  always @(nibbles_left)
    iboc_tb.offset_input_moved("u_ofs_tx.nibbles_left", 32'(nibbles_left));

  always @(shift)
    iboc_tb.offset_input_moved("u_ofs_tx.shift", 32'(shift));

  always @(fe_soft_n)
    iboc_tb.offset_input_moved("u_ofs_tx.fe_soft_n", 32'(fe_soft_n));

  always @(posedge fe_reset or posedge core_reset)
    iboc_tb.soft_pulse_rose();

endmodule

bind iboc_core iboc_ofs_probe u_ofs_probe (
  .fe_clk       (u_ofs_tx.fe_clk),
  .nibbles_left (u_ofs_tx.nibbles_left),
  .shift        (u_ofs_tx.shift),
  .fe_soft_n    (u_ofs_tx.fe_soft_n),
  .fe_reset     (u_regs.fe_reset_q),
  .core_reset   (u_regs.core_reset_q)
);
