// Slice row fetch from the frame store into the rate buffer.
module buffer_reader (
    input  wire        clk,
    input  wire        rst,
    input  wire        row_start,
    input  wire [1:0]  row_buffer,
    input  wire [10:0] row_word_base,
    input  wire [10:0] row_words,
    input  wire [12:0] row_entry_base,
    input  wire        row_stop,
    input  wire [12:0] rate_released,
    input  wire        writing,
    input  wire [1:0]  write_target,
    input  wire [10:0] write_count,
    output reg         store_read,
    output reg  [1:0]  store_read_buffer,
    output reg  [10:0] store_read_address,
    output reg  [12:0] read_tag_entry
);

    reg        active;
    reg [1:0]  buffer;
    reg [10:0] address;
    reg [10:0] remaining;
    reg [12:0] entry;
    reg [1:0]  spacing;

    // ISSUE CONDITIONS
    // The read path writes a word's four entries in four cycles, so reads are four cycles apart.
    wire written = ~(writing & (write_target == buffer)) | (write_count > address);
    wire fits = ({1'b0, entry} + 14'd4) <= ({1'b0, rate_released} + 14'd128);
    wire issue = active & (remaining != 11'd0) & (spacing == 2'd0) & written & fits;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            buffer <= 2'd0;
            address <= 11'd0;
            remaining <= 11'd0;
            entry <= 13'd0;
        end else if (row_stop) begin
            active <= 1'b0;
        end else if (row_start) begin
            active <= 1'b1;
            buffer <= row_buffer;
            address <= row_word_base;
            remaining <= row_words;
            entry <= row_entry_base;
        end else if (issue) begin
            address <= address + 11'd1;
            remaining <= remaining - 11'd1;
            entry <= entry + 13'd4;
        end
    end

    always @(posedge clk) begin
        if (rst)
            spacing <= 2'd0;
        else if (issue)
            spacing <= 2'd3;
        else if (spacing != 2'd0)
            spacing <= spacing - 2'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            store_read <= 1'b0;
            store_read_buffer <= 2'd0;
            store_read_address <= 11'd0;
            read_tag_entry <= 13'd0;
        end else begin
            store_read <= issue & ~row_stop & ~row_start;
            if (issue) begin
                store_read_buffer <= buffer;
                store_read_address <= address;
                read_tag_entry <= entry;
            end
        end
    end

endmodule
