// Write queue pop and frame store write addresses for the column frame being written.
module buffer_writer (
    input  wire        clk,
    input  wire        rst,
    input  wire        queue_valid,
    input  wire        queue_first,
    output wire        queue_pop,
    input  wire        read_active,       // store_read in this cycle
    input  wire [1:0]  read_buffer,
    input  wire        start,             // frame start processed in order
    input  wire [1:0]  start_buffer,
    input  wire [10:0] start_words,
    output wire        store_write,
    output wire [1:0]  store_write_buffer,
    output wire [10:0] store_write_address,
    output reg         writing,
    output reg  [1:0]  target,
    output reg  [10:0] write_count,
    output wire        words_done
);

    localparam WAIT_LIMIT = 5'd31;

    reg        armed;
    reg [1:0]  armed_buffer;
    reg [10:0] armed_words;
    reg [4:0]  armed_age;
    reg [4:0]  head_wait;
    reg [10:0] total_words;

    // POP DECISION
    wire head_first = queue_valid & queue_first;
    wire first_ready = head_first & armed;
    wire first_drop = head_first & ~armed & (head_wait == WAIT_LIMIT);
    wire body_write = queue_valid & ~queue_first & writing & (write_count < total_words);
    wire body_drop = queue_valid & ~queue_first & ~body_write;

    wire [1:0] destination = first_ready ? armed_buffer : target;
    wire conflict = read_active & (read_buffer == destination);
    wire write_now = (first_ready | body_write) & ~conflict;

    assign queue_pop = write_now | first_drop | body_drop;
    assign store_write = write_now;
    assign store_write_buffer = destination;
    assign store_write_address = first_ready ? 11'd0 : write_count;
    assign words_done = writing & (write_count == total_words);

    // FRAME START
    // A first word waits at the head until its frame start has been processed,
    // so that the buffer choice follows every decision sampled before it.
    always @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
            armed_buffer <= 2'd0;
            armed_words <= 11'd0;
            armed_age <= 5'd0;
        end else if (start) begin
            armed <= 1'b1;
            armed_buffer <= start_buffer;
            armed_words <= start_words;
            armed_age <= 5'd0;
        end else if (write_now & first_ready) begin
            armed <= 1'b0;
        end else if (armed) begin
            armed_age <= armed_age + 5'd1;
            if (armed_age == WAIT_LIMIT)
                armed <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            head_wait <= 5'd0;
        else if (head_first & ~armed & ~first_drop)
            head_wait <= head_wait + 5'd1;
        else
            head_wait <= 5'd0;
    end

    // WRITE COUNT
    always @(posedge clk) begin
        if (rst) begin
            writing <= 1'b0;
            target <= 2'd0;
            write_count <= 11'd0;
            total_words <= 11'd0;
        end else if (write_now & first_ready) begin
            writing <= 1'b1;
            target <= armed_buffer;
            write_count <= 11'd1;
            total_words <= armed_words;
        end else if (write_now) begin
            write_count <= write_count + 11'd1;
        end else if (first_drop) begin
            writing <= 1'b0;
        end
    end

endmodule
