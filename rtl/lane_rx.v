// Lane receiver: DDR capture and clock-domain crossing FIFO
//
// Each lane clock edge brings one byte and its frame bit. The rising-edge and falling-edge bytes are
// caught by one flop bank each at the pins and written together, as an 18-bit pair, into an 8-entry
// FIFO on the next rising edge. The core side reads the pair through Gray pointers and hands it on
// one byte at a time from a head register, rising-edge byte first, at most one byte per core cycle.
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
    input  wire       out_pop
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

    // Read pointer and byte select

    reg        read_half_q;
    wire [3:0] write_gray_sync;
    wire [3:0] read_bin_next;
    wire [17:0] head_pair;
    wire [8:0] next_byte;
    wire       fifo_empty;
    wire       head_load;
    wire       byte_take;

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
    assign next_byte = read_half_q ? head_pair[17:9] : head_pair[8:0];
    assign read_bin_next = read_bin_q + 4'd1;

    reg       head_valid_q;
    reg [8:0] head_byte_q;

    assign head_load = ~head_valid_q | out_pop;
    assign byte_take = head_load & ~fifo_empty;

    always @(posedge clk) begin
        if (rst) begin
            read_bin_q <= 4'd0;
            read_gray_q <= 4'd0;
            read_half_q <= 1'b0;
        end else if (byte_take) begin
            read_half_q <= ~read_half_q;
            if (read_half_q) begin
                read_bin_q <= read_bin_next;
                read_gray_q <= read_bin_next ^ {1'b0, read_bin_next[3:1]};
            end
        end
    end

    // Head register

    always @(posedge clk) begin
        if (rst) begin
            head_valid_q <= 1'b0;
        end else if (head_load) begin
            head_valid_q <= ~fifo_empty;
        end
    end

    always @(posedge clk) begin
        if (byte_take) begin
            head_byte_q <= next_byte;
        end
    end

    assign out_valid = head_valid_q;
    assign out_byte = head_byte_q[7:0];
    assign out_frame = head_byte_q[8];

endmodule
