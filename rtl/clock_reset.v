// Clock roots, clock divider and reset sequencing for every domain.
module clock_reset (
    input  clk_fast_pin,
    input  ring_clk_pin,
    input  scan_clk,
    input  scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  scan_en,             // kept for the scan insertion flow
    /* verilator lint_on UNUSEDSIGNAL */
    input  rst_n,
    input  ring_rst_n,
    output clk_fast,
    output clk_half,
    output clk_qtr,
    output ring_clk,
    output reg rst_fast,
    output reg rst_half,
    output reg rst_qtr,
    output rst_ring,
    output tap_enable
);

    // Release points, counted in clk_fast cycles after the divider restarts.
    // Each reset register drops on the last edge of its own clock before the
    // common release edge, which is the 9th rising edge of clk_qtr.
    localparam [5:0] RELEASE_FAST = 6'd31;
    localparam [5:0] RELEASE_HALF = 6'd30;
    localparam [5:0] RELEASE_QTR  = 6'd28;
    localparam [5:0] RELEASE_DONE = 6'd32;

    reg       rst_n_registered;
    reg [1:0] divider;
    reg [5:0] release_count;

    // ROOT CLOCK
    clock_mux u_mux_fast (
        .clk_a   (clk_fast_pin),
        .clk_b   (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_fast)
    );

    // RESET INPUT AND DIVIDER
    // rst_n is a timed synchronous input. It must never pass through a
    // synchronizer, because every tile has to restart its divider on the same edge.
    always @(posedge clk_fast) begin
        rst_n_registered <= rst_n;
    end

    // Down counter, so both outputs rise together on the 00 to 11 step
    always @(posedge clk_fast) begin
        if (!rst_n_registered || scan_mode)
            divider <= 2'b00;
        else
            divider <= divider - 2'd1;
    end

    clock_mux u_mux_half (
        .clk_a   (divider[0]),
        .clk_b   (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_half)
    );

    clock_mux u_mux_qtr (
        .clk_a   (divider[1]),
        .clk_b   (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_qtr)
    );

    // RESET EXTENSION
    always @(posedge clk_fast) begin
        if (!rst_n_registered)
            release_count <= 6'd0;
        else if (release_count != RELEASE_DONE)
            release_count <= release_count + 6'd1;
    end

    // rst_fast takes the pin directly so that the ring outputs go idle one cycle after rst_n is sampled low.
    always @(posedge clk_fast) begin
        rst_fast <= !rst_n || (release_count < RELEASE_FAST);
    end

    // While rst_n is low these two clocks are stopped, so their first edge
    // after the restart still sees the level held from before. Both domains
    // are in reset from their second edge on. Holding them from the first edge
    // would need a clk_fast register on both reset trees, a 680 ps path to
    // every divided-domain flop.
    always @(posedge clk_half) begin
        rst_half <= !rst_n_registered || (release_count < RELEASE_HALF);
    end

    always @(posedge clk_qtr) begin
        rst_qtr <= !rst_n_registered || (release_count < RELEASE_QTR);
    end

    assign tap_enable = !rst_fast;

    // REGISTER RING CLOCK AND RESET
    clock_mux u_mux_ring (
        .clk_a   (ring_clk_pin),
        .clk_b   (scan_clk),
        .select  (scan_mode),
        .clk_out (ring_clk)
    );

    // Both edges of ring_rst_n are synchronized, so ring_clk must run during the reset.
    sync_2ff u_ring_reset_sync (
        .clk      (ring_clk),
        .rst      (1'b0),
        .data_in  (!ring_rst_n),
        .data_out (rst_ring)
    );

endmodule
