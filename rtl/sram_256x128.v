// Bank SRAM, 256 words of 128 bits, read data valid the cycle after the read
module sram_256x128 (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         clock_enable,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    wire ram_clk;

    cell_clock_gate u_sram_clock_gate (
        .clk     (clk),
        .enable  (clock_enable),
        .test_en (scan_en),
        .clk_out (ram_clk)
    );

    fakeram_256x128 u_ram (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (ram_clk),
        .ce_in   (ce)
    );

    // Every access needs the gate open. It is checked on the falling edge, so that from a
    // random start the enable register has taken its first value before the first check.
    always @(negedge clk) begin
        if (!rst) begin
            assert (!ce || clock_enable || scan_en);
        end
    end

endmodule
