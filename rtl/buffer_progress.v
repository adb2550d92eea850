// Global ring progress and aligned sampling for buffer control, on clk_fast.
module buffer_progress (
    input  wire        clk,
    input  wire        rst,
    input  wire [4:0]  tile_column,
    input  wire        chunk_end,
    input  wire [4:0]  chunk_end_column,
    input  wire        chunk_end_frame,
    input  wire        fsync_frame,
    input  wire        fsync_line,
    input  wire [10:0] slice_height,
    input  wire [10:0] picture_height,
    input  wire [4:0]  last_column,

    output wire [2:0]  event_write_pointer,
    input  wire [2:0]  event_read_pointer,
    output wire [111:0] event_entries,      // four entries of 28 bits

    output reg  [10:0] sample_row_lines,   // lines at the last completed slice row
    output reg  [25:0] sample_row_time,    // clk_fast cycles from frame start to that row
    output reg  [15:0] sample_line_period  // clk_fast cycles between the last two fsync_line
);

    localparam EVENT_WIDTH = 28;
    localparam SAMPLE_LATENCY = 7'd8;
    localparam DECIDE_DELAY = 8'd255;

    // INPUT REGISTERS
    reg        chunk_valid;
    reg [4:0]  chunk_column;
    reg        chunk_frame;
    reg        frame_sync;
    reg        frame_sync_last;
    reg        line_sync;
    reg        line_sync_last;
    reg [10:0] height_slice;
    reg [10:0] height_picture;
    reg [4:0]  column_last;
    reg [6:0]  sample_offset;

    always @(posedge clk) begin
        if (rst) begin
            chunk_valid <= 1'b0;
            chunk_column <= 5'd0;
            chunk_frame <= 1'b0;
            frame_sync <= 1'b0;
            frame_sync_last <= 1'b0;
            line_sync <= 1'b0;
            line_sync_last <= 1'b0;
        end else begin
            chunk_valid <= chunk_end;
            chunk_column <= chunk_end_column;
            chunk_frame <= chunk_end_frame;
            frame_sync <= fsync_frame;
            frame_sync_last <= frame_sync;
            line_sync <= fsync_line;
            line_sync_last <= line_sync;
        end
    end

    always @(posedge clk) begin
        height_slice <= slice_height;
        height_picture <= picture_height;
        column_last <= last_column;
        sample_offset <= {1'b0, tile_column, 1'b0} + {2'b00, tile_column} + SAMPLE_LATENCY;
    end

    wire frame_edge = frame_sync & ~frame_sync_last;
    wire line_edge = line_sync & ~line_sync_last;

    // RING EVENTS
    // Decoded one stage after the input registers, to keep the counter
    // update short at 680 ps. Every tile has the same latency.
    reg is_start;
    reg is_own;
    reg is_last;
    reg is_frame;

    always @(posedge clk) begin
        if (rst) begin
            is_start <= 1'b0;
            is_own <= 1'b0;
            is_last <= 1'b0;
            is_frame <= 1'b0;
        end else begin
            is_start <= chunk_valid & chunk_frame & (chunk_column == 5'd0);
            is_own <= chunk_valid & chunk_frame & (chunk_column == tile_column);
            is_last <= chunk_valid & (chunk_column == column_last);
            is_frame <= chunk_frame;
        end
    end

    reg        seen;
    reg [10:0] lines;
    reg [10:0] lines_next;           // lines + 1, saturating
    reg [10:0] row_lines;
    reg [10:0] row_end;
    reg [25:0] frame_time;
    reg [25:0] row_time;
    reg        next_is_row;
    reg        next_is_complete;
    reg        complete_sent;

    // The predicates are three cycles behind lines, which is safe because
    // LAST_COLUMN chunks end at least 15 cycles apart.
    wire line_done = is_last & (seen | is_start);
    wire restart_count = is_start | (is_last & is_frame);
    wire row_hit = line_done & ~restart_count & next_is_row;
    wire complete_hit = line_done & ~restart_count & next_is_complete & ~complete_sent;
    wire [10:0] final_lines = seen ? lines : 11'd0;

    reg [10:0] lines_after;
    always @(*) begin
        lines_after = lines;
        if (is_start)
            lines_after = 11'd0;
        if (line_done) begin
            if (restart_count)
                lines_after = 11'd1;
            else
                lines_after = lines_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            seen <= 1'b0;
            lines <= 11'd0;
            lines_next <= 11'd1;
            row_lines <= 11'd0;
            row_end <= 11'd0;
            frame_time <= 26'd0;
            row_time <= 26'd0;
            next_is_row <= 1'b0;
            next_is_complete <= 1'b0;
            complete_sent <= 1'b0;
        end else begin
            if (is_start)
                seen <= 1'b1;
            lines <= lines_after;

            if (is_start)
                frame_time <= 26'd0;
            else if (frame_time != 26'h3ffffff)
                frame_time <= frame_time + 26'd1;

            if (is_start) begin
                row_lines <= 11'd0;
                row_time <= 26'd0;
            end else if (row_hit) begin
                row_lines <= lines_after;
                row_time <= frame_time;
            end

            if (is_start)
                complete_sent <= 1'b0;
            else if (complete_hit)
                complete_sent <= 1'b1;

            lines_next <= (lines == 11'h7ff) ? lines : lines + 11'd1;
            row_end <= row_lines + height_slice;
            next_is_row <= (lines_next == row_end);
            next_is_complete <= (lines_next == height_picture);
        end
    end

    // LINE PERIOD
    reg [15:0] line_count;
    reg [15:0] line_period;
    reg [1:0]  line_edges;

    always @(posedge clk) begin
        if (rst) begin
            line_count <= 16'd0;
            line_period <= 16'd0;
            line_edges <= 2'd0;
        end else if (line_edge) begin
            line_count <= 16'd1;
            line_period <= line_count;
            if (line_edges != 2'd2)
                line_edges <= line_edges + 2'd1;
        end else if (line_count != 16'hffff) begin
            line_count <= line_count + 16'd1;
        end
    end

    // ALIGNED SAMPLES
    reg [6:0] frame_delay;
    reg [6:0] line_delay;
    reg [7:0] decide_delay;

    wire frame_sample = (frame_delay == 7'd1);
    wire line_sample = (line_delay == 7'd1);
    wire decide = (decide_delay == 8'd1);

    always @(posedge clk) begin
        if (rst) begin
            frame_delay <= 7'd0;
            line_delay <= 7'd0;
            decide_delay <= 8'd0;
        end else begin
            if (frame_edge)
                frame_delay <= sample_offset;
            else if (frame_delay != 7'd0)
                frame_delay <= frame_delay - 7'd1;

            if (line_edge)
                line_delay <= sample_offset;
            else if (line_delay != 7'd0)
                line_delay <= line_delay - 7'd1;

            if (frame_sample)
                decide_delay <= DECIDE_DELAY;
            else if (decide_delay != 8'd0)
                decide_delay <= decide_delay - 8'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sample_row_lines <= 11'd0;
            sample_row_time <= 26'd0;
            sample_line_period <= 16'd0;
        end else if (frame_sample) begin
            sample_row_lines <= row_hit ? lines_after : (is_start ? 11'd0 : row_lines);
            sample_row_time <= row_hit ? frame_time : (is_start ? 26'd0 : row_time);
            sample_line_period <= (line_edges == 2'd2) ? line_period : 16'd0;
        end
    end

    // EVENT QUEUE TO CLK_HALF
    // Entry: [0] start, [1] own, [2] complete, [3] frame sample, [4] line sample,
    // [5] decide, [16:6] final lines of the previous frame, [27:17] lines.
    reg [EVENT_WIDTH-1:0] entry [0:3];
    reg [2:0] write_pointer;

    wire [5:0] flags = {decide, line_sample, frame_sample, complete_hit, is_own, is_start};
    wire full = (write_pointer[1:0] == event_read_pointer[1:0]) &
                (write_pointer[2] != event_read_pointer[2]);

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
        end else if ((|flags) & ~full) begin
            write_pointer <= write_pointer + 3'd1;
        end
    end

    always @(posedge clk) begin
        if ((|flags) & ~full)
            entry[write_pointer[1:0]] <= {lines_after, final_lines, flags};
    end

    assign event_write_pointer = write_pointer;
    assign event_entries = {entry[3], entry[2], entry[1], entry[0]};

endmodule
