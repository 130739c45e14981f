// The unpacker turns payload words into bank writes of four tones, each {Q16, I16}.
// A group of four tones at width w is exactly w payload bytes, so the word that brings
// a group's last byte completes it. The last five words stay in a window register, and
// the next cycle picks the group out by its end byte and spreads its eight components
// over 16-bit fields. A last group that ends beyond the payload takes the zero words
// that it lacks into the window together with the last word.
module sample_unpacker (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         report_abort,

    // payload from the parser; payload_last without payload_valid drops the report
    input  wire         payload_valid,
    input  wire [31:0]  payload_data,
    input  wire         payload_last,
    input  wire         payload_slot,
    input  wire [3:0]   payload_line,
    input  wire [4:0]   payload_width,
    input  wire [8:0]   payload_tone_count,

    // bank writes
    output reg          wr_valid,
    output reg  [2:0]   wr_bank,
    output reg  [7:0]   wr_addr,
    output wire [127:0] wr_data,
    output wire         wr_valid_next,
    output wire [2:0]   wr_bank_next,

    // busy covers the stages before the bank write, writing the write itself
    output wire [1:0]   busy,
    output wire [1:0]   writing
);

    // Tones kept in the last group, from tone_count mod 4
    function [3:0] tone_mask;
        input [1:0] tones;
        begin
            case (tones)
                2'd1: tone_mask = 4'b0001;
                2'd2: tone_mask = 4'b0011;
                2'd3: tone_mask = 4'b0111;
                default: tone_mask = 4'b1111;
            endcase
        end
    endfunction

    // Word intake
    //
    // end_byte is the position of the current group's last byte, counted in bytes from
    // the start of the next word. A word completes the group when the position falls
    // within it (0 to 3), and the last word completes it in any case.

    reg        receiving;
    reg        padding;
    reg        groups_done;
    reg [4:0]  end_byte;
    reg [5:0]  group;
    reg [8:0]  tone_count;
    reg [3:0]  last_mask;
    reg        report_slot;
    reg [3:0]  report_line;
    reg [4:0]  report_width;

    wire       start;
    wire       close;
    wire       abort_now;
    wire       real_word;
    wire       word_in;
    wire [4:0] width_now;
    wire [4:0] first_end_byte;
    wire [4:0] end_byte_now;
    wire [4:0] end_byte_next;
    wire [5:0] group_now;
    wire [8:0] tone_count_now;
    wire [8:0] tones_through;
    wire       done_now;
    wire [1:0] pad_words;
    wire       complete;
    wire       final_group;
    wire [3:0] last_mask_now;
    wire [3:0] end_hot;
    wire [12:0] width_hot;

    assign start = payload_valid & ~receiving & ~padding;

    // An abort does not reach a report whose last word has arrived: its end may
    // already be on the way to the tracker.
    assign abort_now = report_abort & ~padding & ~(payload_valid & payload_last);
    assign close = payload_last & ~payload_valid;
    assign real_word = payload_valid & ~padding & ~abort_now;
    assign word_in = real_word | padding;

    assign width_now = start ? payload_width : report_width;
    assign first_end_byte = payload_width - 5'd1;
    assign end_byte_now = start ? first_end_byte : end_byte;
    assign group_now = start ? 6'd0 : group;
    assign done_now = start ? 1'b0 : groups_done;
    assign tone_count_now = start ? payload_tone_count : tone_count;
    assign tones_through = {1'b0, group_now, 2'b00} + 9'd4;
    assign last_mask_now = start ? tone_mask(payload_tone_count[1:0]) : last_mask;

    // Zero words after the incoming one that bring the last group's end into the window.
    // This selects the shift of all 152 window bits, so it is decoded from flops without
    // going through start.
    assign pad_words = ~(payload_last | padding) ? 2'd0
                     : (receiving | padding) ? end_byte[3:2]
                     : first_end_byte[3:2];

    // Byte of the group's end within its word, with or without padding
    assign end_hot = {end_byte_now[1:0] == 2'd3, end_byte_now[1:0] == 2'd2, end_byte_now[1:0] == 2'd1, end_byte_now[1:0] == 2'd0};

    genvar width_index;
    generate
        for (width_index = 0; width_index < 13; width_index = width_index + 1) begin : g_width_hot
            assign width_hot[width_index] = (width_now == width_index + 4);
        end
    endgenerate

    assign complete = word_in & ~done_now & ((end_byte_now < 5'd4) | payload_last | padding);
    assign final_group = complete & ((tones_through >= tone_count_now) | (group_now == 6'd63));

    // When the last word also completes the group before the last one, the last group
    // is written from a padding cycle right after it, because only one write leaves per
    // cycle. This happens at widths 5, 6, 7, 9 and 11 only.
    always @(posedge clk) begin
        if (rst) begin
            receiving <= 1'b0;
            padding <= 1'b0;
        end else if (padding) begin
            padding <= 1'b0;
        end else if (abort_now || close) begin
            receiving <= 1'b0;
        end else if (real_word) begin
            receiving <= ~payload_last;
            padding <= payload_last & ~final_group & ~done_now;
        end
    end

    assign end_byte_next = complete ? (end_byte_now + width_now - 5'd4) : (end_byte_now - 5'd4);

    always @(posedge clk) begin
        if (word_in) begin
            end_byte <= end_byte_next;
            group <= complete ? (group_now + 6'd1) : group_now;
            groups_done <= done_now | final_group;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            tone_count <= payload_tone_count;
            report_slot <= payload_slot;
            report_line <= payload_line;
            report_width <= payload_width;
            last_mask <= last_mask_now;
        end
    end

    // Window of the last five words, newest at the top. The oldest word's low byte
    // is never selected, so it is not kept.
    wire [159:8] window;
    wire [31:0]  word_data;
    wire [255:8] stream;
    reg  [159:8] window_next;

    assign word_data = padding ? 32'd0 : payload_data;
    assign stream = {96'd0, word_data, window[159:40]};

    always @(*) begin
        case (pad_words)
            2'd1: window_next = stream[191:40];
            2'd2: window_next = stream[223:72];
            2'd3: window_next = stream[255:104];
            default: window_next = stream[159:8];
        endcase
    end

    genvar slice;
    generate
        for (slice = 0; slice < 5; slice = slice + 1) begin : g_window
            localparam integer LOW = (slice == 0) ? 8 : 32 * slice;
            wire                slice_clk;
            reg [32*slice+31:LOW] slice_word;

            cell_clock_gate u_window_gate (
                .clk     (clk),
                .enable  (word_in),
                .test_en (scan_en),
                .clk_out (slice_clk)
            );

            always @(posedge slice_clk) begin
                slice_word <= window_next[32*slice+31:LOW];
            end

            assign window[32*slice+31:LOW] = slice_word;
        end
    endgenerate

    // Selection stage registers
    //
    // The end byte and the width are kept one-hot, in one copy per 32-bit slice, so
    // that no select flop drives more than a slice of the multiplexers.

    reg        select_valid;
    reg [15:0] select_end;
    reg [51:0] select_width;
    reg [5:0]  select_group;
    reg       select_slot;
    reg [3:0] select_line;
    reg [3:0] select_mask;

    always @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= complete;
        end
    end

    always @(posedge clk) begin
        if (complete) begin
            select_end <= {4{end_hot}};
            select_width <= {4{width_hot}};
            select_group <= group_now;
            select_slot <= start ? payload_slot : report_slot;
            select_line <= start ? payload_line : report_line;
            select_mask <= final_group ? last_mask_now : 4'b1111;
        end
    end

    // Group select and component spread
    //
    // top holds the group's last byte in bits [127:120]. Component k of the group sits
    // at top bit 128 - 8w + k*w, and its MSB goes to bit 15 of field k.

    reg [127:0] top;
    reg [127:0] spread;
    reg [127:0] masked;
    integer width_value;
    integer component;
    integer position;
    integer part;

    always @(*) begin
        for (part = 0; part < 4; part = part + 1) begin
            top[32*part +: 32] = ({32{select_end[4*part]}} & window[32*part + 8 +: 32])
                               | ({32{select_end[4*part + 1]}} & window[32*part + 16 +: 32])
                               | ({32{select_end[4*part + 2]}} & window[32*part + 24 +: 32])
                               | ({32{select_end[4*part + 3]}} & window[32*part + 32 +: 32]);
        end
    end

    always @(*) begin
        spread = 128'd0;
        for (width_value = 4; width_value <= 16; width_value = width_value + 1) begin
            for (component = 0; component < 8; component = component + 1) begin
                for (position = 0; position < width_value; position = position + 1) begin
                    spread[16*component + 15 - position] = spread[16*component + 15 - position]
                        | (select_width[13*(component/2) + width_value - 4] & top[127 - (7 - component) * width_value - position]);
                end
            end
        end
    end

    always @(*) begin
        for (component = 0; component < 4; component = component + 1) begin
            masked[32*component +: 32] = select_mask[component] ? spread[32*component +: 32] : 32'd0;
        end
    end

    // Bank write
    assign wr_valid_next = select_valid;
    assign wr_bank_next = select_line[2:0] + select_group[2:0];

    always @(posedge clk) begin
        if (rst) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= wr_valid_next;
        end
    end

    always @(posedge clk) begin
        if (select_valid) begin
            wr_bank <= wr_bank_next;
            wr_addr <= {select_slot, select_line, select_group[5:3]};
        end
    end

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_data
            wire        data_clk;
            reg  [63:0] half_word;

            cell_clock_gate u_data_gate (
                .clk     (clk),
                .enable  (select_valid),
                .test_en (scan_en),
                .clk_out (data_clk)
            );

            always @(posedge data_clk) begin
                half_word <= masked[64*half +: 64];
            end

            assign wr_data[64*half +: 64] = half_word;
        end
    endgenerate

    // Slot occupancy, from the word at the input to the bank write
    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_busy
            localparam [0:0] SLOT = slot;

            assign busy[slot] = (payload_valid & (payload_slot == SLOT))
                              | ((receiving | padding) & (report_slot == SLOT))
                              | (select_valid & (select_slot == SLOT));

            assign writing[slot] = wr_valid & (wr_addr[7] == SLOT);
        end
    endgenerate

endmodule
