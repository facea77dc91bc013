// ============================================================================
// iboc_regs.v : configuration register file and interrupt
// ============================================================================

module iboc_regs (
    input          clk,
    input          rst_n,
    input          reg_write,
    input  [6:0]   reg_addr,
    input  [15:0]  reg_wdata,
    output [15:0]  reg_rdata,
    input  [6:0]   status_event,
    input          job_done,
    output         spi_irq,
    output         report_en,
    output [119:0] slot_en,
    output [119:0] slot_enable_rise,
    output         core_reset,
    output         fe_reset
);

    localparam [6:0]  ADDR_ID        = 7'h00;
    localparam [6:0]  ADDR_CONTROL   = 7'h01;
    localparam [6:0]  ADDR_STATUS    = 7'h02;
    localparam [6:0]  ADDR_IRQ_MASK  = 7'h03;
    localparam [6:0]  ADDR_JOB_COUNT = 7'h04;
    localparam [6:0]  ADDR_SLOT_EN0  = 7'h10;
    localparam [6:0]  ADDR_SLOT_EN1  = 7'h11;
    localparam [6:0]  ADDR_SLOT_EN2  = 7'h12;
    localparam [6:0]  ADDR_SLOT_EN3  = 7'h13;
    localparam [6:0]  ADDR_SLOT_EN4  = 7'h14;
    localparam [6:0]  ADDR_SLOT_EN5  = 7'h15;
    localparam [6:0]  ADDR_SLOT_EN6  = 7'h16;
    localparam [6:0]  ADDR_SLOT_EN7  = 7'h17;
    localparam [15:0] DEVICE_ID      = 16'h1B0C;
    localparam [4:0]  RESET_CYCLES   = 5'd16;

    reg          report_en_q;
    reg  [6:0]   status;
    reg  [6:0]   irq_mask;
    reg  [15:0]  job_count;
    reg  [119:0] slot_en_q;
    reg  [4:0]   core_count;
    reg  [4:0]   fe_count;
    reg          core_reset_q;
    reg          fe_reset_q;
    reg          irq_q;
    reg  [15:0]  read_data;

    wire         write_control;
    wire         write_status;
    wire         write_irq_mask;
    wire         start_core;
    wire         start_fe;
    wire [4:0]   core_count_next;
    wire [4:0]   fe_count_next;
    wire [6:0]   status_clear;
    wire [6:0]   status_next;
    wire [119:0] slot_write_mask;
    wire [119:0] slot_write_data;

    // write decode
    assign write_control = reg_write & (reg_addr == ADDR_CONTROL);
    assign write_status = reg_write & (reg_addr == ADDR_STATUS);
    assign write_irq_mask = reg_write & (reg_addr == ADDR_IRQ_MASK);

    // control and mask
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_en_q <= 1'b1;
            irq_mask <= 7'd0;
        end else begin
            if (write_control) begin
                report_en_q <= reg_wdata[0];
            end
            if (write_irq_mask) begin
                irq_mask <= reg_wdata[6:0];
            end
        end
    end

    // Writing 1 while a pulse runs restarts its count, so the pulse always
    // ends 16 cycles after the latest start.
    assign start_core = write_control & reg_wdata[8];
    assign start_fe = write_control & reg_wdata[9];

    assign core_count_next = start_core ? RESET_CYCLES : (core_count - {4'd0, core_reset_q});
    assign fe_count_next = start_fe ? RESET_CYCLES : (fe_count - {4'd0, fe_reset_q});

    // Each pulse is a flop of its own, so the reset it drives cannot glitch
    // while the count changes.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_count <= 5'd0;
            fe_count <= 5'd0;
            core_reset_q <= 1'b0;
            fe_reset_q <= 1'b0;
        end else begin
            core_count <= core_count_next;
            fe_count <= fe_count_next;
            core_reset_q <= (core_count_next != 5'd0);
            fe_reset_q <= (fe_count_next != 5'd0);
        end
    end

    // status, set wins over clear
    assign status_clear = write_status ? reg_wdata[6:0] : 7'd0;
    assign status_next = (status & ~status_clear) | status_event;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 7'd0;
            irq_q <= 1'b0;
        end else begin
            status <= status_next;
            irq_q <= |(status & irq_mask);
        end
    end

    // job counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_count <= 16'd0;
        end else if (job_done) begin
            job_count <= job_count + 16'd1;
        end
    end

    // slot enables
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_en_q <= 120'd0;
        end else if (reg_write) begin
            case (reg_addr)
                ADDR_SLOT_EN0: slot_en_q[15:0] <= reg_wdata;
                ADDR_SLOT_EN1: slot_en_q[31:16] <= reg_wdata;
                ADDR_SLOT_EN2: slot_en_q[47:32] <= reg_wdata;
                ADDR_SLOT_EN3: slot_en_q[63:48] <= reg_wdata;
                ADDR_SLOT_EN4: slot_en_q[79:64] <= reg_wdata;
                ADDR_SLOT_EN5: slot_en_q[95:80] <= reg_wdata;
                ADDR_SLOT_EN6: slot_en_q[111:96] <= reg_wdata;
                ADDR_SLOT_EN7: slot_en_q[119:112] <= reg_wdata[7:0];
                default: ;
            endcase
        end
    end

    // The rise of an enable is flagged in the write cycle itself, so carrier
    // recovery marks the slot fresh at the same edge that sets the enable.
    assign slot_write_mask[15:0] = {16{reg_write & (reg_addr == ADDR_SLOT_EN0)}};
    assign slot_write_mask[31:16] = {16{reg_write & (reg_addr == ADDR_SLOT_EN1)}};
    assign slot_write_mask[47:32] = {16{reg_write & (reg_addr == ADDR_SLOT_EN2)}};
    assign slot_write_mask[63:48] = {16{reg_write & (reg_addr == ADDR_SLOT_EN3)}};
    assign slot_write_mask[79:64] = {16{reg_write & (reg_addr == ADDR_SLOT_EN4)}};
    assign slot_write_mask[95:80] = {16{reg_write & (reg_addr == ADDR_SLOT_EN5)}};
    assign slot_write_mask[111:96] = {16{reg_write & (reg_addr == ADDR_SLOT_EN6)}};
    assign slot_write_mask[119:112] = {8{reg_write & (reg_addr == ADDR_SLOT_EN7)}};
    assign slot_write_data = {reg_wdata[7:0], {7{reg_wdata}}};
    assign slot_enable_rise = slot_write_mask & slot_write_data & ~slot_en_q;

    // read mux
    always @(*) begin
        case (reg_addr)
            ADDR_ID:        read_data = DEVICE_ID;
            ADDR_CONTROL:   read_data = {6'd0, fe_reset_q, core_reset_q, 7'd0, report_en_q};
            ADDR_STATUS:    read_data = {9'd0, status};
            ADDR_IRQ_MASK:  read_data = {9'd0, irq_mask};
            ADDR_JOB_COUNT: read_data = job_count;
            ADDR_SLOT_EN0:  read_data = slot_en_q[15:0];
            ADDR_SLOT_EN1:  read_data = slot_en_q[31:16];
            ADDR_SLOT_EN2:  read_data = slot_en_q[47:32];
            ADDR_SLOT_EN3:  read_data = slot_en_q[63:48];
            ADDR_SLOT_EN4:  read_data = slot_en_q[79:64];
            ADDR_SLOT_EN5:  read_data = slot_en_q[95:80];
            ADDR_SLOT_EN6:  read_data = slot_en_q[111:96];
            ADDR_SLOT_EN7:  read_data = {8'd0, slot_en_q[119:112]};
            default:        read_data = 16'd0;
        endcase
    end

    // outputs
    assign reg_rdata = read_data;
    assign spi_irq = irq_q;
    assign report_en = report_en_q;
    assign slot_en = slot_en_q;
    assign core_reset = core_reset_q;
    assign fe_reset = fe_reset_q;

endmodule
