// Clock multiplexer: test clock when test_mode is high
//
// The kit has no two-input multiplexer, so the clock passes through a single
// AO22 cell whose select pair comes from test_mode and its inverse. test_mode is
// static in every mode, so the inverter is off the clock path. Both instances
// carry dont_touch, which keeps synthesis from merging or rebuilding the clock
// path into other gates.
module cell_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

    wire test_mode_n;

    (* dont_touch = "true" *)
    INVx1_ASAP7_75t_L u_select_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    (* dont_touch = "true" *)
    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clk_func),
        .A2 (test_mode_n),
        .B1 (clk_test),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
