// Buffer table, frame decisions, row checks and decoder line commands, on clk_half.
module buffer_state (
    clk, rst,
    event_write_pointer, event_read_pointer, event_entries,
    sample_row_lines, sample_row_time, sample_line_period,
    writer_start, writer_buffer, writer_words, writing, write_target, words_done,
    row_start, row_buffer, row_word_base, row_words, row_entry_base, row_stop,
    active_pps, frame_started,
    frame_restart, line_toggle, line_first, line_black, line_entry_base, line_number, line_pps,
    frames_completed, underruns, shown_sequence, newest_sequence
);

    // verilator lint_off UNUSEDPARAM
    `include "pps_fields.vh"
    // verilator lint_on UNUSEDPARAM

    input  wire        clk;
    input  wire        rst;

    input  wire [2:0]   event_write_pointer;
    output reg  [2:0]   event_read_pointer;
    input  wire [111:0] event_entries;
    input  wire [10:0]  sample_row_lines;
    input  wire [25:0]  sample_row_time;
    input  wire [15:0]  sample_line_period;

    output wire        writer_start;
    output wire [1:0]  writer_buffer;
    output wire [10:0] writer_words;
    input  wire        writing;
    input  wire [1:0]  write_target;
    input  wire        words_done;

    output reg         row_start;
    output reg  [1:0]  row_buffer;
    output reg  [10:0] row_word_base;
    output reg  [10:0] row_words;
    output reg  [12:0] row_entry_base;
    output reg         row_stop;

    input  wire [PPS_WIDTH-1:0] active_pps;
    output reg                  frame_started;

    output reg                  frame_restart;
    output reg                  line_toggle;
    output reg                  line_first;
    output reg                  line_black;
    output reg  [12:0]          line_entry_base;
    output reg  [10:0]          line_number;
    output reg  [PPS_WIDTH-1:0] line_pps;

    output reg  [15:0] frames_completed;
    output reg  [15:0] underruns;
    output reg  [7:0]  shown_sequence;
    output reg  [7:0]  newest_sequence;

    localparam NONE = 2'd3;

    // BUFFER TABLE
    reg [2:0]  in_progress;
    reg [2:0]  complete;
    reg [10:0] lines [0:2];          // frozen or complete line count
    reg [7:0]  sequence_number [0:2];
    reg [PPS_WIDTH-1:0] copy [0:2];

    reg [1:0]  display;              // D
    reg [1:0]  newest;               // N
    reg [7:0]  next_sequence;

    wire       has_progress = |in_progress;
    wire [1:0] progress_buffer = in_progress[0] ? 2'd0 : (in_progress[1] ? 2'd1 : 2'd2);

    wire [1:0] free_buffer = (display != 2'd0 && newest != 2'd0) ? 2'd0 :
                             (display != 2'd1 && newest != 2'd1) ? 2'd1 : 2'd2;

    wire [10:0] active_slice = active_pps[PPS_SLICE_HEIGHT +: 11];
    wire [10:0] active_picture = active_pps[PPS_PICTURE_HEIGHT +: 11];
    wire [7:0]  active_slice_units = active_slice[10:3];
    wire [7:0]  active_picture_units = active_picture[10:3];
    wire [10:0] active_slice_words = {3'b000, active_slice_units} * 11'd15;
    wire [10:0] active_picture_words = {3'b000, active_picture_units} * 11'd15;

    function [7:0] following;
        input [7:0] value;
        following = (value == 8'd255) ? 8'd1 : value + 8'd1;
    endfunction

    // An incomplete frame shows the number it will get when it completes
    function [7:0] sequence_of;
        input [1:0] buffer;
        input       progressing;
        input [7:0] stored;
        input [7:0] upcoming;
        if (buffer == NONE)
            sequence_of = 8'd0;
        else if (progressing)
            sequence_of = upcoming;
        else
            sequence_of = stored;
    endfunction

    // EVENT HEAD
    // The head is copied into a clk_half register first, so that only a
    // 4:1 mux sits on the clk_fast to clk_half path.
    reg  [27:0] fifo_head;
    always @(*) begin
        case (event_read_pointer[1:0])
            2'd0: fifo_head = event_entries[27:0];
            2'd1: fifo_head = event_entries[55:28];
            2'd2: fifo_head = event_entries[83:56];
            default: fifo_head = event_entries[111:84];
        endcase
    end

    reg         head_valid;
    reg  [27:0] head;

    reg  [5:0]  handled;             // flags of the head already done
    wire [5:0]  pending = head_valid ? (head[5:0] & ~handled) : 6'd0;
    wire [10:0] head_final_lines = head[16:6];
    wire [10:0] head_lines = head[27:17];

    wire step_ring = pending[0] | pending[1];
    wire do_start = pending[0];
    wire do_own = pending[1] & frame_started;
    wire step_complete = ~step_ring & pending[2];
    wire step_frame = ~step_ring & ~pending[2] & pending[3];
    wire step_line = ~step_ring & ~pending[2] & ~pending[3] & pending[4];
    wire step_decide = ~step_ring & ~pending[2] & ~pending[3] & ~pending[4] & pending[5];

    // ACCEPTANCE TEST
    reg  [1:0]  candidate;
    reg         candidate_valid;
    reg  [1:0]  test_state;
    reg         accept;
    reg  [39:0] test_left;
    reg  [10:0] test_lambda;
    reg  [25:0] test_time;
    reg  [15:0] test_period;
    reg  [10:0] test_picture;

    reg  [10:0] test_picture_next;
    reg  [10:0] test_slice_next;
    always @(*) begin
        case (progress_buffer)
            2'd1: begin
                test_picture_next = copy[1][PPS_PICTURE_HEIGHT +: 11];
                test_slice_next = copy[1][PPS_SLICE_HEIGHT +: 11];
            end
            2'd2: begin
                test_picture_next = copy[2][PPS_PICTURE_HEIGHT +: 11];
                test_slice_next = copy[2][PPS_SLICE_HEIGHT +: 11];
            end
            default: begin
                test_picture_next = copy[0][PPS_PICTURE_HEIGHT +: 11];
                test_slice_next = copy[0][PPS_SLICE_HEIGHT +: 11];
            end
        endcase
    end

    reg         multiply_start;
    reg  [39:0] multiply_multiplicand;
    reg  [15:0] multiply_multiplier;
    wire        multiply_done;
    wire [39:0] multiply_product;

    buffer_multiply u_multiply (
        .clk(clk),
        .rst(rst),
        .start(multiply_start),
        .multiplicand(multiply_multiplicand),
        .multiplier(multiply_multiplier),
        .done(multiply_done),
        .product(multiply_product)
    );

    localparam TEST_IDLE = 2'd0;
    localparam TEST_AREA = 2'd1;
    localparam TEST_LEFT = 2'd2;
    localparam TEST_RIGHT = 2'd3;
    wire test_busy = (test_state != TEST_IDLE);

    // Accept when lines*(picture - slice)*period >= (picture - lines)*time,
    // with lines and time taken at the last whole slice row.
    always @(posedge clk) begin
        if (rst) begin
            test_state <= TEST_IDLE;
            accept <= 1'b0;
            test_left <= 40'd0;
            multiply_start <= 1'b0;
            multiply_multiplicand <= 40'd0;
            multiply_multiplier <= 16'd0;
        end else begin
            multiply_start <= 1'b0;
            case (test_state)
                TEST_IDLE: begin
                    if (step_frame) begin
                        test_state <= TEST_AREA;
                        multiply_start <= 1'b1;
                        multiply_multiplicand <= {29'd0, test_picture_next - test_slice_next};
                        multiply_multiplier <= {5'd0, sample_row_lines};
                    end
                end
                TEST_AREA: begin
                    if (multiply_done) begin
                        test_state <= TEST_LEFT;
                        multiply_start <= 1'b1;
                        multiply_multiplicand <= multiply_product;
                        multiply_multiplier <= test_period;
                    end
                end
                TEST_LEFT: begin
                    if (multiply_done) begin
                        test_state <= TEST_RIGHT;
                        test_left <= multiply_product;
                        multiply_start <= 1'b1;
                        multiply_multiplicand <= {14'd0, test_time};
                        multiply_multiplier <= {5'd0, test_picture - test_lambda};
                    end
                end
                TEST_RIGHT: begin
                    if (multiply_done) begin
                        test_state <= TEST_IDLE;
                        accept <= (test_left >= multiply_product);
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (step_frame) begin
            test_lambda <= sample_row_lines;
            test_time <= sample_row_time;
            test_period <= sample_line_period;
            test_picture <= test_picture_next;
        end
    end

    // PANEL FRAME
    reg        panel_active;
    reg [10:0] panel_line;
    reg [10:0] line_in_row;
    reg [10:0] panel_slice;
    reg [10:0] panel_picture;
    reg [10:0] panel_row_words;
    reg [12:0] panel_row_entries;
    reg [10:0] word_base;
    reg [12:0] entry_base;
    reg [1:0]  source;               // buffer of the current slice row
    reg        source_black;
    reg [1:0]  restart_hold;
    reg [5:0]  complete_wait;

    wire row_first = (line_in_row == 11'd0);
    wire beyond = ~panel_active | (panel_line >= panel_picture);
    wire [11:0] row_need = {1'b0, panel_line} + {1'b0, panel_slice};
    reg  [10:0] display_stored;
    always @(*) begin
        case (display)
            2'd1: display_stored = lines[1];
            2'd2: display_stored = lines[2];
            default: display_stored = lines[0];
        endcase
    end
    wire [3:0]  progress_flags = {1'b0, in_progress};
    wire [3:0]  complete_flags = {1'b0, complete};
    wire [10:0] display_lines = progress_flags[display] ? head_lines : display_stored;
    wire row_ok = complete_flags[display] | ({1'b0, display_lines} >= row_need);
    wire fallback = (newest != NONE) && (newest != display);

    // Decision outcome and row check outcome for this cycle
    wire take_candidate = candidate_valid & progress_flags[candidate] & accept;
    wire [1:0] decided = take_candidate ? candidate : (fallback ? newest : display);
    wire underrun = step_line & row_first & ~beyond & (display != NONE) & ~row_ok;
    wire [1:0] checked = underrun ? (fallback ? newest : NONE) : display;
    wire [1:0] line_source = row_first ? (beyond ? NONE : checked) : (source_black ? NONE : source);
    reg [7:0] decided_sequence;
    reg [7:0] checked_sequence;
    reg [PPS_WIDTH-1:0] line_copy;
    always @(*) begin
        case (decided)
            2'd1: decided_sequence = sequence_number[1];
            2'd2: decided_sequence = sequence_number[2];
            default: decided_sequence = sequence_number[0];
        endcase
        case (checked)
            2'd1: checked_sequence = sequence_number[1];
            2'd2: checked_sequence = sequence_number[2];
            default: checked_sequence = sequence_number[0];
        endcase
        case (line_source)
            2'd0: line_copy = copy[0];
            2'd1: line_copy = copy[1];
            2'd2: line_copy = copy[2];
            default: line_copy = active_pps;
        endcase
    end

    wire completes = step_complete & has_progress & words_done & writing & (write_target == progress_buffer);
    wire complete_done = step_complete & (~has_progress | completes | (complete_wait == 6'd63));

    wire [5:0] handled_now = {step_decide & ~test_busy, step_line, step_frame, complete_done,
                              do_own, do_start};
    wire       pop = head_valid & ((pending & ~handled_now) == 6'd0);

    wire fifo_valid = (event_write_pointer != event_read_pointer);
    wire take = fifo_valid & (~head_valid | pop);

    always @(posedge clk) begin
        if (rst) begin
            event_read_pointer <= 3'd0;
            head_valid <= 1'b0;
            handled <= 6'd0;
        end else begin
            if (take) begin
                event_read_pointer <= event_read_pointer + 3'd1;
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= 1'b0;
            end

            if (pop)
                handled <= 6'd0;
            else
                handled <= handled | handled_now;
        end
    end

    always @(posedge clk) begin
        if (take)
            head <= fifo_head;
    end

    always @(posedge clk) begin
        if (rst)
            complete_wait <= 6'd0;
        else if (step_complete & ~complete_done)
            complete_wait <= complete_wait + 6'd1;
        else
            complete_wait <= 6'd0;
    end

    // TABLE UPDATE
    integer b;
    always @(posedge clk) begin
        if (rst) begin
            in_progress <= 3'b000;
            complete <= 3'b000;
            display <= NONE;
            newest <= NONE;
            next_sequence <= 8'd1;
            frame_started <= 1'b0;
            candidate <= 2'd0;
            candidate_valid <= 1'b0;
            frames_completed <= 16'd0;
            underruns <= 16'd0;
            shown_sequence <= 8'd0;
            newest_sequence <= 8'd0;
            for (b = 0; b < 3; b = b + 1) begin
                lines[b] <= 11'd0;
                sequence_number[b] <= 8'd0;
            end
        end else begin
            // frame start on the ring freezes the frame in progress
            if (do_start & has_progress) begin
                in_progress[progress_buffer] <= 1'b0;
                lines[progress_buffer] <= head_final_lines;
            end
            if (do_start | do_own)
                candidate_valid <= 1'b0;

            // frame_started goes high one cycle before the copy is taken
            if (pending[1])
                frame_started <= 1'b1;

            if (do_own) begin
                if (~do_start & has_progress)
                    in_progress[progress_buffer] <= 1'b0;
                in_progress[free_buffer] <= 1'b1;
                complete[free_buffer] <= 1'b0;
                lines[free_buffer] <= 11'd0;
                sequence_number[free_buffer] <= 8'd0;
            end

            if (completes) begin
                in_progress[progress_buffer] <= 1'b0;
                complete[progress_buffer] <= 1'b1;
                lines[progress_buffer] <= head_lines;
                sequence_number[progress_buffer] <= next_sequence;
                newest <= progress_buffer;
                newest_sequence <= next_sequence;
                next_sequence <= following(next_sequence);
                if (frames_completed != 16'hffff)
                    frames_completed <= frames_completed + 16'd1;
            end

            if (step_frame) begin
                candidate <= progress_buffer;
                candidate_valid <= has_progress & (sample_row_lines != 11'd0);
            end

            if (step_decide & ~test_busy) begin
                display <= decided;
                shown_sequence <= sequence_of(decided, progress_flags[decided], decided_sequence, next_sequence);
                candidate_valid <= 1'b0;
            end

            if (underrun) begin
                display <= checked;
                shown_sequence <= sequence_of(checked, progress_flags[checked], checked_sequence, next_sequence);
                if (underruns != 16'hffff)
                    underruns <= underruns + 16'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (do_own)
            copy[free_buffer] <= active_pps;
    end

    // The writer is armed in the same cycle, to keep the first word's wait short
    assign writer_start = do_own;
    assign writer_buffer = free_buffer;
    assign writer_words = active_picture_words;

    // LINE COMMANDS AND ROW FETCH
    always @(posedge clk) begin
        if (rst) begin
            panel_active <= 1'b0;
            panel_line <= 11'd0;
            line_in_row <= 11'd0;
            panel_slice <= 11'd8;
            panel_picture <= 11'd1080;
            panel_row_words <= 11'd15;
            panel_row_entries <= 13'd60;
            word_base <= 11'd0;
            entry_base <= 13'd0;
            source <= 2'd0;
            source_black <= 1'b1;
            restart_hold <= 2'd0;
            frame_restart <= 1'b0;
            row_start <= 1'b0;
            row_buffer <= 2'd0;
            row_word_base <= 11'd0;
            row_words <= 11'd0;
            row_entry_base <= 13'd0;
            row_stop <= 1'b0;
            line_toggle <= 1'b0;
            line_first <= 1'b0;
            line_black <= 1'b1;
            line_entry_base <= 13'd0;
            line_number <= 11'd0;
        end else begin
            row_start <= 1'b0;
            row_stop <= 1'b0;

            // frame_restart is held two cycles so that clk_qtr sees it once
            frame_restart <= (restart_hold != 2'd0);
            if (restart_hold != 2'd0)
                restart_hold <= restart_hold - 2'd1;

            if (step_decide & ~test_busy) begin
                panel_active <= 1'b1;
                panel_line <= 11'd0;
                line_in_row <= 11'd0;
                panel_slice <= active_slice;
                panel_picture <= active_picture;
                panel_row_words <= active_slice_words;
                panel_row_entries <= {active_slice_words, 2'b00};
                word_base <= 11'd0;
                entry_base <= 13'd0;
                restart_hold <= 2'd2;
                row_stop <= 1'b1;
            end

            if (step_line) begin
                line_toggle <= ~line_toggle;
                line_first <= row_first;
                line_black <= (line_source == NONE);
                line_entry_base <= entry_base;
                line_number <= panel_line;

                if (row_first) begin
                    source <= line_source;
                    source_black <= (line_source == NONE);
                    if (line_source == NONE) begin
                        row_stop <= 1'b1;
                    end else begin
                        row_start <= 1'b1;
                        row_buffer <= line_source;
                        row_word_base <= word_base;
                        row_words <= panel_row_words;
                        row_entry_base <= entry_base;
                    end
                end

                panel_line <= panel_line + 11'd1;
                if (line_in_row + 11'd1 == panel_slice) begin
                    line_in_row <= 11'd0;
                    word_base <= word_base + panel_row_words;
                    entry_base <= entry_base + panel_row_entries;
                end else begin
                    line_in_row <= line_in_row + 11'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (step_line)
            line_pps <= line_copy;
    end

endmodule
