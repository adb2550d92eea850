// Colour conversion, pixel pairing and line buffer writes.
module decoder_output #(
    parameter PIXELS_PER_CYCLE = 3
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        begin_line,
    input  wire        black_line,
    input  wire        line_half,
    input  wire [PIXELS_PER_CYCLE-1:0]    pixel_valid,   // valid lanes are always the lowest ones
    input  wire [26*PIXELS_PER_CYCLE-1:0] pixel_value,
    output wire        line_write,
    output wire [6:0]  line_write_address,
    output wire [63:0] line_write_data,
    output reg  [1:0]  line_ready,
    output wire        line_complete
);

  localparam LANES = PIXELS_PER_CYCLE;
  localparam DEPTH = (LANES == 3) ? 16 : 4;
  localparam POINTER_BITS = (LANES == 3) ? 4 : 2;

  // INPUT STAGE
  reg  [LANES-1:0]    input_valid;
  reg  [26*LANES-1:0] input_value;

  always @(posedge clk) begin
    if (rst || begin_line)
      input_valid <= {LANES{1'b0}};
    else
      input_valid <= pixel_valid;
    input_value <= pixel_value;
  end

  // COLOUR STAGE
  reg  [LANES-1:0]    color_valid;
  reg  [24*LANES-1:0] color_rgb;
  wire [24*LANES-1:0] converted;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_color
      decoder_color u_color (
        .pixel(input_value[26*l +: 26]),
        .rgb(converted[24*l +: 24])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (rst || begin_line)
      color_valid <= {LANES{1'b0}};
    else
      color_valid <= input_valid;
    color_rgb <= converted;
  end

  // PAIRING
  reg         has_pending;
  reg  [23:0] pending;
  reg  [2:0]  arrived;
  reg  [23:0] queue_pixel [0:3];
  integer     i;

  always @(*) begin
    arrived = 3'd0;
    for (i = 0; i < LANES; i = i + 1)
      if (color_valid[i])
        arrived = arrived + 3'd1;
    for (i = 0; i < 4; i = i + 1)
      queue_pixel[i] = 24'd0;
    if (has_pending)
      queue_pixel[0] = pending;
    for (i = 0; i < LANES; i = i + 1)
      queue_pixel[i + (has_pending ? 1 : 0)] = color_rgb[24*i +: 24];
  end

  wire [2:0]  total = arrived + {2'b00, has_pending};
  wire [1:0]  pairs = total[2:1];
  wire [47:0] first_pair = {queue_pixel[1], queue_pixel[0]};
  wire [47:0] second_pair = {queue_pixel[3], queue_pixel[2]};

  always @(posedge clk) begin
    if (rst || begin_line)
      has_pending <= 1'b0;
    else
      has_pending <= total[0];
    if (total[0])
      pending <= queue_pixel[{total[1], 1'b0}];
  end

  // PAIR FIFO
  reg  [47:0]             store [0:DEPTH-1];
  reg  [POINTER_BITS-1:0] write_pointer;
  reg  [POINTER_BITS-1:0] read_pointer;
  reg  [POINTER_BITS:0]   stored;
  wire                    pop = (stored != 0);
  localparam [POINTER_BITS-1:0] ONE = 1;
  localparam [POINTER_BITS-1:0] TWO = 2;
  wire [POINTER_BITS-1:0] write_next = write_pointer + ONE;
  wire [POINTER_BITS-1:0] write_step = (pairs == 2'd2) ? TWO : (pairs == 2'd1) ? ONE : {POINTER_BITS{1'b0}};

  always @(posedge clk) begin
    if (rst || begin_line) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      stored <= {(POINTER_BITS+1){1'b0}};
    end else begin
      write_pointer <= write_pointer + write_step;
      if (pop)
        read_pointer <= read_pointer + ONE;
      stored <= stored + {1'b0, write_step} - {{POINTER_BITS{1'b0}}, pop};
    end
    if (pairs != 2'd0)
      store[write_pointer] <= first_pair;
    if (pairs == 2'd2)
      store[write_next] <= second_pair;
  end

  // LINE BUFFER WRITE
  reg        black_active;
  reg        out_valid;
  reg [5:0]  out_index;
  reg [5:0]  next_index;
  reg [47:0] out_data;
  wire       load = black_active || pop;

  always @(posedge clk) begin
    if (rst) begin
      black_active <= 1'b0;
      out_valid <= 1'b0;
      out_index <= 6'd0;
      next_index <= 6'd0;
    end else if (begin_line) begin
      black_active <= black_line;
      out_valid <= 1'b0;
      next_index <= 6'd0;
    end else begin
      out_valid <= load;
      if (load) begin
        out_index <= next_index;
        next_index <= next_index + 6'd1;
      end
      if (black_active && (next_index == 6'd39))
        black_active <= 1'b0;
    end
    out_data <= black_active ? 48'd0 : store[read_pointer];
  end

  assign line_write = out_valid;
  assign line_write_address = {line_half, out_index};
  assign line_write_data = {16'd0, out_data};
  assign line_complete = out_valid && (out_index == 6'd39);

  always @(posedge clk) begin
    if (rst)
      line_ready <= 2'b00;
    else if (begin_line)
      line_ready[line_half] <= 1'b0;
    else if (line_complete)
      line_ready[line_half] <= 1'b1;
  end

endmodule
