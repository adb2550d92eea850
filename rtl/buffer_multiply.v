// Shift-and-add multiplier for the acceptance test, one multiplier bit a cycle.
module buffer_multiply (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [39:0] multiplicand,
    input  wire [15:0] multiplier,
    output reg         done,
    output reg  [39:0] product
);

    reg        busy;
    reg [39:0] shifted;
    reg [15:0] remaining;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            product <= 40'd0;
            shifted <= 40'd0;
            remaining <= 16'd0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            product <= 40'd0;
            shifted <= multiplicand;
            remaining <= multiplier;
        end else if (busy) begin
            if (remaining[0])
                product <= product + shifted;
            shifted <= {shifted[38:0], 1'b0};
            remaining <= {1'b0, remaining[15:1]};
            if (remaining[15:1] == 15'd0) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end else begin
            done <= 1'b0;
        end
    end

endmodule
