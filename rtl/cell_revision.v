// Metal-programmable revision field
module cell_revision #(
    parameter [7:0] REVISION = 8'h00
) (
    output wire [7:0] revision
);

    // Both ties of every bit stay in the layout and only the one that REVISION selects drives the
    // bit, so a later release can change the field in metal alone. The other tie keeps no net.
    wire [7:0] high;
    wire [7:0] low;

    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H(high[0]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit0_low (.L(low[0]));
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit1_high (.H(high[1]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit1_low (.L(low[1]));
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit2_high (.H(high[2]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit2_low (.L(low[2]));
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit3_high (.H(high[3]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit3_low (.L(low[3]));
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit4_high (.H(high[4]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit4_low (.L(low[4]));
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit5_high (.H(high[5]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit5_low (.L(low[5]));
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit6_high (.H(high[6]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit6_low (.L(low[6]));
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit7_high (.H(high[7]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit7_low (.L(low[7]));

    assign revision = (REVISION & high) | (~REVISION & low);

endmodule
