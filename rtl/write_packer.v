// Packs captured ring words into 256-bit words for the clk_half write path.
module write_packer (
    input              clk,
    input              rst,
    input              capture_valid,
    input      [31:0]  capture_data,
    input              capture_start,
    input              capture_frame,
    output reg         word_toggle,
    output reg [255:0] word_data,
    output reg         word_first
);

    reg [2:0]   lane;
    reg [223:0] assembly;          // lanes 0 to 6 of the word being packed
    reg         first_pending;

    // A chunk that starts a frame restarts the word, dropping the partial one.
    wire frame_start = capture_valid && capture_start && capture_frame;
    wire [2:0] write_lane = frame_start ? 3'd0 : lane;
    wire word_done = capture_valid && (write_lane == 3'd7);

    // LANE COUNT
    always @(posedge clk) begin
        if (rst)
            lane <= 3'd0;
        else if (capture_valid)
            lane <= write_lane + 3'd1;
    end

    always @(posedge clk) begin
        if (rst)
            first_pending <= 1'b0;
        else if (frame_start)
            first_pending <= 1'b1;
        else if (word_done)
            first_pending <= 1'b0;
    end

    // LANE REGISTERS
    genvar i;
    generate
        for (i = 0; i < 7; i = i + 1) begin : g_lane
            always @(posedge clk) begin
                if (capture_valid && (write_lane == i))
                    assembly[32 * i +: 32] <= capture_data;
            end
        end
    endgenerate

    // HAND-OFF REGISTER
    // Loaded at most once every 8 cycles and captured by clk_half within one clk_fast period.
    always @(posedge clk) begin
        if (rst) begin
            word_toggle <= 1'b0;
            word_first  <= 1'b0;
        end else if (word_done) begin
            word_toggle <= !word_toggle;
            word_first  <= first_pending;
        end
    end

    always @(posedge clk) begin
        if (word_done)
            word_data <= {capture_data, assembly};
    end

endmodule
