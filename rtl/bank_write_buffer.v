// Write buffer in front of one bank SRAM. Reads from the transpose reader always
// go to the SRAM in their own cycle, so a write for this bank is held in a small
// FIFO until a cycle without a read. A write that finds the buffer empty in a
// free cycle goes straight to the SRAM.
module bank_write_buffer #(
    parameter BANK  = 0,
    parameter DEPTH = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         wr_valid,
    input  wire [2:0]   wr_bank,
    input  wire [7:0]   wr_addr,
    input  wire [127:0] wr_data,

    input  wire         rd_en,
    input  wire [7:0]   rd_addr,

    // next cycle's access, for the SRAM clock gate
    input  wire         rd_wanted_next,
    input  wire         wr_valid_next,
    input  wire [2:0]   wr_bank_next,

    output wire [1:0]   pending,

    output reg          sram_clock_enable,
    output wire         sram_ce,
    output wire         sram_we,
    output wire [7:0]   sram_addr,
    output wire [127:0] sram_wdata
);

    localparam integer LAST = DEPTH - 1;
    localparam [2:0] BANK_INDEX = BANK[2:0];
    localparam [1:0] LAST_ENTRY = LAST[1:0];

    reg  [DEPTH-1:0] entry_valid;
    wire [DEPTH-1:0] entry_valid_next;
    reg  [1:0]       head;
    reg  [1:0]       tail;
    wire [DEPTH-1:0] entry_load;
    wire [DEPTH-1:0] entry_slot;
    wire [135:0]     entry_word [0:DEPTH-1];
    reg  [135:0]     head_word;

    wire hit;
    wire empty;
    wire full;
    wire drain;
    wire direct;
    wire push;

    // Write selection
    assign hit = wr_valid & (wr_bank == BANK_INDEX);
    assign empty = ~|entry_valid;
    assign full = &entry_valid;
    assign drain = ~rd_en & ~empty;
    assign direct = ~rd_en & empty & hit;
    assign push = hit & ~direct;

    // Entry registers
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            localparam [1:0] POSITION = entry;
            wire        entry_clk;
            reg [135:0] word;

            assign entry_load[entry] = push & (tail == POSITION);
            assign entry_valid_next[entry] = entry_load[entry] | (entry_valid[entry] & ~(drain & (head == POSITION)));

            cell_clock_gate u_entry_gate (
                .clk     (clk),
                .enable  (entry_load[entry]),
                .test_en (scan_en),
                .clk_out (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {wr_addr, wr_data};
            end

            assign entry_word[entry] = word;
            assign entry_slot[entry] = word[135];
        end
    endgenerate

    integer index;

    always @(*) begin
        head_word = entry_word[0];
        for (index = 1; index < DEPTH; index = index + 1) begin
            if (head == index[1:0]) begin
                head_word = entry_word[index];
            end
        end
    end

    // Occupancy
    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= {DEPTH{1'b0}};
            head <= 2'd0;
            tail <= 2'd0;
        end else begin
            entry_valid <= entry_valid_next;
            if (drain) begin
                head <= (head == LAST_ENTRY) ? 2'd0 : head + 2'd1;
            end
            if (push) begin
                tail <= (tail == LAST_ENTRY) ? 2'd0 : tail + 2'd1;
            end
        end
    end

    assign pending[0] = |(entry_valid & ~entry_slot);
    assign pending[1] = |(entry_valid & entry_slot);

    // SRAM port
    assign sram_ce = rd_en | ~empty | hit;
    assign sram_we = ~rd_en & (~empty | hit);
    assign sram_addr = rd_en ? rd_addr : (empty ? wr_addr : head_word[135:128]);
    assign sram_wdata = empty ? wr_data : head_word[127:0];

    // SRAM clock enable for the next cycle. It leaves out the ready flop and the reset,
    // so the gate may open in a cycle without an access but never misses one.
    always @(posedge clk) begin
        sram_clock_enable <= rd_wanted_next | (|entry_valid_next) | (wr_valid_next & (wr_bank_next == BANK_INDEX));
    end

    // The bank's write rate leaves the buffer room by design; a push into a full
    // buffer that is not draining would lose a word.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(push && full && !drain));
        end
    end

endmodule
