// Reference model of the error-sample collector
package esc_model_pkg;

  // Register map
  localparam bit [15:0] ADDR_ID            = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL       = 16'h0004;
  localparam bit [15:0] ADDR_LINE_MASK     = 16'h0008;
  localparam bit [15:0] ADDR_BAND_START    = 16'h000C;
  localparam bit [15:0] ADDR_DECIMATION    = 16'h0010;
  localparam bit [15:0] ADDR_TONE_COUNT    = 16'h0014;
  localparam bit [15:0] ADDR_PROBE_LENGTH  = 16'h0018;
  localparam bit [15:0] ADDR_TIMEOUT       = 16'h001C;
  localparam bit [15:0] ADDR_SWAP          = 16'h0020;
  localparam bit [15:0] ADDR_LINE_WIDTH_LO = 16'h0024;
  localparam bit [15:0] ADDR_LINE_WIDTH_HI = 16'h0028;
  localparam bit [15:0] ADDR_STATUS        = 16'h0030;
  localparam bit [15:0] ADDR_BASE          = 16'h0034;
  localparam bit [15:0] ADDR_COUNTER       = 16'h0040;
  localparam bit [15:0] ADDR_IRQ_STATUS    = 16'h0080;
  localparam bit [15:0] ADDR_IRQ_ENABLE    = 16'h0084;
  localparam bit [15:0] ADDR_PROBE         = 16'h1000;

  localparam bit [31:0] ID_VALUE = 32'h4553_4304;

  // Counter indices
  localparam int CNT_MASKED    = 0;
  localparam int CNT_WIDTH     = 1;
  localparam int CNT_BAND      = 2;
  localparam int CNT_STALE     = 3;
  localparam int CNT_EARLY     = 4;
  localparam int CNT_DUPLICATE = 5;
  localparam int CNT_LATE      = 6;
  localparam int CNT_CRC       = 7;
  localparam int CNT_LENGTH    = 8;
  localparam int CNT_ALIGN     = 9;
  localparam int CNT_RESERVED  = 10;
  localparam int CNT_TIMEOUT   = 11;
  localparam int CNT_SKIPPED   = 12;
  localparam int CNT_DELIVERED = 13;
  localparam int COUNTERS      = 14;

  // Interrupt bits
  localparam int IRQ_TIMEOUT   = 0;
  localparam int IRQ_SKIPPED   = 1;
  localparam int IRQ_CRC       = 2;
  localparam int IRQ_LENGTH    = 3;
  localparam int IRQ_ALIGN     = 4;
  localparam int IRQ_DROP      = 5;
  localparam int IRQ_SWAP      = 6;
  localparam int IRQ_SATURATED = 7;

  // Report outcomes
  typedef enum int {
    OUT_NONE,
    OUT_LOST,
    OUT_IGNORED,
    OUT_DROPPED,
    OUT_ACCEPTED,
    OUT_FAILED
  } outcome_t;

  // CRC-32 as in IEEE 802.3: reflected polynomial 0xEDB88320, preset and final inversion
  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [7:0] value);
    bit [31:0] next;
    next = crc ^ {24'h0, value};
    for (int b = 0; b < 8; b++) begin
      if (next[0])
        next = (next >> 1) ^ 32'hEDB8_8320;
      else
        next = next >> 1;
    end
    return next;
  endfunction

  function automatic bit [31:0] crc32_words(bit [31:0] words[$], int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < count; j++)
      for (int k = 0; k < 4; k++)
        crc = crc32_update(crc, words[j][8*k +: 8]);
    return ~crc;
  endfunction

  function automatic bit [31:0] crc32_string(string text);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < text.len(); k++)
      crc = crc32_update(crc, text[k]);
    return ~crc;
  endfunction

  function automatic int serial_distance(bit [15:0] count, bit [15:0] reference);
    bit [15:0] d;
    d = count - reference;
    return int'(d);
  endfunction

  function automatic int payload_words(int tones, int width);
    return (tones * 2 * width + 31) / 32;
  endfunction

  // Samples aligned to the top of 16 bits
  function automatic bit [15:0] align_sample(int value, int width);
    bit [15:0] raw;
    raw = value[15:0];
    return raw << (16 - width);
  endfunction

  // Xorshift generator, so that every simulator draws the same sequence
  class esc_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0)
        state = 32'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // lo..hi inclusive
    function int range(int lo, int hi);
      bit [31:0] span;
      span = hi - lo + 1;
      return lo + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One report as the sender puts it on the lanes
  class esc_report;
    int        line;
    int        count;
    int        band;
    int        decimation;
    int        width;
    bit [31:0] reserved_bits;   // word 1 bits outside [4:0] and [10:8]
    int        tones;
    int        sample_i[];
    int        sample_q[];
    int        length_delta;    // payload words added (positive) or left out (negative)
    bit        crc_bad;

    // lane faults
    int        cut_lane;        // this lane's frame ends after cut_bytes bytes
    int        cut_bytes;
    int        idle_lane;       // one false idle byte on this lane at idle_byte
    int        idle_byte;
    int        overrun_lane;    // frame stays high on this lane for overrun_bytes past the report's end
    int        overrun_bytes;
    bit        reset_cut;       // a reset ended this report at the pins
    int        reset_words;     // words that got in before that reset
    int        keep_words;      // report cut to this many words at the sender, 0 for all
    bit        scheduled;
    int        parity;          // first byte on a rising (0) or falling (1) edge, -1 either
    real       not_before;      // earliest start at the pins

    // sender view
    int        gap;             // idle bytes before the report, at least
    bit        long_gap;        // every lane idle long enough to align on this report
    int        realign;         // 1 or 0 where the test places the gap itself, -1 to judge it from the gap
    real       start_time;
    real       end_time;        // last edge of the last byte, latest lane
    real       idle_from;       // last frame-high byte before the gap, latest lane
    longint    lane_start [4];

    bit [31:0] words[$];

    // results
    outcome_t  outcome;
    int        reason;          // counter index of a drop or failure
    bit        completed_slot;

    function new();
      line = 0;
      count = 0;
      band = 0;
      decimation = 0;
      width = 16;
      reserved_bits = 0;
      tones = 4;
      length_delta = 0;
      crc_bad = 0;
      cut_lane = -1;
      cut_bytes = 0;
      idle_lane = -1;
      idle_byte = 0;
      overrun_lane = -1;
      overrun_bytes = 0;
      reset_cut = 0;
      reset_words = 0;
      keep_words = 0;
      scheduled = 0;
      parity = -1;
      not_before = 0.0;
      gap = 2;
      long_gap = 0;
      realign = -1;
      start_time = 0.0;
      end_time = 0.0;
      idle_from = 0.0;
      foreach (lane_start[i])
        lane_start[i] = 0;
      outcome = OUT_NONE;
      reason = -1;
      completed_slot = 0;
    endfunction

    function void randomize_samples(esc_random rng);
      int half;
      half = 1 << (width - 1);
      sample_i = new[tones];
      sample_q = new[tones];
      for (int t = 0; t < tones; t++) begin
        sample_i[t] = rng.range(-half, half - 1);
        sample_q[t] = rng.range(-half, half - 1);
      end
    endfunction

    // Header, packed payload and CRC
    function void build(esc_random rng);
      bit [31:0] payload[];
      int        count_words;
      int        component;
      int        position;
      bit [31:0] crc;

      count_words = payload_words(tones, width);
      payload = new[count_words];
      foreach (payload[j])
        payload[j] = 0;
      for (int k = 0; k < 2 * tones; k++) begin
        component = (k % 2 == 0) ? sample_i[k / 2] : sample_q[k / 2];
        for (int b = 0; b < width; b++) begin
          position = k * width + b;
          payload[position / 32][position % 32] = component[b];
        end
      end

      words.delete();
      words.push_back({line[3:0], count[15:0], band[11:0]});
      words.push_back({21'h0, decimation[2:0], 3'h0, width[4:0]} | reserved_bits);
      foreach (payload[j])
        words.push_back(payload[j]);
      if (length_delta < 0) begin
        repeat (-length_delta)
          if (words.size() > 2)
            void'(words.pop_back());
      end
      else begin
        repeat (length_delta)
          words.push_back(rng.next());
      end

      crc = crc32_words(words, words.size());
      if (crc_bad)
        crc ^= 32'h1 << rng.range(0, 31);
      words.push_back(crc);
    endfunction

    // Line data as it must appear in a vector: {Q16, I16}
    function bit [31:0] tone_data(int t);
      return {align_sample(sample_q[t], width), align_sample(sample_i[t], width)};
    endfunction
  endclass

  // One expected vector
  class esc_vector;
    bit [511:0] data;
    bit [31:0]  probe;
    bit [23:0]  tag;
    bit [15:0]  count;
    int         index;
    int         tones;
    bit [15:0]  present;
  endclass

  class esc_model;

    // Configuration and status registers
    bit        enable;
    bit [15:0] line_mask;
    bit [11:0] band_start;
    bit [2:0]  decimation;
    bit [8:0]  tone_count;
    bit [2:0]  probe_length;
    bit [7:0]  timeout;
    bit [15:0] swap_count;
    bit        swap_armed;
    bit        active_table;
    bit [31:0] line_width_lo;
    bit [31:0] line_width_hi;
    bit [7:0]  irq_status;
    bit [7:0]  irq_enable;
    int        counter[COUNTERS];

    // Probe memory and the port's holding register
    bit [63:0] probe_memory[128];
    bit [63:0] holding;

    // Slot tracker
    bit        base_set;
    bit [15:0] base;
    int        base_timer;
    bit        slot_used[2];
    bit        slot_complete[2];
    bit        slot_closed[2];
    bit        slot_offered[2];
    bit        slot_old[2];
    bit [15:0] slot_count[2];
    bit [15:0] slot_mask[2];
    bit [11:0] slot_band[2];
    bit [2:0]  slot_decimation[2];
    int        slot_tones[2];
    int        slot_age[2];
    int        slot_order[2];
    int        reservations;
    bit [31:0] slot_data[2][16][256];

    // Deskew state
    bit        aligned;

    // Release blocked while the engine holds ready low
    bit        hold;

    // sf_strobe as sampled in the last core cycle
    bit        strobe_level;

    esc_vector expected[$];
    int        offered_slots;
    int        offered_vectors;
    int        skipped_positions;

    function new();
      foreach (probe_memory[w])
        probe_memory[w] = 0;
      hold = 0;
      offered_slots = 0;
      offered_vectors = 0;
      skipped_positions = 0;
      reservations = 0;
      reset_core();
    endfunction

    function void reset_core();
      enable = 0;
      line_mask = 16'hFFFF;
      band_start = 0;
      decimation = 0;
      tone_count = 256;
      probe_length = 2;
      timeout = 2;
      swap_count = 0;
      swap_armed = 0;
      active_table = 0;
      line_width_lo = 32'hFFFF_FFFF;
      line_width_hi = 32'hFFFF_FFFF;
      irq_status = 0;
      irq_enable = 0;
      foreach (counter[k])
        counter[k] = 0;
      holding = 0;
      base_set = 0;
      base = 0;
      base_timer = 0;
      for (int s = 0; s < 2; s++)
        free_slot(s);
      aligned = 0;
      strobe_level = 0;
      expected.delete();
    endfunction

    // A lane reset alone: the deskew discards until the lanes are idle together
    function void reset_lane();
      aligned = 0;
    endfunction

    function void free_slot(int s);
      slot_used[s] = 0;
      slot_complete[s] = 0;
      slot_closed[s] = 0;
      slot_offered[s] = 0;
      slot_old[s] = 0;
      slot_count[s] = 0;
      slot_mask[s] = 0;
      slot_band[s] = 0;
      slot_decimation[s] = 0;
      slot_tones[s] = 0;
      slot_age[s] = 0;
      slot_order[s] = 0;
    endfunction

    function void count_event(int k);
      if (counter[k] < 16'hFFFF)
        counter[k]++;
      if (counter[k] == 16'hFFFF)
        irq_status[IRQ_SATURATED] = 1;
      case (k)
        CNT_TIMEOUT: irq_status[IRQ_TIMEOUT] = 1;
        CNT_SKIPPED: irq_status[IRQ_SKIPPED] = 1;
        CNT_CRC:     irq_status[IRQ_CRC] = 1;
        CNT_LENGTH:  irq_status[IRQ_LENGTH] = 1;
        CNT_ALIGN:   irq_status[IRQ_ALIGN] = 1;
        default: ;
      endcase
      if (k <= CNT_LENGTH || k == CNT_RESERVED)
        irq_status[IRQ_DROP] = 1;
    endfunction

    function int line_width(int line);
      bit [3:0] field;
      if (line < 8)
        field = line_width_lo[4 * line +: 4];
      else
        field = line_width_hi[4 * (line - 8) +: 4];
      return int'(field) + 1;
    endfunction

    // Slot of the current window that holds a count
    function int find_slot(bit [15:0] count);
      for (int s = 0; s < 2; s++)
        if (slot_used[s] && !slot_old[s] && slot_count[s] == count)
          return s;
      return -1;
    endfunction

    // Any slot that holds a count, slots left from before a resync included
    function int holding_slot(bit [15:0] count);
      int s;
      s = find_slot(count);
      if (s >= 0)
        return s;
      for (int k = 0; k < 2; k++)
        if (slot_used[k] && slot_count[k] == count)
          return k;
      return -1;
    endfunction

    function int free_slot_index();
      for (int s = 0; s < 2; s++)
        if (!slot_used[s])
          return s;
      return -1;
    endfunction

    // Tone count, band and decimation that a good report for this count carries
    function int tones_for(bit [15:0] count);
      int s;
      s = holding_slot(count);
      if (s >= 0)
        return slot_tones[s];
      return int'(tone_count);
    endfunction

    function int band_for(bit [15:0] count);
      int s;
      s = holding_slot(count);
      if (s >= 0)
        return slot_band[s];
      return int'(band_start);
    endfunction

    function int decimation_for(bit [15:0] count);
      int s;
      s = holding_slot(count);
      if (s >= 0)
        return slot_decimation[s];
      return int'(decimation);
    endfunction

    // Whole report: lanes, header, then the end
    function void report(esc_report r);
      int        seen_words;
      bit        truncated;
      bit [31:0] word1;
      bit [15:0] count;
      bit [11:0] band;
      bit [2:0]  dec;
      int        width;
      int        d;
      int        skip;
      int        s;
      bit        reserve;
      int        tones;
      bit        length_ok;
      bit        crc_ok;

      r.outcome = OUT_NONE;
      r.reason = -1;
      r.completed_slot = 0;

      if (r.long_gap)
        aligned = 1;
      if (!aligned) begin
        r.outcome = OUT_LOST;
        return;
      end

      // what reaches the parser
      seen_words = r.words.size();
      truncated = 0;
      if (r.cut_lane >= 0 && r.cut_bytes < seen_words) begin
        seen_words = r.cut_bytes;
        truncated = 1;
      end
      if (r.idle_lane >= 0 && r.idle_byte < seen_words) begin
        seen_words = r.idle_byte;
        truncated = 1;
      end
      // Frame bytes left on one lane after the others ended leave the report itself whole
      if (truncated || (r.overrun_lane >= 0 && r.overrun_bytes > 0)) begin
        aligned = 0;
        count_event(CNT_ALIGN);
      end
      if (r.reset_cut) begin
        if (r.reset_words < seen_words)
          seen_words = r.reset_words;
        aligned = 0;
      end

      if (!enable) begin
        r.outcome = OUT_IGNORED;
        return;
      end
      if (seen_words <= 2) begin
        fail(r, CNT_LENGTH);
        return;
      end

      // header, in the order of the specification
      word1 = r.words[1];
      count = r.words[0][27:12];
      band = r.words[0][11:0];
      dec = word1[10:8];
      width = int'(word1[4:0]);
      if ((word1 & 32'hFFFF_F8E0) != 0) begin
        drop(r, CNT_RESERVED);
        return;
      end
      if (!line_mask[r.line]) begin
        drop(r, CNT_MASKED);
        return;
      end
      if (width < 4 || width > 16 || width != line_width(r.line)) begin
        drop(r, CNT_WIDTH);
        return;
      end
      s = holding_slot(count);
      if (s >= 0) begin
        if (band != slot_band[s] || dec != slot_decimation[s]) begin
          drop(r, CNT_BAND);
          return;
        end
      end
      else if (band != band_start || dec != decimation) begin
        drop(r, CNT_BAND);
        return;
      end

      // window and skip
      skip = 0;
      if (base_set) begin
        d = serial_distance(count, base);
        if (d >= 16'h8000) begin
          drop(r, CNT_STALE);
          return;
        end
        while (d - skip >= 2 && find_slot(base + skip) < 0)
          skip++;
        if (d - skip >= 2) begin
          drop(r, CNT_EARLY);
          return;
        end
      end

      reserve = 0;
      s = find_slot(count);
      if (s >= 0) begin
        if (slot_closed[s] || (slot_complete[s] && !slot_mask[s][r.line])) begin
          drop(r, CNT_LATE);
          return;
        end
        if (slot_mask[s][r.line]) begin
          drop(r, CNT_DUPLICATE);
          return;
        end
        tones = slot_tones[s];
      end
      else begin
        if (free_slot_index() < 0) begin
          drop(r, CNT_EARLY);
          return;
        end
        tones = tone_count;
        reserve = 1;
      end

      // end of the report: length first, then CRC
      length_ok = !truncated && !r.reset_cut && seen_words == 3 + payload_words(tones, width);
      crc_ok = crc32_words(r.words, r.words.size() - 1) == r.words[r.words.size() - 1];
      if (!length_ok) begin
        fail(r, CNT_LENGTH);
        return;
      end
      if (!crc_ok) begin
        fail(r, CNT_CRC);
        return;
      end

      // commit what was tentative
      if (!base_set) begin
        base_set = 1;
        base = count;
        base_timer = 0;
      end
      if (skip > 0) begin
        base = base + skip;
        base_timer = 0;
        skipped_positions += skip;
        repeat (skip)
          count_event(CNT_SKIPPED);
      end
      if (reserve) begin
        s = free_slot_index();
        slot_used[s] = 1;
        slot_count[s] = count;
        slot_band[s] = band;
        slot_decimation[s] = dec;
        slot_tones[s] = tones;
        slot_age[s] = 0;
        slot_mask[s] = 0;
        slot_order[s] = reservations++;
      end
      slot_mask[s][r.line] = 1;
      for (int t = 0; t < tones; t++)
        slot_data[s][r.line][t] = r.tone_data(t);
      r.outcome = OUT_ACCEPTED;
      judge_completion();
      r.completed_slot = slot_complete[s];
      deliver();
    endfunction

    function void drop(esc_report r, int k);
      r.outcome = OUT_DROPPED;
      r.reason = k;
      count_event(k);
    endfunction

    function void fail(esc_report r, int k);
      r.outcome = OUT_FAILED;
      r.reason = k;
      count_event(k);
    endfunction

    function void judge_completion();
      for (int s = 0; s < 2; s++)
        if (slot_used[s] && !slot_complete[s] && (slot_mask[s] & line_mask) == line_mask)
          slot_complete[s] = 1;
    endfunction

    // Superframe strobe; the strobe counts keep running while TIMEOUT is 0
    function void strobe();
      for (int s = 0; s < 2; s++) begin
        if (slot_used[s] && !slot_complete[s]) begin
          slot_age[s]++;
          if (timeout != 0 && slot_age[s] >= timeout) begin
            slot_complete[s] = 1;
            slot_closed[s] = 1;
            count_event(CNT_TIMEOUT);
          end
        end
      end
      if (base_set) begin
        base_timer++;
        if (timeout != 0 && base_timer >= timeout && find_slot(base) < 0) begin
          base = base + 1;
          base_timer = 0;
          skipped_positions++;
          count_event(CNT_SKIPPED);
        end
      end
      deliver();
    endfunction

    // One core cycle of sf_strobe. Only a rise is a strobe, so a high level of any length counts once. The sampled
    // level is 0 in reset, so a level held across the end of a core reset counts in the first cycle after it.
    function void sample_strobe(bit level);
      if (level && !strobe_level)
        strobe();
      strobe_level = level;
    endfunction

    // Strobe whose timeout falls due in the cycle that a report's end is judged. The end goes first, so a good
    // report completes its line and may complete the slot, and the timeout is counted all the same.
    function void report_at_timeout(esc_report r);
      int s;
      bit due;
      s = find_slot(r.count[15:0]);
      due = s >= 0 && !slot_complete[s] && timeout != 0 && slot_age[s] + 1 >= timeout;
      report(r);
      if (due && r.completed_slot) begin
        count_event(CNT_TIMEOUT);
        // The timeout still closes the slot, so a later report for its count is late
        if (slot_used[s])
          slot_closed[s] = 1;
      end
      strobe();
    endfunction

    // Software resync
    function void resync();
      base_set = 0;
      base_timer = 0;
      for (int s = 0; s < 2; s++) begin
        if (slot_used[s] && !slot_complete[s])
          free_slot(s);
        else if (slot_used[s])
          slot_old[s] = 1;
      end
      deliver();
    endfunction

    function void set_hold(bit value);
      hold = value;
      deliver();
    endfunction

    // Slot that the reader gets next
    function int oldest_slot();
      int s;
      s = -1;
      for (int k = 0; k < 2; k++)
        if (slot_used[k] && slot_old[k] && (s < 0 || slot_order[k] < slot_order[s]))
          s = k;
      if (s >= 0)
        return s;
      if (base_set)
        return find_slot(base);
      return -1;
    endfunction

    // Offer the oldest complete slot, then release it unless ready is held low
    function void deliver();
      int s;
      forever begin
        s = oldest_slot();
        if (s < 0 || !slot_complete[s])
          return;
        if (!slot_offered[s])
          offer(s);
        if (hold)
          return;
        if (!slot_old[s]) begin
          base = slot_count[s] + 1;
          base_timer = 0;
        end
        count_event(CNT_DELIVERED);
        free_slot(s);
      end
    endfunction

    function void offer(int s);
      bit        table_index;
      int        position;
      bit [63:0] word;
      bit [31:0] elements;
      bit [15:0] present;
      esc_vector v;

      if (swap_armed && serial_distance(slot_count[s], swap_count) < 16'h8000) begin
        active_table = !active_table;
        swap_armed = 0;
        irq_status[IRQ_SWAP] = 1;
      end
      table_index = active_table;
      position = slot_count[s] & ((1 << probe_length) - 1);
      word = probe_memory[table_index * 64 + position / 2];
      elements = (position % 2 == 0) ? word[31:0] : word[63:32];
      present = slot_mask[s];
      for (int line = 0; line < 16; line++)
        if (!present[line])
          elements[2 * line +: 2] = 2'b10;

      for (int t = 0; t < slot_tones[s]; t++) begin
        v = new();
        v.count = slot_count[s];
        v.index = t;
        v.tones = slot_tones[s];
        v.present = present;
        v.probe = elements;
        for (int line = 0; line < 16; line++)
          v.data[32 * line +: 32] = present[line] ? slot_data[s][line][t] : 32'h0;
        v.tag[23] = (t == 0);
        v.tag[22] = (t == slot_tones[s] - 1);
        v.tag[21:12] = slot_count[s][9:0];
        v.tag[11:0] = slot_band[s] + (t << slot_decimation[s]);
        expected.push_back(v);
      end
      slot_offered[s] = 1;
      offered_slots++;
      offered_vectors += slot_tones[s];
    endfunction

    // Register port
    function void write_register(bit [15:0] address, bit [31:0] data);
      int w;
      address[1:0] = 0;
      if (address >= ADDR_PROBE && address < ADDR_PROBE + 16'h0400) begin
        w = (address - ADDR_PROBE) / 8;
        if (address[2] == 0)
          holding[31:0] = data;
        else
          probe_memory[w] = {data, holding[31:0]};
        return;
      end
      if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 4 * COUNTERS) begin
        counter[(address - ADDR_COUNTER) / 4] = 0;
        return;
      end
      case (address)
        ADDR_CONTROL: begin
          enable = data[0];
          if (data[1])
            resync();
        end
        ADDR_LINE_MASK: begin
          line_mask = data[15:0];
          judge_completion();
          deliver();
        end
        ADDR_BAND_START:    band_start = data[11:0];
        ADDR_DECIMATION:    if (data[2:0] <= 4) decimation = data[2:0];
        ADDR_TONE_COUNT:    if (data[8:0] >= 4 && data[8:0] <= 256) tone_count = data[8:0];
        ADDR_PROBE_LENGTH:  if (data[2:0] >= 2) probe_length = data[2:0];
        ADDR_TIMEOUT:       timeout = data[7:0];
        ADDR_SWAP: begin
          swap_count = data[15:0];
          if (data[16])
            swap_armed = 1;
        end
        ADDR_LINE_WIDTH_LO: line_width_lo = data;
        ADDR_LINE_WIDTH_HI: line_width_hi = data;
        ADDR_IRQ_STATUS:    irq_status &= ~data[7:0];
        ADDR_IRQ_ENABLE:    irq_enable = data[7:0];
        default: ;
      endcase
    endfunction

    // Expected read data. STATUS gives the number of slots in use in [1:0]
    // and of complete slots in [3:2], since which slot a count takes is free.
    function void read_register(bit [15:0] address, output bit [31:0] value, output bit [31:0] care);
      int w;
      int in_use;
      int complete;
      bit reading;
      address[1:0] = 0;
      value = 0;
      care = 32'hFFFF_FFFF;
      if (address >= ADDR_PROBE && address < ADDR_PROBE + 16'h0400) begin
        w = (address - ADDR_PROBE) / 8;
        if (address[2] == 0) begin
          value = probe_memory[w][31:0];
          holding[63:32] = probe_memory[w][63:32];
        end
        else
          value = holding[63:32];
        return;
      end
      if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 4 * COUNTERS) begin
        value = counter[(address - ADDR_COUNTER) / 4];
        return;
      end
      case (address)
        ADDR_ID:            value = ID_VALUE;
        ADDR_CONTROL:       value = {31'h0, enable};
        ADDR_LINE_MASK:     value = {16'h0, line_mask};
        ADDR_BAND_START:    value = {20'h0, band_start};
        ADDR_DECIMATION:    value = {29'h0, decimation};
        ADDR_TONE_COUNT:    value = {23'h0, tone_count};
        ADDR_PROBE_LENGTH:  value = {29'h0, probe_length};
        ADDR_TIMEOUT:       value = {24'h0, timeout};
        ADDR_SWAP:          value = {14'h0, active_table, swap_armed, swap_count};
        ADDR_LINE_WIDTH_LO: value = line_width_lo;
        ADDR_LINE_WIDTH_HI: value = line_width_hi;
        ADDR_STATUS: begin
          in_use = 0;
          complete = 0;
          reading = 0;
          for (int s = 0; s < 2; s++) begin
            in_use += slot_used[s];
            complete += slot_complete[s];
            reading |= slot_offered[s];
          end
          value = {26'h0, reading, base_set, 2'(complete), 2'(in_use)};
          // a slot held by a low ready may or may not have been taken yet
          care = reading ? 32'hFFFF_FFDF : 32'hFFFF_FFFF;
        end
        ADDR_BASE:          value = {16'h0, base};
        ADDR_IRQ_STATUS:    value = {24'h0, irq_status};
        ADDR_IRQ_ENABLE:    value = {24'h0, irq_enable};
        default:            value = 0;
      endcase
    endfunction

    function bit irq_level();
      return |(irq_status & irq_enable);
    endfunction

    function int slots_in_use();
      return int'(slot_used[0]) + int'(slot_used[1]);
    endfunction

    function bit idle();
      return slots_in_use() == 0 && expected.size() == 0;
    endfunction
  endclass

endpackage
