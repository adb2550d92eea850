// Triple-buffer control: writer, reader decisions and frame store arbitration.
module buffer_control (
    clk_fast, rst_fast, clk_half, rst_half, tile_column,
    chunk_end, chunk_end_column, chunk_end_frame,
    fsync_frame, fsync_line,
    queue_valid, queue_first, queue_pop,
    store_write, store_write_buffer, store_write_address,
    store_read, store_read_buffer, store_read_address,
    read_tag_valid, read_tag_entry,
    frame_restart, rate_released,
    active_pps, frame_started,
    line_toggle, line_first, line_black, line_entry_base, line_number, line_pps,
    frames_completed, underruns, shown_sequence, newest_sequence
);

    // verilator lint_off UNUSEDPARAM
    `include "pps_fields.vh"
    // verilator lint_on UNUSEDPARAM

    input  wire        clk_fast;
    input  wire        rst_fast;
    input  wire        clk_half;
    input  wire        rst_half;
    input  wire [4:0]  tile_column;

    input  wire        chunk_end;
    input  wire [4:0]  chunk_end_column;
    input  wire        chunk_end_frame;
    input  wire        fsync_frame;
    input  wire        fsync_line;

    input  wire        queue_valid;
    input  wire        queue_first;
    output wire        queue_pop;

    output wire        store_write;
    output wire [1:0]  store_write_buffer;
    output wire [10:0] store_write_address;
    output wire        store_read;
    output wire [1:0]  store_read_buffer;
    output wire [10:0] store_read_address;
    output wire        read_tag_valid;
    output wire [12:0] read_tag_entry;

    output wire        frame_restart;
    input  wire [12:0] rate_released;

    input  wire [PPS_WIDTH-1:0] active_pps;
    output wire                 frame_started;

    output wire                 line_toggle;
    output wire                 line_first;
    output wire                 line_black;
    output wire [12:0]          line_entry_base;
    output wire [10:0]          line_number;
    output wire [PPS_WIDTH-1:0] line_pps;

    output wire [15:0] frames_completed;
    output wire [15:0] underruns;
    output wire [7:0]  shown_sequence;
    output wire [7:0]  newest_sequence;

    // CLK_FAST SIDE
    wire [2:0]   event_write_pointer;
    wire [2:0]   event_read_pointer;
    wire [111:0] event_entries;
    wire [10:0]  sample_row_lines;
    wire [25:0]  sample_row_time;
    wire [15:0]  sample_line_period;

    buffer_progress u_progress (
        .clk(clk_fast),
        .rst(rst_fast),
        .tile_column(tile_column),
        .chunk_end(chunk_end),
        .chunk_end_column(chunk_end_column),
        .chunk_end_frame(chunk_end_frame),
        .fsync_frame(fsync_frame),
        .fsync_line(fsync_line),
        .slice_height(active_pps[PPS_SLICE_HEIGHT +: 11]),
        .picture_height(active_pps[PPS_PICTURE_HEIGHT +: 11]),
        .last_column(active_pps[PPS_LAST_COLUMN +: 5]),
        .event_write_pointer(event_write_pointer),
        .event_read_pointer(event_read_pointer),
        .event_entries(event_entries),
        .sample_row_lines(sample_row_lines),
        .sample_row_time(sample_row_time),
        .sample_line_period(sample_line_period)
    );

    // CLK_HALF SIDE
    wire        writer_start;
    wire [1:0]  writer_buffer;
    wire [10:0] writer_words;
    wire        writing;
    wire [1:0]  write_target;
    wire [10:0] write_count;
    wire        words_done;

    wire        row_start;
    wire [1:0]  row_buffer;
    wire [10:0] row_word_base;
    wire [10:0] row_words;
    wire [12:0] row_entry_base;
    wire        row_stop;

    buffer_state u_state (
        .clk(clk_half),
        .rst(rst_half),
        .event_write_pointer(event_write_pointer),
        .event_read_pointer(event_read_pointer),
        .event_entries(event_entries),
        .sample_row_lines(sample_row_lines),
        .sample_row_time(sample_row_time),
        .sample_line_period(sample_line_period),
        .writer_start(writer_start),
        .writer_buffer(writer_buffer),
        .writer_words(writer_words),
        .writing(writing),
        .write_target(write_target),
        .words_done(words_done),
        .row_start(row_start),
        .row_buffer(row_buffer),
        .row_word_base(row_word_base),
        .row_words(row_words),
        .row_entry_base(row_entry_base),
        .row_stop(row_stop),
        .active_pps(active_pps),
        .frame_started(frame_started),
        .frame_restart(frame_restart),
        .line_toggle(line_toggle),
        .line_first(line_first),
        .line_black(line_black),
        .line_entry_base(line_entry_base),
        .line_number(line_number),
        .line_pps(line_pps),
        .frames_completed(frames_completed),
        .underruns(underruns),
        .shown_sequence(shown_sequence),
        .newest_sequence(newest_sequence)
    );

    buffer_writer u_writer (
        .clk(clk_half),
        .rst(rst_half),
        .queue_valid(queue_valid),
        .queue_first(queue_first),
        .queue_pop(queue_pop),
        .read_active(store_read),
        .read_buffer(store_read_buffer),
        .start(writer_start),
        .start_buffer(writer_buffer),
        .start_words(writer_words),
        .store_write(store_write),
        .store_write_buffer(store_write_buffer),
        .store_write_address(store_write_address),
        .writing(writing),
        .target(write_target),
        .write_count(write_count),
        .words_done(words_done)
    );

    buffer_reader u_reader (
        .clk(clk_half),
        .rst(rst_half),
        .row_start(row_start),
        .row_buffer(row_buffer),
        .row_word_base(row_word_base),
        .row_words(row_words),
        .row_entry_base(row_entry_base),
        .row_stop(row_stop),
        .rate_released(rate_released),
        .writing(writing),
        .write_target(write_target),
        .write_count(write_count),
        .store_read(store_read),
        .store_read_buffer(store_read_buffer),
        .store_read_address(store_read_address),
        .read_tag_entry(read_tag_entry)
    );

    assign read_tag_valid = store_read;

endmodule
