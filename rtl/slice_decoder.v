// DSC slice decoder for one 80-pixel slice column, one line per command.
module slice_decoder (
    clk, rst, scan_en,
    line_toggle, line_first, line_black, line_entry_base, line_number, line_pps, frame_restart,
    rate_read, rate_read_address, rate_read_data, rate_written, rate_released,
    line_write, line_write_address, line_write_data, line_ready,
    cycles_last, cycles_max, latency_max
);

  parameter PIXELS_PER_CYCLE = 3;

  `include "pps_fields.vh"

  input  wire                 clk;
  input  wire                 rst;
  input  wire                 scan_en;
  input  wire                 line_toggle;
  input  wire                 line_first;
  input  wire                 line_black;
  input  wire [12:0]          line_entry_base;
  input  wire [10:0]          line_number;
  input  wire [PPS_WIDTH-1:0] line_pps;
  input  wire                 frame_restart;
  output wire                 rate_read;
  output wire [6:0]           rate_read_address;
  input  wire [63:0]          rate_read_data;
  input  wire [12:0]          rate_written;
  output reg  [12:0]          rate_released;
  output wire                 line_write;
  output wire [6:0]           line_write_address;
  output wire [63:0]          line_write_data;
  output wire [1:0]           line_ready;
  output reg  [7:0]           cycles_last;
  output reg  [7:0]           cycles_max;
  output reg  [15:0]          latency_max;

  localparam LANES = PIXELS_PER_CYCLE;

  wire [9:0] unused_line_number = line_number[10:1];   // only the parity picks the half

  // COMMAND SAMPLING
  // These registers run on the ungated clock and open the leaf clock gates.
  reg  toggle_done;
  reg  busy;
  reg  gate_open;
  reg  command_load;
  reg  begin_pulse;
  wire line_complete;
  wire release_update;
  wire [12:0] release_value;

  wire accept = (line_toggle != toggle_done) && !busy;
  wire busy_next = accept || (busy && !line_complete);

  always @(posedge clk) begin
    if (rst) begin
      toggle_done <= 1'b0;
      busy <= 1'b0;
      command_load <= 1'b0;
      begin_pulse <= 1'b0;
    end else begin
      if (accept)
        toggle_done <= line_toggle;
      busy <= busy_next;
      command_load <= accept;
      begin_pulse <= command_load;
    end
    gate_open <= rst || busy_next;
  end

  always @(posedge clk) begin
    if (rst || frame_restart)
      rate_released <= 13'd0;
    else if (gate_open && release_update)
      rate_released <= release_value;
  end

  // CLOCK GATES
  wire command_gate_enable = rst || accept;
  reg  command_gate_open;
  wire command_clock;
  wire parse_clock;
  wire reconstruct_clock;
  wire previous_clock;
  wire history_clock;
  wire output_clock;

  always @(posedge clk)
    command_gate_open <= command_gate_enable;

  clock_gate u_command_gate (.clk(clk), .enable(command_gate_open), .test_enable(scan_en), .gclk(command_clock));
  clock_gate u_parse_gate (.clk(clk), .enable(gate_open), .test_enable(scan_en), .gclk(parse_clock));
  clock_gate u_reconstruct_gate (.clk(clk), .enable(gate_open), .test_enable(scan_en), .gclk(reconstruct_clock));
  clock_gate u_previous_gate (.clk(clk), .enable(gate_open), .test_enable(scan_en), .gclk(previous_clock));
  clock_gate u_history_gate (.clk(clk), .enable(gate_open), .test_enable(scan_en), .gclk(history_clock));
  clock_gate u_output_gate (.clk(clk), .enable(gate_open), .test_enable(scan_en), .gclk(output_clock));

  // COMMAND REGISTERS
  // Loaded the cycle after the toggle is seen, while the command inputs are still held.
  reg         first_line;
  reg         black_line;
  reg  [12:0] entry_base;
  reg         line_half;
  reg  [10:0] slice_height;
  reg  [3:0]  initial_qp;
  reg  [15:0] initial_fullness;
  reg  [15:0] rc_model_size;
  reg  [3:0]  offset_hi;
  reg  [3:0]  offset_lo;
  reg         flatness_enable;
  reg  [3:0]  flatness_qp;
  reg         block_pred_enable;
  reg  [223:0] thresholds;
  reg  [59:0] min_qp;
  reg  [59:0] max_qp;

  always @(posedge command_clock) begin
    first_line <= line_first;
    black_line <= line_black;
    entry_base <= line_entry_base;
    line_half <= line_number[0];
    slice_height <= line_pps[PPS_SLICE_HEIGHT +: 11];
    initial_qp <= line_pps[PPS_INITIAL_QP +: 4];
    initial_fullness <= line_pps[PPS_INITIAL_FULLNESS +: 16];
    rc_model_size <= line_pps[PPS_RC_MODEL_SIZE +: 16];
    offset_hi <= line_pps[PPS_TGT_OFFSET_HI +: 4];
    offset_lo <= line_pps[PPS_TGT_OFFSET_LO +: 4];
    flatness_enable <= line_pps[PPS_FLATNESS_ENABLE];
    flatness_qp <= line_pps[PPS_FLATNESS_QP +: 4];
    block_pred_enable <= line_pps[PPS_BLOCK_PRED];
    thresholds <= line_pps[PPS_THRESH +: 224];
    min_qp <= line_pps[PPS_MIN_QP +: 60];
    max_qp <= line_pps[PPS_MAX_QP +: 60];
  end

  wire begin_decode = begin_pulse && !black_line;

  // FETCH AND PARSE
  wire [143:0] words;
  wire [1:0]   words_available;
  wire [1:0]   words_taken;
  wire         window_full;
  wire         filling;
  wire         fetching;
  wire         line_parsed;
  wire         group_accept;
  wire         group_valid;
  wire [4:0]   group_index;
  wire         ich_mode;
  wire [14:0]  ich_index;
  wire         block_mode;
  wire [2:0]   block_vector;
  wire [2:0]   midpoint;
  wire [23:0]  luma_residual;
  wire [26:0]  co_residual;
  wire [26:0]  cg_residual;

  decoder_fetch u_fetch (
    .clk(parse_clock), .rst(rst),
    .begin_line(begin_decode), .first_line(first_line),
    .entry_base(entry_base), .slice_height(slice_height),
    .fetching(fetching), .line_parsed(line_parsed),
    .rate_read(rate_read), .rate_read_address(rate_read_address),
    .rate_read_data(rate_read_data), .rate_written(rate_written),
    .words(words), .words_available(words_available), .window_full(window_full),
    .filling(filling), .words_taken(words_taken),
    .release_update(release_update), .release_value(release_value)
  );

  decoder_parse u_parse (
    .clk(parse_clock), .rst(rst),
    .begin_line(begin_decode), .first_line(first_line),
    .flatness_enable(flatness_enable), .flatness_qp(flatness_qp),
    .block_pred_enable(block_pred_enable),
    .initial_qp(initial_qp), .initial_fullness(initial_fullness),
    .rc_model_size(rc_model_size), .offset_hi(offset_hi), .offset_lo(offset_lo),
    .thresholds(thresholds), .min_qp(min_qp), .max_qp(max_qp),
    .words(words), .words_available(words_available), .window_full(window_full),
    .filling(filling), .words_taken(words_taken),
    .fetching(fetching), .line_parsed(line_parsed),
    .group_accept(group_accept), .group_valid(group_valid), .group_index(group_index),
    .ich_mode(ich_mode), .ich_index(ich_index),
    .block_mode(block_mode), .block_vector(block_vector), .midpoint(midpoint),
    .luma_residual(luma_residual), .co_residual(co_residual), .cg_residual(cg_residual)
  );

  // RECONSTRUCTION
  wire [77:0]         previous_head;
  wire [25:0]         previous_last;
  wire [5*LANES-1:0]  history_index;
  wire [26*LANES-1:0] history_value;
  wire                group_done;
  wire [77:0]         group_pixels;
  wire [LANES-1:0]    pixel_valid;
  wire [26*LANES-1:0] pixel_value;
  wire                first_slot;
  wire                last_slot;

  decoder_reconstruct #(.PIXELS_PER_CYCLE(LANES)) u_reconstruct (
    .clk(reconstruct_clock), .rst(rst),
    .begin_line(begin_decode), .first_line(first_line),
    .group_valid(group_valid), .group_index(group_index),
    .ich_mode(ich_mode), .ich_index(ich_index),
    .block_mode(block_mode), .block_vector(block_vector), .midpoint(midpoint),
    .luma_residual(luma_residual), .co_residual(co_residual), .cg_residual(cg_residual),
    .group_accept(group_accept),
    .previous_head(previous_head), .previous_last(previous_last),
    .history_index(history_index), .history_value(history_value),
    .group_done(group_done), .group_pixels(group_pixels),
    .pixel_valid(pixel_valid), .pixel_value(pixel_value),
    .first_slot(first_slot), .last_slot(last_slot)
  );

  decoder_previous_line u_previous_line (
    .clk(previous_clock), .shift(group_done), .shift_in(group_pixels),
    .head(previous_head), .last(previous_last)
  );

  decoder_history #(.PIXELS_PER_CYCLE(LANES)) u_history (
    .clk(history_clock), .clear(begin_decode), .push(group_done), .push_pixels(group_pixels),
    .read_index(history_index), .read_value(history_value)
  );

  // OUTPUT
  decoder_output #(.PIXELS_PER_CYCLE(LANES)) u_output (
    .clk(output_clock), .rst(rst),
    .begin_line(begin_pulse), .black_line(black_line), .line_half(line_half),
    .pixel_valid(pixel_valid), .pixel_value(pixel_value),
    .line_write(line_write), .line_write_address(line_write_address),
    .line_write_data(line_write_data), .line_ready(line_ready),
    .line_complete(line_complete)
  );

  // STATUS
  reg  [7:0]  span;
  reg  [15:0] latency;
  wire [7:0]  span_now = first_slot ? 8'd1 : (span == 8'hff) ? span : span + 8'd1;
  wire [15:0] latency_now = (latency == 16'hffff) ? latency : latency + 16'd1;

  always @(posedge output_clock) begin
    if (rst) begin
      span <= 8'd0;
      latency <= 16'd0;
      cycles_last <= 8'd0;
      cycles_max <= 8'd0;
      latency_max <= 16'd0;
    end else begin
      span <= span_now;
      latency <= command_load ? 16'd2 : latency_now;
      if (last_slot) begin
        cycles_last <= span_now;
        if (span_now > cycles_max)
          cycles_max <= span_now;
      end
      if (line_complete && (latency_now > latency_max))
        latency_max <= latency_now;
    end
  end

endmodule
