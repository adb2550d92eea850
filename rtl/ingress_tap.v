// Ingress ring pass-through with the copy of this column's chunks.
module ingress_tap (
    input             clk,
    input             rst,
    input             tap_enable,
    input      [4:0]  tile_column,
    input             ing_in_valid,
    input      [31:0] ing_in_data,
    input             ing_in_start,
    input             ing_in_frame,
    input      [4:0]  ing_in_column,
    output            ing_out_valid,
    output     [31:0] ing_out_data,
    output            ing_out_start,
    output            ing_out_frame,
    output     [4:0]  ing_out_column,
    output reg        capture_valid,
    output reg [31:0] capture_data,
    output reg        capture_start,
    output reg        capture_frame,
    output reg        chunk_end,
    output reg [4:0]  chunk_end_column,
    output reg        chunk_end_frame
);

    localparam [3:0] LAST_WORD = 4'd14;    // 15 words a chunk

    reg        stage1_valid;
    reg [31:0] stage1_data;
    reg        stage1_start;
    reg        stage1_frame;
    reg [4:0]  stage1_column;

    reg        stage2_valid;
    reg [31:0] stage2_data;
    reg        stage2_start;
    reg        stage2_frame;
    reg [4:0]  stage2_column;

    reg        stage3_valid;
    reg [31:0] stage3_data;
    reg        stage3_start;
    reg        stage3_frame;
    reg [4:0]  stage3_column;

    reg        chunk_open;
    reg [3:0]  word_index;
    reg        chunk_frame;
    reg        frame_seen;
    reg        chunk_accepted;

    // PASS-THROUGH STAGES
    always @(posedge clk) begin
        if (rst) begin
            stage1_valid  <= 1'b0;
            stage1_start  <= 1'b0;
            stage1_frame  <= 1'b0;
            stage1_column <= 5'd0;
            stage2_valid  <= 1'b0;
            stage2_start  <= 1'b0;
            stage2_frame  <= 1'b0;
            stage2_column <= 5'd0;
            stage3_valid  <= 1'b0;
            stage3_start  <= 1'b0;
            stage3_frame  <= 1'b0;
            stage3_column <= 5'd0;
        end else begin
            stage1_valid  <= ing_in_valid;
            stage1_start  <= ing_in_start;
            stage1_frame  <= ing_in_frame;
            stage1_column <= ing_in_column;
            stage2_valid  <= stage1_valid;
            stage2_start  <= stage1_start;
            stage2_frame  <= stage1_frame;
            stage2_column <= stage1_column;
            stage3_valid  <= stage2_valid;
            stage3_start  <= stage2_start;
            stage3_frame  <= stage2_frame;
            stage3_column <= stage2_column;
        end
    end

    always @(posedge clk) begin
        stage1_data <= ing_in_data;
        stage2_data <= stage1_data;
        stage3_data <= stage2_data;
    end

    assign ing_out_valid  = stage3_valid;
    assign ing_out_data   = stage3_data;
    assign ing_out_start  = stage3_start;
    assign ing_out_frame  = stage3_frame;
    assign ing_out_column = stage3_column;

    // CHUNK TRACKING
    wire word_start  = stage1_valid && stage1_start;
    wire word_middle = stage1_valid && !stage1_start && chunk_open;
    wire word_last   = word_middle && (word_index == LAST_WORD);

    always @(posedge clk) begin
        if (rst) begin
            chunk_open  <= 1'b0;
            word_index  <= 4'd0;
            chunk_frame <= 1'b0;
        end else if (word_start) begin
            chunk_open  <= 1'b1;
            word_index  <= 4'd1;
            chunk_frame <= stage1_frame;
        end else if (word_middle) begin
            chunk_open  <= !word_last;
            word_index  <= word_index + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            chunk_end        <= 1'b0;
            chunk_end_column <= 5'd0;
            chunk_end_frame  <= 1'b0;
        end else begin
            chunk_end        <= word_last;
            chunk_end_column <= stage1_column;
            chunk_end_frame  <= chunk_frame;
        end
    end

    // COLUMN CAPTURE
    // A chunk is copied only if its first word was seen after the reset sequence,
    // and only once a frame has started, so a chunk cut by reset is dropped whole.
    wire own_column   = (stage1_column == tile_column);
    wire frame_start  = word_start && stage1_frame;
    wire accept_start = tap_enable && (frame_seen || stage1_frame);

    always @(posedge clk) begin
        if (rst) begin
            frame_seen     <= 1'b0;
            chunk_accepted <= 1'b0;
        end else if (own_column && word_start) begin
            frame_seen     <= frame_seen || (tap_enable && frame_start);
            chunk_accepted <= accept_start;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
            capture_start <= 1'b0;
            capture_frame <= 1'b0;
        end else begin
            capture_valid <= stage1_valid && own_column && (stage1_start ? accept_start : chunk_accepted);
            capture_start <= stage1_start;
            capture_frame <= stage1_frame;
        end
    end

    always @(posedge clk) begin
        capture_data <= stage1_data;
    end

endmodule
