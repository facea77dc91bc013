// =============================================================================
// tb_fe_rx.sv  Front-end receive unit testbench
// =============================================================================

`timescale 1ns/1ps

module tb_fe_rx;

logic         clk = 1'b0;
logic         fe_clk = 1'b0;
logic         rst_n = 1'b1;
logic         core_reset = 1'b0;
logic         fe_reset = 1'b0;
logic [15:0]  fe_data = 16'd0;
logic         fe_valid = 1'b0;
logic         fe_sob = 1'b0;
logic [119:0] slot_en;
logic         smp_ready = 1'b0;
wire          smp_valid;
wire          smp_start;
wire          smp_refused;
wire  [15:0]  smp_data;
wire          evt_slot_range;
wire          evt_slot_disabled;
wire          evt_short_block;
wire          evt_long_block;
wire          evt_fifo_overrun;
wire          core_rst_n;
wire          fifo_rst_n;
wire          fe_rst_n;
wire          fe_fifo_rst_n;

// clocks: the front-end period and phase are set per run
real fe_half_period = 20.0;
real fe_phase = 0.0;

always #5.5555 clk = ~clk;

initial begin
    #(fe_phase);
    forever #(fe_half_period) fe_clk = ~fe_clk;
end

iboc_rst u_rst (
    .clk           (clk),
    .fe_clk        (fe_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .spi_csn       (1'b1),
    .core_reset    (core_reset),
    .fe_reset      (fe_reset),
    .regs_rst_n    (),
    .core_rst_n    (core_rst_n),
    .fifo_rst_n    (fifo_rst_n),
    .fe_rst_n      (fe_rst_n),
    .fe_fifo_rst_n (fe_fifo_rst_n),
    .fe_pin_rst_n  (),
    .fe_soft_n     (),
    .report_rst_n  (),
    .report_live   (),
    .spi_rst_n     (),
    .frame_rst_n   ()
);

iboc_fe_rx dut (
    .fe_clk            (fe_clk),
    .fe_rst_n          (fe_rst_n),
    .fe_fifo_rst_n     (fe_fifo_rst_n),
    .fe_data           (fe_data),
    .fe_valid          (fe_valid),
    .fe_sob            (fe_sob),
    .clk               (clk),
    .fifo_rst_n        (fifo_rst_n),
    .slot_en           (slot_en),
    .smp_valid         (smp_valid),
    .smp_start         (smp_start),
    .smp_refused       (smp_refused),
    .smp_data          (smp_data),
    .smp_ready         (smp_ready),
    .evt_slot_range    (evt_slot_range),
    .evt_slot_disabled (evt_slot_disabled),
    .evt_short_block   (evt_short_block),
    .evt_long_block    (evt_long_block),
    .evt_fifo_overrun  (evt_fifo_overrun)
);

int output_file;
int errors = 0;
int ready_percent = 100;
int stall_every = 0;
int stall_length = 0;
int core_cycle = 0;
int max_occupancy = 0;
int max_view = 0;
int resets = 0;

// consumer
always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (stall_every > 0 && (core_cycle % stall_every) < stall_length) begin
        smp_ready <= 1'b0;
    end else begin
        smp_ready <= ($urandom % 100) < ready_percent;
    end
end

// Random initial values last until the first clock edge applies the reset.
always @(posedge clk) begin
    if (core_cycle >= 2) begin
        if (smp_valid && smp_ready) $fdisplay(output_file, "F %0d %0d %04x", smp_start, smp_refused, smp_data);
        if (evt_short_block) $fdisplay(output_file, "E short_block");
        if (evt_slot_range) $fdisplay(output_file, "E slot_range");
        if (evt_slot_disabled) $fdisplay(output_file, "E slot_disabled");
        if (evt_long_block) $fdisplay(output_file, "E long_block");
        if (evt_fifo_overrun) $fdisplay(output_file, "E fifo_overrun");
    end
end

// Occupancy from the two true pointers, sampled in clk_core.
always @(posedge clk) begin
    int occupancy;
    occupancy = (dut.u_fifo.wr_binary - dut.u_fifo.rd_binary) & 15;
    if (fe_fifo_rst_n && fifo_rst_n && occupancy > max_occupancy) max_occupancy = occupancy;
end

// Occupancy as the write side sees it, which decides a lost word.
function automatic int gray_to_binary(input int gray);
    int value;
    value = gray;
    for (int shift = 1; shift < 8; shift = shift * 2) value = value ^ (value >> shift);
    return value;
endfunction

always @(posedge fe_clk) begin
    int view;
    view = (dut.u_fifo.wr_binary - gray_to_binary(dut.u_fifo.rd_gray_at_wr)) & 15;
    if (fe_fifo_rst_n && fifo_rst_n && view > max_view) max_view = view;
end

// No word may be taken while the logic behind the port is in reset.
always @(posedge clk) begin
    if (core_cycle >= 2 && !fifo_rst_n && smp_valid) begin
        $display("ERROR: smp_valid in reset");
        errors++;
    end
end

// resets, started from the clk_core side as the register file does
task automatic soft_reset(input logic core, input logic fe);
    @(posedge clk);
    #1;
    core_reset = core;
    fe_reset = fe;
    repeat (16) @(posedge clk);
    #1;
    core_reset = 1'b0;
    fe_reset = 1'b0;
endtask

task automatic chip_reset();
    #($urandom % 40);
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
endtask

initial begin
    string stimulus_name;
    string output_name;
    string kind;
    int    stimulus_file;
    int    valid;
    int    sob;
    int    data;
    int    period_ps;
    int    phase_ps;
    int    immediate;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) stimulus_name = "stimulus.txt";
    if (!$value$plusargs("output=%s", output_name)) output_name = "output.txt";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("stall_every=%d", stall_every)) stall_every = 0;
    if (!$value$plusargs("stall_length=%d", stall_length)) stall_length = 0;
    if ($value$plusargs("fe_period_ps=%d", period_ps)) fe_half_period = period_ps / 2000.0;
    if ($value$plusargs("fe_phase_ps=%d", phase_ps)) fe_phase = phase_ps / 1000.0;
    if (!$value$plusargs("slot_en=%h", slot_en)) slot_en = '1;
    stimulus_file = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus_file == 0 || output_file == 0) begin
        $display("ERROR: cannot open %s or %s", stimulus_name, output_name);
        $finish;
    end

    immediate = 0;
    // a falling edge at time 0 applies the asynchronous resets
    #1;
    rst_n = 1'b0;
    #300;
    rst_n = 1'b1;
    repeat (4) @(posedge fe_clk);

    forever begin
        if ($fscanf(stimulus_file, "%s", kind) != 1 || kind == "Q") break;
        if (kind == "R") begin
            void'($fscanf(stimulus_file, "%s", kind));
            resets++;
            // The kind is copied as the fork starts, since the loop reads
            // the next record into kind before the forked reset runs.
            fork
                automatic string reset_kind = kind;
                case (reset_kind)
                    "fe": soft_reset(1'b0, 1'b1);
                    "core": soft_reset(1'b1, 1'b0);
                    "both": soft_reset(1'b1, 1'b1);
                    default: chip_reset();
                endcase
            join_none
            continue;
        end
        if (kind == "A") begin
            void'($fscanf(stimulus_file, "%s", kind));
            resets++;
            case (kind)
                "fe": soft_reset(1'b0, 1'b1);
                "core": soft_reset(1'b1, 1'b0);
                "both": soft_reset(1'b1, 1'b1);
                default: chip_reset();
            endcase
            wait (fe_rst_n && fe_fifo_rst_n && fifo_rst_n);
            immediate = 1;
            continue;
        end
        valid = kind.atoi();
        void'($fscanf(stimulus_file, "%d %h", sob, data));
        if (immediate != 0) begin
            // captured by the first fe_clk edge after the release
            #1;
            immediate = 0;
        end else begin
            @(posedge fe_clk);
            #10;
        end
        fe_valid = valid[0];
        fe_sob = sob[0];
        fe_data = data[15:0];
    end
    @(posedge fe_clk);
    #10;
    fe_valid = 1'b0;
    repeat (3000) @(posedge clk);
    $fclose(output_file);
    $display("tb_fe_rx: %0d core cycles, %0d resets, max occupancy %0d, write side %0d, %0d errors",
             core_cycle, resets, max_occupancy, max_view, errors);
    if (errors != 0) $display("FAIL");
    $finish;
end

endmodule
