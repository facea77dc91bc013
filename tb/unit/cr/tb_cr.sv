// =============================================================================
// tb_cr.sv  Carrier-recovery unit testbench
// =============================================================================

`timescale 1ns/1ps

module tb_cr;

localparam int FFT_HOLD = 300;

logic         clk = 1'b0;
logic         rst_n = 1'b1;
logic         report_rst_n = 1'b1;
logic         smp_valid = 1'b0;
logic         smp_start = 1'b0;
logic         smp_refused = 1'b0;
logic [15:0]  smp_data = 16'd0;
wire          smp_ready;
wire          in_we;
wire          in_buf;
wire  [7:0]   in_addr;
wire  [31:0]  in_wdata;
logic [1:0]   in_free;
wire          in_commit;
wire          in_commit_buf;
wire  [6:0]   in_commit_slot;
wire          in_commit_fresh;
wire          in_commit_locked;
wire          rep_valid;
wire  [6:0]   rep_slot;
wire  [15:0]  rep_value;
logic [119:0] slot_enable_rise = '0;
logic         report_en = 1'b1;
wire          evt_retune_unexpected;
wire          evt_busy_drop;

always #5 clk = ~clk;

iboc_cr dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .report_rst_n         (report_rst_n),
    .test_mode            (1'b0),
    .smp_valid            (smp_valid),
    .smp_start            (smp_start),
    .smp_refused          (smp_refused),
    .smp_data             (smp_data),
    .smp_ready            (smp_ready),
    .in_we                (in_we),
    .in_buf               (in_buf),
    .in_addr              (in_addr),
    .in_wdata             (in_wdata),
    .in_free              (in_free),
    .in_commit            (in_commit),
    .in_commit_buf        (in_commit_buf),
    .in_commit_slot       (in_commit_slot),
    .in_commit_fresh      (in_commit_fresh),
    .in_commit_locked     (in_commit_locked),
    .rep_valid            (rep_valid),
    .rep_slot             (rep_slot),
    .rep_value            (rep_value),
    .slot_enable_rise     (slot_enable_rise),
    .report_en            (report_en),
    .evt_retune_unexpected(evt_retune_unexpected),
    .evt_busy_drop        (evt_busy_drop)
);

// FFT stand-in: a committed buffer is busy for FFT_HOLD cycles
int   hold [2] = '{0, 0};
logic force_busy = 1'b0;
logic fft_reset = 1'b0;

always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
        if (fft_reset) begin
            hold[b] <= 0;
        end else if (in_commit && in_commit_buf == b[0]) begin
            hold[b] <= FFT_HOLD;
        end else if (hold[b] > 0) begin
            hold[b] <= hold[b] - 1;
        end
    end
end

always_comb begin
    in_free[0] = !force_busy && hold[0] == 0;
    in_free[1] = !force_busy && hold[1] == 0;
end

// capture
logic [31:0] buffer_memory [2][256];
int          output_file;
int          errors = 0;
int          write_count [2];
int          cycle = 0;
int          max_gap = 0;
int          seed = 1;
int          record = 0;

always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_we) begin
        buffer_memory[in_buf][in_addr] <= in_wdata;
        write_count[in_buf] <= write_count[in_buf] + 1;
    end
    if (in_commit) begin
        $fdisplay(output_file, "C %0d %0d %0d %0d", in_commit_buf, in_commit_slot, in_commit_fresh, in_commit_locked);
        for (int a = 0; a < 256; a++) begin
            $fdisplay(output_file, "D %08x", buffer_memory[in_commit_buf][a]);
        end
    end
    if (rep_valid) begin
        $fdisplay(output_file, "P %0d %04x", rep_slot, rep_value);
    end
    if (evt_retune_unexpected) begin
        $fdisplay(output_file, "U");
    end
    if (evt_busy_drop) begin
        $fdisplay(output_file, "B");
    end
end

// loop trace on request
int trace = 0;

always @(posedge clk) begin
    if (trace != 0 && dut.u_loop.stage_update) begin
        $fdisplay(output_file, "T %0d %0d %0d %0d %0d %0d", dut.u_loop.sample, dut.u_loop.phase,
                  $signed(dut.u_loop.freq_q), dut.u_loop.amp_q, $signed(dut.u_loop.error),
                  dut.u_loop.shift_left);
    end
end

// A write to the buffer that the FFT owns would corrupt its input.
always @(posedge clk) begin
    if (rst_n && in_we && !in_free[in_buf] && !force_busy) begin
        $display("ERROR cycle %0d: write to buffer %0d while the FFT holds it", cycle, in_buf);
        errors++;
    end
    if (!rst_n && smp_ready) begin
        $display("ERROR cycle %0d: smp_ready high in reset", cycle);
        errors++;
    end
end

// stimulus
task automatic present(input logic start, input logic refused, input logic [15:0] data);
    int gap;
    gap = (max_gap > 0) ? ($urandom % (max_gap + 1)) : 0;
    repeat (gap) @(posedge clk);
    #1;
    smp_valid = 1'b1;
    smp_start = start;
    smp_refused = refused;
    smp_data = data;
    forever begin
        @(negedge clk);
        if (smp_ready) break;
    end
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
    smp_start = 1'bx;
    smp_refused = 1'bx;
    smp_data = 16'hxxxx;
endtask

task automatic wait_idle();
    int guard;
    guard = 0;
    while (!(dut.state == 3'd0 || dut.state == 3'd6)) begin
        @(posedge clk);
        guard++;
        if (guard > 5000) begin
            $display("ERROR: carrier recovery never returned to idle, record %0d state %0d words %0d",
                     record, dut.state, dut.u_loop.words_in);
            errors++;
            break;
        end
    end
    repeat (2) @(posedge clk);
endtask

task automatic reset_pulse(input logic core);
    repeat ($urandom % 4) @(posedge clk);
    #2;
    report_rst_n = 1'b0;
    if (core) begin
        rst_n = 1'b0;
        fft_reset = 1'b1;
    end
    repeat (16) @(posedge clk);
    #1;
    report_rst_n = 1'b1;
    rst_n = 1'b1;
    fft_reset = 1'b0;
endtask

initial begin
    string stimulus_name;
    string output_name;
    string kind;
    int    stimulus_file;
    int    value;
    int    flag;
    int    refused;
    int    count;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) stimulus_name = "stimulus.txt";
    if (!$value$plusargs("output=%s", output_name)) output_name = "output.txt";
    if (!$value$plusargs("gap=%d", max_gap)) max_gap = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    void'($urandom(seed));
    stimulus_file = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus_file == 0 || output_file == 0) begin
        $display("ERROR: cannot open %s or %s", stimulus_name, output_name);
        $finish;
    end

    // a falling edge at time 0 applies the asynchronous resets
    #1;
    rst_n = 1'b0;
    report_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    report_rst_n = 1'b1;
    @(posedge clk);

    forever begin
        count = $fscanf(stimulus_file, "%s", kind);
        if (count != 1 || kind == "Q") break;
        record++;
        case (kind)
            "H": begin
                void'($fscanf(stimulus_file, "%h %d %d", value, flag, refused));
                if (flag != 0) begin
                    force_busy = 1'b1;
                end
                present(1'b1, refused[0], value[15:0]);
                force_busy = 1'b0;
            end
            "W": begin
                void'($fscanf(stimulus_file, "%h", value));
                present(1'b0, 1'b0, value[15:0]);
            end
            "R": begin
                void'($fscanf(stimulus_file, "%d", value));
                @(negedge clk);
                slot_enable_rise[value] = 1'b1;
                @(negedge clk);
                slot_enable_rise = '0;
                @(posedge clk);
            end
            "E": begin
                void'($fscanf(stimulus_file, "%d", value));
                report_en = value[0];
            end
            "I": wait_idle();
            "C": reset_pulse(1'b1);
            "X": reset_pulse(1'b0);
            "G": begin
                void'($fscanf(stimulus_file, "%d", value));
                repeat (value) @(posedge clk);
            end
            default: begin
                $display("ERROR: unknown record %s", kind);
                errors++;
            end
        endcase
    end
    repeat (2000) @(posedge clk);
    $fclose(output_file);
    $display("tb_cr: %0d cycles, %0d errors", cycle, errors);
    if (errors != 0) $display("FAIL");
    $finish;
end

endmodule
