// =============================================================================
// iboc_fft_addr.v  Working-set bank addresses of one butterfly
// =============================================================================

module iboc_fft_addr (
    input  [1:0]  stage,
    input  [5:0]  butterfly,
    input  [1:0]  frame,
    output [1:0]  rotation,
    output [31:0] bank_addr
);

// bank of entry 0
assign rotation = butterfly[1:0] + butterfly[3:2] + butterfly[5:4];

// Entry m of a butterfly is the butterfly index with digit m inserted at
// the stage's position, and it lies in bank rotation + m.
genvar bank;
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        localparam [1:0] BANK = bank;

        wire [1:0] entry;
        reg  [5:0] word;

        assign entry = BANK - rotation;

        always @(*) begin
            case (stage)
                2'd0: word = butterfly;
                2'd1: word = {butterfly[5:2], entry};
                2'd2: word = {butterfly[5:4], entry, butterfly[3:2]};
                default: word = {entry, butterfly[5:2]};
            endcase
        end

        assign bank_addr[8 * bank +: 8] = {frame, word};
    end
endgenerate

endmodule
