// Substream syntax, residual size prediction and rate control, one group a cycle.
module decoder_parse (
    input  wire         clk,
    input  wire         rst,
    input  wire         begin_line,
    input  wire         first_line,

    input  wire         flatness_enable,
    input  wire [3:0]   flatness_qp,
    input  wire         block_pred_enable,
    input  wire [3:0]   initial_qp,
    input  wire [15:0]  initial_fullness,
    input  wire [15:0]  rc_model_size,
    input  wire [3:0]   offset_hi,
    input  wire [3:0]   offset_lo,
    input  wire [223:0] thresholds,
    input  wire [59:0]  min_qp,
    input  wire [59:0]  max_qp,

    input  wire [143:0] words,
    input  wire [1:0]   words_available,
    input  wire         window_full,
    output wire         filling,
    output wire [1:0]   words_taken,
    output wire         fetching,
    output wire         line_parsed,

    input  wire         group_accept,
    output reg          group_valid,
    output reg  [4:0]   group_index,
    output reg          ich_mode,
    output reg  [14:0]  ich_index,       // pixel i at [5i+4:5i]
    output reg          block_mode,
    output reg  [2:0]   block_vector,
    output reg  [2:0]   midpoint,        // Y, Co, Cg in bits 0, 1, 2
    output reg  [23:0]  luma_residual,   // dequantized, pixel i at [8i+7:8i]
    output reg  [26:0]  co_residual,     // dequantized, pixel i at [9i+8:9i]
    output reg  [26:0]  cg_residual
);

  localparam IDLE = 2'd0;
  localparam FILL = 2'd1;
  localparam RUN  = 2'd2;

  // FUNCTIONS
  function automatic [3:0] leading_ones(input [8:0] bits);
    integer i;
    reg     stop;
    begin
      leading_ones = 4'd0;
      stop = 1'b0;
      for (i = 8; i >= 0; i = i - 1) begin
        if (!bits[i])
          stop = 1'b1;
        if (!stop)
          leading_ones = leading_ones + 4'd1;
      end
    end
  endfunction

  function automatic [8:0] extract(input [37:0] bits, input [4:0] offset, input [3:0] size);
    reg [69:0] padded;
    reg [8:0]  field;
    begin
      padded = {bits, 32'd0};
      field = padded[7'd69 - {2'b00, offset} -: 9];
      if (size == 4'd0)
        extract = 9'd0;
      else
        extract = $signed(field) >>> (4'd9 - size);
    end
  endfunction

  function automatic [3:0] required_size(input [8:0] r0, input [8:0] r1, input [8:0] r2);
    reg [7:0] magnitude;
    begin
      magnitude = (r0[8] ? ~r0[7:0] : r0[7:0]) | (r1[8] ? ~r1[7:0] : r1[7:0]) |
                  (r2[8] ? ~r2[7:0] : r2[7:0]);
      if ((r0 | r1 | r2) == 9'd0)
        required_size = 4'd0;
      else if (magnitude[7]) required_size = 4'd9;
      else if (magnitude[6]) required_size = 4'd8;
      else if (magnitude[5]) required_size = 4'd7;
      else if (magnitude[4]) required_size = 4'd6;
      else if (magnitude[3]) required_size = 4'd5;
      else if (magnitude[2]) required_size = 4'd4;
      else if (magnitude[1]) required_size = 4'd3;
      else if (magnitude[0]) required_size = 4'd2;
      else required_size = 4'd1;
    end
  endfunction

  function automatic [3:0] predict_size(input [3:0] last_size, input [3:0] last_level,
                                        input [3:0] level, input [3:0] max_size);
    reg signed [5:0] sum;
    begin
      sum = $signed({2'b00, last_size}) + $signed({2'b00, last_level}) - $signed({2'b00, level});
      if (sum < 0)
        predict_size = 4'd0;
      else if (sum > $signed({2'b00, max_size}))
        predict_size = max_size;
      else
        predict_size = sum[3:0];
    end
  endfunction

  // STATE
  reg  [1:0]  state;
  reg  [4:0]  group;
  reg  [3:0]  qp;
  reg  [15:0] fullness;
  reg  [3:0]  last_size_y;
  reg  [3:0]  last_size_co;
  reg  [3:0]  last_size_cg;
  reg  [3:0]  last_level_y;
  reg  [3:0]  last_level_c;
  reg         bp_active;
  reg  [2:0]  bp_vector;

  wire [37:0] y_window;
  wire [37:0] co_window;
  wire [37:0] cg_window;
  wire        y_refill;
  wire        co_refill;
  wire        cg_refill;

  // GROUP HEADER
  wire        supergroup_start = (group[1:0] == 2'd0);
  wire        has_flat = supergroup_start && flatness_enable;
  wire        has_bp = supergroup_start && (group != 5'd0) && block_pred_enable;
  wire        flat = has_flat && y_window[37];
  wire [3:0]  y_after_flat = has_flat ? y_window[36:33] : y_window[37:34];
  wire        bp_bit = has_bp && y_after_flat[3];
  wire [2:0]  header_length = {2'b00, has_flat} + {2'b00, has_bp} + (bp_bit ? 3'd3 : 3'd0);
  wire        group_block = supergroup_start ? bp_bit : bp_active;
  wire [2:0]  group_vector = supergroup_start ? y_after_flat[2:0] : bp_vector;

  // QUANTIZATION
  // Sizes are worked out for both the rate control qp and flatness_qp from registers, and the
  // flat bit only picks one, to keep the window read off this part of the loop.
  wire [3:0]  normal_level_y = {1'b0, qp[3:1]};
  wire [3:0]  normal_level_c = {1'b0, qp[3:1]} + {3'b000, qp[0]};
  wire [3:0]  normal_max_y = 4'd8 - normal_level_y;
  wire [3:0]  normal_max_c = 4'd9 - normal_level_c;
  wire [3:0]  normal_pred_y = predict_size(last_size_y, last_level_y, normal_level_y, normal_max_y);
  wire [3:0]  normal_pred_co = predict_size(last_size_co, last_level_c, normal_level_c, normal_max_c);
  wire [3:0]  normal_pred_cg = predict_size(last_size_cg, last_level_c, normal_level_c, normal_max_c);

  wire [3:0]  flat_level_y = {1'b0, flatness_qp[3:1]};
  wire [3:0]  flat_level_c = {1'b0, flatness_qp[3:1]} + {3'b000, flatness_qp[0]};
  wire [3:0]  flat_max_y = 4'd8 - flat_level_y;
  wire [3:0]  flat_max_c = 4'd9 - flat_level_c;
  wire [3:0]  flat_pred_y = predict_size(last_size_y, last_level_y, flat_level_y, flat_max_y);
  wire [3:0]  flat_pred_co = predict_size(last_size_co, last_level_c, flat_level_c, flat_max_c);
  wire [3:0]  flat_pred_cg = predict_size(last_size_cg, last_level_c, flat_level_c, flat_max_c);

  wire [3:0]  group_qp = flat ? flatness_qp : qp;
  wire [3:0]  level_y = flat ? flat_level_y : normal_level_y;
  wire [3:0]  level_c = flat ? flat_level_c : normal_level_c;
  wire [3:0]  max_size_y = flat ? flat_max_y : normal_max_y;
  wire [3:0]  max_size_c = flat ? flat_max_c : normal_max_c;
  wire [3:0]  pred_y = flat ? flat_pred_y : normal_pred_y;
  wire [3:0]  pred_co = flat ? flat_pred_co : normal_pred_co;
  wire [3:0]  pred_cg = flat ? flat_pred_cg : normal_pred_cg;

  // Y PREFIX AND BODY
  wire [8:0]  y_prefix = y_window[6'd37 - {3'b000, header_length} -: 9];
  wire [3:0]  ones_y = leading_ones(y_prefix);
  wire [3:0]  cap_y = max_size_y - pred_y + 4'd1;
  wire        escape = ones_y >= cap_y;
  wire [3:0]  prefix_length_y = escape ? cap_y : ones_y + 4'd1;
  wire [3:0]  size_y = pred_y + ones_y;
  wire [4:0]  start_y = {2'b00, header_length} + {1'b0, prefix_length_y};
  wire [37:0] y_body = y_window << start_y;
  wire [5:0]  triple_y = {2'b00, size_y} + {1'b0, size_y, 1'b0};
  wire [5:0]  consumed_y = {1'b0, start_y} + (escape ? 6'd15 : triple_y);

  wire [8:0]  y_res0 = extract(y_body, 5'd0, size_y);
  wire [8:0]  y_res1 = extract(y_body, {1'b0, size_y}, size_y);
  wire [8:0]  y_res2 = extract(y_body, {size_y, 1'b0}, size_y);

  // CHROMA PREFIXES AND BODIES
  wire [3:0]  ones_co = leading_ones(co_window[37:29]);
  wire [3:0]  cap_co = max_size_c - pred_co;
  wire        capped_co = ones_co >= cap_co;
  wire [3:0]  prefix_length_co = capped_co ? cap_co : ones_co + 4'd1;
  wire [3:0]  size_co = capped_co ? max_size_c : pred_co + ones_co;
  wire [37:0] co_body = co_window << prefix_length_co;
  wire [5:0]  triple_co = {2'b00, size_co} + {1'b0, size_co, 1'b0};
  wire [5:0]  consumed_co = escape ? 6'd0 : {2'b00, prefix_length_co} + triple_co;

  wire [8:0]  co_res0 = extract(co_body, 5'd0, size_co);
  wire [8:0]  co_res1 = extract(co_body, {1'b0, size_co}, size_co);
  wire [8:0]  co_res2 = extract(co_body, {size_co, 1'b0}, size_co);

  wire [3:0]  ones_cg = leading_ones(cg_window[37:29]);
  wire [3:0]  cap_cg = max_size_c - pred_cg;
  wire        capped_cg = ones_cg >= cap_cg;
  wire [3:0]  prefix_length_cg = capped_cg ? cap_cg : ones_cg + 4'd1;
  wire [3:0]  size_cg = capped_cg ? max_size_c : pred_cg + ones_cg;
  wire [37:0] cg_body = cg_window << prefix_length_cg;
  wire [5:0]  triple_cg = {2'b00, size_cg} + {1'b0, size_cg, 1'b0};
  wire [5:0]  consumed_cg = escape ? 6'd0 : {2'b00, prefix_length_cg} + triple_cg;

  wire [8:0]  cg_res0 = extract(cg_body, 5'd0, size_cg);
  wire [8:0]  cg_res1 = extract(cg_body, {1'b0, size_cg}, size_cg);
  wire [8:0]  cg_res2 = extract(cg_body, {size_cg, 1'b0}, size_cg);

  // SUBSTREAM REQUESTS
  wire [1:0]  words_needed = {1'b0, y_refill} + {1'b0, co_refill} + {1'b0, cg_refill};
  wire        advance = (state == RUN) && group_accept && (words_needed <= words_available);
  // A slice starts only once the fetch window is full, so that its first groups need not wait.
  wire        fill = (state == FILL) && window_full;
  wire [47:0] word0 = words[143:96];
  wire [47:0] word1 = words[95:48];
  wire [47:0] word2 = words[47:0];
  wire [47:0] co_word = (fill || y_refill) ? word1 : word0;
  wire [1:0]  cg_position = fill ? 2'd2 : {1'b0, y_refill} + {1'b0, co_refill};
  wire [47:0] cg_word = (cg_position == 2'd2) ? word2 : (cg_position == 2'd1) ? word1 : word0;

  assign words_taken = fill ? 2'd3 : advance ? words_needed : 2'd0;
  assign filling = fill;
  assign fetching = (state == FILL) || (state == RUN);
  assign line_parsed = advance && (group == 5'd26);

  decoder_substream u_y_substream (
    .clk(clk), .rst(rst), .load(fill), .advance(advance), .consumed(consumed_y),
    .word(word0), .window(y_window), .refill(y_refill)
  );

  decoder_substream u_co_substream (
    .clk(clk), .rst(rst), .load(fill), .advance(advance), .consumed(consumed_co),
    .word(co_word), .window(co_window), .refill(co_refill)
  );

  decoder_substream u_cg_substream (
    .clk(clk), .rst(rst), .load(fill), .advance(advance), .consumed(consumed_cg),
    .word(cg_word), .window(cg_window), .refill(cg_refill)
  );

  // RATE CONTROL
  // Every comparison against the new fullness is turned into one against the group's bit count,
  // with bounds taken from registers, so only 7-bit compares follow the parse.
  function automatic [7:0] bound(input signed [18:0] value);
    begin
      if (value < 0)
        bound = 8'd0;
      else if (value > 19'sd128)
        bound = 8'd128;
      else
        bound = value[7:0];
    end
  endfunction

  wire [6:0]  bits_used = {1'b0, consumed_y} + {1'b0, consumed_co} + {1'b0, consumed_cg};
  wire [7:0]  bits_wide = {1'b0, bits_used};
  wire [4:0]  budget = (group == 5'd26) ? 5'd12 : 5'd18;
  wire signed [18:0] fullness_signed = $signed({3'b000, fullness});
  wire signed [18:0] budget_signed = $signed({14'd0, budget});
  wire signed [18:0] model_signed = $signed({3'b000, rc_model_size});
  wire [7:0]  empty_bound = bound(budget_signed - fullness_signed);
  wire [7:0]  full_bound = bound(model_signed - fullness_signed + budget_signed + 19'sd1);
  wire        goes_empty = bits_wide < empty_bound;
  wire        goes_full = bits_wide >= full_bound;

  wire signed [7:0]  bits_over = $signed(bits_wide) - $signed({3'b000, budget});
  wire [15:0] fullness_sum = fullness + {{8{bits_over[7]}}, bits_over};
  wire [15:0] fullness_next = goes_empty ? 16'd0 : goes_full ? rc_model_size : fullness_sum;

  reg  [13:0] at_or_above;
  integer     t;
  always @(*) begin
    for (t = 0; t < 14; t = t + 1)
      if (goes_empty)
        at_or_above[t] = (thresholds[16*t +: 16] == 16'd0);
      else if (goes_full)
        at_or_above[t] = (thresholds[16*t +: 16] <= rc_model_size);
      else
        at_or_above[t] = bits_wide >= bound($signed({3'b000, thresholds[16*t +: 16]}) -
                                            fullness_signed + budget_signed);
  end

  reg  [3:0]  range;
  always @(*) begin
    range = 4'd0;
    for (t = 0; t < 14; t = t + 1)
      range = range + {3'b000, at_or_above[t]};
  end

  wire [7:0]  up_bound = {3'b000, budget} + {4'b0000, offset_hi} + 8'd1;
  wire [7:0]  down_bound = bound(budget_signed - $signed({15'd0, offset_lo}));
  wire        step_up = bits_wide >= up_bound;
  wire        step_down = bits_wide < down_bound;
  wire [3:0]  range_min = min_qp[4*range +: 4];
  wire [3:0]  range_max = max_qp[4*range +: 4];
  wire signed [5:0] qp_stepped = $signed({2'b00, group_qp}) + (step_up ? 6'sd1 : 6'sd0) -
                                 (step_down ? 6'sd1 : 6'sd0);
  wire signed [5:0] qp_raised = (qp_stepped < $signed({2'b00, range_min})) ?
                                $signed({2'b00, range_min}) : qp_stepped;
  wire [3:0]  qp_next = (qp_raised > $signed({2'b00, range_max})) ? range_max : qp_raised[3:0];

  // STATE UPDATE
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      group <= 5'd0;
      qp <= 4'd0;
      fullness <= 16'd0;
      last_size_y <= 4'd0;
      last_size_co <= 4'd0;
      last_size_cg <= 4'd0;
      last_level_y <= 4'd0;
      last_level_c <= 4'd0;
      bp_active <= 1'b0;
      bp_vector <= 3'd0;
    end else if (begin_line) begin
      state <= first_line ? FILL : RUN;
      group <= 5'd0;
      bp_active <= 1'b0;
      if (first_line) begin
        qp <= initial_qp;
        fullness <= initial_fullness;
        last_size_y <= 4'd0;
        last_size_co <= 4'd0;
        last_size_cg <= 4'd0;
        last_level_y <= 4'd0;
        last_level_c <= 4'd0;
      end
    end else if (fill) begin
      state <= RUN;
    end else if (advance) begin
      group <= group + 5'd1;
      if (group == 5'd26)
        state <= IDLE;
      qp <= qp_next;
      fullness <= fullness_next;
      bp_active <= group_block;
      bp_vector <= group_vector;
      if (!escape) begin
        last_size_y <= required_size(y_res0, y_res1, y_res2);
        last_size_co <= required_size(co_res0, co_res1, co_res2);
        last_size_cg <= required_size(cg_res0, cg_res1, cg_res2);
        last_level_y <= level_y;
        last_level_c <= level_c;
      end
    end
  end

  // GROUP RECORD
  always @(posedge clk) begin
    if (rst || begin_line)
      group_valid <= 1'b0;
    else if (advance)
      group_valid <= 1'b1;
    else if (group_accept)
      group_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (advance) begin
      group_index <= group;
      ich_mode <= escape;
      ich_index <= {y_body[27:23], y_body[32:28], y_body[37:33]};
      block_mode <= group_block;
      block_vector <= group_vector;
      midpoint <= {size_cg == max_size_c, size_co == max_size_c, size_y == max_size_y};
      luma_residual <= {y_res2[7:0] << level_y, y_res1[7:0] << level_y, y_res0[7:0] << level_y};
      co_residual <= {co_res2 << level_c, co_res1 << level_c, co_res0 << level_c};
      cg_residual <= {cg_res2 << level_c, cg_res1 << level_c, cg_res0 << level_c};
    end
  end

endmodule
