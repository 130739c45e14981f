// The parser checks each report from the deskew: it captures the two header words, runs
// the CRC-32 over header and payload at 32 bits per cycle and counts the payload words.
// Header word 1 goes to the slot tracker as it arrives, and payload words wait one stage,
// so that the tracker's answer (two cycles after hdr_valid) decides whether they go to the
// unpacker. The end of an accepted report is judged in the cycle of its CRC word, or once the
// expected length is known if that is later, and reaches the tracker registered in the next cycle.
module report_parser (
    input  wire        clk,
    input  wire        rst,
    input  wire        lane_rst,
    input  wire        scan_en,
    input  wire        enable,

    // words from the deskew
    input  wire        word_valid,
    input  wire [31:0] word_data,
    input  wire        word_first,
    input  wire        word_last,

    // header to the slot tracker and its answer
    output wire        hdr_valid,
    output reg  [3:0]  hdr_line,
    output reg  [15:0] hdr_count,
    output reg  [11:0] hdr_band,
    output wire [2:0]  hdr_decimation,
    output wire [4:0]  hdr_width,
    output wire        hdr_reserved_ok,
    input  wire        hdr_accept,
    input  wire        hdr_slot,
    input  wire [8:0]  hdr_tone_count,
    input  wire        report_abort,

    // payload to the unpacker; payload_last without payload_valid closes a cut report
    output reg         payload_valid,
    output reg  [31:0] payload_data,
    output reg         payload_last,
    output reg         payload_slot,
    output reg  [3:0]  payload_line,
    output reg  [4:0]  payload_width,
    output reg  [8:0]  payload_tone_count,

    // end of an accepted report
    output reg         end_valid,
    output reg         end_ok,
    output reg         end_crc_error,
    output reg         end_length_error,

    // report that ended within its header, never in the cycle of end_valid
    output reg         end_short
);

    localparam [1:0] IN_IDLE   = 2'd0;
    localparam [1:0] IN_HEADER = 2'd1;
    localparam [1:0] IN_BODY   = 2'd2;
    localparam [1:0] IN_SKIP   = 2'd3;

    localparam [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
    localparam [31:0] CRC_INIT = 32'hFFFFFFFF;

    // Serial reflected CRC-32 over one word, bit 0 first. Used only on constants, to
    // derive the XOR matrix of the parallel update below.
    function [31:0] crc_serial;
        input [31:0] crc_in;
        input [31:0] data;
        integer index;
        reg [31:0] state;
        begin
            state = crc_in;
            for (index = 0; index < 32; index = index + 1) begin
                state = (state >> 1) ^ ({32{state[0] ^ data[index]}} & CRC_POLYNOMIAL);
            end
            crc_serial = state;
        end
    endfunction

    // Row of the update matrix for one output bit: {data taps, state taps}
    function [63:0] crc_taps;
        input [4:0] out_bit;
        integer index;
        reg [31:0] unit;
        reg [31:0] response;
        begin
            crc_taps = 64'd0;
            for (index = 0; index < 32; index = index + 1) begin
                unit = 32'd1 << index;
                response = crc_serial(unit, 32'd0);
                crc_taps[index] = response[out_bit];
                response = crc_serial(32'd0, unit);
                crc_taps[32 + index] = response[out_bit];
            end
        end
    endfunction

    // Tones that fit in the given number of payload words (tones * width <= 16 * words)
    function [5:0] tones_in_words;
        input [4:0] width;
        input integer words;
        integer tones;
        begin
            tones_in_words = 6'd0;
            for (tones = 1; tones <= 32; tones = tones + 1) begin
                if (width * tones <= 16 * words) begin
                    tones_in_words = tones[5:0];
                end
            end
        end
    endfunction

    // Input side

    reg  [1:0]  in_state;
    reg  [31:0] crc;
    reg  [9:0]  rx_count;
    reg  [4:0]  header_width;
    reg  [5:0]  one_word_tones;
    reg  [5:0]  two_word_tones;

    wire        word_take;
    wire        body_open;
    wire        start_header;
    wire        header_second;
    wire        payload_word;
    wire        crc_word;
    wire        report_cut;
    wire        report_end;
    wire        crc_load;
    wire [31:0] crc_in;
    wire [31:0] crc_next;

    assign word_take = word_valid & ~lane_rst;
    assign body_open = (in_state == IN_BODY);
    assign start_header = word_take & word_first & ~word_last & enable;
    assign header_second = word_take & ~word_first & ~word_last & (in_state == IN_HEADER);
    assign payload_word = word_take & ~word_first & ~word_last & body_open;
    assign crc_word = word_take & ~word_first & word_last & body_open;

    // A report that loses its CRC word to a lane reset, or to a new start flag, is
    // closed as if its CRC word had come, with a length error.
    assign report_cut = body_open & (lane_rst | (word_take & word_first));
    assign report_end = crc_word | report_cut;

    always @(posedge clk) begin
        if (rst || lane_rst) begin
            in_state <= IN_IDLE;
        end else if (word_valid) begin
            if (word_first) begin
                if (word_last) begin
                    in_state <= IN_IDLE;
                end else if (enable) begin
                    in_state <= IN_HEADER;
                end else begin
                    in_state <= IN_SKIP;
                end
            end else if (in_state == IN_HEADER) begin
                in_state <= word_last ? IN_IDLE : IN_BODY;
            end else if (word_last) begin
                in_state <= IN_IDLE;
            end
        end
    end

    // Header fields
    wire header_clk;

    cell_clock_gate u_header_gate (
        .clk     (clk),
        .enable  (start_header),
        .test_en (scan_en),
        .clk_out (header_clk)
    );

    always @(posedge header_clk) begin
        hdr_line <= word_data[31:28];
        hdr_count <= word_data[27:12];
        hdr_band <= word_data[11:0];
    end

    // The tracker registers word 1 itself, one cycle earlier than a copy here would allow.
    assign hdr_valid = header_second;
    assign hdr_width = word_data[4:0];
    assign hdr_decimation = word_data[10:8];
    assign hdr_reserved_ok = (word_data[7:5] == 3'd0) && (word_data[31:11] == 21'd0);

    always @(posedge clk) begin
        if (header_second) begin
            header_width <= word_data[4:0];
            one_word_tones <= tones_in_words(word_data[4:0], 1);
            two_word_tones <= tones_in_words(word_data[4:0], 2);
        end
    end

    // CRC over header and payload
    assign crc_load = start_header | header_second | payload_word;
    assign crc_in = word_first ? CRC_INIT : crc;

    genvar out_bit;
    generate
        for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_crc
            localparam [63:0] TAPS = crc_taps(out_bit);
            assign crc_next[out_bit] = ^({crc_in, word_data} & TAPS);
        end
    endgenerate

    wire crc_clk;

    cell_clock_gate u_crc_gate (
        .clk     (clk),
        .enable  (crc_load),
        .test_en (scan_en),
        .clk_out (crc_clk)
    );

    always @(posedge crc_clk) begin
        crc <= crc_next;
    end

    // Payload words received
    always @(posedge clk) begin
        if (header_second) begin
            rx_count <= 10'd0;
        end else if (payload_word && rx_count != 10'h3FF) begin
            rx_count <= rx_count + 10'd1;
        end
    end

    // Payload stage
    //
    // One stage holds a payload word or an end mark. The first payload word reaches it in
    // the cycle in which the tracker answers at the latest.

    reg        stage_valid;
    reg        stage_end;
    reg [31:0] stage_data;

    wire stage_clk;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            stage_end <= 1'b0;
        end else begin
            stage_valid <= payload_word | report_end;
            stage_end <= report_end;
        end
    end

    cell_clock_gate u_stage_gate (
        .clk     (clk),
        .enable  (payload_word),
        .test_en (scan_en),
        .clk_out (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_data <= word_data;
    end

    // Tracker answer
    reg         answer_soon;
    reg         answer_due;
    reg         answer_late;
    reg [13:0]  tone_bits;
    wire [9:0]  expected;
    wire        accept;

    always @(posedge clk) begin
        if (rst) begin
            answer_soon <= 1'b0;
            answer_due <= 1'b0;
            answer_late <= 1'b0;
        end else begin
            answer_soon <= hdr_valid;
            answer_due <= answer_soon;
            answer_late <= answer_due;
        end
    end

    assign accept = answer_due & hdr_accept & ~report_abort;

    // Payload words = ceil(tone_count * 2 * width / 32). The product is built in two
    // registered steps from the tracker's answer, because a whole multiplier in one cycle
    // leaves little slack.
    reg [10:0] bits_low;
    reg [11:0] bits_high;

    always @(posedge clk) begin
        if (answer_due) begin
            bits_low <= hdr_tone_count * header_width[1:0];
            bits_high <= hdr_tone_count * header_width[4:2];
        end
        if (answer_late) begin
            tone_bits <= {3'd0, bits_low} + {bits_high, 2'b00};
        end
    end

    assign expected = tone_bits[13:4] + {9'd0, |tone_bits[3:0]};

    // Forwarding
    reg        forward_open;
    reg        forward_started;
    reg        forward_done;
    reg [9:0]  forward_number;

    wire       stage_payload;
    wire       stage_mark;
    wire       first_word_last;
    wire       early_word_last;
    wire       payload_possible;
    wire       forward_allowed;
    wire       forward_last;
    wire       forward;
    wire       close;

    assign stage_payload = stage_valid & ~stage_end;
    assign stage_mark = stage_valid & stage_end;

    // Until the expected length is registered, the last flag of the first two words
    // comes from the tone limits of one and two words at the header's width.
    assign first_word_last = (hdr_tone_count != 9'd0) && (hdr_tone_count <= {3'd0, one_word_tones});
    assign early_word_last = (forward_number == 10'd1) ? (payload_tone_count <= {3'd0, one_word_tones})
                                                       : (payload_tone_count <= {3'd0, two_word_tones});
    assign payload_possible = (hdr_tone_count != 9'd0) && (header_width != 5'd0);

    assign forward_allowed = answer_due ? (accept & payload_possible)
                                        : (forward_open & ~forward_done & ~report_abort);
    assign forward_last = answer_due ? first_word_last
                        : answer_late ? early_word_last
                        : (forward_number == expected);
    assign forward = stage_payload & forward_allowed;
    assign close = stage_mark & ~answer_due & forward_open & forward_started & ~forward_done & ~report_abort;

    always @(posedge clk) begin
        if (rst) begin
            forward_open <= 1'b0;
            forward_started <= 1'b0;
            forward_done <= 1'b0;
            forward_number <= 10'd1;
        end else if (answer_due) begin
            forward_open <= accept & ~stage_mark;
            forward_started <= forward;
            forward_done <= forward & forward_last;
            forward_number <= forward ? 10'd2 : 10'd1;
        end else begin
            if (report_abort || stage_mark) begin
                forward_open <= 1'b0;
            end
            if (forward) begin
                forward_started <= 1'b1;
                forward_done <= forward_last;
                forward_number <= forward_number + 10'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            payload_valid <= 1'b0;
            payload_last <= 1'b0;
        end else begin
            payload_valid <= forward;
            payload_last <= (forward & forward_last) | close;
        end
    end

    wire payload_clk;

    cell_clock_gate u_payload_gate (
        .clk     (clk),
        .enable  (forward),
        .test_en (scan_en),
        .clk_out (payload_clk)
    );

    always @(posedge payload_clk) begin
        payload_data <= stage_data;
    end

    always @(posedge clk) begin
        if (answer_due) begin
            payload_slot <= hdr_slot;
            payload_line <= hdr_line;
            payload_width <= header_width;
            payload_tone_count <= hdr_tone_count;
        end
    end

    // End of report
    //
    // The end is judged in the cycle of the CRC word if the expected length is known by then,
    // which it is from four cycles after header word 1, and an earlier end waits in end_pending.
    // The tracker takes the end in the next cycle from the registers below, so its timeouts and
    // resyncs meet the end there. An abort that the tracker decides in the judging cycle still
    // lets the end out, and the tracker drops it.

    reg       length_known;
    reg       end_pending;
    reg       end_crc_good;
    reg       end_cut;
    reg [9:0] end_count;
    reg       end_armed;

    wire      crc_match;
    wire      count_match;
    wire      judge_crc_good;
    wire      judge_cut;
    wire      end_judge;
    wire      end_fire;
    wire      length_good;

    // Both counts are compared before the select, to keep the deskew's word flags off the
    // compare path.
    assign crc_match = crc_word & (word_data == ~crc);
    assign count_match = report_end ? (rx_count == expected) : (end_count == expected);
    assign judge_crc_good = report_end ? crc_match : end_crc_good;
    assign judge_cut = report_end ? report_cut : end_cut;
    assign end_judge = (report_end | end_pending) & length_known;
    assign end_fire = end_judge & end_armed & ~report_abort;
    assign length_good = ~judge_cut & count_match;

    // Expected length known from the cycle after answer_late to the next header
    always @(posedge clk) begin
        if (rst) begin
            length_known <= 1'b0;
        end else if (header_second) begin
            length_known <= 1'b0;
        end else if (answer_late) begin
            length_known <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            end_pending <= 1'b0;
        end else if (end_judge) begin
            end_pending <= 1'b0;
        end else if (report_end) begin
            end_pending <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (report_end) begin
            end_crc_good <= crc_match;
            end_cut <= report_cut;
            end_count <= rx_count;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            end_armed <= 1'b0;
        end else if (answer_due) begin
            end_armed <= accept;
        end else if (report_abort || end_judge) begin
            end_armed <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            end_valid <= 1'b0;
            end_ok <= 1'b0;
            end_crc_error <= 1'b0;
            end_length_error <= 1'b0;
        end else begin
            end_valid <= end_fire;
            end_ok <= end_fire & judge_crc_good & length_good;
            end_crc_error <= end_fire & ~judge_cut & ~judge_crc_good;
            end_length_error <= end_fire & ~length_good;
        end
    end

    // A report that ends at word 0 or 1, or loses word 1 to a lane reset, never reaches the
    // tracker. Nor does one cut by a lane reset in the cycle after word 1, since the tracker
    // discards the header that it is comparing then; its answer comes as a refusal, and the
    // end is never armed. Each counts as a length error on its own pulse.
    wire fragment;

    assign fragment = (word_take & word_first & word_last & enable)
                    | ((in_state == IN_HEADER) & (lane_rst | (word_take & (word_first | word_last))))
                    | (answer_soon & lane_rst);

    // A fragment that meets the judged end of the report before it waits one cycle, so that
    // both are counted.
    reg fragment_wait;

    always @(posedge clk) begin
        if (rst) begin
            fragment_wait <= 1'b0;
            end_short <= 1'b0;
        end else begin
            fragment_wait <= (fragment | fragment_wait) & end_fire;
            end_short <= (fragment | fragment_wait) & ~end_fire;
        end
    end

endmodule
