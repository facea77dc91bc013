// =============================================================================
// iboc_fft_frames.v  Input-buffer queue and working-set frame bookkeeping
// =============================================================================

module iboc_fft_frames (
    input        clk,
    input        rst_n,

    input        in_commit,
    input        in_commit_buf,
    input  [6:0] in_commit_slot,
    input        in_commit_fresh,
    input        in_commit_locked,
    output [1:0] in_free,

    input        job_start,
    input        input_done,
    input        job_done,
    output       job_ready,
    output       job_buffer,
    output [1:0] job_frame,

    output       frame_ready,
    output [1:0] frame_id,
    output [6:0] frame_slot,
    output       frame_fresh,
    output       frame_locked,
    input        frame_take,
    input        frame_release
);

reg  [1:0] buffer_busy;
reg        queue_valid_0;
reg        queue_valid_1;
reg  [9:0] queue_entry_0;
reg  [9:0] queue_entry_1;
wire [9:0] commit_entry;

reg  [2:0] alloc_count;
reg  [2:0] done_count;
reg  [2:0] take_count;
reg  [2:0] release_count;
wire [2:0] frames_used;
wire       frame_free;
wire       take;
wire       release_frame;

reg  [8:0] frame_job_0;
reg  [8:0] frame_job_1;
reg  [8:0] frame_job_2;
reg  [8:0] frame_job_3;
reg  [8:0] head_job;

// buffer ownership
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        buffer_busy <= 2'b00;
    end else begin
        if (input_done) begin
            buffer_busy[queue_entry_0[9]] <= 1'b0;
        end
        if (in_commit) begin
            buffer_busy[in_commit_buf] <= 1'b1;
        end
    end
end

assign in_free = ~buffer_busy;

// Committed buffers queue in commit order, because carrier recovery may
// fill the same buffer twice while the other one waits.
assign commit_entry = {in_commit_buf, in_commit_locked, in_commit_fresh, in_commit_slot};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        queue_valid_0 <= 1'b0;
        queue_valid_1 <= 1'b0;
        queue_entry_0 <= 10'd0;
        queue_entry_1 <= 10'd0;
    end else begin
        case ({input_done, in_commit})
            2'b01: begin
                if (!queue_valid_0) begin
                    queue_valid_0 <= 1'b1;
                    queue_entry_0 <= commit_entry;
                end else if (!queue_valid_1) begin
                    queue_valid_1 <= 1'b1;
                    queue_entry_1 <= commit_entry;
                end
            end
            2'b10: begin
                queue_valid_0 <= queue_valid_1;
                queue_entry_0 <= queue_entry_1;
                queue_valid_1 <= 1'b0;
            end
            2'b11: begin
                if (queue_valid_1) begin
                    queue_entry_0 <= queue_entry_1;
                    queue_entry_1 <= commit_entry;
                end else begin
                    queue_entry_0 <= commit_entry;
                end
            end
            default: begin
            end
        endcase
    end
end

// Frames are allocated in the fixed order 0, 1, 2, 3, and jobs finish, are
// taken and are released in that same order, so four counters suffice.
assign frames_used = alloc_count - release_count;
assign frame_free = frames_used != 3'd4;
assign take = frame_take & frame_ready;
assign release_frame = frame_release & (release_count != take_count);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        alloc_count <= 3'd0;
        done_count <= 3'd0;
        take_count <= 3'd0;
        release_count <= 3'd0;
    end else begin
        if (job_start) begin
            alloc_count <= alloc_count + 3'd1;
        end
        if (job_done) begin
            done_count <= done_count + 3'd1;
        end
        if (take) begin
            take_count <= take_count + 3'd1;
        end
        if (release_frame) begin
            release_count <= release_count + 3'd1;
        end
    end
end

// slot, fresh and lock bits per frame
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        frame_job_0 <= 9'd0;
        frame_job_1 <= 9'd0;
        frame_job_2 <= 9'd0;
        frame_job_3 <= 9'd0;
    end else if (job_start) begin
        case (alloc_count[1:0])
            2'd0: frame_job_0 <= queue_entry_0[8:0];
            2'd1: frame_job_1 <= queue_entry_0[8:0];
            2'd2: frame_job_2 <= queue_entry_0[8:0];
            default: frame_job_3 <= queue_entry_0[8:0];
        endcase
    end
end

always @(*) begin
    case (take_count[1:0])
        2'd0: head_job = frame_job_0;
        2'd1: head_job = frame_job_1;
        2'd2: head_job = frame_job_2;
        default: head_job = frame_job_3;
    endcase
end

assign job_ready = queue_valid_0 & frame_free;
assign job_buffer = queue_entry_0[9];
assign job_frame = alloc_count[1:0];

assign frame_ready = done_count != take_count;
assign frame_id = take_count[1:0];
assign frame_slot = head_job[6:0];
assign frame_fresh = head_job[7];
assign frame_locked = head_job[8];

endmodule
