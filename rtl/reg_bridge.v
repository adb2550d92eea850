// Functional side of the register ring: active parameter set, injection hand-off and status snapshots.
module reg_bridge (
    clk,
    rst,
    commit_request,
    commit_pps,
    commit_acknowledge,
    commit_rejected,
    inject_request,
    request_bit0,
    request_bit1,
    request_double,
    inject_acknowledge,
    status_request,
    status_data,
    status_acknowledge,
    active_pps,
    frame_started,
    inject_arm_toggle,
    inject_bit0,
    inject_bit1,
    inject_double,
    inject_done_toggle,
    ecc_corrected,
    ecc_uncorrectable,
    frames_completed,
    underruns,
    shown_sequence,
    newest_sequence,
    cycles_last,
    cycles_max,
    latency_max
);

    /* verilator lint_off UNUSEDPARAM */
    `include "pps_fields.vh"
    /* verilator lint_on UNUSEDPARAM */

    input                      clk;
    input                      rst;
    input                      commit_request;
    input      [PPS_WIDTH-1:0] commit_pps;             // held with the request
    output reg                 commit_acknowledge;
    output reg                 commit_rejected;
    input                      inject_request;
    input      [8:0]           request_bit0;           // held with the request
    input      [8:0]           request_bit1;
    input                      request_double;
    output reg                 inject_acknowledge;
    output reg                 status_request;
    output reg [111:0]         status_data;
    input                      status_acknowledge;
    output reg [PPS_WIDTH-1:0] active_pps;
    input                      frame_started;
    output reg                 inject_arm_toggle;
    output reg [8:0]           inject_bit0;
    output reg [8:0]           inject_bit1;
    output reg                 inject_double;
    input                      inject_done_toggle;
    input      [15:0]          ecc_corrected;
    input      [15:0]          ecc_uncorrectable;
    input      [15:0]          frames_completed;
    input      [15:0]          underruns;
    input      [7:0]           shown_sequence;
    input      [7:0]           newest_sequence;
    input      [7:0]           cycles_last;
    input      [7:0]           cycles_max;
    input      [15:0]          latency_max;

    // Register reset values in parameter set order, last_column first
    localparam [PPS_WIDTH-1:0] PPS_RESET = {
        5'd23,
        60'hfcba98766554432,                                    // max_qp 14 to 0
        60'h987654332211000,                                    // min_qp 14 to 0
        224'h0e00_0d00_0c00_0b00_0a00_0900_0800_0700_0600_0500_0400_0300_0200_0100,
        1'b1, 4'd6, 1'b1,                                       // block_pred, flatness_qp, flatness_enable
        4'd3, 4'd3, 16'h1000,                                   // tgt_offset_lo, tgt_offset_hi, rc_model_size
        16'd0, 4'd4,                                            // initial_fullness, initial_qp
        11'd1080, 11'd8                                         // picture_height, slice_height
    };

    localparam GEOMETRY_BITS = PPS_PICTURE_HEIGHT + 11;

    // COMMIT
    // Only a rising request is taken, so a request that is still high when this
    // side leaves reset is taken again, and a held request is never taken twice.
    wire commit_request_sync;
    reg  commit_request_previous;

    sync_2ff u_commit_request_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (commit_request),
        .data_out (commit_request_sync)
    );

    wire commit_take      = commit_request_sync && !commit_request_previous;
    wire geometry_changed = commit_pps[GEOMETRY_BITS-1:0] != active_pps[GEOMETRY_BITS-1:0];
    wire commit_refused   = frame_started && geometry_changed;

    always @(posedge clk) begin
        if (rst) begin
            commit_request_previous <= 1'b0;
            commit_acknowledge      <= 1'b0;
            commit_rejected         <= 1'b0;
            active_pps              <= PPS_RESET;
        end else begin
            commit_request_previous <= commit_request_sync;
            if (commit_take) begin
                commit_acknowledge <= 1'b1;
                commit_rejected    <= commit_refused;
                if (!commit_refused)
                    active_pps <= commit_pps;
            end else if (!commit_request_sync) begin
                commit_acknowledge <= 1'b0;
            end
        end
    end

    // ECC INJECTION
    // The acknowledge waits until the write path has flipped the bits. If the
    // request falls meanwhile, the injection still completes but is not acknowledged.
    wire inject_request_sync;
    reg  inject_request_previous;
    reg  inject_pending;
    reg  inject_waiting;
    reg  inject_abandoned;
    reg  inject_done_seen;

    sync_2ff u_inject_request_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (inject_request),
        .data_out (inject_request_sync)
    );

    wire inject_rising = inject_request_sync && !inject_request_previous;
    wire inject_done   = inject_done_toggle != inject_done_seen;
    wire inject_start  = inject_pending && inject_request_sync && !inject_waiting && !inject_acknowledge;

    always @(posedge clk) begin
        if (rst) begin
            inject_request_previous <= 1'b0;
            inject_pending          <= 1'b0;
            inject_done_seen        <= 1'b0;
        end else begin
            inject_request_previous <= inject_request_sync;
            inject_done_seen        <= inject_done_toggle;
            if (!inject_request_sync || inject_start)
                inject_pending <= 1'b0;
            else if (inject_rising)
                inject_pending <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            inject_waiting     <= 1'b0;
            inject_abandoned   <= 1'b0;
            inject_acknowledge <= 1'b0;
            inject_arm_toggle  <= 1'b0;
            inject_bit0        <= 9'd0;
            inject_bit1        <= 9'd0;
            inject_double      <= 1'b0;
        end else if (inject_waiting) begin
            if (!inject_request_sync)
                inject_abandoned <= 1'b1;
            if (inject_done) begin
                inject_waiting     <= 1'b0;
                inject_acknowledge <= inject_request_sync && !inject_abandoned;
            end
        end else if (inject_acknowledge) begin
            if (!inject_request_sync)
                inject_acknowledge <= 1'b0;
        end else if (inject_start) begin
            inject_waiting    <= 1'b1;
            inject_abandoned  <= 1'b0;
            inject_arm_toggle <= !inject_arm_toggle;
            inject_bit0       <= request_bit0;
            inject_bit1       <= request_bit1;
            inject_double     <= request_double;
        end
    end

    // STATUS SNAPSHOTS
    // A new snapshot every 256 cycles (348 ns) keeps the ring's copy well inside 2 us.
    wire      status_ack_sync;
    reg [7:0] status_timer;

    sync_2ff u_status_ack_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (status_acknowledge),
        .data_out (status_ack_sync)
    );

    always @(posedge clk) begin
        if (rst) begin
            status_timer   <= 8'd0;
            status_request <= 1'b0;
        end else begin
            status_timer <= status_timer + 8'd1;
            if (status_request) begin
                if (status_ack_sync)
                    status_request <= 1'b0;
            end else if (!status_ack_sync && status_timer == 8'd0) begin
                status_request <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!status_request && !status_ack_sync && status_timer == 8'd0)
            status_data <= {latency_max, cycles_max, cycles_last, newest_sequence, shown_sequence,
                            underruns, frames_completed, ecc_uncorrectable, ecc_corrected};
    end

endmodule
