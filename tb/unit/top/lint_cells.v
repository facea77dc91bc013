// ============================================================================
// lint_cells.v : kit cell port models for Verilator lint
// ============================================================================

/* verilator lint_off LATCH */
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable_latch;
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end
    assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_mux2_1 (output X, input A0, input A1, input S);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_tielo (output L_LO);
    assign L_LO = 1'b0;
endmodule

module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
