// ============================================================================
// iboc_scan_mux.v : scan output multiplexer cell
// ============================================================================

module iboc_scan_mux (
    input  functional,
    input  scan,
    input  select,
    output data
);

    (* keep *)
    sg13g2_mux2_1 u_cell (
        .A0 (functional),
        .A1 (scan),
        .S  (select),
        .X  (data)
    );

endmodule
