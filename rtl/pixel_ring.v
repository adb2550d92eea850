// Pixel ring pass-through that inserts this column's decoded line, and the frame sync port registers.
module pixel_ring (
    input             clk,
    input             rst,
    input      [4:0]  tile_column,
    input             pix_in_valid,
    input      [47:0] pix_in_data,
    input             pix_in_line,
    input             pix_in_frame,
    output            pix_out_valid,
    output     [47:0] pix_out_data,
    output            pix_out_line,
    output            pix_out_frame,
    input             fsync_frame_pin,
    input             fsync_line_pin,
    output reg        fsync_frame,
    output reg        fsync_line,
    output            line_read,
    output     [6:0]  line_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [63:0] line_read_data,       // pixels in [47:0]
    /* verilator lint_on UNUSEDSIGNAL */
    input      [1:0]  line_ready
);

    localparam [9:0] SLOT_LIMIT = 10'd1023;

    reg        stage1_valid;
    reg [47:0] stage1_data;
    reg        stage1_line;
    reg        stage1_frame;

    reg        stage2_valid;
    reg [47:0] stage2_data;
    reg        stage2_line;
    reg        stage2_frame;
    reg        stage2_insert;
    reg        stage2_black;

    reg        stage3_valid;
    reg [47:0] stage3_data;
    reg        stage3_line;
    reg        stage3_frame;

    reg        marker_seen;
    reg [9:0]  slot;            // slot of the word in stage 1
    reg        line_half;       // line buffer half of the ring line in stage 1

    // FRAME SYNC PORTS
    always @(posedge clk) begin
        if (rst) begin
            fsync_frame <= 1'b0;
            fsync_line  <= 1'b0;
        end else begin
            fsync_frame <= fsync_frame_pin;
            fsync_line  <= fsync_line_pin;
        end
    end

    // SLOT COUNT
    always @(posedge clk) begin
        if (rst) begin
            marker_seen <= 1'b0;
            slot        <= 10'd0;
            line_half   <= 1'b0;
        end else if (pix_in_line) begin
            marker_seen <= 1'b1;
            slot        <= 10'd0;
            line_half   <= pix_in_frame ? 1'b0 : !line_half;
        end else if (slot != SLOT_LIMIT) begin
            slot <= slot + 10'd1;
        end
    end

    // LINE BUFFER READ
    // The read goes out while the word is in stage 1, so that the data is
    // there one cycle later for the stage 3 mux.
    wire [9:0] first_slot    = {tile_column, 5'd0} + {2'd0, tile_column, 3'd0};
    wire [9:0] slot_offset   = slot - first_slot;
    wire       own_slot      = marker_seen && (slot >= first_slot) && (slot_offset < 10'd40);
    wire       half_ready    = line_half ? line_ready[1] : line_ready[0];

    assign line_read         = own_slot && half_ready;
    assign line_read_address = {line_half, slot_offset[5:0]};

    // PASS-THROUGH STAGES
    always @(posedge clk) begin
        if (rst) begin
            stage1_valid  <= 1'b0;
            stage1_line   <= 1'b0;
            stage1_frame  <= 1'b0;
            stage2_valid  <= 1'b0;
            stage2_line   <= 1'b0;
            stage2_frame  <= 1'b0;
            stage2_insert <= 1'b0;
            stage2_black  <= 1'b0;
            stage3_valid  <= 1'b0;
            stage3_line   <= 1'b0;
            stage3_frame  <= 1'b0;
        end else begin
            stage1_valid  <= pix_in_valid;
            stage1_line   <= pix_in_line;
            stage1_frame  <= pix_in_frame;
            stage2_valid  <= stage1_valid;
            stage2_line   <= stage1_line;
            stage2_frame  <= stage1_frame;
            stage2_insert <= own_slot;
            stage2_black  <= !half_ready;
            stage3_valid  <= stage2_valid || stage2_insert;
            stage3_line   <= stage2_line;
            stage3_frame  <= stage2_frame;
        end
    end

    always @(posedge clk) begin
        stage1_data <= pix_in_data;
        stage2_data <= stage1_data;
        if (!stage2_insert)
            stage3_data <= stage2_data;
        else if (stage2_black)
            stage3_data <= 48'd0;
        else
            stage3_data <= line_read_data[47:0];
    end

    assign pix_out_valid = stage3_valid;
    assign pix_out_data  = stage3_data;
    assign pix_out_line  = stage3_line;
    assign pix_out_frame = stage3_frame;

endmodule
