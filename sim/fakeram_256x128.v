// Simulation model of the 256x128 bank SRAM macro
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    // Read data is held for one cycle only and is unknown after a write or an idle cycle.
    always @(posedge clk) begin
        rd_out <= {128{1'bx}};
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

endmodule
