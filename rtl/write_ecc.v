// SEC-DED encoder, error injector and two-entry write queue.
module write_ecc (
    input              clk,
    input              rst,
    input              word_toggle,
    input      [255:0] word_data,
    input              word_first,
    input              inject_arm_toggle,
    input      [8:0]   inject_bit0,
    input      [8:0]   inject_bit1,
    input              inject_double,
    output reg         inject_done_toggle,
    output             queue_valid,
    output     [311:0] queue_data,
    output             queue_first,
    input              queue_pop
);

    `include "secded_functions.vh"

    reg         word_toggle_seen;
    reg         input_valid;
    reg [255:0] input_data;
    reg         input_first;

    reg         arm_toggle_seen;
    reg         armed;

    reg [1:0]   queue_count;
    reg [311:0] head_data;
    reg         head_first;
    reg [311:0] tail_data;
    reg         tail_first;

    // INPUT CAPTURE
    // The packer holds word_data for at least 8 clk_fast cycles after each toggle.
    always @(posedge clk) begin
        if (rst) begin
            word_toggle_seen <= 1'b0;
            input_valid      <= 1'b0;
        end else begin
            word_toggle_seen <= word_toggle;
            input_valid      <= word_toggle != word_toggle_seen;
        end
    end

    always @(posedge clk) begin
        if (word_toggle != word_toggle_seen) begin
            input_data  <= word_data;
            input_first <= word_first;
        end
    end

    // ENCODE
    reg [311:0] encoded;
    integer k;
    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            encoded[39 * k +: 39] = secded_encode(input_data[32 * k +: 32]);
    end

    // INJECTION
    always @(posedge clk) begin
        if (rst) begin
            arm_toggle_seen    <= 1'b0;
            armed              <= 1'b0;
            inject_done_toggle <= 1'b0;
        end else begin
            arm_toggle_seen <= inject_arm_toggle;
            if (input_valid && armed) begin
                armed              <= 1'b0;
                inject_done_toggle <= !inject_done_toggle;
            end else if (inject_arm_toggle != arm_toggle_seen) begin
                armed <= 1'b1;
            end
        end
    end

    // Bit numbers of 312 or more select no bit.
    reg [311:0] flip;
    integer n;
    always @(*) begin
        for (n = 0; n < 312; n = n + 1)
            flip[n] = armed && ((inject_bit0 == n[8:0]) || (inject_double && (inject_bit1 == n[8:0])));
    end

    wire [311:0] entry_data = encoded ^ flip;

    // WRITE QUEUE
    wire push = input_valid;
    wire pop  = queue_pop && (queue_count != 2'd0);

    always @(posedge clk) begin
        if (rst)
            queue_count <= 2'd0;
        else
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end

    always @(posedge clk) begin
        if (push && ((queue_count == 2'd0) || (pop && (queue_count == 2'd1)))) begin
            head_data  <= entry_data;
            head_first <= input_first;
        end else if (pop) begin
            head_data  <= tail_data;
            head_first <= tail_first;
        end

        if (push && ((queue_count == 2'd1 && !pop) || queue_count == 2'd2)) begin
            tail_data  <= entry_data;
            tail_first <= input_first;
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(push && !pop && queue_count == 2'd2));
            assert (!(queue_pop && queue_count == 2'd0));
        end
    end

    assign queue_valid = queue_count != 2'd0;
    assign queue_data  = head_data;
    assign queue_first = head_first;

endmodule
