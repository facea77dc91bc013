// ============================================================================
// cells.v : functions of the kit cells in the test control unit
// ============================================================================

module sg13g2_mux2_1 (
    input  A0,
    input  A1,
    input  S,
    output X
);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (
    input  A0,
    input  A1,
    input  S,
    output X
);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_tielo (
    output L_LO
);
    assign L_LO = 1'b0;
endmodule

// Clock gates are cut out of the proofs. The miter gives both copies the
// same gated clocks and checks that their pins agree.
(* blackbox *)
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
endmodule
