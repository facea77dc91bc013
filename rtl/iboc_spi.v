// ============================================================================
// iboc_spi.v : SPI slave and register handshake
// ============================================================================

module iboc_spi (
    input         clk,
    input         rst_n,
    input         sck,
    input         sck_rst_n,
    input         frame_rst_n,
    input         spi_csn,
    input         spi_mosi,
    output        spi_miso,
    output        reg_write,
    output [6:0]  reg_addr,
    output [15:0] reg_wdata,
    input  [15:0] reg_rdata
);

    // frame logic, spi_sck domain
    reg  [5:0]  bit_count;
    reg  [14:0] shift_in;
    reg         read_frame;
    reg         frame_ready;
    reg  [15:0] shift_out;
    reg         miso_q;

    // handshake, spi_sck domain
    reg         read_toggle;
    reg         write_toggle;
    reg  [6:0]  hold_addr;
    reg  [15:0] hold_data;
    wire        read_answered;
    wire        spi_ready_sync;

    // handshake, clk_core domain
    wire        spi_csn_sync;
    reg         spi_ready;
    wire        read_toggle_sync;
    wire        write_toggle_sync;
    reg         read_seen;
    reg         write_seen;
    reg         read_pending;
    reg         write_pending;
    reg  [6:0]  core_addr;
    reg  [15:0] core_wdata;
    reg  [15:0] core_rdata;
    reg         read_ack;
    wire        read_ack_sync;
    wire        read_request;
    wire        write_request;

    wire        ready_edge;
    wire        header_edge;
    wire        last_edge;
    wire [7:0]  header;

    // rising-edge numbers 3, 8 and 32 of the frame
    assign ready_edge = (bit_count == 6'd2);
    assign header_edge = (bit_count == 6'd7);
    assign last_edge = (bit_count == 6'd31);
    assign header = {shift_in[6:0], spi_mosi};

    // receive
    always @(posedge sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
            shift_in <= 15'd0;
            read_frame <= 1'b0;
        end else begin
            if (bit_count != 6'd32) begin
                bit_count <= bit_count + 6'd1;
                shift_in <= {shift_in[13:0], spi_mosi};
            end
            if (header_edge) begin
                read_frame <= header[7];
            end
        end
    end

    // The readiness sampled at rising edge 1 is taken once, at edge 3, and
    // held to the end of the frame, so a frame that meets spi_ready rising
    // is served or refused whole.
    always @(posedge sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            frame_ready <= 1'b0;
        end else if (ready_edge) begin
            frame_ready <= spi_ready_sync;
        end
    end

    // These flops sit outside the frame reset, so a write whose 32nd edge
    // has passed survives spi_csn rising at once.
    always @(posedge sck or negedge sck_rst_n) begin
        if (!sck_rst_n) begin
            read_toggle <= 1'b0;
            write_toggle <= 1'b0;
            hold_addr <= 7'd0;
            hold_data <= 16'd0;
        end else begin
            if (header_edge & frame_ready) begin
                hold_addr <= header[6:0];
                read_toggle <= read_toggle ^ header[7];
            end
            if (last_edge & ~read_frame & frame_ready) begin
                hold_data <= {shift_in, spi_mosi};
                write_toggle <= ~write_toggle;
            end
        end
    end

    // read answer back in spi_sck
    iboc_sync u_sync_read_ack (
        .clk   (sck),
        .rst_n (sck_rst_n),
        .d     (read_ack),
        .q     (read_ack_sync)
    );

    assign read_answered = (read_ack_sync == read_toggle);

    // readiness into spi_sck
    iboc_sync u_sync_ready (
        .clk   (sck),
        .rst_n (sck_rst_n),
        .d     (spi_ready),
        .q     (spi_ready_sync)
    );

    // Read data is loaded at rising edge 16 and shifted at later rising
    // edges, with zeros in every other bit.
    always @(posedge sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_out <= 16'd0;
        end else if ((bit_count == 6'd15) & read_frame & read_answered & frame_ready) begin
            shift_out <= core_rdata;
        end else begin
            shift_out <= {shift_out[14:0], 1'b0};
        end
    end

    // Only the pin flop works on the falling edge, half a period after the
    // shift register, so the scan chains hold a single negative-edge flop.
    always @(negedge sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso_q <= 1'b0;
        end else begin
            miso_q <= shift_out[15];
        end
    end

    assign spi_miso = miso_q;

    // requests into clk_core
    iboc_sync u_sync_read (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_toggle),
        .q     (read_toggle_sync)
    );

    iboc_sync u_sync_write (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_toggle),
        .q     (write_toggle_sync)
    );

    assign read_request = read_toggle_sync ^ read_seen;
    assign write_request = write_toggle_sync ^ write_seen;

    // Address and data are held in spi_sck from the request edge until the
    // next frame, long after the synchronized toggle takes them here.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_seen <= 1'b0;
            write_seen <= 1'b0;
            read_pending <= 1'b0;
            write_pending <= 1'b0;
            core_addr <= 7'd0;
            core_wdata <= 16'd0;
        end else begin
            read_seen <= read_toggle_sync;
            write_seen <= write_toggle_sync;
            read_pending <= read_request;
            write_pending <= write_request;
            if (read_request | write_request) begin
                core_addr <= hold_addr;
            end
            if (write_request) begin
                core_wdata <= hold_data;
            end
        end
    end

    // spi_csn into clk_core
    iboc_sync u_sync_csn (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_csn),
        .q     (spi_csn_sync)
    );

    // Readiness waits until spi_csn is seen high after the register file
    // leaves reset, so the rest of a frame cut by rst_n is refused whole
    // instead of being taken as a new frame from its next edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_ready <= 1'b0;
        end else if (spi_csn_sync) begin
            spi_ready <= 1'b1;
        end
    end

    // read snapshot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_rdata <= 16'd0;
            read_ack <= 1'b0;
        end else if (read_pending) begin
            core_rdata <= reg_rdata;
            read_ack <= ~read_ack;
        end
    end

    assign reg_write = write_pending;
    assign reg_addr = core_addr;
    assign reg_wdata = core_wdata;

endmodule
