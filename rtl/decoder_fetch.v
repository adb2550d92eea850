// Rate buffer reader that cuts the slice's 64-bit entries into 48-bit mux words.
module decoder_fetch (
    input  wire         clk,
    input  wire         rst,
    input  wire         begin_line,
    input  wire         first_line,
    input  wire [12:0]  entry_base,
    input  wire [10:0]  slice_height,
    input  wire         fetching,
    input  wire         line_parsed,
    output wire         rate_read,
    output wire [6:0]   rate_read_address,
    input  wire [63:0]  rate_read_data,
    input  wire [12:0]  rate_written,
    output wire [143:0] words,           // next three mux words, the first in [143:96]
    output wire [1:0]   words_available,
    output wire         window_full,
    input  wire         filling,           // the three words of a slice start go this cycle
    input  wire [1:0]   words_taken,
    output wire         release_update,
    output wire [12:0]  release_value
);

  reg [255:0] window;                    // first bit in [255], zero below the valid units
  reg [4:0]   units;                     // valid 16-bit units in the window
  reg [12:0]  read_pointer;
  reg [12:0]  slice_end;
  reg [10:0]  slice_line;
  reg         pending;
  reg         pending_zero;
  reg         slice_closed;              // released up to the slice end

  // READ ISSUE
  // Entries at or past the slice end are never read, so zeros are appended in their place.
  wire        past_end = read_pointer >= slice_end;
  wire        written = read_pointer < rate_written;
  wire [4:0]  arrived_units = units + {2'b00, pending, 2'b00};
  wire [4:0]  kept_units = filling ? arrived_units - 5'd9 : arrived_units;
  wire        room = kept_units <= 5'd12;
  wire        issue = fetching && room && (past_end || written);

  assign rate_read = issue && !past_end;
  assign rate_read_address = read_pointer[6:0];

  // WINDOW UPDATE
  wire [63:0]  entry = pending_zero ? 64'd0 : rate_read_data;
  // A read is issued only with four units free, so the entry always fits.
  wire [255:0] placed_entry = {pending ? entry : 64'd0, 192'd0} >> {units, 4'b0000};
  wire [255:0] combined = window | placed_entry;
  wire [255:0] shifted = (words_taken == 2'd3) ? {combined[111:0], 144'd0} :
                         (words_taken == 2'd2) ? {combined[159:0], 96'd0} :
                         (words_taken == 2'd1) ? {combined[207:0], 48'd0} : combined;
  wire [4:0]   taken_units = {1'b0, words_taken, 2'b00} - {3'b000, words_taken};
  wire [4:0]   units_next = arrived_units - taken_units;

  // The entry read last cycle can be taken at once.
  assign words = combined[255:112];
  assign words_available = (arrived_units >= 5'd9) ? 2'd3 :
                           (arrived_units >= 5'd6) ? 2'd2 :
                           (arrived_units >= 5'd3) ? 2'd1 : 2'd0;
  assign window_full = (arrived_units == 5'd16);

  // SLICE BOUNDS
  wire [12:0] slice_entries = {slice_height[9:3], 6'b000000} - {3'b000, slice_height[10:3], 2'b00};
  wire        slice_finished = line_parsed && (slice_line == slice_height - 11'd1);

  // A read issued with the slice's last group must not pull the release back from the slice end.
  assign release_update = (begin_line && first_line) || slice_finished ||
                          (pending && !pending_zero && !slice_closed);
  assign release_value = (begin_line && first_line) ? entry_base :
                         slice_finished ? slice_end : read_pointer;

  always @(posedge clk) begin
    if (rst) begin
      units <= 5'd0;
      read_pointer <= 13'd0;
      slice_end <= 13'd0;
      slice_line <= 11'd0;
      pending <= 1'b0;
      pending_zero <= 1'b0;
      slice_closed <= 1'b0;
    end else if (begin_line && first_line) begin
      units <= 5'd0;
      read_pointer <= entry_base;
      slice_end <= entry_base + slice_entries;
      slice_line <= 11'd0;
      pending <= 1'b0;
      pending_zero <= 1'b0;
      slice_closed <= 1'b0;
    end else begin
      units <= units_next;
      pending <= issue;
      pending_zero <= past_end;
      if (issue && !past_end)
        read_pointer <= read_pointer + 13'd1;
      if (line_parsed)
        slice_line <= slice_line + 11'd1;
      if (slice_finished)
        slice_closed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst || (begin_line && first_line))
      window <= 256'd0;
    else
      window <= shifted;
  end

endmodule
