// Bit FIFO of one substream, three 48-bit slots read through a pointer.
module decoder_substream (
    input  wire        clk,
    input  wire        rst,
    input  wire        load,         // slice start: empty, then take one word
    input  wire        advance,      // a group was parsed
    input  wire [5:0]  consumed,     // bits the group took
    input  wire [47:0] word,
    output wire [37:0] window,       // next 38 bits, first bit in [37]
    output wire        refill
);

  reg [47:0] slot [0:2];
  reg [1:0]  read_slot;
  reg [5:0]  read_offset;
  reg [1:0]  write_slot;
  reg [6:0]  fullness;

  // READ WINDOW
  wire [1:0]  following_slot = (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
  wire [95:0] pair = (read_slot == 2'd0) ? {slot[0], slot[1]} :
                     (read_slot == 2'd1) ? {slot[1], slot[2]} : {slot[2], slot[0]};

  wire [111:0] padded = {pair, 16'd0};

  assign window = padded[7'd111 - {1'b0, read_offset} -: 38];

  // POINTER UPDATE
  wire [6:0] remaining = fullness - {1'b0, consumed};
  wire [6:0] offset_sum = {1'b0, read_offset} + {1'b0, consumed};
  wire       slot_crossed = offset_sum >= 7'd48;
  wire [5:0] offset_wrapped = offset_sum[5:0] - 6'd48;

  assign refill = remaining < 7'd40;

  always @(posedge clk) begin
    if (rst) begin
      read_slot <= 2'd0;
      read_offset <= 6'd0;
      write_slot <= 2'd0;
      fullness <= 7'd0;
    end else if (load) begin
      read_slot <= 2'd0;
      read_offset <= 6'd0;
      write_slot <= 2'd1;
      fullness <= 7'd48;
    end else if (advance) begin
      read_offset <= slot_crossed ? offset_wrapped : offset_sum[5:0];
      if (slot_crossed)
        read_slot <= following_slot;
      if (refill) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
        fullness <= remaining + 7'd48;
      end else begin
        fullness <= remaining;
      end
    end
  end

  // SLOT WRITES
  always @(posedge clk) begin
    if (load)
      slot[0] <= word;
    else if (advance && refill)
      slot[write_slot] <= word;
  end

endmodule
