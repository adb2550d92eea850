// Triple frame buffer of 24 single-port macros, 8 per buffer. Each macro's clock is gated by the
// macro's own access, and runs on every edge while test_enable is high.
module frame_store (
    input          clk,
    input          test_enable,
    input          write,
    input  [1:0]   write_buffer,
    input  [10:0]  write_address,
    input  [311:0] write_data,
    input          read,
    input  [1:0]   read_buffer,
    input  [10:0]  read_address,
    output [311:0] read_data
);

    reg  [1:0]   read_buffer_registered;
    wire [935:0] buffer_data;          // buffer b in bits [312b+311:312b]

    // BUFFERS
    genvar b;
    genvar k;
    generate
        for (b = 0; b < 3; b = b + 1) begin : g_buffer
            wire buffer_write = write && (write_buffer == b);
            wire buffer_read  = read && (read_buffer == b);

            for (k = 0; k < 8; k = k + 1) begin : g_slice
                sram_frame u_sram (
                    .clk        (clk),
                    .test_enable (test_enable),
                    .enable     (buffer_write || buffer_read),
                    .write      (buffer_write),
                    .address    (buffer_read ? read_address : write_address),
                    .write_data (write_data[39 * k +: 39]),
                    .read_data  (buffer_data[312 * b + 39 * k +: 39])
                );
            end
        end
    endgenerate

    // READ MUX
    always @(posedge clk) begin
        if (read)
            read_buffer_registered <= read_buffer;
    end

    assign read_data = (read_buffer_registered == 2'd2) ? buffer_data[935:624] :
                       (read_buffer_registered == 2'd1) ? buffer_data[623:312] :
                                                          buffer_data[311:0];

    // Buffer control never reads and writes one buffer in the same cycle.
    always @(posedge clk) begin
        if (read && write)
            assert (read_buffer != write_buffer);
    end

endmodule
