// Wrapper for one 128 x 64 register file macro with separate write and read clocks. Each clock runs
// only on edges on which its port is used, and on every edge while test_enable is high.
module sram_twoclock (
    input         test_enable,
    input         write_clk,
    input         write_enable,
    input  [6:0]  write_address,
    input  [63:0] write_data,
    input         read_clk,
    input         read_enable,
    input  [6:0]  read_address,
    output [63:0] read_data
);

    wire write_macro_clock;
    wire read_macro_clock;

    clock_gate u_write_gate (
        .clk         (write_clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gclk        (write_macro_clock)
    );

    clock_gate u_read_gate (
        .clk         (read_clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gclk        (read_macro_clock)
    );

    fakeregfile_128x64 u_macro (
        .wclk      (write_macro_clock),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_macro_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
