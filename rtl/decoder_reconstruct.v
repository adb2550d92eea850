// Prediction and reconstruction of the pixels of one group.
module decoder_reconstruct #(
    parameter PIXELS_PER_CYCLE = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         begin_line,
    input  wire         first_line,

    input  wire         group_valid,
    input  wire [4:0]   group_index,
    input  wire         ich_mode,
    input  wire [14:0]  ich_index,
    input  wire         block_mode,
    input  wire [2:0]   block_vector,
    input  wire [2:0]   midpoint,
    input  wire [23:0]  luma_residual,
    input  wire [26:0]  co_residual,
    input  wire [26:0]  cg_residual,
    output wire         group_accept,

    input  wire [77:0]  previous_head,   // previous line at x = 3g + s in [26s+25:26s]
    input  wire [25:0]  previous_last,   // previous line at x = 3g - 1
    output wire [5*PIXELS_PER_CYCLE-1:0]  history_index,
    input  wire [26*PIXELS_PER_CYCLE-1:0] history_value,

    output wire         group_done,
    output wire [77:0]  group_pixels,
    output wire [PIXELS_PER_CYCLE-1:0]    pixel_valid,
    output wire [26*PIXELS_PER_CYCLE-1:0] pixel_value,
    output wire         first_slot,
    output wire         last_slot
);

  localparam LANES = PIXELS_PER_CYCLE;
  localparam [1:0] LANE_COUNT = PIXELS_PER_CYCLE[1:0];

  // FUNCTIONS
  function automatic [8:0] predict(input midpoint_mode, input block, input first, input at_start,
                                   input [8:0] left, input [8:0] above, input [8:0] above_left,
                                   input [8:0] reference, input [8:0] middle);
    reg [8:0]         low;
    reg [8:0]         high;
    reg signed [10:0] gradient;
    begin
      low = (left < above) ? left : above;
      high = (left < above) ? above : left;
      gradient = $signed({2'b00, left}) + $signed({2'b00, above}) - $signed({2'b00, above_left});
      if (midpoint_mode)
        predict = middle;
      else if (block)
        predict = reference;
      else if (first)
        predict = at_start ? middle : left;
      else if (at_start)
        predict = above;
      else if (gradient < $signed({2'b00, low}))
        predict = low;
      else if (gradient > $signed({2'b00, high}))
        predict = high;
      else
        predict = gradient[8:0];
    end
  endfunction

  function automatic [8:0] add_residual(input [8:0] prediction, input [8:0] residual,
                                        input [8:0] maximum);
    reg signed [10:0] sum;
    begin
      sum = $signed({2'b00, prediction}) + $signed({{2{residual[8]}}, residual});
      if (sum < 0)
        add_residual = 9'd0;
      else if (sum > $signed({2'b00, maximum}))
        add_residual = maximum;
      else
        add_residual = sum[8:0];
    end
  endfunction

  function automatic [25:0] pick_pixel(input [77:0] pixels, input [1:0] slot);
    begin
      case (slot)
        2'd0: pick_pixel = pixels[25:0];
        2'd1: pick_pixel = pixels[51:26];
        default: pick_pixel = pixels[77:52];
      endcase
    end
  endfunction

  function automatic [8:0] pick_chroma(input [26:0] values, input [1:0] slot);
    begin
      case (slot)
        2'd0: pick_chroma = values[8:0];
        2'd1: pick_chroma = values[17:9];
        default: pick_chroma = values[26:18];
      endcase
    end
  endfunction

  function automatic [7:0] pick_luma(input [23:0] values, input [1:0] slot);
    begin
      case (slot)
        2'd0: pick_luma = values[7:0];
        2'd1: pick_luma = values[15:8];
        default: pick_luma = values[23:16];
      endcase
    end
  endfunction

  function automatic [4:0] pick_index(input [14:0] values, input [1:0] slot);
    begin
      case (slot)
        2'd0: pick_index = values[4:0];
        2'd1: pick_index = values[9:5];
        default: pick_index = values[14:10];
      endcase
    end
  endfunction

  // PHASE
  reg  [1:0]  phase;
  wire [1:0]  last_phase_index = (LANES == 3) ? 2'd0 :
                                 (LANES == 2) ? 2'd1 :
                                 (group_index == 5'd26) ? 2'd1 : 2'd2;
  wire        last_phase = (phase == last_phase_index);

  assign group_accept = !group_valid || last_phase;
  assign group_done = group_valid && last_phase;
  assign first_slot = group_valid && (group_index == 5'd0) && (phase == 2'd0);
  assign last_slot = group_done && (group_index == 5'd26);

  always @(posedge clk) begin
    if (rst || begin_line)
      phase <= 2'd0;
    else if (group_valid)
      phase <= last_phase ? 2'd0 : phase + 2'd1;
  end

  // CURRENT LINE STATE
  // Pixels 3g-1 down to 3g-10 of the line being decoded.
  reg  [25:0] recent [0:9];
  reg  [77:0] partial;                   // slots done in earlier phases of the group

  wire [259:0] recent_flat;

  genvar r;
  generate
    for (r = 0; r < 10; r = r + 1) begin : g_recent
      assign recent_flat[26*r +: 26] = recent[r];
    end
  endgenerate

  function automatic [25:0] pick_recent(input [259:0] pixels, input [3:0] index);
    begin
      case (index)
        4'd1: pick_recent = pixels[51:26];
        4'd2: pick_recent = pixels[77:52];
        4'd3: pick_recent = pixels[103:78];
        4'd4: pick_recent = pixels[129:104];
        4'd5: pick_recent = pixels[155:130];
        4'd6: pick_recent = pixels[181:156];
        4'd7: pick_recent = pixels[207:182];
        4'd8: pick_recent = pixels[233:208];
        4'd9: pick_recent = pixels[259:234];
        default: pick_recent = pixels[25:0];
      endcase
    end
  endfunction

  // LANES
  wire [25:0] lane_pixel [0:LANES-1];

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      localparam [1:0] LANE = l;
      wire [1:0]  slot_raw = phase * LANE_COUNT + LANE;
      wire        slot_used = (slot_raw < 2'd3);
      wire [1:0]  slot = slot_used ? slot_raw : 2'd2;
      wire        at_start = (group_index == 5'd0) && (slot == 2'd0);

      wire [25:0] left;
      if (l == 0) begin : g_left_stored
        assign left = (slot == 2'd0) ? recent[0] : pick_pixel(partial, slot - 2'd1);
      end else begin : g_left_chained
        assign left = lane_pixel[l-1];
      end

      wire [25:0] above = pick_pixel(previous_head, slot);
      wire [25:0] above_left = (slot == 2'd0) ? previous_last : pick_pixel(previous_head, slot - 2'd1);
      wire [3:0]  reference_index = {1'b0, block_vector} + 4'd2 - {2'b00, slot};
      wire [25:0] reference = pick_recent(recent_flat, reference_index);

      wire [7:0]  luma_dq = pick_luma(luma_residual, slot);
      wire [8:0]  co_dq = pick_chroma(co_residual, slot);
      wire [8:0]  cg_dq = pick_chroma(cg_residual, slot);

      wire [8:0]  luma_prediction = predict(midpoint[0], block_mode, first_line, at_start,
                                            {1'b0, left[25:18]}, {1'b0, above[25:18]},
                                            {1'b0, above_left[25:18]}, {1'b0, reference[25:18]},
                                            9'd128);
      wire [8:0]  co_prediction = predict(midpoint[1], block_mode, first_line, at_start,
                                          left[17:9], above[17:9], above_left[17:9],
                                          reference[17:9], 9'd256);
      wire [8:0]  cg_prediction = predict(midpoint[2], block_mode, first_line, at_start,
                                          left[8:0], above[8:0], above_left[8:0],
                                          reference[8:0], 9'd256);

      wire [8:0]  luma = add_residual(luma_prediction, {luma_dq[7], luma_dq}, 9'd255);
      wire        unused_luma_carry = luma[8];   // clamped to 255, so always 0
      wire [8:0]  co = add_residual(co_prediction, co_dq, 9'd511);
      wire [8:0]  cg = add_residual(cg_prediction, cg_dq, 9'd511);

      assign history_index[5*l +: 5] = pick_index(ich_index, slot);
      assign lane_pixel[l] = ich_mode ? history_value[26*l +: 26] : {luma[7:0], co, cg};
      assign pixel_value[26*l +: 26] = lane_pixel[l];
      assign pixel_valid[l] = group_valid && slot_used && !((group_index == 5'd26) && (slot == 2'd2));
    end
  endgenerate

  // GROUP ASSEMBLY
  wire [25:0] slot_pixel [0:2];

  genvar s;
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_slot
      if (LANES == 3) begin : g_direct
        assign slot_pixel[s] = lane_pixel[s];
      end else begin : g_phased
        localparam [2:0] SLOT = s;
        wire [2:0] last_slot_base = {1'b0, last_phase_index * LANE_COUNT};
        wire       in_last_phase = (SLOT >= last_slot_base) && (SLOT < last_slot_base + {1'b0, LANE_COUNT});
        // Two lanes at most here, so the offset's low bit picks the lane.
        wire [2:0]  lane_offset = SLOT - last_slot_base;
        wire [25:0] from_lane = lane_offset[0] ? lane_pixel[LANES-1] : lane_pixel[0];
        wire [1:0]  unused_lane_offset = lane_offset[2:1];
        assign slot_pixel[s] = in_last_phase ? from_lane : partial[26*s +: 26];
      end
      assign group_pixels[26*s +: 26] = slot_pixel[s];
    end
  endgenerate

  generate
    for (s = 0; s < 3; s = s + 1) begin : g_partial
      localparam [1:0] SLOT = s;
      integer p;
      // Reset because one lane never reconstructs the padding pixel, whose slot then holds this value.
      always @(posedge clk)
        if (rst)
          partial[26*s +: 26] <= 26'd0;
        else if (group_valid && !last_phase)
          for (p = 0; p < LANES; p = p + 1)
            if (phase * LANE_COUNT + p[1:0] == SLOT)
              partial[26*s +: 26] <= lane_pixel[p];
    end
  endgenerate

  integer k;
  always @(posedge clk) begin
    if (group_done) begin
      for (k = 9; k >= 3; k = k - 1)
        recent[k] <= recent[k-3];
      recent[2] <= slot_pixel[0];
      recent[1] <= slot_pixel[1];
      recent[0] <= slot_pixel[2];
    end
  end

endmodule
