// =============================================================================
// iboc_fft.v  256-point radix-4 FFT with four-frame working set
// =============================================================================

module iboc_fft #(
    parameter FFT_MULTS = 4
) (
    input          clk,
    input          rst_n,
    input          test_mode,

    input          in_we,
    input          in_buf,
    input  [7:0]   in_addr,
    input  [31:0]  in_wdata,
    output [1:0]   in_free,
    input          in_commit,
    input          in_commit_buf,
    input  [6:0]   in_commit_slot,
    input          in_commit_fresh,
    input          in_commit_locked,

    output         frame_ready,
    output [1:0]   frame_id,
    output [6:0]   frame_slot,
    output         frame_fresh,
    output         frame_locked,
    input          frame_take,
    input          frame_release,

    input          rd_req,
    input  [1:0]   rd_frame,
    input  [7:0]   rd_bin,
    output         rd_grant,
    output         rd_valid,
    output [47:0]  rd_data
);

// Cycles per complex multiply and per butterfly of stages 1 to 3
localparam       MUL_CYCLES = (FFT_MULTS == 2) ? 2 : 1;
localparam [2:0] PERIOD_LAST = 3 * MUL_CYCLES - 1;
localparam [0:0] SINGLE_CYCLE = (MUL_CYCLES == 1) ? 1'b1 : 1'b0;

localparam [1:0] STATE_IDLE = 2'd0;
localparam [1:0] STATE_RUN = 2'd1;
localparam [1:0] STATE_DRAIN = 2'd2;

// sequencer
reg  [1:0]   state;
reg  [1:0]   stage;
reg  [7:0]   word;
reg  [5:0]   butterfly;
reg  [2:0]   phase;
reg          first_stage;
reg          bank_issue;
reg          job_buffer_q;
reg  [1:0]   job_frame_q;
wire         job_ready;
wire         job_buffer;
wire [1:0]   job_frame;
wire         job_start;
wire         job_done;
wire         input_issue;
wire         input_last;
wire         issue_last;

// read side
wire [1:0]   read_rotation;
wire [31:0]  read_bank_addr;
reg  [5:0]   read_step;
reg  [3:1]   bank_read_pipe;
reg  [1:0]   rotation_pipe_1;
reg  [1:0]   rotation_pipe_2;
reg  [1:0]   rotation_pipe_3;
reg  [5:0]   step_pipe_1;
reg  [5:0]   step_pipe_2;
reg  [3:1]   input_read_pipe;
reg  [1:0]   input_entry_pipe_1;
reg  [1:0]   input_entry_pipe_2;
reg  [1:0]   input_entry_pipe_3;
wire [47:0]  read_entry_0;
wire [47:0]  read_entry_1;
wire [47:0]  read_entry_2;
wire [47:0]  read_entry_3;

// multiplier feed
reg          twiddle_busy;
reg  [2:0]   twiddle_count;
wire         twiddle_first;
wire         twiddle_last;
reg  [7:0]   twiddle_index;
reg  [5:0]   twiddle_step;
wire [15:0]  table_re;
wire [15:0]  table_im;
reg  [15:0]  twiddle_re;
reg  [15:0]  twiddle_im;
reg          mul_start;
reg          mul_shift;
reg  [47:0]  operand_1;
reg  [47:0]  operand_2;
reg  [47:0]  operand_3;
reg  [47:0]  entry_0_store [0:3];
reg  [1:0]   entry_0_write;
reg  [1:0]   entry_0_read;
wire         product_valid;
wire [47:0]  product;
reg  [1:0]   product_count;
reg  [47:0]  product_1;
reg  [47:0]  product_2;
wire         mul_load;

// stage 0 feed
wire [31:0]  input_rdata;
wire [47:0]  input_entry;
reg  [47:0]  input_word_0;
reg  [47:0]  input_word_1;
reg  [47:0]  input_word_2;
wire         input_load;

// butterfly and write side
wire         butterfly_load;
wire [47:0]  butterfly_in_0;
wire [47:0]  butterfly_in_1;
wire [47:0]  butterfly_in_2;
wire [47:0]  butterfly_in_3;
wire         write_valid;
wire [47:0]  result_0;
wire [47:0]  result_1;
wire [47:0]  result_2;
wire [47:0]  result_3;
reg  [5:0]   write_butterfly;
wire         write_last;
wire [1:0]   write_rotation;
wire [31:0]  write_bank_addr;
wire [191:0] write_data;

// working-set ports
reg  [3:0]   ws_en;
reg  [3:0]   ws_we;
reg  [31:0]  ws_addr;
reg  [191:0] ws_wdata;
wire [191:0] ws_rdata;
wire         bank_busy;

// input-buffer ports
wire [1:0]   input_read_buf;
wire [1:0]   input_write_buf;
reg  [1:0]   in_en_q;
reg  [1:0]   in_we_q;
reg  [15:0]  in_addr_q;
reg  [31:0]  in_wdata_q;
wire [31:0]  in_rdata_0;
wire [31:0]  in_rdata_1;

// bin read port
wire [1:0]   rd_bank;
reg  [3:1]   rd_pipe;
reg  [1:0]   rd_bank_pipe_1;
reg  [1:0]   rd_bank_pipe_2;
reg  [1:0]   rd_bank_pipe_3;

function [47:0] bank_word;
    input [191:0] words;
    input [1:0]   index;
    begin
        case (index)
            2'd0: bank_word = words[47:0];
            2'd1: bank_word = words[95:48];
            2'd2: bank_word = words[143:96];
            default: bank_word = words[191:144];
        endcase
    end
endfunction

// -----------------------------------------------------------------------------
// Job and frame bookkeeping
// -----------------------------------------------------------------------------

iboc_fft_frames u_frames (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_commit        (in_commit),
    .in_commit_buf    (in_commit_buf),
    .in_commit_slot   (in_commit_slot),
    .in_commit_fresh  (in_commit_fresh),
    .in_commit_locked (in_commit_locked),
    .in_free          (in_free),
    .job_start        (job_start),
    .input_done       (input_last),
    .job_done         (job_done),
    .job_ready        (job_ready),
    .job_buffer       (job_buffer),
    .job_frame        (job_frame),
    .frame_ready      (frame_ready),
    .frame_id         (frame_id),
    .frame_slot       (frame_slot),
    .frame_fresh      (frame_fresh),
    .frame_locked     (frame_locked),
    .frame_take       (frame_take),
    .frame_release    (frame_release)
);

// -----------------------------------------------------------------------------
// Sequencer
// -----------------------------------------------------------------------------

// Stage 0 reads one input word per cycle. Stages 1 to 3 read one butterfly
// every 3 or 6 cycles. A stage issues its first read in the cycle after the
// previous stage's last write, because its butterflies read entries from
// the whole frame. The bank then sees the write one edge before the read.
// first_stage and bank_issue are decoded a cycle early into registers,
// which keeps the wide stage decode off the bank enable path.
assign input_issue = (state == STATE_RUN) & first_stage;
assign input_last = input_issue & (word == 8'd255);
assign issue_last = bank_issue & (butterfly == 6'd63);
assign job_start = (state == STATE_IDLE) & job_ready;
assign job_done = (state == STATE_DRAIN) & write_last & (stage == 2'd3);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= STATE_IDLE;
        stage <= 2'd0;
        word <= 8'd0;
        butterfly <= 6'd0;
        phase <= 3'd0;
        first_stage <= 1'b1;
        bank_issue <= 1'b0;
        job_buffer_q <= 1'b0;
        job_frame_q <= 2'd0;
    end else begin
        bank_issue <= 1'b0;

        case (state)
            STATE_IDLE: begin
                if (job_ready) begin
                    state <= STATE_RUN;
                    stage <= 2'd0;
                    first_stage <= 1'b1;
                    word <= 8'd0;
                    job_buffer_q <= job_buffer;
                    job_frame_q <= job_frame;
                end
            end
            STATE_RUN: begin
                if (first_stage) begin
                    word <= word + 8'd1;
                    if (input_last) begin
                        state <= STATE_DRAIN;
                    end
                end else begin
                    if (phase == PERIOD_LAST) begin
                        phase <= 3'd0;
                        bank_issue <= 1'b1;
                        butterfly <= butterfly + 6'd1;
                    end else begin
                        phase <= phase + 3'd1;
                    end
                    if (issue_last) begin
                        state <= STATE_DRAIN;
                    end
                end
            end
            default: begin
                if (write_last) begin
                    if (stage == 2'd3) begin
                        state <= STATE_IDLE;
                    end else begin
                        state <= STATE_RUN;
                        stage <= stage + 2'd1;
                        first_stage <= 1'b0;
                        butterfly <= 6'd0;
                        phase <= 3'd0;
                        bank_issue <= 1'b1;
                    end
                end
            end
        endcase
    end
end

// -----------------------------------------------------------------------------
// Read side
// -----------------------------------------------------------------------------

iboc_fft_addr u_read_addr (
    .stage     (stage),
    .butterfly (butterfly),
    .frame     (job_frame_q),
    .rotation  (read_rotation),
    .bank_addr (read_bank_addr)
);

// twiddle step j 4^(3-s)
always @(*) begin
    case (stage)
        2'd1: read_step = {butterfly[1:0], 4'd0};
        2'd2: read_step = {butterfly[3:0], 2'd0};
        2'd3: read_step = butterfly;
        default: read_step = 6'd0;
    endcase
end

// read data returns three cycles after the issue
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        bank_read_pipe <= 3'd0;
        input_read_pipe <= 3'd0;
    end else begin
        bank_read_pipe <= {bank_read_pipe[2:1], bank_issue};
        input_read_pipe <= {input_read_pipe[2:1], input_issue};
    end
end

always @(posedge clk) begin
    rotation_pipe_1 <= read_rotation;
    rotation_pipe_2 <= rotation_pipe_1;
    rotation_pipe_3 <= rotation_pipe_2;
    step_pipe_1 <= read_step;
    step_pipe_2 <= step_pipe_1;
    input_entry_pipe_1 <= word[1:0];
    input_entry_pipe_2 <= input_entry_pipe_1;
    input_entry_pipe_3 <= input_entry_pipe_2;
end

// bank to entry order
assign read_entry_0 = bank_word(ws_rdata, rotation_pipe_3);
assign read_entry_1 = bank_word(ws_rdata, rotation_pipe_3 + 2'd1);
assign read_entry_2 = bank_word(ws_rdata, rotation_pipe_3 + 2'd2);
assign read_entry_3 = bank_word(ws_rdata, rotation_pipe_3 + 2'd3);

// -----------------------------------------------------------------------------
// Multiplier feed
// -----------------------------------------------------------------------------

// The twiddle index runs one cycle ahead of the operands, so that the table
// output is registered before it reaches the multiplier input registers.
assign twiddle_first = twiddle_busy & (SINGLE_CYCLE | ~twiddle_count[0]);
assign twiddle_last = twiddle_busy & (SINGLE_CYCLE | twiddle_count[0]);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        twiddle_busy <= 1'b0;
        twiddle_count <= 3'd0;
        mul_start <= 1'b0;
        mul_shift <= 1'b0;
    end else begin
        if (bank_read_pipe[2]) begin
            twiddle_busy <= 1'b1;
            twiddle_count <= 3'd0;
        end else if (twiddle_busy) begin
            if (twiddle_count == PERIOD_LAST) begin
                twiddle_busy <= 1'b0;
            end
            twiddle_count <= twiddle_count + 3'd1;
        end
        mul_start <= twiddle_first;
        mul_shift <= twiddle_last;
    end
end

// index t, 2t, 3t
always @(posedge clk) begin
    if (bank_read_pipe[2]) begin
        twiddle_index <= {2'd0, step_pipe_2};
        twiddle_step <= step_pipe_2;
    end else if (twiddle_last) begin
        twiddle_index <= twiddle_index + {2'd0, twiddle_step};
    end
end

iboc_fft_twiddle u_twiddle (
    .index      (twiddle_index),
    .twiddle_re (table_re),
    .twiddle_im (table_im)
);

always @(posedge clk) begin
    twiddle_re <= table_re;
    twiddle_im <= table_im;
end

// operands 1 to 3 in turn
always @(posedge clk) begin
    if (bank_read_pipe[3]) begin
        operand_1 <= read_entry_1;
        operand_2 <= read_entry_2;
        operand_3 <= read_entry_3;
    end else if (mul_shift) begin
        operand_1 <= operand_2;
        operand_2 <= operand_3;
    end
end

// Entry 0 waits for the three products. Up to three butterflies are in
// flight between the read and the butterfly input.
always @(posedge clk) begin
    if (bank_read_pipe[3]) begin
        entry_0_store[entry_0_write] <= read_entry_0;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        entry_0_write <= 2'd0;
        entry_0_read <= 2'd0;
    end else begin
        if (bank_read_pipe[3]) begin
            entry_0_write <= entry_0_write + 2'd1;
        end
        if (mul_load) begin
            entry_0_read <= entry_0_read + 2'd1;
        end
    end
end

iboc_fft_cmul #(
    .FFT_MULTS (FFT_MULTS)
) u_cmul (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mul_start),
    .operand       (operand_1),
    .twiddle_re    (twiddle_re),
    .twiddle_im    (twiddle_im),
    .product_valid (product_valid),
    .product       (product)
);

// collect products 1 to 3
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        product_count <= 2'd0;
    end else if (product_valid) begin
        if (product_count == 2'd2) begin
            product_count <= 2'd0;
        end else begin
            product_count <= product_count + 2'd1;
        end
    end
end

always @(posedge clk) begin
    if (product_valid) begin
        product_1 <= product_2;
        product_2 <= product;
    end
end

assign mul_load = product_valid & (product_count == 2'd2);

// -----------------------------------------------------------------------------
// Stage 0 feed
// -----------------------------------------------------------------------------

assign input_rdata = job_buffer_q ? in_rdata_1 : in_rdata_0;
assign input_entry = {{8{input_rdata[31]}}, input_rdata[31:16], {8{input_rdata[15]}}, input_rdata[15:0]};

always @(posedge clk) begin
    if (input_read_pipe[3]) begin
        case (input_entry_pipe_3)
            2'd0: input_word_0 <= input_entry;
            2'd1: input_word_1 <= input_entry;
            2'd2: input_word_2 <= input_entry;
            default: begin
            end
        endcase
    end
end

assign input_load = input_read_pipe[3] & (input_entry_pipe_3 == 2'd3);

// -----------------------------------------------------------------------------
// Butterfly
// -----------------------------------------------------------------------------

assign butterfly_load = input_load | mul_load;
assign butterfly_in_0 = first_stage ? input_word_0 : entry_0_store[entry_0_read];
assign butterfly_in_1 = first_stage ? input_word_1 : product_1;
assign butterfly_in_2 = first_stage ? input_word_2 : product_2;
assign butterfly_in_3 = first_stage ? input_entry : product;

iboc_fft_butterfly u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (butterfly_load),
    .halve     (first_stage),
    .in_0      (butterfly_in_0),
    .in_1      (butterfly_in_1),
    .in_2      (butterfly_in_2),
    .in_3      (butterfly_in_3),
    .out_valid (write_valid),
    .out_0     (result_0),
    .out_1     (result_1),
    .out_2     (result_2),
    .out_3     (result_3)
);

// -----------------------------------------------------------------------------
// Write side
// -----------------------------------------------------------------------------

// Writes leave in read order, so a counter gives the butterfly index.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_butterfly <= 6'd0;
    end else if (write_valid) begin
        write_butterfly <= write_butterfly + 6'd1;
    end
end

assign write_last = write_valid & (write_butterfly == 6'd63);

iboc_fft_addr u_write_addr (
    .stage     (stage),
    .butterfly (write_butterfly),
    .frame     (job_frame_q),
    .rotation  (write_rotation),
    .bank_addr (write_bank_addr)
);

// entry to bank order
assign write_data[47:0] = bank_word({result_3, result_2, result_1, result_0}, 2'd0 - write_rotation);
assign write_data[95:48] = bank_word({result_3, result_2, result_1, result_0}, 2'd1 - write_rotation);
assign write_data[143:96] = bank_word({result_3, result_2, result_1, result_0}, 2'd2 - write_rotation);
assign write_data[191:144] = bank_word({result_3, result_2, result_1, result_0}, 2'd3 - write_rotation);

// -----------------------------------------------------------------------------
// Working-set banks
// -----------------------------------------------------------------------------

// A butterfly uses all four banks in its read cycle and in its write cycle.
// The write follows its read by 14 cycles (3-cycle period) or 17 (6-cycle
// period), so it falls on phase 2 or 5 and never meets a read issue, and
// every period leaves at least one cycle for the bin read port. The enables
// use rd_req rather than rd_grant: when the banks are busy all four are on.
assign bank_busy = write_valid | bank_issue;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ws_en <= 4'd0;
        ws_we <= 4'd0;
    end else begin
        ws_en[0] <= bank_busy | (rd_req & (rd_bank == 2'd0));
        ws_en[1] <= bank_busy | (rd_req & (rd_bank == 2'd1));
        ws_en[2] <= bank_busy | (rd_req & (rd_bank == 2'd2));
        ws_en[3] <= bank_busy | (rd_req & (rd_bank == 2'd3));
        ws_we <= {4{write_valid}};
    end
end

always @(posedge clk) begin
    if (write_valid) begin
        ws_addr <= write_bank_addr;
    end else if (bank_issue) begin
        ws_addr <= read_bank_addr;
    end else begin
        ws_addr <= {4{rd_frame, rd_bin[7:2]}};
    end
end

always @(posedge clk) begin
    if (write_valid) begin
        ws_wdata <= write_data;
    end
end

iboc_sram_256x48 u_fft_ws_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (ws_en[0]),
    .we        (ws_we[0]),
    .addr      (ws_addr[7:0]),
    .wdata     (ws_wdata[47:0]),
    .rdata     (ws_rdata[47:0])
);

iboc_sram_256x48 u_fft_ws_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (ws_en[1]),
    .we        (ws_we[1]),
    .addr      (ws_addr[15:8]),
    .wdata     (ws_wdata[95:48]),
    .rdata     (ws_rdata[95:48])
);

iboc_sram_256x48 u_fft_ws_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (ws_en[2]),
    .we        (ws_we[2]),
    .addr      (ws_addr[23:16]),
    .wdata     (ws_wdata[143:96]),
    .rdata     (ws_rdata[143:96])
);

iboc_sram_256x48 u_fft_ws_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (ws_en[3]),
    .we        (ws_we[3]),
    .addr      (ws_addr[31:24]),
    .wdata     (ws_wdata[191:144]),
    .rdata     (ws_rdata[191:144])
);

// -----------------------------------------------------------------------------
// Input buffers
// -----------------------------------------------------------------------------

// Stage 0 wins over a carrier-recovery write, which can only reach the
// buffer being read if the ownership rule is broken.
assign input_read_buf = {input_issue & job_buffer_q, input_issue & ~job_buffer_q};
assign input_write_buf = {in_we & in_buf, in_we & ~in_buf};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        in_en_q <= 2'd0;
        in_we_q <= 2'd0;
    end else begin
        in_en_q <= input_read_buf | input_write_buf;
        in_we_q <= input_write_buf & ~input_read_buf;
    end
end

always @(posedge clk) begin
    in_addr_q[7:0] <= input_read_buf[0] ? word : in_addr;
    in_addr_q[15:8] <= input_read_buf[1] ? word : in_addr;
    in_wdata_q <= in_wdata;
end

iboc_sram_256x32 u_fft_in_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (in_en_q[0]),
    .we        (in_we_q[0]),
    .addr      (in_addr_q[7:0]),
    .wdata     (in_wdata_q),
    .rdata     (in_rdata_0)
);

iboc_sram_256x32 u_fft_in_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (in_en_q[1]),
    .we        (in_we_q[1]),
    .addr      (in_addr_q[15:8]),
    .wdata     (in_wdata_q),
    .rdata     (in_rdata_1)
);

// -----------------------------------------------------------------------------
// Bin read port
// -----------------------------------------------------------------------------

// Granted in the request cycle whenever the FFT leaves the banks free
assign rd_bank = rd_bin[1:0] + rd_bin[3:2] + rd_bin[5:4] + rd_bin[7:6];
assign rd_grant = rd_req & ~bank_busy;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        rd_pipe <= 3'd0;
    end else begin
        rd_pipe <= {rd_pipe[2:1], rd_grant};
    end
end

always @(posedge clk) begin
    rd_bank_pipe_1 <= rd_bank;
    rd_bank_pipe_2 <= rd_bank_pipe_1;
    rd_bank_pipe_3 <= rd_bank_pipe_2;
end

assign rd_valid = rd_pipe[3];
assign rd_data = bank_word(ws_rdata, rd_bank_pipe_3);

endmodule
