// Two-flop synchronizer for a single level signal.
module sync_2ff (
    input  clk,
    input  rst,
    input  data_in,
    output data_out
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (rst) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= data_in;
            stable <= meta;
        end
    end

    assign data_out = stable;

endmodule
