// =============================================================================
// iboc_eq.v  Per-carrier equalizer with decision-directed update
// =============================================================================

module iboc_eq (
    input             clk,
    input             rst_n,
    input             test_mode,

    // symbols from the combiner
    input             sym_start,
    input      [6:0]  sym_slot,
    input             sym_fresh,
    input             sym_locked,
    input             sym_valid,
    input      [6:0]  sym_index,
    input      [15:0] sym_re,
    input      [15:0] sym_im,

    // equalized symbols to the demapper
    output reg        eqo_start,
    output reg [6:0]  eqo_slot,
    output reg [7:0]  eqo_count,
    output            eqo_valid,
    output     [6:0]  eqo_index,
    output     [15:0] eqo_re,
    output     [15:0] eqo_im,
    output     [7:0]  eqo_nw
);

localparam COUNT_WORD  = 11'd56;
localparam LAST_SYMBOL = 7'd110;

// fresh entry: g = 1.0, nw = 32
localparam [31:0] FRESH_ENTRY = {8'd32, 12'd0, 12'd1024};

genvar bank;

// job context
reg  [6:0]  job_slot;
reg         job_fresh;
reg         job_locked;
reg  [4:0]  job_quotient;
reg  [10:0] job_base;
reg  [2:0]  job_bank;
reg  [6:0]  start_pipe;
wire [14:0] slot_times_205;
reg  [7:0]  count_q;

// bank ports
reg  [4:0]  port_en;
reg         port_we;
reg  [10:0] port_addr;
reg  [63:0] port_wdata;
wire [63:0] bank_rdata [0:4];
reg  [63:0] read_word;

// access arbitration
wire        read_now;
wire [10:0] read_addr;
reg         new_write;
reg  [10:0] new_waddr;
reg  [63:0] new_wdata;
reg         pending_valid;
reg  [2:0]  pending_bank;
reg  [10:0] pending_addr;
reg  [63:0] pending_data;
wire        write_request;
wire [2:0]  write_bank;
wire [10:0] write_addr;
wire [63:0] write_data;
wire        access;
wire [2:0]  access_bank;

// symbol position, bit k high in cycle k after sym_valid
reg  [12:1] symbol_at;

// registers named by the cycle in which they load, t1 to t12
reg  [6:0]  t1_index;
reg  [15:0] t1_vr;
reg  [15:0] t1_vi;
reg  [6:0]  t3_index;
reg  [15:0] t3_vr;
reg  [15:0] t3_vi;
reg  [31:0] t3_entry;
reg  [31:0] high_entry;

// coefficient product, two multipliers over two cycles
reg  [6:0]  t4_index;
reg  [11:0] t4_gr;
reg  [11:0] t4_gi;
reg  [7:0]  t4_nw;
reg  [15:0] gr_operand;
reg  [15:0] gi_operand;
reg  [27:0] product_1;
reg  [27:0] product_2;
wire [28:0] z_full;
wire [18:0] z_round;
reg  [15:0] z_sat;

// equalized symbol
reg  [6:0]  t6_index;
reg  [15:0] t6_vr;
reg  [15:0] t6_vi;
reg  [11:0] t6_gr;
reg  [11:0] t6_gi;
reg  [7:0]  t6_nw;
reg  [15:0] t6_zr;
reg  [15:0] t7_zi;
reg  [15:0] dr;
reg  [15:0] di;
wire        class_qam64;
wire        class_qam16;
wire        class_bpsk;

// error product, two multipliers over two cycles
reg  [6:0]  t8_index;
reg  [15:0] t8_vr;
reg  [15:0] t8_vi;
reg  [11:0] t8_gr;
reg  [11:0] t8_gi;
reg  [7:0]  t8_nw;
wire [16:0] er;
wire [16:0] ei;
reg  [16:0] vr_operand;
reg  [16:0] vi_operand;
reg  [32:0] product_3;
reg  [32:0] product_4;
wire [16:0] er_abs;
wire [16:0] ei_abs;
wire [17:0] error_sum;
wire [12:0] error_scaled;
reg  [7:0]  t9_m;
wire [33:0] step_full;

// update
reg  [6:0]  t10_index;
reg  [11:0] t10_gr;
reg  [11:0] t10_gi;
reg  [7:0]  t10_nw;
reg  [13:0] t10_step_re;
reg  [13:0] t11_step_im;
wire [9:0]  nw_diff;
reg  [6:0]  t11_nw_step;
wire [17:0] gr_sum;
wire [17:0] gi_sum;
reg  [11:0] gr_sat;
reg  [11:0] gi_sat;
reg  [6:0]  t12_index;
reg  [31:0] t12_entry;
reg  [31:0] low_entry;

// -----------------------------------------------------------------------------
// Job context
// -----------------------------------------------------------------------------

// slot div 5 as (slot * 205) >> 10, exact for slots below 128
assign slot_times_205 = {job_slot, 7'd0} + {1'b0, job_slot, 6'd0} + {4'd0, job_slot, 3'd0} + {5'd0, job_slot, 2'd0} + {8'd0, job_slot};

// The context changes only at sym_start. The combiner leaves 20 cycles
// between the last symbol of a job and the next sym_start, and the last
// write-back takes its bank and address 13 cycles after its symbol.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        start_pipe <= 7'd0;
        job_slot <= 7'd0;
        job_fresh <= 1'b0;
        job_locked <= 1'b0;
        job_quotient <= 5'd0;
        job_base <= 11'd0;
        job_bank <= 3'd0;
        count_q <= 8'd0;
        eqo_start <= 1'b0;
        eqo_slot <= 7'd0;
        eqo_count <= 8'd0;
    end else begin
        start_pipe <= {start_pipe[5:0], sym_start};

        if (sym_start) begin
            job_slot <= sym_slot;
            job_fresh <= sym_fresh;
            job_locked <= sym_locked;
        end

        if (start_pipe[0]) begin
            job_quotient <= slot_times_205[14:10];
        end

        if (start_pipe[1]) begin
            job_base <= {job_quotient, 6'd0} + {2'd0, job_quotient, 4'd0} + {6'd0, job_quotient};
            job_bank <= job_slot[2:0] - {job_quotient[0], 2'd0} - job_quotient[2:0];
        end

        // symbol count, read in cycle 3 of the job and back in cycle 6
        eqo_start <= start_pipe[5];
        if (start_pipe[5]) begin
            count_q <= job_fresh ? 8'd0 : read_word[7:0];
            eqo_count <= job_fresh ? 8'd0 : read_word[7:0];
            eqo_slot <= job_slot;
        end
    end
end

// -----------------------------------------------------------------------------
// Bank access
// -----------------------------------------------------------------------------

// Reads keep a fixed latency. A write that meets a read waits one cycle in
// the pending register. Reads of one job are at least four cycles apart and
// writes at least two, so the pending register never holds two writes.
//
// A job reads word w when its symbol 2w arrives. The previous job of the
// slot wrote that word at most 13 cycles after its symbol 2w+1, which is at
// least 110 symbol intervals and one job gap (238 cycles) earlier. The count
// word is written in cycle 7 of a job and read in cycle 3 of the next. Jobs
// are in order, so no interlock is needed.
assign read_now = ~job_fresh & (start_pipe[2] | (sym_valid & ~sym_index[0]));
assign read_addr = start_pipe[2] ? job_base + COUNT_WORD : job_base + {5'd0, sym_index[6:1]};

always @(*) begin
    new_write = 1'b0;
    new_waddr = job_base + COUNT_WORD;
    new_wdata = {56'd0, count_q + 8'd1};

    if (start_pipe[6]) begin
        new_write = 1'b1;
    end else if (symbol_at[12] && t12_index == LAST_SYMBOL) begin
        new_write = 1'b1;
        new_waddr = job_base + {5'd0, t12_index[6:1]};
        new_wdata = {32'd0, t12_entry};
    end else if (symbol_at[12] && t12_index[0]) begin
        new_write = 1'b1;
        new_waddr = job_base + {5'd0, t12_index[6:1]};
        new_wdata = {t12_entry, low_entry};
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pending_valid <= 1'b0;
        pending_bank <= 3'd0;
        pending_addr <= 11'd0;
    end else begin
        if (new_write && (read_now || pending_valid)) begin
            pending_valid <= 1'b1;
            pending_bank <= job_bank;
            pending_addr <= new_waddr;
        end else if (!read_now) begin
            pending_valid <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (new_write && (read_now || pending_valid)) begin
        pending_data <= new_wdata;
    end
end

// The write data does not wait for the read decision. Data loaded in a
// read cycle is ignored by the bank, which keeps the 64-bit load off the
// symbol valid path.
assign write_request = pending_valid | new_write;
assign write_bank = pending_valid ? pending_bank : job_bank;
assign write_addr = pending_valid ? pending_addr : new_waddr;
assign write_data = pending_valid ? pending_data : new_wdata;
assign access = read_now | write_request;
assign access_bank = read_now ? job_bank : write_bank;

// One port register set serves the five banks, one enable each
generate
    for (bank = 0; bank < 5; bank = bank + 1) begin : port
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                port_en[bank] <= 1'b0;
            end else begin
                port_en[bank] <= access && (access_bank == bank);
            end
        end
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        port_we <= 1'b0;
        port_addr <= 11'd0;
    end else if (access) begin
        port_we <= ~read_now;
        port_addr <= read_now ? read_addr : write_addr;
    end
end

always @(posedge clk) begin
    if (write_request) begin
        port_wdata <= write_data;
    end
end

iboc_sram_2048x64 u_eq_bank_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (port_en[0]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .rdata     (bank_rdata[0])
);

iboc_sram_2048x64 u_eq_bank_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (port_en[1]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .rdata     (bank_rdata[1])
);

iboc_sram_2048x64 u_eq_bank_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (port_en[2]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .rdata     (bank_rdata[2])
);

iboc_sram_2048x64 u_eq_bank_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (port_en[3]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .rdata     (bank_rdata[3])
);

iboc_sram_2048x64 u_eq_bank_4 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (port_en[4]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .rdata     (bank_rdata[4])
);

// read data of the job's bank
always @(*) begin
    case (job_bank)
        3'd0: read_word = bank_rdata[0];
        3'd1: read_word = bank_rdata[1];
        3'd2: read_word = bank_rdata[2];
        3'd3: read_word = bank_rdata[3];
        default: read_word = bank_rdata[4];
    endcase
end

// -----------------------------------------------------------------------------
// Symbol pipeline
// -----------------------------------------------------------------------------

// Symbols arrive at least two cycles apart, so every register below holds
// its symbol for two cycles. The multipliers take the real products in the
// first cycle and the cross products in the second.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        symbol_at <= 12'd0;
    end else begin
        symbol_at <= {symbol_at[11:1], sym_valid};
    end
end

// symbol waits for its entry
always @(posedge clk) begin
    if (sym_valid) begin
        t1_index <= sym_index;
        t1_vr <= sym_re;
        t1_vi <= sym_im;
    end

    if (symbol_at[2]) begin
        t3_index <= t1_index;
        t3_vr <= t1_vr;
        t3_vi <= t1_vi;
    end
end

// entry select, odd entries from the word read for the even one
always @(*) begin
    if (job_fresh) begin
        t3_entry = FRESH_ENTRY;
    end else if (t3_index[0]) begin
        t3_entry = high_entry;
    end else begin
        t3_entry = read_word[31:0];
    end
end

always @(posedge clk) begin
    if (symbol_at[3]) begin
        if (!t3_index[0]) begin
            high_entry <= read_word[63:32];
        end
        t4_index <= t3_index;
        t4_gr <= t3_entry[11:0];
        t4_gi <= t3_entry[23:12];
        t4_nw <= t3_entry[31:24];
    end
end

// gr vr and gi vi in cycle 4, gr vi and gi vr in cycle 5. The operands
// swap in their registers, so the multipliers see flops only.
always @(posedge clk) begin
    if (symbol_at[3]) begin
        gr_operand <= t3_vr;
        gi_operand <= t3_vi;
    end else if (symbol_at[4]) begin
        gr_operand <= gi_operand;
        gi_operand <= gr_operand;
    end
end

always @(posedge clk) begin
    product_1 <= $signed(t4_gr) * $signed(gr_operand);
    product_2 <= $signed(t4_gi) * $signed(gi_operand);
end

// zr in cycle 5, zi in cycle 6, rounded by 10 and saturated to 16 bits
assign z_full = symbol_at[6] ? {product_1[27], product_1} + {product_2[27], product_2} + 29'd512 : {product_1[27], product_1} - {product_2[27], product_2} + 29'd512;
assign z_round = z_full[28:10];

always @(*) begin
    if (!z_round[18] && (z_round[17:15] != 3'b000)) begin
        z_sat = 16'h7fff;
    end else if (z_round[18] && (z_round[17:15] != 3'b111)) begin
        z_sat = 16'h8000;
    end else begin
        z_sat = z_round[15:0];
    end
end

always @(posedge clk) begin
    if (symbol_at[5]) begin
        t6_zr <= z_sat;
        t6_index <= t4_index;
        t6_vr <= gi_operand;
        t6_vi <= gr_operand;
        t6_gr <= t4_gr;
        t6_gi <= t4_gi;
        t6_nw <= t4_nw;
    end

    if (symbol_at[6]) begin
        t7_zi <= z_sat;
    end
end

// demapper gets z and the old noise weight in cycle 7
assign eqo_valid = symbol_at[7];
assign eqo_index = t6_index;
assign eqo_re = t6_zr;
assign eqo_im = t7_zi;
assign eqo_nw = t6_nw;

// slicer
assign class_bpsk = (t6_index == 7'd0) | ((t6_index >= 7'd51) & (t6_index <= 7'd60));
assign class_qam16 = (t6_index >= 7'd26) & (t6_index <= 7'd50);
assign class_qam64 = (t6_index >= 7'd61);

always @(*) begin
    if (class_qam64) begin
        if (!t6_zr[15] && (t6_zr[14:13] != 2'b00)) begin
            dr = 16'd7168;
        end else if (t6_zr[15] && (t6_zr[14:13] != 2'b11)) begin
            dr = 16'hE400;
        end else begin
            dr = {t6_zr[15:11], 11'h400};
        end

        if (!t7_zi[15] && (t7_zi[14:13] != 2'b00)) begin
            di = 16'd7168;
        end else if (t7_zi[15] && (t7_zi[14:13] != 2'b11)) begin
            di = 16'hE400;
        end else begin
            di = {t7_zi[15:11], 11'h400};
        end
    end else if (class_qam16) begin
        if (!t6_zr[15] && (t6_zr[14:13] != 2'b00)) begin
            dr = 16'd6144;
        end else if (t6_zr[15] && (t6_zr[14:13] != 2'b11)) begin
            dr = 16'hE800;
        end else begin
            dr = {t6_zr[15:12], 12'h800};
        end

        if (!t7_zi[15] && (t7_zi[14:13] != 2'b00)) begin
            di = 16'd6144;
        end else if (t7_zi[15] && (t7_zi[14:13] != 2'b11)) begin
            di = 16'hE800;
        end else begin
            di = {t7_zi[15:12], 12'h800};
        end
    end else begin
        dr = t6_zr[15] ? 16'hF000 : 16'h1000;
        if (class_bpsk) begin
            di = 16'd0;
        end else begin
            di = t7_zi[15] ? 16'hF000 : 16'h1000;
        end
    end
end

// error
assign er = {dr[15], dr} - {t6_zr[15], t6_zr};
assign ei = {di[15], di} - {t7_zi[15], t7_zi};

always @(posedge clk) begin
    if (symbol_at[7]) begin
        t8_index <= t6_index;
        t8_vr <= t6_vr;
        t8_vi <= t6_vi;
        t8_gr <= t6_gr;
        t8_gi <= t6_gi;
        t8_nw <= t6_nw;
    end
end

// er vr and ei vi in cycle 8, ei vr and er vi in cycle 9
always @(posedge clk) begin
    if (symbol_at[7]) begin
        vr_operand <= er;
        vi_operand <= ei;
    end else if (symbol_at[8]) begin
        vr_operand <= vi_operand;
        vi_operand <= vr_operand;
    end
end

always @(posedge clk) begin
    product_3 <= $signed(vr_operand) * $signed(t8_vr);
    product_4 <= $signed(vi_operand) * $signed(t8_vi);
end

// noise measure
assign er_abs = vr_operand[16] ? 17'd0 - vr_operand : vr_operand;
assign ei_abs = vi_operand[16] ? 17'd0 - vi_operand : vi_operand;
assign error_sum = {1'b0, er_abs} + {1'b0, ei_abs};
assign error_scaled = error_sum[17:5];

always @(posedge clk) begin
    if (symbol_at[8]) begin
        t9_m <= (error_scaled > 13'd255) ? 8'd255 : error_scaled[7:0];
    end
end

// re step in cycle 9, im step in cycle 10, rounded by 20
assign step_full = symbol_at[10] ? {product_3[32], product_3} - {product_4[32], product_4} + 34'd524288 : {product_3[32], product_3} + {product_4[32], product_4} + 34'd524288;
assign nw_diff = {2'd0, t9_m} - {2'd0, t10_nw} + 10'd4;

always @(posedge clk) begin
    if (symbol_at[9]) begin
        t10_step_re <= step_full[33:20];
        t10_index <= t8_index;
        t10_gr <= t8_gr;
        t10_gi <= t8_gi;
        t10_nw <= t8_nw;
    end

    if (symbol_at[10]) begin
        t11_step_im <= step_full[33:20];
        t11_nw_step <= nw_diff[9:3];
    end
end

// coefficient update, saturated to 12 bits
assign gr_sum = {{6{t10_gr[11]}}, t10_gr} + {{4{t10_step_re[13]}}, t10_step_re};
assign gi_sum = {{6{t10_gi[11]}}, t10_gi} + {{4{t11_step_im[13]}}, t11_step_im};

always @(*) begin
    if (!gr_sum[17] && (gr_sum[16:11] != 6'b000000)) begin
        gr_sat = 12'h7ff;
    end else if (gr_sum[17] && (gr_sum[16:11] != 6'b111111)) begin
        gr_sat = 12'h800;
    end else begin
        gr_sat = gr_sum[11:0];
    end

    if (!gi_sum[17] && (gi_sum[16:11] != 6'b000000)) begin
        gi_sat = 12'h7ff;
    end else if (gi_sum[17] && (gi_sum[16:11] != 6'b111111)) begin
        gi_sat = 12'h800;
    end else begin
        gi_sat = gi_sum[11:0];
    end
end

// An unlocked job writes its entries back as read, because a coefficient
// updated while the loop pulls in can settle at a 90 or 180 degree turn.
always @(posedge clk) begin
    if (symbol_at[11]) begin
        t12_index <= t10_index;
        if (job_locked) begin
            t12_entry[11:0] <= gr_sat;
            t12_entry[23:12] <= gi_sat;
            t12_entry[31:24] <= t10_nw + {t11_nw_step[6], t11_nw_step};
        end else begin
            t12_entry[11:0] <= t10_gr;
            t12_entry[23:12] <= t10_gi;
            t12_entry[31:24] <= t10_nw;
        end
    end
end

// even entry waits for its odd partner
always @(posedge clk) begin
    if (symbol_at[12] && !t12_index[0]) begin
        low_entry <= t12_entry;
    end
end

endmodule
