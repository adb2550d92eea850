// Frame store and DSC slice decoder tile for the panel-replay bridge.
module tiree_frc #(
    parameter PIXELS_PER_CYCLE = 3
) (
    input         clk_fast,
    input         ring_clk,
    input         scan_clk,
    input         rst_n,
    input         ring_rst_n,
    input  [4:0]  tile_column,
    input         scan_mode,
    input         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0] scan_in,              // chains are stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0] scan_out,

    input         ing_in_valid,
    input  [31:0] ing_in_data,
    input         ing_in_start,
    input         ing_in_frame,
    input  [4:0]  ing_in_column,
    output        ing_out_valid,
    output [31:0] ing_out_data,
    output        ing_out_start,
    output        ing_out_frame,
    output [4:0]  ing_out_column,

    input         pix_in_valid,
    input  [47:0] pix_in_data,
    input         pix_in_line,
    input         pix_in_frame,
    output        pix_out_valid,
    output [47:0] pix_out_data,
    output        pix_out_line,
    output        pix_out_frame,

    input         fsync_frame,
    input         fsync_line,

    input         reg_in_valid,
    input         reg_in_write,
    input  [4:0]  reg_in_column,
    input  [7:0]  reg_in_address,
    input  [31:0] reg_in_data,
    output        reg_out_valid,
    output        reg_out_write,
    output [4:0]  reg_out_column,
    output [7:0]  reg_out_address,
    output [31:0] reg_out_data
);

    /* verilator lint_off UNUSEDPARAM */
    `include "pps_fields.vh"
    /* verilator lint_on UNUSEDPARAM */

    assign scan_out = 16'd0;

    // CLOCKS AND RESETS
    wire clk_fast_root;
    wire clk_half;
    wire clk_qtr;
    wire ring_clk_root;
    wire rst_fast;
    wire rst_half;
    wire rst_qtr;
    wire rst_ring;
    wire tap_enable;

    clock_reset u_clock_reset (
        .clk_fast_pin (clk_fast),
        .ring_clk_pin (ring_clk),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .ring_rst_n   (ring_rst_n),
        .clk_fast     (clk_fast_root),
        .clk_half     (clk_half),
        .clk_qtr      (clk_qtr),
        .ring_clk     (ring_clk_root),
        .rst_fast     (rst_fast),
        .rst_half     (rst_half),
        .rst_qtr      (rst_qtr),
        .rst_ring     (rst_ring),
        .tap_enable   (tap_enable)
    );

    // INGRESS AND WRITE PATH
    wire         capture_valid;
    wire [31:0]  capture_data;
    wire         capture_start;
    wire         capture_frame;
    wire         chunk_end;
    wire [4:0]   chunk_end_column;
    wire         chunk_end_frame;

    ingress_tap u_ingress_tap (
        .clk              (clk_fast_root),
        .rst              (rst_fast),
        .tap_enable       (tap_enable),
        .tile_column      (tile_column),
        .ing_in_valid     (ing_in_valid),
        .ing_in_data      (ing_in_data),
        .ing_in_start     (ing_in_start),
        .ing_in_frame     (ing_in_frame),
        .ing_in_column    (ing_in_column),
        .ing_out_valid    (ing_out_valid),
        .ing_out_data     (ing_out_data),
        .ing_out_start    (ing_out_start),
        .ing_out_frame    (ing_out_frame),
        .ing_out_column   (ing_out_column),
        .capture_valid    (capture_valid),
        .capture_data     (capture_data),
        .capture_start    (capture_start),
        .capture_frame    (capture_frame),
        .chunk_end        (chunk_end),
        .chunk_end_column (chunk_end_column),
        .chunk_end_frame  (chunk_end_frame)
    );

    wire         word_toggle;
    wire [255:0] word_data;
    wire         word_first;

    write_packer u_write_packer (
        .clk           (clk_fast_root),
        .rst           (rst_fast),
        .capture_valid (capture_valid),
        .capture_data  (capture_data),
        .capture_start (capture_start),
        .capture_frame (capture_frame),
        .word_toggle   (word_toggle),
        .word_data     (word_data),
        .word_first    (word_first)
    );

    wire         inject_arm_toggle;
    wire [8:0]   inject_bit0;
    wire [8:0]   inject_bit1;
    wire         inject_double;
    wire         inject_done_toggle;
    wire         queue_valid;
    wire [311:0] queue_data;
    wire         queue_first;
    wire         queue_pop;

    write_ecc u_write_ecc (
        .clk                (clk_half),
        .rst                (rst_half),
        .word_toggle        (word_toggle),
        .word_data          (word_data),
        .word_first         (word_first),
        .inject_arm_toggle  (inject_arm_toggle),
        .inject_bit0        (inject_bit0),
        .inject_bit1        (inject_bit1),
        .inject_double      (inject_double),
        .inject_done_toggle (inject_done_toggle),
        .queue_valid        (queue_valid),
        .queue_data         (queue_data),
        .queue_first        (queue_first),
        .queue_pop          (queue_pop)
    );

    // BUFFER CONTROL AND FRAME STORE
    wire                 fsync_frame_registered;
    wire                 fsync_line_registered;
    wire                 store_write;
    wire [1:0]           store_write_buffer;
    wire [10:0]          store_write_address;
    wire                 store_read;
    wire [1:0]           store_read_buffer;
    wire [10:0]          store_read_address;
    wire                 read_tag_valid;
    wire [12:0]          read_tag_entry;
    wire                 frame_restart;
    wire [12:0]          rate_released;
    wire [PPS_WIDTH-1:0] active_pps;
    wire                 frame_started;
    wire                 line_toggle;
    wire                 line_first;
    wire                 line_black;
    wire [12:0]          line_entry_base;
    wire [10:0]          line_number;
    wire [PPS_WIDTH-1:0] line_pps;
    wire [15:0]          frames_completed;
    wire [15:0]          underruns;
    wire [7:0]           shown_sequence;
    wire [7:0]           newest_sequence;

    buffer_control u_buffer_control (
        .clk_fast            (clk_fast_root),
        .rst_fast            (rst_fast),
        .clk_half            (clk_half),
        .rst_half            (rst_half),
        .tile_column         (tile_column),
        .chunk_end           (chunk_end),
        .chunk_end_column    (chunk_end_column),
        .chunk_end_frame     (chunk_end_frame),
        .fsync_frame         (fsync_frame_registered),
        .fsync_line          (fsync_line_registered),
        .queue_valid         (queue_valid),
        .queue_first         (queue_first),
        .queue_pop           (queue_pop),
        .store_write         (store_write),
        .store_write_buffer  (store_write_buffer),
        .store_write_address (store_write_address),
        .store_read          (store_read),
        .store_read_buffer   (store_read_buffer),
        .store_read_address  (store_read_address),
        .read_tag_valid      (read_tag_valid),
        .read_tag_entry      (read_tag_entry),
        .frame_restart       (frame_restart),
        .rate_released       (rate_released),
        .active_pps          (active_pps),
        .frame_started       (frame_started),
        .line_toggle         (line_toggle),
        .line_first          (line_first),
        .line_black          (line_black),
        .line_entry_base     (line_entry_base),
        .line_number         (line_number),
        .line_pps            (line_pps),
        .frames_completed    (frames_completed),
        .underruns           (underruns),
        .shown_sequence      (shown_sequence),
        .newest_sequence     (newest_sequence)
    );

    wire [311:0] store_read_data;

    frame_store u_frame_store (
        .clk           (clk_half),
        .test_enable   (scan_en),
        .write         (store_write),
        .write_buffer  (store_write_buffer),
        .write_address (store_write_address),
        .write_data    (queue_data),
        .read          (store_read),
        .read_buffer   (store_read_buffer),
        .read_address  (store_read_address),
        .read_data     (store_read_data)
    );

    // READ PATH AND RATE BUFFER
    wire        rate_write;
    wire [6:0]  rate_write_address;
    wire [63:0] rate_write_data;
    wire [12:0] rate_written;
    wire [15:0] ecc_corrected;
    wire [15:0] ecc_uncorrectable;

    read_path u_read_path (
        .clk                (clk_half),
        .rst                (rst_half),
        .frame_restart      (frame_restart),
        .store_read_data    (store_read_data),
        .read_tag_valid     (read_tag_valid),
        .read_tag_entry     (read_tag_entry),
        .rate_write         (rate_write),
        .rate_write_address (rate_write_address),
        .rate_write_data    (rate_write_data),
        .rate_written       (rate_written),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable)
    );

    wire        rate_read;
    wire [6:0]  rate_read_address;
    wire [63:0] rate_read_data;

    sram_twoclock u_rate_buffer (
        .test_enable   (scan_en),
        .write_clk     (clk_half),
        .write_enable  (rate_write),
        .write_address (rate_write_address),
        .write_data    (rate_write_data),
        .read_clk      (clk_qtr),
        .read_enable   (rate_read),
        .read_address  (rate_read_address),
        .read_data     (rate_read_data)
    );

    // DECODER AND LINE BUFFER
    wire        line_write;
    wire [6:0]  line_write_address;
    wire [63:0] line_write_data;
    wire [1:0]  line_ready;
    wire [7:0]  cycles_last;
    wire [7:0]  cycles_max;
    wire [15:0] latency_max;

    slice_decoder #(
        .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
    ) u_slice_decoder (
        .clk                (clk_qtr),
        .rst                (rst_qtr),
        .scan_en            (scan_en),
        .line_toggle        (line_toggle),
        .line_first         (line_first),
        .line_black         (line_black),
        .line_entry_base    (line_entry_base),
        .line_number        (line_number),
        .line_pps           (line_pps),
        .frame_restart      (frame_restart),
        .rate_read          (rate_read),
        .rate_read_address  (rate_read_address),
        .rate_read_data     (rate_read_data),
        .rate_written       (rate_written),
        .rate_released      (rate_released),
        .line_write         (line_write),
        .line_write_address (line_write_address),
        .line_write_data    (line_write_data),
        .line_ready         (line_ready),
        .cycles_last        (cycles_last),
        .cycles_max         (cycles_max),
        .latency_max        (latency_max)
    );

    wire        line_read;
    wire [6:0]  line_read_address;
    wire [63:0] line_read_data;

    sram_twoclock u_line_buffer (
        .test_enable   (scan_en),
        .write_clk     (clk_qtr),
        .write_enable  (line_write),
        .write_address (line_write_address),
        .write_data    (line_write_data),
        .read_clk      (clk_qtr),
        .read_enable   (line_read),
        .read_address  (line_read_address),
        .read_data     (line_read_data)
    );

    // PIXEL RING
    pixel_ring u_pixel_ring (
        .clk               (clk_qtr),
        .rst               (rst_qtr),
        .tile_column       (tile_column),
        .pix_in_valid      (pix_in_valid),
        .pix_in_data       (pix_in_data),
        .pix_in_line       (pix_in_line),
        .pix_in_frame      (pix_in_frame),
        .pix_out_valid     (pix_out_valid),
        .pix_out_data      (pix_out_data),
        .pix_out_line      (pix_out_line),
        .pix_out_frame     (pix_out_frame),
        .fsync_frame_pin   (fsync_frame),
        .fsync_line_pin    (fsync_line),
        .fsync_frame       (fsync_frame_registered),
        .fsync_line        (fsync_line_registered),
        .line_read         (line_read),
        .line_read_address (line_read_address),
        .line_read_data    (line_read_data),
        .line_ready        (line_ready)
    );

    // REGISTER RING
    wire                 commit_request;
    wire [PPS_WIDTH-1:0] commit_pps;
    wire                 commit_acknowledge;
    wire                 commit_rejected;
    wire                 inject_request;
    wire [8:0]           staged_bit0;
    wire [8:0]           staged_bit1;
    wire                 staged_double;
    wire                 inject_acknowledge;
    wire                 status_request;
    wire [111:0]         status_data;
    wire                 status_acknowledge;

    reg_ring #(
        .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
    ) u_reg_ring (
        .clk                (ring_clk_root),
        .rst                (rst_ring),
        .functional_reset   (rst_fast),
        .tile_column        (tile_column),
        .reg_in_valid       (reg_in_valid),
        .reg_in_write       (reg_in_write),
        .reg_in_column      (reg_in_column),
        .reg_in_address     (reg_in_address),
        .reg_in_data        (reg_in_data),
        .reg_out_valid      (reg_out_valid),
        .reg_out_write      (reg_out_write),
        .reg_out_column     (reg_out_column),
        .reg_out_address    (reg_out_address),
        .reg_out_data       (reg_out_data),
        .commit_request     (commit_request),
        .commit_pps         (commit_pps),
        .commit_acknowledge (commit_acknowledge),
        .commit_rejected    (commit_rejected),
        .inject_request     (inject_request),
        .inject_bit0        (staged_bit0),
        .inject_bit1        (staged_bit1),
        .inject_double      (staged_double),
        .inject_acknowledge (inject_acknowledge),
        .status_request     (status_request),
        .status_data        (status_data),
        .status_acknowledge (status_acknowledge)
    );

    reg_bridge u_reg_bridge (
        .clk                (clk_half),
        .rst                (rst_half),
        .commit_request     (commit_request),
        .commit_pps         (commit_pps),
        .commit_acknowledge (commit_acknowledge),
        .commit_rejected    (commit_rejected),
        .inject_request     (inject_request),
        .request_bit0       (staged_bit0),
        .request_bit1       (staged_bit1),
        .request_double     (staged_double),
        .inject_acknowledge (inject_acknowledge),
        .status_request     (status_request),
        .status_data        (status_data),
        .status_acknowledge (status_acknowledge),
        .active_pps         (active_pps),
        .frame_started      (frame_started),
        .inject_arm_toggle  (inject_arm_toggle),
        .inject_bit0        (inject_bit0),
        .inject_bit1        (inject_bit1),
        .inject_double      (inject_double),
        .inject_done_toggle (inject_done_toggle),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable),
        .frames_completed   (frames_completed),
        .underruns          (underruns),
        .shown_sequence     (shown_sequence),
        .newest_sequence    (newest_sequence),
        .cycles_last        (cycles_last),
        .cycles_max         (cycles_max),
        .latency_max        (latency_max)
    );

endmodule
