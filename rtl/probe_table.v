// Probe table SRAM with its two requesters. The reader's fetch always wins and
// its data is on rd_data in the next cycle only. A register-port request that
// meets a fetch waits one cycle, then writes or reads the word; the ack comes
// one cycle after a write and two after a read, with the registered read data.
module probe_table (
    input  wire        clk,
    input  wire        rst,

    input  wire        rd,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [6:0]  cfg_addr,
    input  wire [63:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [63:0] cfg_rdata
);

    reg         cfg_busy;
    reg         cfg_read_returning;
    reg         cfg_ack_last;
    wire        cfg_access;
    wire        sram_ce;
    wire        sram_we;
    wire [6:0]  sram_addr;
    wire [63:0] sram_rdata;

    // Arbitration
    assign cfg_access = cfg_req & ~cfg_busy & ~rd & ~rst;
    assign sram_ce = rd | cfg_access;
    assign sram_we = cfg_access & cfg_write;
    assign sram_addr = rd ? rd_addr : cfg_addr;

    fakeram7_128x64 u_ram (
        .rd_out  (sram_rdata),
        .addr_in (sram_addr),
        .we_in   (sram_we),
        .wd_in   (cfg_wdata),
        .clk     (clk),
        .ce_in   (sram_ce)
    );

    assign rd_data = sram_rdata;

    // Register-port handshake. The request stays busy through the cycle after
    // its ack, so a request line that falls one cycle late is not taken twice.
    always @(posedge clk) begin
        if (rst) begin
            cfg_busy <= 1'b0;
            cfg_read_returning <= 1'b0;
            cfg_ack <= 1'b0;
            cfg_ack_last <= 1'b0;
        end else begin
            cfg_read_returning <= cfg_access & ~cfg_write;
            cfg_ack <= (cfg_access & cfg_write) | cfg_read_returning;
            cfg_ack_last <= cfg_ack;
            if (cfg_access) begin
                cfg_busy <= 1'b1;
            end else if (cfg_ack_last) begin
                cfg_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (cfg_read_returning) begin
            cfg_rdata <= sram_rdata;
        end
    end

endmodule
