// Scan clock multiplexer built from kit cells so that constraints can name its output pin.
module clock_mux (
    input  clk_a,
    input  clk_b,
    input  select,      // 1 selects clk_b
    output clk_out
);

    wire select_n;

    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk_a),
        .A2 (select_n),
        .B1 (clk_b),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
