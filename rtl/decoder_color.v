// YCoCg-R to RGB conversion of one pixel.
module decoder_color (
    input  wire [25:0] pixel,            // Y [25:18], Co [17:9], Cg [8:0]
    output wire [23:0] rgb               // R [23:16], G [15:8], B [7:0]
);

  function automatic [7:0] saturate(input signed [11:0] value);
    begin
      if (value < 0)
        saturate = 8'd0;
      else if (value > 12'sd255)
        saturate = 8'd255;
      else
        saturate = value[7:0];
    end
  endfunction

  wire signed [11:0] luma = $signed({4'b0000, pixel[25:18]});
  wire signed [11:0] co = $signed({3'b000, pixel[17:9]}) - 12'sd256;
  wire signed [11:0] cg = $signed({3'b000, pixel[8:0]}) - 12'sd256;
  wire signed [11:0] temp = luma - (cg >>> 1);
  wire signed [11:0] green = cg + temp;
  wire signed [11:0] blue = temp - (co >>> 1);
  wire signed [11:0] red = blue + co;

  assign rgb = {saturate(red), saturate(green), saturate(blue)};

endmodule
