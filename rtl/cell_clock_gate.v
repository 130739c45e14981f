// Integrated clock gate
module cell_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_en,
    output wire clk_out
);

    (* dont_touch = "true" *)
    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_en),
        .GCLK (clk_out)
    );

endmodule
