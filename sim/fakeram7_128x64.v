// Simulation model of the 128x64 probe SRAM macro
module fakeram7_128x64 (
    output reg  [63:0]  rd_out,
    input  wire [6:0]   addr_in,
    input  wire         we_in,
    input  wire [63:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [63:0]  mem [0:127];

    // Read data is held for one cycle only and is unknown after a write or an idle cycle.
    always @(posedge clk) begin
        rd_out <= {64{1'bx}};
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

endmodule
