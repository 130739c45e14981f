// Behavioral models of the kit cells that the RTL instantiates (simulation only)
/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */

// Clock gate: enable latch open while CLK is low
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// Y = A1 & A2 | B1 & B2
module AO22x2_ASAP7_75t_L (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_L (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule

module TIEHIx1_ASAP7_75t_L (
    output wire H
);

    assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
    output wire L
);

    assign L = 1'b0;

endmodule

/* verilator lint_on LATCH */
/* verilator lint_on DECLFILENAME */
