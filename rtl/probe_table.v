// Probe table SRAM with its two requesters. The reader's fetch always wins and
// its data is on rd_data in the next cycle only. A register-port request that
// meets a fetch waits one cycle, then writes or reads the word; the ack comes
// one cycle after a write and two after a read, with the registered read data.
module probe_table (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        rd,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        rd_wanted_next,

    input  wire        cfg_req,
    input  wire        cfg_req_next,
    input  wire        cfg_write,
    input  wire [6:0]  cfg_addr,
    input  wire [63:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [63:0] cfg_rdata
);

    reg         cfg_busy;
    reg         cfg_read_returning;
    reg         cfg_ack_last;
    reg         clock_enable;
    wire        cfg_access;
    wire        cfg_busy_next;
    wire        ram_clk;
    wire        sram_ce;
    wire        sram_we;
    wire [6:0]  sram_addr;
    wire [63:0] sram_rdata;

    // Arbitration
    assign cfg_access = cfg_req & ~cfg_busy & ~rd & ~rst;
    assign sram_ce = rd | cfg_access;
    assign sram_we = cfg_access & cfg_write;
    assign sram_addr = rd ? rd_addr : cfg_addr;

    // SRAM clock gate, enabled for the next cycle's first probe read of a slot or a
    // register request that is not busy. The enable ignores the reset, which only
    // clears the request.
    always @(posedge clk) begin
        clock_enable <= rd_wanted_next | (cfg_req_next & ~cfg_busy_next);
    end

    cell_clock_gate u_sram_clock_gate (
        .clk     (clk),
        .enable  (clock_enable),
        .test_en (scan_en),
        .clk_out (ram_clk)
    );

    fakeram7_128x64 u_ram (
        .rd_out  (sram_rdata),
        .addr_in (sram_addr),
        .we_in   (sram_we),
        .wd_in   (cfg_wdata),
        .clk     (ram_clk),
        .ce_in   (sram_ce)
    );

    // Every access needs the gate open. It is checked on the falling edge, so that from a
    // random start the enable register has taken its first value before the first check.
    always @(negedge clk) begin
        if (!rst) begin
            assert (!sram_ce || clock_enable || scan_en);
        end
    end

    assign rd_data = sram_rdata;

    // Register-port handshake. The request stays busy through the cycle after
    // its ack, so a request line that falls one cycle late is not taken twice.
    assign cfg_busy_next = cfg_access | (cfg_busy & ~cfg_ack_last);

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
            cfg_busy <= cfg_busy_next;
        end
    end

    always @(posedge clk) begin
        if (cfg_read_returning) begin
            cfg_rdata <= sram_rdata;
        end
    end

endmodule
