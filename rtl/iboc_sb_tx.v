// =============================================================================
// iboc_sb_tx.v  Soft-bit buffer, job framing and forwarded clock
// =============================================================================

module iboc_sb_tx (
    input            clk,
    input            rst_n,
    input            clock_rst_n,
    input            soft_reset,
    input            test_mode,

    // soft-bit stream
    input            sbw_start,
    input      [6:0] sbw_slot,
    input      [7:0] sbw_count,
    input            sbw_valid,
    input      [7:0] sbw_byte,
    input            sbw_end,
    output           sb_space,

    // pins
    output reg       sb_clk,
    output reg [7:0] sb_data,
    output reg       sb_valid,
    output reg       sb_last,

    // job counter
    output reg       job_done
);

localparam LAST_BYTE = 9'd462;
localparam LAST_WORD = 7'd115;

// forwarded clock
reg         clock_phase;

// halves
reg  [1:0]  occupied;
reg  [1:0]  full;
reg         write_half;
reg         read_half;

// packing
reg  [31:0] pack_word;
reg  [1:0]  pack_position;
reg  [6:0]  pack_address;
reg  [31:0] pack_merged;
wire        pack_complete;

// write request
reg         write_pending;
reg         write_last;
reg         write_half_q;
reg  [7:0]  write_address;
reg  [31:0] write_data;

// buffer port
reg         port_en;
reg         port_we;
reg  [7:0]  port_addr;
reg  [31:0] port_wdata;
wire [31:0] buffer_rdata;

// drain
reg         draining;
reg  [8:0]  out_byte;
reg  [31:8] current_word;
reg  [31:0] next_word;
reg         next_ready;
reg  [2:0]  read_return;
wire        load_now;
wire        word_boundary;
wire        byte_due;
wire        read_now;
wire [7:0]  read_address;
reg  [7:0]  out_value;

// -----------------------------------------------------------------------------
// Write side
// -----------------------------------------------------------------------------

// new byte merged into the word being packed
always @(*) begin
    pack_merged = pack_word;
    case (pack_position)
        2'd0: pack_merged[7:0] = sbw_byte;
        2'd1: pack_merged[15:8] = sbw_byte;
        2'd2: pack_merged[23:16] = sbw_byte;
        default: pack_merged[31:24] = sbw_byte;
    endcase
end

assign pack_complete = sbw_valid & ((pack_position == 2'd3) | sbw_end);

// header bytes open word 0 of the half
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pack_position <= 2'd0;
        pack_address <= 7'd0;
        write_half <= 1'b0;
    end else begin
        if (sbw_start) begin
            pack_position <= 2'd2;
            pack_address <= 7'd0;
        end else if (sbw_valid) begin
            pack_position <= pack_position + 2'd1;
            if (pack_complete) begin
                pack_address <= pack_address + 7'd1;
            end
        end

        if (sbw_valid && sbw_end) begin
            write_half <= ~write_half;
        end
    end
end

always @(posedge clk) begin
    if (sbw_start) begin
        pack_word[15:0] <= {sbw_count, 1'b0, sbw_slot};
    end else if (sbw_valid) begin
        pack_word <= pack_merged;
    end
end

// A finished word waits at most one cycle for a drain read, and words finish
// at least four cycles apart, so one request register is enough.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_pending <= 1'b0;
        write_last <= 1'b0;
        write_half_q <= 1'b0;
    end else begin
        if (pack_complete) begin
            write_pending <= 1'b1;
            write_last <= sbw_end;
            write_half_q <= write_half;
        end else if (!read_now) begin
            write_pending <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (pack_complete) begin
        write_address <= {write_half, pack_address};
        write_data <= pack_merged;
    end
end

// -----------------------------------------------------------------------------
// Buffer
// -----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        port_en <= 1'b0;
        port_we <= 1'b0;
        port_addr <= 8'd0;
    end else begin
        port_en <= read_now | write_pending;
        if (read_now) begin
            port_we <= 1'b0;
            port_addr <= read_address;
        end else if (write_pending) begin
            port_we <= 1'b1;
            port_addr <= write_address;
        end
    end
end

always @(posedge clk) begin
    if (!read_now && write_pending) begin
        port_wdata <= write_data;
    end
end

iboc_sram_256x32 u_sb_buf (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (port_en),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .rdata     (buffer_rdata)
);

// -----------------------------------------------------------------------------
// Half state
// -----------------------------------------------------------------------------

// A half is taken at sbw_start and given back when its sb_last is launched.
// It drains only once complete, because the bin reads that feed it wait for
// FFT grants and could fall behind the pins.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        occupied <= 2'b00;
        full <= 2'b00;
    end else begin
        if (sbw_start) begin
            occupied[write_half] <= 1'b1;
        end

        if (!read_now && write_pending && write_last) begin
            full[write_half_q] <= 1'b1;
        end

        if (job_done) begin
            occupied[~read_half] <= 1'b0;
            full[~read_half] <= 1'b0;
        end
    end
end

assign sb_space = ~(occupied[0] & occupied[1]);

// -----------------------------------------------------------------------------
// Drain
// -----------------------------------------------------------------------------

// Forwarded clock on the chip reset alone, so that a core soft reset
// leaves the board's clock running.
// The pin has a register of its own, placed with the data registers, so
// that the forwarded clock and the data leave on like paths. The drain
// logic reads an equal copy.
always @(posedge clk or negedge clock_rst_n) begin
    if (!clock_rst_n) begin
        sb_clk <= 1'b0;
    end else begin
        sb_clk <= ~sb_clk;
    end
end

always @(posedge clk or negedge clock_rst_n) begin
    if (!clock_rst_n) begin
        clock_phase <= 1'b0;
    end else begin
        clock_phase <= ~clock_phase;
    end
end

// Data loads on the clk_core edge at which sb_clk rises.
assign load_now = ~clock_phase;
assign word_boundary = (out_byte[1:0] == 2'd0);
assign byte_due = draining & load_now & (~word_boundary | next_ready);

// word 0 when a complete half waits, the next word at each word boundary
assign read_now = (~draining & full[read_half]) | (byte_due & word_boundary & (out_byte[8:2] != LAST_WORD));
assign read_address = draining ? {read_half, out_byte[8:2] + 7'd1} : {read_half, 7'd0};

always @(*) begin
    case (out_byte[1:0])
        2'd0: out_value = next_word[7:0];
        2'd1: out_value = current_word[15:8];
        2'd2: out_value = current_word[23:16];
        default: out_value = current_word[31:24];
    endcase
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        draining <= 1'b0;
        read_half <= 1'b0;
        out_byte <= 9'd0;
        next_ready <= 1'b0;
        read_return <= 3'd0;
    end else begin
        read_return <= {read_return[1:0], read_now};

        if (read_return[2]) begin
            next_ready <= 1'b1;
        end else if (byte_due && word_boundary) begin
            next_ready <= 1'b0;
        end

        if (!draining && full[read_half]) begin
            draining <= 1'b1;
            out_byte <= 9'd0;
        end

        if (byte_due) begin
            out_byte <= out_byte + 9'd1;
            if (out_byte == LAST_BYTE) begin
                draining <= 1'b0;
                read_half <= ~read_half;
            end
        end
    end
end

// The pin registers and the job count change only at load edges, so that
// the board sees each byte for a whole sb_clk period. Only the chip reset
// clears them at once; the core soft reset (soft_reset, the clk_core pulse
// that also clears rst_n) clears them at the next load edge. A job is
// counted at the edge that launches its sb_last, which the board then
// samples at the next load edge whatever reset follows.
always @(posedge clk or negedge clock_rst_n) begin
    if (!clock_rst_n) begin
        sb_data <= 8'd0;
        sb_valid <= 1'b0;
        sb_last <= 1'b0;
        job_done <= 1'b0;
    end else begin
        job_done <= 1'b0;
        if (load_now) begin
            if (soft_reset) begin
                sb_data <= 8'd0;
                sb_valid <= 1'b0;
                sb_last <= 1'b0;
            end else if (byte_due) begin
                sb_data <= out_value;
                sb_valid <= 1'b1;
                sb_last <= (out_byte == LAST_BYTE);
                job_done <= (out_byte == LAST_BYTE);
            end else begin
                sb_valid <= 1'b0;
                sb_last <= 1'b0;
            end
        end
    end
end

always @(posedge clk) begin
    if (read_return[2]) begin
        next_word <= buffer_rdata;
    end

    if (byte_due && word_boundary) begin
        current_word <= next_word[31:8];
    end
end

endmodule
