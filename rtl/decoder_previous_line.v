// Previous decoded line, a shift register that moves one group at a time.
module decoder_previous_line (
    input  wire        clk,
    input  wire        shift,
    input  wire [77:0] shift_in,         // the group's pixels, slot s in [26s+25:26s]
    output wire [77:0] head,             // previous line at x = 3g .. 3g+2
    output reg  [25:0] last              // previous line at x = 3g - 1
);

  // Position 0 holds x = 3g of the previous line, and the current line enters at 78 to 80.
  reg [25:0] position [0:80];

  assign head = {position[2], position[1], position[0]};

  integer k;
  always @(posedge clk) begin
    if (shift) begin
      for (k = 0; k < 78; k = k + 1)
        position[k] <= position[k+3];
      position[78] <= shift_in[25:0];
      position[79] <= shift_in[51:26];
      position[80] <= shift_in[77:52];
      last <= position[2];
    end
  end

endmodule
