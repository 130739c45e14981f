// Slot tracker, the completion buffer of 6.004 Lab 5 (Sequential Circuits), section 3.1, with two entries.
// Each report header is compared with the window and the slots in one cycle and decided in the next,
// while timeouts, releases and resyncs wait until the decision is made.
// A reservation, a new base or a skip made by a report stays tentative until the report ends, and is
// undone if it fails its CRC or length check.
// The oldest slot goes to the reader once it is complete and no word of it is still being written, and
// its release moves the base on.
module slot_tracker (
    input  wire        clk,
    input  wire        rst,
    input  wire        lane_rst,
    input  wire        sf_strobe,

    input  wire [15:0] cfg_line_mask,
    input  wire [11:0] cfg_band_start,
    input  wire [2:0]  cfg_decimation,
    input  wire [8:0]  cfg_tone_count,
    input  wire [63:0] cfg_line_width,
    input  wire [2:0]  cfg_probe_length,
    input  wire [7:0]  cfg_timeout,
    input  wire        cfg_resync,
    input  wire        cfg_swap_arm,
    input  wire [15:0] cfg_swap_count,
    output reg         swap_done,

    input  wire        hdr_valid,
    input  wire [3:0]  hdr_line,
    input  wire [15:0] hdr_count,
    input  wire [11:0] hdr_band,
    input  wire [2:0]  hdr_decimation,
    input  wire [4:0]  hdr_width,
    input  wire        hdr_reserved_ok,
    output reg         hdr_accept,
    output reg         hdr_slot,
    output reg  [8:0]  hdr_tone_count,
    output reg         report_abort,

    input  wire        end_valid,
    input  wire        end_ok,
    input  wire        end_crc_error,
    input  wire        end_length_error,
    input  wire        end_short,
    input  wire        align_error,

    input  wire [1:0]  unpack_busy,
    input  wire [1:0]  unpack_writing,
    input  wire [1:0]  wbuf_pending,

    output reg  [15:0] drop_event,
    output reg  [15:0] skip_positions,

    output reg         drain_valid,
    output wire        drain_valid_next,
    output reg         drain_slot,
    output reg  [15:0] drain_count,
    output reg  [15:0] drain_missing,
    output reg  [11:0] drain_band,
    output reg  [2:0]  drain_decimation,
    output reg  [8:0]  drain_tone_count,
    output reg  [6:0]  drain_probe_addr,
    output reg         drain_probe_half,
    input  wire        drain_start,
    input  wire        drain_done,

    output wire [15:0] status,
    output wire [15:0] base_count
);

    // Window and open report
    reg         strobe;
    reg         strobe_last;
    wire        strobe_rise;
    reg         base_set;
    reg  [15:0] base;
    reg  [7:0]  position_timer;
    reg         strobe_check;
    reg         report_open;
    reg         open_slot;
    reg  [15:0] open_line;
    reg         tentative_reserve;
    reg         tentative_base;
    reg         tentative_skip;
    reg  [15:0] skip_amount;
    reg         resync_pending;
    reg         release_pending;
    reg         draining;
    reg         abort_guard;
    reg         orphan_first;
    reg         active_table;

    // Compare stage registers
    reg         compare_valid;
    reg  [15:0] compare_count;
    reg  [15:0] compare_line;
    reg  [11:0] compare_band;
    reg  [2:0]  compare_decimation;
    reg         compare_reserved_bad;
    reg         compare_masked;
    reg         compare_width_bad;
    reg         compare_config_bad;
    reg  [1:0]  compare_copy_bad;
    reg         compare_zero;
    reg         compare_one;
    reg         compare_two;
    reg         compare_stale;
    reg  [15:0] compare_skip;

    // Slot state, one field per slot
    wire [1:0]  slot_occupied;
    wire [1:0]  slot_complete;
    wire [1:0]  slot_closed;
    wire [1:0]  slot_orphan;
    wire [1:0]  slot_expired;
    wire [31:0] slot_count;
    wire [31:0] slot_mask;
    wire [23:0] slot_band;
    wire [5:0]  slot_decimation;
    wire [17:0] slot_tone_count;

    // Slot control signals
    wire [1:0]  slot_reserve;
    wire [1:0]  slot_free;
    wire [1:0]  slot_make_orphan;
    wire [1:0]  slot_commit;
    wire [1:0]  slot_close;
    wire [1:0]  slot_age;

    // Slot roles
    wire [1:0]  open_here;
    wire [1:0]  tentative_here;
    wire [1:0]  skip_here;
    wire [1:0]  in_window;
    wire [1:0]  at_base;
    wire [1:0]  at_next;
    wire        base_empty;
    wire        next_empty;

    assign open_here[0] = report_open & ~open_slot;
    assign open_here[1] = report_open & open_slot;
    assign tentative_here = open_here & {2{tentative_reserve}};
    assign skip_here = open_here & {2{tentative_skip}};

    // While a skip is tentative, its report's slot lies beyond the window, so it is left out here.
    assign in_window = slot_occupied & ~slot_orphan & ~skip_here;
    assign at_base[0] = in_window[0] & (slot_count[0] == base[0]);
    assign at_base[1] = in_window[1] & (slot_count[16] == base[0]);
    assign at_next = in_window & ~at_base;
    assign base_empty = ~|at_base;
    assign next_empty = ~|at_next;

    // Compare stage

    wire [15:0] distance;
    wire [15:0] distance_less_one;
    wire [3:0]  width_field;
    wire [15:0] header_line;
    wire [1:0]  copy_bad;

    assign distance = hdr_count - base;
    assign distance_less_one = hdr_count + ~base;
    assign width_field = cfg_line_width[{hdr_line, 2'b00} +: 4];
    assign header_line = 16'h0001 << hdr_line;
    assign copy_bad[0] = (hdr_band != slot_band[11:0]) | (hdr_decimation != slot_decimation[2:0]);
    assign copy_bad[1] = (hdr_band != slot_band[23:12]) | (hdr_decimation != slot_decimation[5:3]);

    always @(posedge clk) begin
        if (rst) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= hdr_valid & ~lane_rst;
        end
    end

    always @(posedge clk) begin
        compare_count <= hdr_count;
        compare_line <= header_line;
        compare_band <= hdr_band;
        compare_decimation <= hdr_decimation;
        compare_reserved_bad <= ~hdr_reserved_ok;
        compare_masked <= ~|(cfg_line_mask & header_line);
        compare_width_bad <= (hdr_width[4:2] == 3'b000) | (hdr_width != ({1'b0, width_field} + 5'd1));
        compare_config_bad <= (hdr_band != cfg_band_start) | (hdr_decimation != cfg_decimation);
        compare_copy_bad <= copy_bad;
        compare_zero <= distance == 16'h0000;
        compare_one <= distance_less_one == 16'h0000;
        compare_two <= distance_less_one == 16'h0001;
        compare_stale <= distance[15];
        compare_skip <= distance_less_one;
    end

    // Decision stage

    wire        decide;
    wire        window_hit;
    wire [1:0]  match;
    wire        held;
    wire        held_slot;
    wire        free_any;
    wire        free_slot;
    wire        target;
    wire        stale;
    wire        beyond;
    wire        skip;
    wire        early;
    wire        band_bad;
    wire [15:0] held_mask;
    wire        line_done;
    wire        late;
    wire        duplicate;
    wire        pass_reserved;
    wire        pass_masked;
    wire        pass_width;
    wire        pass_band;
    wire        pass_stale;
    wire        pass_early;
    wire        pass_late;
    wire        take;

    assign decide = compare_valid & ~lane_rst;
    assign window_hit = base_set & (compare_zero | compare_one);
    assign match[0] = window_hit & in_window[0] & (slot_count[0] == compare_count[0]);
    assign match[1] = window_hit & in_window[1] & (slot_count[16] == compare_count[0]);
    assign held = |match;
    assign held_slot = match[1];
    assign free_any = ~&slot_occupied;
    assign free_slot = slot_occupied[0];
    assign target = held ? held_slot : free_slot;

    assign stale = base_set & compare_stale;
    assign beyond = base_set & ~compare_stale & ~compare_zero & ~compare_one;
    assign skip = beyond & base_empty & (compare_two | next_empty) & free_any;
    assign early = (beyond & ~skip) | (~held & ~free_any);
    assign band_bad = held ? compare_copy_bad[held_slot] : compare_config_bad;
    assign held_mask = held_slot ? slot_mask[31:16] : slot_mask[15:0];
    assign line_done = |(held_mask & compare_line);
    assign late = held & slot_complete[held_slot] & (slot_closed[held_slot] | ~line_done);
    assign duplicate = held & line_done;

    // Drop reasons in order of precedence
    assign pass_reserved = ~compare_reserved_bad;
    assign pass_masked = pass_reserved & ~compare_masked;
    assign pass_width = pass_masked & ~compare_width_bad;
    assign pass_band = pass_width & ~band_bad;
    assign pass_stale = pass_band & ~stale;
    assign pass_early = pass_stale & ~early;
    assign pass_late = pass_early & ~late;
    assign take = decide & pass_late & ~duplicate;

    always @(posedge clk) begin
        if (rst) begin
            hdr_accept <= 1'b0;
        end else begin
            hdr_accept <= take;
        end
    end

    always @(posedge clk) begin
        hdr_slot <= target;
        if (!held) begin
            hdr_tone_count <= cfg_tone_count;
        end else if (held_slot) begin
            hdr_tone_count <= slot_tone_count[17:9];
        end else begin
            hdr_tone_count <= slot_tone_count[8:0];
        end
    end

    // Events outside the header window

    wire        unblocked;
    wire        apply_resync;
    wire        apply_release;
    wire        apply_strobe;
    wire        position_expired;
    wire        end_take;
    wire        commit;
    wire        undo;
    wire        commit_skip;
    wire        advance;
    wire        skip_absorbed;
    wire [1:0]  close_due;
    wire        abort_close;
    wire        abort_resync;
    wire        release_orphan;

    assign unblocked = ~hdr_valid & ~compare_valid;
    assign apply_resync = resync_pending & unblocked;
    assign apply_release = release_pending & unblocked;
    assign apply_strobe = strobe_check & unblocked;
    assign position_expired = (cfg_timeout != 8'd0) & (position_timer >= cfg_timeout);

    assign end_take = end_valid & report_open;
    assign commit = end_take & end_ok & ~apply_resync;
    assign undo = end_take & ~end_ok & ~apply_resync;
    assign commit_skip = commit & tentative_skip;

    // A skip by timeout during a tentative skip takes one of its positions; a commit in the same
    // cycle moves the base over all of them, so the timeout adds nothing then.
    assign advance = apply_strobe & base_set & base_empty & position_expired & ~apply_resync & ~commit_skip;
    assign skip_absorbed = advance & tentative_skip & (skip_amount == 16'd1);

    // Both slots that a strobe expires close in the same cycle, so a resync, a register read or a
    // counter clear sees either both timeouts or neither.
    assign close_due = apply_strobe & ~apply_resync ? slot_occupied & ~slot_complete & ~slot_orphan & slot_expired : 2'b00;
    assign slot_close = close_due;
    assign abort_close = report_open & ~end_valid & |(slot_close & open_here);
    assign abort_resync = apply_resync & report_open & ~end_valid;
    assign release_orphan = drain_slot ? slot_orphan[1] : slot_orphan[0];

    // Slot controls
    assign slot_reserve[0] = take & ~held & ~target;
    assign slot_reserve[1] = take & ~held & target;
    assign slot_free[0] = (apply_release & ~drain_slot) | (undo & tentative_here[0])
                        | (apply_resync & slot_occupied[0] & (~slot_complete[0] | tentative_here[0]));
    assign slot_free[1] = (apply_release & drain_slot) | (undo & tentative_here[1])
                        | (apply_resync & slot_occupied[1] & (~slot_complete[1] | tentative_here[1]));
    assign slot_make_orphan = apply_resync ? slot_occupied & slot_complete & ~tentative_here : 2'b00;
    assign slot_commit = commit ? open_here : 2'b00;
    assign slot_age = strobe_rise ? slot_occupied & ~slot_complete & ~tentative_here : 2'b00;

    // Window
    always @(posedge clk) begin
        if (rst) begin
            base_set <= 1'b0;
        end else if (apply_resync) begin
            base_set <= 1'b0;
        end else if (take & ~base_set) begin
            base_set <= 1'b1;
        end else if (undo & tentative_base) begin
            base_set <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            base <= 16'h0000;
        end else if (take & ~base_set) begin
            base <= compare_count;
        end else if (commit_skip) begin
            base <= base + skip_amount;
        end else if ((apply_release & ~release_orphan) | advance) begin
            base <= base + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            position_timer <= 8'd0;
        end else if ((take & ~base_set) | commit_skip | (apply_release & ~release_orphan) | advance) begin
            position_timer <= 8'd0;
        end else if (strobe_rise & base_set & (position_timer != 8'hff)) begin
            position_timer <= position_timer + 8'd1;
        end
    end

    // The position skip and the slot timeouts of a strobe are checked together, once, in the first
    // cycle after its rise that no header holds. A base left empty by an undone reservation is
    // therefore skipped at the next strobe and not at once.
    always @(posedge clk) begin
        if (rst) begin
            strobe_check <= 1'b0;
        end else begin
            strobe_check <= strobe_rise | (strobe_check & ~unblocked);
        end
    end

    // Open report
    always @(posedge clk) begin
        if (rst) begin
            report_open <= 1'b0;
            tentative_reserve <= 1'b0;
            tentative_base <= 1'b0;
            tentative_skip <= 1'b0;
        end else if (take) begin
            report_open <= 1'b1;
            tentative_reserve <= ~held;
            tentative_base <= ~base_set;
            tentative_skip <= skip;
        end else if (end_valid | abort_close | apply_resync) begin
            report_open <= 1'b0;
            tentative_reserve <= 1'b0;
            tentative_base <= 1'b0;
            tentative_skip <= 1'b0;
        end else if (skip_absorbed) begin
            tentative_skip <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            open_slot <= target;
            open_line <= compare_line;
            skip_amount <= compare_skip;
        end else if (advance & tentative_skip) begin
            skip_amount <= skip_amount - 16'd1;
        end
    end

    // Skipped positions, counted in one step with the pulse of counter 12
    always @(posedge clk) begin
        if (commit_skip) begin
            skip_positions <= skip_amount;
        end else if (advance) begin
            skip_positions <= 16'd1;
        end
    end

    // Requests held until the header window is clear
    always @(posedge clk) begin
        if (rst) begin
            strobe <= 1'b0;
            resync_pending <= 1'b0;
            release_pending <= 1'b0;
        end else begin
            strobe <= sf_strobe;
            resync_pending <= cfg_resync | (resync_pending & ~apply_resync);
            release_pending <= drain_done | (release_pending & ~apply_release);
        end
    end

    // A strobe counts on its rising edge, so a level held for several cycles counts once. The last
    // sample needs no reset, because the sampled strobe is held low through every core reset.
    always @(posedge clk) begin
        strobe_last <= strobe;
    end

    assign strobe_rise = strobe & ~strobe_last;

    // Orphans drain oldest first: an existing orphan is older than one made now, and of two made
    // together the one at the base is older.
    always @(posedge clk) begin
        if (rst) begin
            orphan_first <= 1'b0;
        end else if (apply_resync) begin
            orphan_first <= |slot_orphan ? slot_orphan[1] : at_base[1];
        end
    end

    // Hand-over to the reader

    wire        any_orphan;
    wire        candidate;
    wire        candidate_ready;
    wire        settled;
    wire        handover;
    wire        swap_now;
    wire        table_select;
    wire [15:0] candidate_count;
    wire [6:0]  position_mask;
    // Only the sign of the serial distance is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] swap_distance;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  position;

    assign any_orphan = |(slot_orphan & slot_occupied);
    assign candidate = any_orphan ? (&slot_orphan ? orphan_first : slot_orphan[1]) : at_base[1];
    assign candidate_ready = any_orphan | (base_set & at_base[candidate]);

    // The reader is idle at a hand-over, so a bank write that leaves the unpacker in that cycle
    // reaches its SRAM at once unless it queues behind an entry of the other slot.
    assign settled = ~unpack_busy[candidate] & ~wbuf_pending[candidate]
                   & ~(unpack_writing[candidate] & wbuf_pending[~candidate]);
    assign handover = ~drain_valid & ~draining & ~release_pending & candidate_ready
                    & slot_occupied[candidate] & slot_complete[candidate] & ~open_here[candidate]
                    & ~report_abort & ~abort_guard & settled;

    assign candidate_count = candidate ? slot_count[31:16] : slot_count[15:0];
    assign swap_distance = candidate_count - cfg_swap_count;
    assign swap_now = handover & cfg_swap_arm & ~swap_done & ~swap_distance[15];
    assign table_select = active_table ^ swap_now;
    assign position_mask = ~(7'h7f << cfg_probe_length);
    assign position = candidate_count[6:0] & position_mask;
    assign drain_valid_next = handover | (drain_valid & ~drain_start);

    always @(posedge clk) begin
        if (rst) begin
            drain_valid <= 1'b0;
            draining <= 1'b0;
            swap_done <= 1'b0;
            active_table <= 1'b0;
            abort_guard <= 1'b0;
        end else begin
            drain_valid <= drain_valid_next;
            if (drain_valid & drain_start) begin
                draining <= 1'b1;
            end else if (apply_release) begin
                draining <= 1'b0;
            end
            swap_done <= swap_now;
            active_table <= table_select;
            abort_guard <= report_abort;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drain_slot <= 1'b0;
        end else if (handover) begin
            drain_slot <= candidate;
        end
    end

    always @(posedge clk) begin
        if (handover) begin
            drain_count <= candidate_count;
            drain_missing <= ~(candidate ? slot_mask[31:16] : slot_mask[15:0]);
            drain_band <= candidate ? slot_band[23:12] : slot_band[11:0];
            drain_decimation <= candidate ? slot_decimation[5:3] : slot_decimation[2:0];
            drain_tone_count <= candidate ? slot_tone_count[17:9] : slot_tone_count[8:0];
            drain_probe_addr <= {table_select, position[6:1]};
            drain_probe_half <= position[0];
        end
    end

    // Abort and counter events. An end can still arrive for a report that a timeout or resync
    // aborted in the cycle before, since the parser judged it without seeing the abort. It counts
    // nothing, because the abort came first. Bit 14 adds the second timeout of a strobe to
    // counter 11.
    always @(posedge clk) begin
        if (rst) begin
            report_abort <= 1'b0;
            drop_event <= 16'h0000;
        end else begin
            report_abort <= abort_close | abort_resync;
            drop_event[0] <= decide & pass_reserved & compare_masked;
            drop_event[1] <= decide & pass_masked & compare_width_bad;
            drop_event[2] <= decide & pass_width & band_bad;
            drop_event[3] <= decide & pass_band & stale;
            drop_event[4] <= decide & pass_stale & early;
            drop_event[5] <= decide & pass_late & duplicate;
            drop_event[6] <= (decide & pass_early & late) | abort_close;
            drop_event[7] <= end_take & end_crc_error & ~end_length_error;
            drop_event[8] <= (end_take & end_length_error) | end_short;
            drop_event[9] <= align_error;
            drop_event[10] <= decide & compare_reserved_bad;
            drop_event[11] <= |slot_close;
            drop_event[12] <= commit_skip | advance;
            drop_event[13] <= apply_release;
            drop_event[14] <= &slot_close;
            drop_event[15] <= 1'b0;
        end
    end

    assign status = {10'd0, draining, base_set, slot_complete, slot_occupied};
    assign base_count = base;

    // Slots

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            reg         occupied;
            reg         complete;
            reg         closed;
            reg         orphan;
            reg  [15:0] count;
            reg  [15:0] mask;
            reg  [7:0]  timer;
            reg  [11:0] band;
            reg  [2:0]  decimation;
            reg  [8:0]  tone_count;
            wire [15:0] mask_next;
            wire        covered;

            assign mask_next = slot_commit[s] ? mask | open_line : mask;
            assign covered = &(mask_next | ~cfg_line_mask);

            always @(posedge clk) begin
                if (rst | slot_free[s]) begin
                    occupied <= 1'b0;
                    complete <= 1'b0;
                    closed <= 1'b0;
                    orphan <= 1'b0;
                end else if (slot_reserve[s]) begin
                    occupied <= 1'b1;
                    complete <= 1'b0;
                    closed <= 1'b0;
                    orphan <= 1'b0;
                end else begin
                    if (slot_close[s]) begin
                        complete <= 1'b1;
                        closed <= 1'b1;
                    end else if (occupied & covered) begin
                        complete <= 1'b1;
                    end
                    if (slot_make_orphan[s]) begin
                        orphan <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (slot_reserve[s]) begin
                    count <= compare_count;
                    mask <= 16'h0000;
                    timer <= 8'd0;
                    band <= compare_band;
                    decimation <= compare_decimation;
                    tone_count <= cfg_tone_count;
                end else begin
                    mask <= mask_next;
                    if (slot_age[s] & (timer != 8'hff)) begin
                        timer <= timer + 8'd1;
                    end
                end
            end

            assign slot_occupied[s] = occupied;
            assign slot_complete[s] = complete;
            assign slot_closed[s] = closed;
            assign slot_orphan[s] = orphan;
            assign slot_expired[s] = (cfg_timeout != 8'd0) & (timer >= cfg_timeout);
            assign slot_count[16*s +: 16] = count;
            assign slot_mask[16*s +: 16] = mask;
            assign slot_band[12*s +: 12] = band;
            assign slot_decimation[3*s +: 3] = decimation;
            assign slot_tone_count[9*s +: 9] = tone_count;
        end
    endgenerate

endmodule
