// Transpose reader: drains a complete slot from the eight banks as one 16-line
// tone vector per cycle. Each tone group is read in two cycles (lines 0 to 7, then
// 8 to 15) into staging beside the banks, and its four tones leave one per cycle
// through the tone select, the un-rotation by g mod 8 and the vector register to
// the output register, with a skid register behind the vector register. A tone
// leaves the staging whenever the skid and vector register are not both full, and
// reads are issued only while the registered vec_ready is high, so every read word
// is captured in the cycle after its read.
module transpose_reader (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          drain_valid,
    input  wire          drain_valid_next,
    input  wire          drain_slot,
    input  wire [15:0]   drain_count,
    input  wire [15:0]   drain_missing,
    input  wire [11:0]   drain_band,
    input  wire [2:0]    drain_decimation,
    input  wire [8:0]    drain_tone_count,
    input  wire [6:0]    drain_probe_addr,
    input  wire          drain_probe_half,
    output wire          drain_start,
    output reg           drain_done,

    output wire [7:0]    bank_rd_en,
    output wire [63:0]   bank_rd_addr,
    input  wire [1023:0] bank_rd_data,
    output wire          bank_rd_wanted_next,

    output wire          probe_rd,
    output wire [6:0]    probe_rd_addr,
    input  wire [63:0]   probe_rd_data,
    output wire          probe_rd_wanted_next,

    output wire [511:0]  vec_data,
    output wire [31:0]   vec_probe,
    output wire [23:0]   vec_tag,
    output reg           vec_valid,
    input  wire          vec_ready
);

    localparam VECTOR_BITS = 568;
    localparam SLICES = 9;

    genvar bank;
    genvar slice;
    genvar line;

    // Ready flop
    reg ready_q;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= vec_ready;
        end
    end

    // Read schedule
    reg        read_active;
    reg        read_slot;
    reg [5:0]  read_group;
    reg        read_high;
    reg [5:0]  read_last_group;
    reg [1:0]  read_last_tone;
    reg [6:0]  read_probe_addr;
    reg        read_probe_half;

    // Fields of the slot being read
    reg  [9:0]  read_count;
    reg  [15:0] read_missing;
    reg  [11:0] read_band;
    reg  [2:0]  read_decimation;
    reg  [31:0] read_probe;

    wire        take;
    wire [7:0]  drain_last_tone;

    // Tone counts of 0 or above 256 are read as 256.
    assign drain_last_tone = (drain_tone_count == 9'd0 || drain_tone_count[8]) ? 8'd255 : drain_tone_count[7:0] - 8'd1;

    assign take = drain_valid & ~rst & ~read_active;
    assign drain_start = take;

    reg        low_arriving;
    reg        high_arriving;
    reg        probe_arriving;
    reg [2:0]  next_rotation;
    reg [1:0]  next_tone_last;
    reg        next_first;
    reg        next_last;

    wire       read_pending;
    wire       read_wanted;
    wire       read_issue;
    wire       read_final_group;
    wire       room_low;
    wire       room_high;

    // Emission state, declared here for the room checks
    reg        emit_active;
    reg [1:0]  emit_index;
    reg [9:0]  emit_count;
    reg [15:0] emit_missing;
    reg [31:0] emit_probe;
    reg [7:0]  emit_step;
    reg [2:0]  emit_rotation;
    reg [1:0]  emit_tone_last;
    reg        emit_first;
    reg        emit_last;
    reg        low_ahead;
    reg        vector_valid;
    reg        skid_valid;
    wire       advance;
    wire [2:0] emitted;

    // A tone leaves whenever the skid and vector register have room, stall or
    // not. Both fill during a stall, so a stream that resumes never has a gap.
    assign advance = emit_active & ~(vector_valid & skid_valid);
    assign emitted = {1'b0, emit_index} + {2'b00, advance};

    // A low read overwrites the low staging one cycle after it. A read needs the
    // ready flop high, which leaves room in the skid and vector register for the
    // next cycle's tone, so every tone but tone 3 (which the carry register
    // keeps) must be out by then. A high read needs every tone out.
    assign room_low = ~emit_active | (emitted >= ((emit_tone_last > 2'd2) ? 3'd2 : {1'b0, emit_tone_last}));
    assign room_high = ~emit_active | (emitted >= {1'b0, emit_tone_last});

    // The first A read is issued in the take cycle itself, from the offered
    // fields, to save a cycle of slot latency.
    assign read_pending = read_active | take;
    assign read_wanted = read_pending & (read_high ? room_high : (room_low & ~high_arriving));
    assign read_issue = read_wanted & ready_q;
    assign read_final_group = (read_group == read_last_group);

    wire       read_active_next;
    wire       read_high_next;
    wire [5:0] read_group_next;
    wire       high_arriving_next;

    assign read_active_next = take | (read_active & ~(read_issue & read_high & read_final_group));
    assign read_high_next = read_high ^ read_issue;
    assign high_arriving_next = read_issue & read_high;

    // The group returns to 0 after a slot's last read, ready for the next slot's
    // first read in its take cycle.
    assign read_group_next = high_arriving_next ? (read_final_group ? 6'd0 : read_group + 6'd1) : read_group;

    always @(posedge clk) begin
        if (rst) begin
            read_active <= 1'b0;
            read_high <= 1'b0;
            read_group <= 6'd0;
            low_arriving <= 1'b0;
            high_arriving <= 1'b0;
            probe_arriving <= 1'b0;
            drain_done <= 1'b0;
        end else begin
            low_arriving <= read_issue & ~read_high;
            high_arriving <= high_arriving_next;
            probe_arriving <= read_issue & ~read_high & (read_group == 6'd0);
            drain_done <= read_issue & read_high & read_final_group;
            read_active <= read_active_next;
            read_high <= read_high_next;
            read_group <= read_group_next;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            read_slot <= drain_slot;
            read_last_group <= drain_last_tone[7:2];
            read_last_tone <= drain_last_tone[1:0];
            read_probe_addr <= drain_probe_addr;
            read_probe_half <= drain_probe_half;
            read_count <= drain_count[9:0];
            read_missing <= drain_missing;
            read_band <= drain_band;
            read_decimation <= drain_decimation;
        end
    end

    // Group description, handed to the emission side with the high capture
    always @(posedge clk) begin
        if (read_issue && read_high) begin
            next_rotation <= read_group[2:0];
            next_tone_last <= read_final_group ? read_last_tone : 2'd3;
            next_first <= (read_group == 6'd0);
            next_last <= read_final_group;
        end
    end

    // Bank and probe read ports
    wire address_slot;

    assign bank_rd_en = {8{read_issue}};
    assign address_slot = read_active ? read_slot : drain_slot;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_address
            localparam [2:0] BANK_INDEX = bank;
            wire [2:0] bank_line;

            assign bank_line = BANK_INDEX - read_group[2:0];
            assign bank_rd_addr[8*bank +: 8] = {address_slot, read_high, bank_line, read_group[5:3]};
        end
    endgenerate

    assign probe_rd = read_issue & ~read_high & (read_group == 6'd0);
    assign probe_rd_addr = read_active ? read_probe_addr : drain_probe_addr;

    always @(posedge clk) begin
        if (probe_arriving) begin
            read_probe <= read_probe_half ? probe_rd_data[63:32] : probe_rd_data[31:0];
        end
    end

    // Emission
    wire emit_final;
    wire vector_first;
    wire vector_last;

    wire       emit_active_next;
    wire [1:0] emit_index_next;

    assign emit_final = (emit_index == emit_tone_last);
    assign vector_first = emit_first & (emit_index == 2'd0);
    assign vector_last = emit_last & emit_final;

    assign emit_active_next = high_arriving | (emit_active & ~(advance & emit_final));
    assign emit_index_next = high_arriving ? 2'd0 : emit_index + {1'b0, advance};

    always @(posedge clk) begin
        if (rst) begin
            emit_active <= 1'b0;
            emit_index <= 2'd0;
            low_ahead <= 1'b0;
        end else begin
            emit_active <= emit_active_next;
            emit_index <= emit_index_next;
            if (low_arriving) begin
                low_ahead <= 1'b1;
            end else if (high_arriving) begin
                low_ahead <= 1'b0;
            end
        end
    end

    // Each group takes its own copy of the slot's fields, so the last vectors of
    // one slot and the first of the next never share a tag or probe word. A new
    // slot can be taken in this same cycle at the earliest.
    always @(posedge clk) begin
        if (high_arriving) begin
            emit_count <= read_count;
            emit_missing <= read_missing;
            emit_probe <= read_probe;
            emit_step <= 8'd1 << read_decimation;
            emit_rotation <= next_rotation;
            emit_tone_last <= next_tone_last;
            emit_first <= next_first;
            emit_last <= next_last;
        end
    end

    // Staging beside each bank: both words of the group and the carried tone 3
    // of lines 0 to 7. Each half captures in the cycle after its read, whatever
    // the output does.
    wire [255:0] lower_bank_order;
    wire [255:0] upper_bank_order;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_staging
            wire [3:0]   word_clk;
            wire         carry_clk;
            wire [127:0] low_word;
            wire [127:0] high_word;
            reg  [31:0]  carry_word;
            reg  [31:0]  lower_sample;
            reg  [31:0]  upper_sample;

            for (slice = 0; slice < 2; slice = slice + 1) begin : g_half
                reg [63:0] low_part;
                reg [63:0] high_part;

                cell_clock_gate u_low_gate (
                    .clk     (clk),
                    .enable  (low_arriving),
                    .test_en (scan_en),
                    .clk_out (word_clk[slice])
                );

                cell_clock_gate u_high_gate (
                    .clk     (clk),
                    .enable  (high_arriving),
                    .test_en (scan_en),
                    .clk_out (word_clk[2 + slice])
                );

                always @(posedge word_clk[slice]) begin
                    low_part <= bank_rd_data[128*bank + 64*slice +: 64];
                end

                always @(posedge word_clk[2 + slice]) begin
                    high_part <= bank_rd_data[128*bank + 64*slice +: 64];
                end

                assign low_word[64*slice +: 64] = low_part;
                assign high_word[64*slice +: 64] = high_part;
            end

            cell_clock_gate u_carry_gate (
                .clk     (clk),
                .enable  (low_arriving),
                .test_en (scan_en),
                .clk_out (carry_clk)
            );

            always @(posedge carry_clk) begin
                carry_word <= low_word[127:96];
            end

            // Tone select
            always @(*) begin
                case (emit_index)
                    2'd0: lower_sample = low_word[31:0];
                    2'd1: lower_sample = low_word[63:32];
                    2'd2: lower_sample = low_word[95:64];
                    default: lower_sample = low_ahead ? carry_word : low_word[127:96];
                endcase
                case (emit_index)
                    2'd0: upper_sample = high_word[31:0];
                    2'd1: upper_sample = high_word[63:32];
                    2'd2: upper_sample = high_word[95:64];
                    default: upper_sample = high_word[127:96];
                endcase
            end

            assign lower_bank_order[32*bank +: 32] = lower_sample;
            assign upper_bank_order[32*bank +: 32] = upper_sample;
        end
    endgenerate

    // Un-rotation: bank b holds line (b - g) mod 8, so line L is taken from
    // position (L + g) mod 8, one 2:1 level per bit of g.
    wire [255:0] lower_rotate_1;
    wire [255:0] lower_rotate_2;
    wire [255:0] lower_line_order;
    wire [255:0] upper_rotate_1;
    wire [255:0] upper_rotate_2;
    wire [255:0] upper_line_order;

    assign lower_rotate_1 = emit_rotation[0] ? {lower_bank_order[31:0], lower_bank_order[255:32]} : lower_bank_order;
    assign lower_rotate_2 = emit_rotation[1] ? {lower_rotate_1[63:0], lower_rotate_1[255:64]} : lower_rotate_1;
    assign lower_line_order = emit_rotation[2] ? {lower_rotate_2[127:0], lower_rotate_2[255:128]} : lower_rotate_2;
    assign upper_rotate_1 = emit_rotation[0] ? {upper_bank_order[31:0], upper_bank_order[255:32]} : upper_bank_order;
    assign upper_rotate_2 = emit_rotation[1] ? {upper_rotate_1[63:0], upper_rotate_1[255:64]} : upper_rotate_1;
    assign upper_line_order = emit_rotation[2] ? {upper_rotate_2[127:0], upper_rotate_2[255:128]} : upper_rotate_2;

    // Missing lines, probe elements and tag
    wire [511:0] vector_data;
    wire [31:0]  vector_probe;
    wire [23:0]  vector_tag;
    reg  [11:0]  vector_tone;

    generate
        for (line = 0; line < 16; line = line + 1) begin : g_line
            if (line < 8) begin : g_lower
                assign vector_data[32*line +: 32] = lower_line_order[32*line +: 32] & {32{~emit_missing[line]}};
            end else begin : g_upper
                assign vector_data[32*line +: 32] = upper_line_order[32*(line - 8) +: 32] & {32{~emit_missing[line]}};
            end
            assign vector_probe[2*line +: 2] = emit_missing[line] ? 2'b10 : emit_probe[2*line +: 2];
        end
    endgenerate

    assign vector_tag = {vector_first, vector_last, emit_count, vector_tone};

    // Tone number of the next vector, loaded with the band start when a slot's
    // first group arrives, so no select sits in front of the adder
    always @(posedge clk) begin
        if (high_arriving && next_first) begin
            vector_tone <= read_band;
        end else if (advance) begin
            vector_tone <= vector_tone + {4'd0, emit_step};
        end
    end

    // Vector register, skid and output register
    wire [VECTOR_BITS-1:0] vector_in;
    wire                   skid_load;
    wire [VECTOR_BITS-1:0] vector_q;
    wire [VECTOR_BITS-1:0] skid_q;
    wire [VECTOR_BITS-1:0] output_q;
    wire [VECTOR_BITS-1:0] output_in;

    assign vector_in = {vector_tag, vector_probe, vector_data};

    // The skid register and the vector register hold up to two vectors, the
    // older one in the skid. While both are full no tone leaves the staging, so
    // the vector register is never overwritten.
    wire                   vector_valid_next;
    wire                   skid_valid_next;

    assign skid_load = vector_valid & (skid_valid ? ready_q : ~ready_q);
    assign output_in = skid_valid ? skid_q : vector_q;
    assign vector_valid_next = advance | (vector_valid & skid_valid & ~ready_q);
    assign skid_valid_next = skid_valid ? (~ready_q | vector_valid) : (vector_valid & ~ready_q);

    always @(posedge clk) begin
        if (rst) begin
            vector_valid <= 1'b0;
            skid_valid <= 1'b0;
            vec_valid <= 1'b0;
        end else begin
            vector_valid <= vector_valid_next;
            skid_valid <= skid_valid_next;
            vec_valid <= ready_q & (skid_valid | vector_valid);
        end
    end

    // Reads that may come in the next cycle, for the SRAM clock gates: read_wanted and
    // the slot's first probe read from the next state of every register that they use.
    // The ready flop is left out, since its next value comes from the pin too late in the
    // cycle. A slot that the tracker offers opens the gates without the room check, which
    // keeps the hand-over off a longer path and costs at most one cycle a slot.
    wire [1:0] emit_tone_last_next;
    wire       advance_next;
    wire [2:0] emitted_next;
    wire       room_low_next;
    wire       room_high_next;
    wire       room_next;

    assign emit_tone_last_next = high_arriving ? next_tone_last : emit_tone_last;
    assign advance_next = emit_active_next & ~(vector_valid_next & skid_valid_next);
    assign emitted_next = {1'b0, emit_index_next} + {2'b00, advance_next};
    assign room_low_next = ~emit_active_next | (emitted_next >= ((emit_tone_last_next > 2'd2) ? 3'd2 : {1'b0, emit_tone_last_next}));
    assign room_high_next = ~emit_active_next | (emitted_next >= {1'b0, emit_tone_last_next});
    assign room_next = read_high_next ? room_high_next : (room_low_next & ~high_arriving_next);

    assign bank_rd_wanted_next = (read_active_next & room_next) | drain_valid_next;
    assign probe_rd_wanted_next = (read_active_next & room_next & ~read_high_next & (read_group_next == 6'd0)) | drain_valid_next;

    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_vector_slice
            localparam LOW = 64 * slice;
            localparam WIDTH = (VECTOR_BITS - LOW > 64) ? 64 : VECTOR_BITS - LOW;
            wire            vector_clk;
            wire            skid_clk;
            wire            output_clk;
            reg [WIDTH-1:0] vector_slice;
            reg [WIDTH-1:0] skid_slice;
            reg [WIDTH-1:0] output_slice;

            cell_clock_gate u_vector_gate (
                .clk     (clk),
                .enable  (advance),
                .test_en (scan_en),
                .clk_out (vector_clk)
            );

            cell_clock_gate u_skid_gate (
                .clk     (clk),
                .enable  (skid_load),
                .test_en (scan_en),
                .clk_out (skid_clk)
            );

            // The ready flop enables the output register directly, a whole cycle
            // ahead of the edge that loads it.
            cell_clock_gate u_output_gate (
                .clk     (clk),
                .enable  (ready_q),
                .test_en (scan_en),
                .clk_out (output_clk)
            );

            always @(posedge vector_clk) begin
                vector_slice <= vector_in[LOW +: WIDTH];
            end

            always @(posedge skid_clk) begin
                skid_slice <= vector_q[LOW +: WIDTH];
            end

            always @(posedge output_clk) begin
                output_slice <= output_in[LOW +: WIDTH];
            end

            assign vector_q[LOW +: WIDTH] = vector_slice;
            assign skid_q[LOW +: WIDTH] = skid_slice;
            assign output_q[LOW +: WIDTH] = output_slice;
        end
    endgenerate

    assign vec_data = output_q[511:0];
    assign vec_probe = output_q[543:512];
    assign vec_tag = output_q[567:544];

    // Pipeline invariants
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(high_arriving && emit_active && !(advance && emit_final)));
            assert (!(advance && low_ahead && emit_index != 2'd3));
            assert (!(advance && vector_valid && skid_valid));
            assert (!((low_arriving || high_arriving) && vector_valid && skid_valid));
        end
    end

endmodule
