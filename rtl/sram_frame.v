// Wrapper for one 2048 x 39 frame store macro. The macro's clock runs only on edges on which it
// reads or writes, and on every edge while test_enable is high.
module sram_frame (
    input         clk,
    input         test_enable,
    input         enable,
    input         write,
    input  [10:0] address,
    input  [38:0] write_data,
    output [38:0] read_data
);

    wire macro_clock;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (macro_clock)
    );

    fakeram7_2048x39 u_macro (
        .clk     (macro_clock),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
