// Lane receiver: DDR capture and clock-domain crossing FIFO
//
// Each lane clock edge brings one byte and its frame bit. The rising-edge and falling-edge bytes are
// caught by one flop bank each at the pins and written together, as an 18-bit pair, into an 8-entry
// FIFO on the next rising edge. The core side moves each pair through Gray pointers into a two-byte
// head register, rising-edge byte first. The deskew takes one byte a cycle from it, or drops both
// bytes at once when they have the same frame bit, so that a backlog of idle bytes clears quickly.
module lane_rx (
    input  wire       lane_clk,
    input  wire       lane_rst,
    input  wire [7:0] lane_data,
    input  wire       lane_frame,
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    output wire       out_valid,
    output wire [7:0] out_byte,
    output wire       out_frame,
    output wire       out_same,
    input  wire       out_pop,
    input  wire       out_drop
);

    localparam DEPTH = 8;

    // Capture at the pins
    // These flops have no reset and no logic in front of them, to keep the data delay matched
    // to the lane clock insertion.

    reg [8:0] rise_q;
    reg [8:0] fall_q;

    always @(posedge lane_clk) begin
        rise_q <= {lane_frame, lane_data};
    end

    always @(negedge lane_clk) begin
        fall_q <= {lane_frame, lane_data};
    end

    // Write pointer

    reg  [3:0] read_bin_q;
    reg  [3:0] read_gray_q;
    reg  [3:0] write_bin_q;
    reg  [3:0] write_gray_q;
    wire [3:0] read_gray_sync;
    wire [3:0] write_bin_next;
    wire       fifo_full;
    wire       write_enable;

    cell_sync #(
        .WIDTH       (4),
        .RESET_VALUE (4'b0000)
    ) u_read_pointer_sync (
        .clk (lane_clk),
        .rst (lane_rst),
        .d   (read_gray_q),
        .q   (read_gray_sync)
    );

    // A pair that arrives while the FIFO is full is dropped, which only happens when the
    // lane skew or clock rate is outside the specification.
    assign fifo_full = (write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    assign write_enable = ~fifo_full;
    assign write_bin_next = write_bin_q + 4'd1;

    always @(posedge lane_clk) begin
        if (lane_rst) begin
            write_bin_q <= 4'd0;
            write_gray_q <= 4'd0;
        end else if (write_enable) begin
            write_bin_q <= write_bin_next;
            write_gray_q <= write_bin_next ^ {1'b0, write_bin_next[3:1]};
        end
    end

    // Entries, one clock gate each

    wire [18*DEPTH-1:0] entry_data;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire       entry_clk;
            wire       entry_write;
            reg [17:0] data_q;

            assign entry_write = write_enable & (write_bin_q[2:0] == entry);

            cell_clock_gate u_entry_clock_gate (
                .clk     (lane_clk),
                .enable  (entry_write),
                .test_en (scan_en),
                .clk_out (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= {fall_q, rise_q};
            end

            assign entry_data[18*entry +: 18] = data_q;
        end
    endgenerate

    // Read pointer

    wire [3:0]  write_gray_sync;
    wire [3:0]  read_bin_next;
    wire [17:0] head_pair;
    wire        fifo_empty;

    cell_sync #(
        .WIDTH       (4),
        .RESET_VALUE (4'b0000)
    ) u_write_pointer_sync (
        .clk (clk),
        .rst (rst),
        .d   (write_gray_q),
        .q   (write_gray_sync)
    );

    assign fifo_empty = (read_gray_q == write_gray_sync);
    assign head_pair = entry_data[18*read_bin_q[2:0] +: 18];
    assign read_bin_next = read_bin_q + 4'd1;

    // Head pair, older byte in the low half
    // Only these flops take FIFO data. The pop and drop decisions look at them, never at a FIFO
    // entry, so the entries cross into the core through one qualified path.

    reg  [1:0]  head_fill_q;
    reg  [17:0] head_byte_q;
    wire        head_same;
    wire        drop_both;
    wire        pop;
    wire        pair_load;

    // A drop takes the second byte too when it has the head byte's frame bit
    assign head_same = head_fill_q[1] & (head_byte_q[17] == head_byte_q[8]);
    assign drop_both = out_drop & head_same;

    // The next pair is loaded once both bytes of the one before have gone
    assign pop = out_pop & head_fill_q[0];
    assign pair_load = ~fifo_empty & (~head_fill_q[0] | ((pop | out_drop) & ~head_fill_q[1]) | drop_both);

    always @(posedge clk) begin
        if (rst) begin
            read_bin_q <= 4'd0;
            read_gray_q <= 4'd0;
        end else if (pair_load) begin
            read_bin_q <= read_bin_next;
            read_gray_q <= read_bin_next ^ {1'b0, read_bin_next[3:1]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            head_fill_q <= 2'b00;
        end else if (pair_load) begin
            head_fill_q <= 2'b11;
        end else if (pop || out_drop) begin
            head_fill_q <= {1'b0, head_fill_q[1] & ~drop_both};
        end
    end

    always @(posedge clk) begin
        if (pair_load) begin
            head_byte_q <= head_pair;
        end else if (pop || out_drop) begin
            head_byte_q[8:0] <= head_byte_q[17:9];
        end
    end

    assign out_valid = head_fill_q[0];
    assign out_byte = head_byte_q[7:0];
    assign out_frame = head_byte_q[8];
    assign out_same = head_same;

endmodule
