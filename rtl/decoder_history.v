// Indexed colour history of 32 pixels.
module decoder_history #(
    parameter PIXELS_PER_CYCLE = 3
) (
    input  wire        clk,
    input  wire        clear,
    input  wire        push,
    input  wire [77:0] push_pixels,      // slot s in [26s+25:26s]
    input  wire [5*PIXELS_PER_CYCLE-1:0]  read_index,
    output wire [26*PIXELS_PER_CYCLE-1:0] read_value
);

  localparam [25:0] EMPTY = {8'd0, 9'd256, 9'd256};

  reg [25:0] entry [0:31];

  genvar l;
  generate
    for (l = 0; l < PIXELS_PER_CYCLE; l = l + 1) begin : g_read
      assign read_value[26*l +: 26] = entry[read_index[5*l +: 5]];
    end
  endgenerate

  // The newest pixel of a group goes to entry 0.
  integer k;
  always @(posedge clk) begin
    if (clear) begin
      for (k = 0; k < 32; k = k + 1)
        entry[k] <= EMPTY;
    end else if (push) begin
      for (k = 31; k >= 3; k = k - 1)
        entry[k] <= entry[k-3];
      entry[0] <= push_pixels[77:52];
      entry[1] <= push_pixels[51:26];
      entry[2] <= push_pixels[25:0];
    end
  end

endmodule
