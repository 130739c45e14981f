// Lane deskew: aligns the four lane byte streams into 32-bit report words
//
// After a reset or an alignment error every byte is discarded until all four lanes have shown at
// least eight consecutive idle bytes at once. Each lane then drops idle bytes on its own and stops at
// its first frame byte; when all four lanes hold one, the bytes are taken together as word 0 and one
// word per cycle follows while all lanes have data. A word is held until the next set of bytes shows
// whether the report goes on, so the CRC word leaves with word_last at the first idle byte on any lane.
module lane_deskew (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  lane_valid,
    input  wire [31:0] lane_byte,
    input  wire [3:0]  lane_frame,
    input  wire [3:0]  lane_same,
    output wire [3:0]  lane_pop,
    output wire [3:0]  lane_drop,
    output wire        word_valid,
    output wire [31:0] word_data,
    output wire        word_first,
    output wire        word_last,
    output wire        align_error
);

    localparam [1:0] STATE_DISCARD = 2'd0;
    localparam [1:0] STATE_SEEK    = 2'd1;
    localparam [1:0] STATE_RUN     = 2'd2;

    // Longest wait, in core cycles, for the other lanes once one lane holds the first byte of a
    // report. A good report waits at most 6 cycles at 800 ps (4 ns of skew and 1 ns from the pair
    // grouping and the synchronizer). A lane that holds for the whole limit can fill its FIFO at
    // 941 ps, so the limit is kept just above that wait.
    localparam [3:0] SEEK_WAIT_LIMIT = 4'd8;

    reg [1:0]  state_q;
    reg [3:0]  lane_ended_q;
    reg [3:0]  seek_wait_q;
    reg [31:0] held_data_q;
    reg        held_first_q;

    // Head bytes

    wire [3:0] head_idle;
    wire [3:0] head_data;
    wire [3:0] head_holding;
    wire       any_idle;
    wire       all_data;
    wire       all_holding;
    wire       any_holding;
    wire       leftover;

    assign head_idle = lane_valid & ~lane_frame;
    assign head_data = lane_valid & lane_frame;
    assign head_holding = head_data & lane_ended_q;
    assign any_idle = |head_idle;
    assign all_data = &head_data;
    assign all_holding = &head_holding;
    assign any_holding = |head_holding;
    assign leftover = |(head_data & ~lane_ended_q);

    // Idle run length per lane
    // The count runs in every state, so that idle bytes seen before an alignment error still
    // count towards the eight that end the discard state. An idle head byte is always dropped in
    // the cycle it shows, together with the next byte when that is idle too.

    reg [3:0] idle_run_q [0:3];
    wire      all_idle_runs;

    assign all_idle_runs = idle_run_q[0][3] & idle_run_q[1][3] & idle_run_q[2][3] & idle_run_q[3][3];

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (rst || head_data[lane]) begin
                idle_run_q[lane] <= 4'd0;
            end else if (head_idle[lane] && !idle_run_q[lane][3]) begin
                idle_run_q[lane] <= idle_run_q[lane] + {2'b00, lane_same[lane], ~lane_same[lane]};
            end
        end
    end

    // Control

    reg  run_end_q;
    wire seek_error;
    wire seek_start;
    wire run_end;
    wire run_word;

    assign seek_error = (state_q == STATE_SEEK) && (leftover || (seek_wait_q == SEEK_WAIT_LIMIT));
    // A report starts no sooner than the second cycle after the one before ended. The end drops
    // whole idle pairs, so without this a two-byte gap could pass in one cycle, and the bank
    // writes of two reports rely on the six cycles that the gap then takes.
    assign seek_start = (state_q == STATE_SEEK) && !seek_error && all_holding && !run_end_q;
    assign run_end = (state_q == STATE_RUN) && any_idle;
    assign run_word = (state_q == STATE_RUN) && !any_idle && all_data;

    always @(posedge clk) begin
        if (rst) begin
            state_q <= STATE_DISCARD;
        end else begin
            case (state_q)
                STATE_DISCARD: begin
                    if (all_idle_runs) begin
                        state_q <= STATE_SEEK;
                    end
                end
                STATE_SEEK: begin
                    if (seek_error) begin
                        state_q <= STATE_DISCARD;
                    end else if (seek_start) begin
                        state_q <= STATE_RUN;
                    end
                end
                STATE_RUN: begin
                    if (run_end) begin
                        state_q <= STATE_SEEK;
                    end
                end
                default: begin
                    state_q <= STATE_DISCARD;
                end
            endcase
        end
    end

    // A lane has ended the previous report once it shows an idle byte. After the discard state
    // every lane counts as ended. At the end of a report only the lanes that show an idle byte have
    // ended, so a frame byte left on another lane is caught. The idle bytes that end a report are
    // taken in the same cycle, because a lost cycle per report would let back-to-back short reports
    // outrun the core by more than its 6% margin over the lane rate.
    always @(posedge clk) begin
        if (rst) begin
            lane_ended_q <= 4'b0000;
        end else if (state_q == STATE_DISCARD) begin
            lane_ended_q <= 4'b1111;
        end else if (state_q == STATE_RUN) begin
            lane_ended_q <= head_idle;
        end else begin
            lane_ended_q <= lane_ended_q | head_idle;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            run_end_q <= 1'b0;
        end else begin
            run_end_q <= run_end;
        end
    end

    always @(posedge clk) begin
        if (rst || state_q != STATE_SEEK || !any_holding) begin
            seek_wait_q <= 4'd0;
        end else begin
            seek_wait_q <= seek_wait_q + 4'd1;
        end
    end

    // Pops and drops
    // Outside a report a lane drops its head byte together with the next byte when that has the
    // same frame bit, so that the lead an early lane built up while it waited is gone by the end
    // of the gap. In the cycle that leaves the discard state a lane may already show the first
    // byte of the next report, so only idle bytes are dropped then.

    reg [3:0] pop;
    reg [3:0] drop;

    always @(*) begin
        case (state_q)
            STATE_DISCARD: begin
                pop = 4'b0000;
                drop = all_idle_runs ? head_idle : lane_valid;
            end
            STATE_SEEK: begin
                pop = seek_start ? lane_valid : 4'b0000;
                drop = head_idle;
            end
            STATE_RUN: begin
                pop = run_word ? lane_valid : 4'b0000;
                drop = head_idle;
            end
            default: begin
                pop = 4'b0000;
                drop = 4'b0000;
            end
        endcase
    end

    assign lane_pop = pop;
    assign lane_drop = drop;

    // Held word

    always @(posedge clk) begin
        if (seek_start || run_word) begin
            held_data_q <= lane_byte;
            held_first_q <= seek_start;
        end
    end

    // Output register

    reg        word_valid_q;
    reg [31:0] word_data_q;
    reg        word_first_q;
    reg        word_last_q;
    reg        align_error_q;

    always @(posedge clk) begin
        if (rst) begin
            word_valid_q <= 1'b0;
            word_first_q <= 1'b0;
            word_last_q <= 1'b0;
            align_error_q <= 1'b0;
        end else begin
            word_valid_q <= run_word || run_end;
            word_first_q <= (run_word || run_end) && held_first_q;
            word_last_q <= run_end;
            align_error_q <= seek_error;
        end
    end

    always @(posedge clk) begin
        if (run_word || run_end) begin
            word_data_q <= held_data_q;
        end
    end

    assign word_valid = word_valid_q;
    assign word_data = word_data_q;
    assign word_first = word_first_q;
    assign word_last = word_last_q;
    assign align_error = align_error_q;

endmodule
