// Register ring node with the configuration registers and the status shadow.
module reg_ring (
    clk,
    rst,
    functional_reset,
    tile_column,
    reg_in_valid,
    reg_in_write,
    reg_in_column,
    reg_in_address,
    reg_in_data,
    reg_out_valid,
    reg_out_write,
    reg_out_column,
    reg_out_address,
    reg_out_data,
    commit_request,
    commit_pps,
    commit_acknowledge,
    commit_rejected,
    inject_request,
    inject_bit0,
    inject_bit1,
    inject_double,
    inject_acknowledge,
    status_request,
    status_data,
    status_acknowledge
);

    parameter PIXELS_PER_CYCLE = 3;

    /* verilator lint_off UNUSEDPARAM */
    `include "pps_fields.vh"
    /* verilator lint_on UNUSEDPARAM */

    input                      clk;
    input                      rst;
    input                      functional_reset;       // rst_fast of the clk_fast domain, asynchronous here
    input      [4:0]           tile_column;
    input                      reg_in_valid;
    input                      reg_in_write;
    input      [4:0]           reg_in_column;
    input      [7:0]           reg_in_address;
    input      [31:0]          reg_in_data;
    output reg                 reg_out_valid;
    output reg                 reg_out_write;
    output reg [4:0]           reg_out_column;
    output reg [7:0]           reg_out_address;
    output reg [31:0]          reg_out_data;
    output reg                 commit_request;
    output reg [PPS_WIDTH-1:0] commit_pps;
    input                      commit_acknowledge;
    input                      commit_rejected;        // held with the acknowledge
    output reg                 inject_request;
    output reg [8:0]           inject_bit0;
    output reg [8:0]           inject_bit1;
    output reg                 inject_double;
    input                      inject_acknowledge;
    input                      status_request;
    input      [111:0]         status_data;            // held with the request
    output reg                 status_acknowledge;

    localparam [7:0] VERSION = 8'd2;

    localparam [7:0] ADDRESS_CAPABILITY    = 8'h00;
    localparam [7:0] ADDRESS_STATUS        = 8'h01;
    localparam [7:0] ADDRESS_COMMIT        = 8'h02;
    localparam [7:0] ADDRESS_ECC_INJECT    = 8'h03;
    localparam [7:0] ADDRESS_ECC_COUNTS    = 8'h05;
    localparam [7:0] ADDRESS_FRAME_COUNTS  = 8'h06;
    localparam [7:0] ADDRESS_DISPLAY       = 8'h07;
    localparam [7:0] ADDRESS_DECODE_CYCLES = 8'h08;
    localparam [7:0] ADDRESS_GEOMETRY      = 8'h10;
    localparam [7:0] ADDRESS_RC_START      = 8'h11;
    localparam [7:0] ADDRESS_RC_MODEL      = 8'h12;
    localparam [7:0] ADDRESS_TOOLS         = 8'h13;
    localparam [7:0] ADDRESS_RC_THRESH     = 8'h14;    // to 0x1A
    localparam [7:0] ADDRESS_RC_RANGE      = 8'h1B;    // to 0x1E
    localparam [7:0] ADDRESS_LAST_COLUMN   = 8'h1F;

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

    reg [PPS_WIDTH-1:0] staged_pps;
    reg                 geometry_error;
    reg                 commit_rejected_flag;
    reg                 commit_busy;
    reg                 inject_busy;
    reg [111:0]         status_shadow;
    reg                 status_reference;       // a copy has been taken since the ring reset
    reg                 underrun_seen;
    reg                 uncorrectable_seen;

    // ACCESS DECODE
    wire own_packet   = reg_in_valid && (reg_in_column == tile_column);
    wire write_access = own_packet && reg_in_write;
    wire read_access  = own_packet && !reg_in_write;

    // GEOMETRY CHECK
    // Both heights are multiples of 8, so the remainder is taken on height / 8,
    // which is at most 135 for a legal picture.
    function geometry_legal;
        input [10:0] slice_height;
        input [10:0] picture_height;
        reg   [15:0] remainder;
        reg   [15:0] divisor;
        integer s;
        begin
            remainder = {8'd0, picture_height[10:3]};
            for (s = 7; s >= 0; s = s - 1) begin
                divisor = {8'd0, slice_height[10:3]} << s;
                if (remainder >= divisor)
                    remainder = remainder - divisor;
            end
            geometry_legal = (slice_height[2:0] == 3'd0) && (slice_height[10:3] != 8'd0) &&
                             (picture_height[2:0] == 3'd0) && (picture_height[10:3] != 8'd0) &&
                             (picture_height <= 11'd1080) && (remainder == 16'd0);
        end
    endfunction

    wire geometry_write = write_access && (reg_in_address == ADDRESS_GEOMETRY);
    wire geometry_ok    = geometry_legal(reg_in_data[10:0], reg_in_data[26:16]);

    // PARAMETER WRITES
    reg [PPS_WIDTH-1:0] staged_next;
    integer i;
    always @(*) begin
        staged_next = staged_pps;
        if (write_access) begin
            case (reg_in_address)
                ADDRESS_GEOMETRY: begin
                    if (geometry_ok) begin
                        staged_next[PPS_SLICE_HEIGHT +: 11]   = reg_in_data[10:0];
                        staged_next[PPS_PICTURE_HEIGHT +: 11] = reg_in_data[26:16];
                    end
                end
                ADDRESS_RC_START: begin
                    staged_next[PPS_INITIAL_QP +: 4]        = reg_in_data[3:0];
                    staged_next[PPS_INITIAL_FULLNESS +: 16] = reg_in_data[31:16];
                end
                ADDRESS_RC_MODEL: begin
                    staged_next[PPS_RC_MODEL_SIZE +: 16] = reg_in_data[15:0];
                    staged_next[PPS_TGT_OFFSET_HI +: 4]  = reg_in_data[19:16];
                    staged_next[PPS_TGT_OFFSET_LO +: 4]  = reg_in_data[23:20];
                end
                ADDRESS_TOOLS: begin
                    staged_next[PPS_FLATNESS_ENABLE]    = reg_in_data[0];
                    staged_next[PPS_FLATNESS_QP +: 4]   = reg_in_data[7:4];
                    staged_next[PPS_BLOCK_PRED]         = reg_in_data[8];
                end
                ADDRESS_LAST_COLUMN: begin
                    staged_next[PPS_LAST_COLUMN +: 5]   = reg_in_data[4:0];
                end
                default: begin
                end
            endcase

            for (i = 0; i < 7; i = i + 1) begin
                if (reg_in_address == ADDRESS_RC_THRESH + i[7:0])
                    staged_next[PPS_THRESH + 32 * i +: 32] = reg_in_data;
            end

            // Byte 3 of RC_RANGE3 would be range 15, which does not exist.
            for (i = 0; i < 15; i = i + 1) begin
                if (reg_in_address == ADDRESS_RC_RANGE + i[9:2]) begin
                    staged_next[PPS_MIN_QP + 4 * i +: 4] = reg_in_data[8 * (i % 4) +: 4];
                    staged_next[PPS_MAX_QP + 4 * i +: 4] = reg_in_data[8 * (i % 4) + 4 +: 4];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            staged_pps <= PPS_RESET;
        else
            staged_pps <= staged_next;
    end

    // STATUS FLAGS
    wire status_write = write_access && (reg_in_address == ADDRESS_STATUS);

    always @(posedge clk) begin
        if (rst)
            geometry_error <= 1'b0;
        else if (geometry_write && !geometry_ok)
            geometry_error <= 1'b1;
        else if (status_write && reg_in_data[0])
            geometry_error <= 1'b0;
    end

    // COMMIT HANDSHAKE
    // The acknowledge counts only when two samples agree. A pulse from a
    // functional side that is leaving reset is then ignored.
    wire commit_ack_sync;
    reg  commit_ack_previous;

    sync_2ff u_commit_ack_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (commit_acknowledge),
        .data_out (commit_ack_sync)
    );

    wire commit_ack_high = commit_ack_sync && commit_ack_previous;
    wire commit_ack_low  = !commit_ack_sync && !commit_ack_previous;
    wire commit_write    = write_access && (reg_in_address == ADDRESS_COMMIT) && reg_in_data[0];
    wire commit_done     = commit_request && commit_ack_high;

    always @(posedge clk) begin
        if (rst) begin
            commit_ack_previous <= 1'b0;
            commit_busy         <= 1'b0;
            commit_request      <= 1'b0;
        end else begin
            commit_ack_previous <= commit_ack_sync;
            if (commit_done) begin
                commit_busy    <= 1'b0;
                commit_request <= 1'b0;
            end else if (commit_busy && commit_ack_low) begin
                commit_request <= 1'b1;
            end else if (commit_write && !commit_busy) begin
                commit_busy    <= 1'b1;
            end
        end
    end

    // The sent copy stays fixed until the commit is taken, whatever is written meanwhile.
    always @(posedge clk) begin
        if (commit_write && !commit_busy)
            commit_pps <= staged_pps;
    end

    always @(posedge clk) begin
        if (rst)
            commit_rejected_flag <= 1'b0;
        else if (commit_done && commit_rejected)
            commit_rejected_flag <= 1'b1;
        else if (status_write && reg_in_data[1])
            commit_rejected_flag <= 1'b0;
    end

    // ECC INJECTION HANDSHAKE
    wire inject_ack_sync;
    reg  inject_ack_previous;

    sync_2ff u_inject_ack_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (inject_acknowledge),
        .data_out (inject_ack_sync)
    );

    wire inject_ack_high = inject_ack_sync && inject_ack_previous;
    wire inject_ack_low  = !inject_ack_sync && !inject_ack_previous;
    wire inject_write    = write_access && (reg_in_address == ADDRESS_ECC_INJECT) && !inject_busy;
    wire inject_done     = inject_request && inject_ack_high;

    always @(posedge clk) begin
        if (rst) begin
            inject_ack_previous <= 1'b0;
            inject_busy         <= 1'b0;
            inject_request      <= 1'b0;
            inject_bit0         <= 9'd0;
            inject_bit1         <= 9'd0;
            inject_double       <= 1'b0;
        end else begin
            inject_ack_previous <= inject_ack_sync;
            if (inject_done) begin
                inject_busy    <= 1'b0;
                inject_request <= 1'b0;
            end else if (inject_busy && inject_ack_low) begin
                inject_request <= 1'b1;
            end else if (inject_write) begin
                inject_busy   <= reg_in_data[31];
                inject_bit0   <= reg_in_data[8:0];
                inject_bit1   <= reg_in_data[24:16];
                inject_double <= reg_in_data[30];
            end
        end
    end

    // STATUS SHADOW
    // While the functional domains are in reset, clk_half may be stopped and the bridge's request
    // and data hold whatever they held before, so no copy is taken and the handshake starts over.
    // The shadow keeps the last copy. The functional side leaves reset (rst_fast low) only after
    // clk_half has run for 15 cycles in reset, so the first request seen after that is a new one.
    wire status_request_sync;
    wire functional_reset_sync;

    sync_2ff u_status_request_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (status_request),
        .data_out (status_request_sync)
    );

    // Both synchronizers leave the ring reset on the same edge, so a request that was held through
    // the ring reset never arrives ahead of the functional reset.
    sync_2ff u_functional_reset_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (functional_reset),
        .data_out (functional_reset_sync)
    );

    wire status_copy = !functional_reset_sync && status_request_sync && !status_acknowledge;

    always @(posedge clk) begin
        if (rst) begin
            status_acknowledge <= 1'b0;
            status_shadow      <= 112'd0;
        end else if (functional_reset_sync) begin
            status_acknowledge <= 1'b0;
        end else if (status_request_sync && !status_acknowledge) begin
            status_acknowledge <= 1'b1;
            status_shadow      <= status_data;
        end else if (!status_request_sync) begin
            status_acknowledge <= 1'b0;
        end
    end

    // EVENT FLAGS
    // A copy sets a flag where its count is above the previous copy's. The first copy after the
    // ring reset only loads the reference. A set wins over a clear in the same cycle.
    wire underrun_rise      = status_copy && status_reference && (status_data[63:48] > status_shadow[63:48]);
    wire uncorrectable_rise = status_copy && status_reference && (status_data[31:16] > status_shadow[31:16]);

    always @(posedge clk) begin
        if (rst)
            status_reference <= 1'b0;
        else if (status_copy)
            status_reference <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst)
            underrun_seen <= 1'b0;
        else if (underrun_rise)
            underrun_seen <= 1'b1;
        else if (status_write && reg_in_data[4])
            underrun_seen <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            uncorrectable_seen <= 1'b0;
        else if (uncorrectable_rise)
            uncorrectable_seen <= 1'b1;
        else if (status_write && reg_in_data[5])
            uncorrectable_seen <= 1'b0;
    end

    // READ MUX
    reg [31:0] read_value;
    always @(*) begin
        read_value = 32'd0;
        case (reg_in_address)
            ADDRESS_CAPABILITY:    read_value = {16'd0, VERSION, 6'd0, PIXELS_PER_CYCLE[1:0]};
            ADDRESS_STATUS:        read_value = {26'd0, uncorrectable_seen, underrun_seen, inject_busy, commit_busy,
                                                 commit_rejected_flag, geometry_error};
            ADDRESS_ECC_INJECT:    read_value = {inject_busy, inject_double, 5'd0, inject_bit1, 7'd0, inject_bit0};
            ADDRESS_ECC_COUNTS:    read_value = status_shadow[31:0];
            ADDRESS_FRAME_COUNTS:  read_value = status_shadow[63:32];
            ADDRESS_DISPLAY:       read_value = {16'd0, status_shadow[79:64]};
            ADDRESS_DECODE_CYCLES: read_value = status_shadow[111:80];
            ADDRESS_GEOMETRY:      read_value = {5'd0, staged_pps[PPS_PICTURE_HEIGHT +: 11], 5'd0, staged_pps[PPS_SLICE_HEIGHT +: 11]};
            ADDRESS_RC_START:      read_value = {staged_pps[PPS_INITIAL_FULLNESS +: 16], 12'd0, staged_pps[PPS_INITIAL_QP +: 4]};
            ADDRESS_RC_MODEL:      read_value = {8'd0, staged_pps[PPS_TGT_OFFSET_LO +: 4], staged_pps[PPS_TGT_OFFSET_HI +: 4],
                                                 staged_pps[PPS_RC_MODEL_SIZE +: 16]};
            ADDRESS_TOOLS:         read_value = {23'd0, staged_pps[PPS_BLOCK_PRED], staged_pps[PPS_FLATNESS_QP +: 4], 3'd0,
                                                 staged_pps[PPS_FLATNESS_ENABLE]};
            ADDRESS_LAST_COLUMN:   read_value = {27'd0, staged_pps[PPS_LAST_COLUMN +: 5]};
            default: begin
            end
        endcase

        for (i = 0; i < 7; i = i + 1) begin
            if (reg_in_address == ADDRESS_RC_THRESH + i[7:0])
                read_value = staged_pps[PPS_THRESH + 32 * i +: 32];
        end

        for (i = 0; i < 15; i = i + 1) begin
            if (reg_in_address == ADDRESS_RC_RANGE + i[9:2]) begin
                read_value[8 * (i % 4) +: 4]     = staged_pps[PPS_MIN_QP + 4 * i +: 4];
                read_value[8 * (i % 4) + 4 +: 4] = staged_pps[PPS_MAX_QP + 4 * i +: 4];
            end
        end
    end

    // PACKET STAGE
    always @(posedge clk) begin
        if (rst) begin
            reg_out_valid   <= 1'b0;
            reg_out_write   <= 1'b0;
            reg_out_column  <= 5'd0;
            reg_out_address <= 8'd0;
            reg_out_data    <= 32'd0;
        end else begin
            reg_out_valid   <= reg_in_valid;
            reg_out_write   <= reg_in_write;
            reg_out_column  <= reg_in_column;
            reg_out_address <= reg_in_address;
            reg_out_data    <= read_access ? read_value : reg_in_data;
        end
    end

endmodule
