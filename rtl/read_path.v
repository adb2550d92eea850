// Frame store read pipeline: SEC-DED correction and the rate buffer writer.
module read_path (
    input              clk,
    input              rst,
    input              frame_restart,
    input      [311:0] store_read_data,
    input              read_tag_valid,
    input      [12:0]  read_tag_entry,
    output reg         rate_write,
    output reg [6:0]   rate_write_address,
    output reg [63:0]  rate_write_data,
    output reg [12:0]  rate_written,
    output reg [15:0]  ecc_corrected,
    output reg [15:0]  ecc_uncorrectable
);

    `include "secded_functions.vh"

    reg         fetch_valid;
    reg [12:0]  fetch_entry;

    reg         capture_valid;
    reg [12:0]  capture_entry;
    reg [311:0] capture_data;

    reg         decode_valid;
    reg [12:0]  decode_entry;
    reg [255:0] decode_data;
    reg [55:0]  decode_syndrome;

    reg         correct_valid;
    reg [12:0]  correct_entry;
    reg [255:0] correct_data;
    reg         correct_fixed;
    reg         correct_failed;

    reg         writer_busy;
    reg [1:0]   writer_index;
    reg         written_update;
    reg [12:0]  written_next;

    // PIPELINE CONTROL
    // A frame restart drops every word still in flight, since its entries
    // belong to the previous panel frame. A tag that comes with the restart is kept.
    always @(posedge clk) begin
        if (rst) begin
            fetch_valid   <= 1'b0;
            capture_valid <= 1'b0;
            decode_valid  <= 1'b0;
            correct_valid <= 1'b0;
        end else begin
            fetch_valid   <= read_tag_valid;
            capture_valid <= fetch_valid && !frame_restart;
            decode_valid  <= capture_valid && !frame_restart;
            correct_valid <= decode_valid && !frame_restart;
        end
    end

    // CAPTURE
    always @(posedge clk) begin
        fetch_entry <= read_tag_entry;
        if (fetch_valid) begin
            capture_entry <= fetch_entry;
            capture_data  <= store_read_data;
        end
    end

    // DECODE
    integer k;
    always @(posedge clk) begin
        if (capture_valid) begin
            decode_entry <= capture_entry;
            for (k = 0; k < 8; k = k + 1) begin
                decode_data[32 * k +: 32]    <= capture_data[39 * k +: 32];
                decode_syndrome[7 * k +: 7]  <= secded_syndrome(capture_data[39 * k +: 39]);
            end
        end
    end

    // CORRECT
    reg [255:0] fixed_data;
    reg [7:0]   slice_fixed;
    reg [7:0]   slice_failed;
    reg [33:0]  slice_result;
    integer j;
    always @(*) begin
        fixed_data   = 256'd0;
        slice_fixed  = 8'd0;
        slice_failed = 8'd0;
        for (j = 0; j < 8; j = j + 1) begin
            slice_result              = secded_correct(decode_data[32 * j +: 32], decode_syndrome[7 * j +: 7]);
            fixed_data[32 * j +: 32]  = slice_result[31:0];
            slice_fixed[j]            = slice_result[32];
            slice_failed[j]           = slice_result[33];
        end
    end

    always @(posedge clk) begin
        if (decode_valid) begin
            correct_entry  <= decode_entry;
            correct_data   <= fixed_data;
            correct_fixed  <= |slice_fixed;
            correct_failed <= |slice_failed;
        end
    end

    // ERROR COUNTERS
    // A code word counts once in each counter, however many slices it has in error.
    always @(posedge clk) begin
        if (rst) begin
            ecc_corrected     <= 16'd0;
            ecc_uncorrectable <= 16'd0;
        end else if (correct_valid) begin
            if (correct_fixed && ecc_corrected != 16'hffff)
                ecc_corrected <= ecc_corrected + 16'd1;
            if (correct_failed && ecc_uncorrectable != 16'hffff)
                ecc_uncorrectable <= ecc_uncorrectable + 16'd1;
        end
    end

    // RATE BUFFER WRITER
    // Four entries a word, one a cycle, the first in the cycle the word is
    // corrected. Entry j is {lane 2j, lane 2j+1}, the earlier lane in the upper
    // half, so the stream reads MSB first.
    wire       writer_start = correct_valid && !frame_restart;
    wire       writer_last  = writer_busy && (writer_index == 2'd3);
    wire [1:0] entry_index  = writer_busy ? writer_index : 2'd0;

    always @(posedge clk) begin
        if (rst || frame_restart) begin
            writer_busy  <= 1'b0;
            writer_index <= 2'd0;
        end else if (writer_start) begin
            writer_busy  <= 1'b1;
            writer_index <= 2'd1;
        end else if (writer_busy) begin
            writer_busy  <= !writer_last;
            writer_index <= writer_index + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst || frame_restart)
            rate_write <= 1'b0;
        else
            rate_write <= writer_start || writer_busy;
    end

    always @(posedge clk) begin
        rate_write_address <= correct_entry[6:0] + {5'd0, entry_index};
        rate_write_data    <= {correct_data[64 * entry_index +: 32], correct_data[64 * entry_index + 32 +: 32]};
    end

    // Written entries move on once the last entry of a word is in the macro.
    always @(posedge clk) begin
        if (rst || frame_restart) begin
            written_update <= 1'b0;
            rate_written   <= 13'd0;
        end else begin
            written_update <= writer_last;
            if (written_update)
                rate_written <= written_next;
        end
    end

    always @(posedge clk) begin
        if (writer_last)
            written_next <= correct_entry + 13'd4;
    end

    // The writer needs four cycles a word.
    always @(posedge clk) begin
        if (!rst && writer_start)
            assert (!writer_busy);
    end

endmodule
