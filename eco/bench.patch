--- a/tb/esc_tb.sv
+++ b/tb/esc_tb.sv
@@ -979,6 +979,29 @@
     strobes_sent++;
   endtask
 
+  // sf_strobe high for a number of core cycles from the next falling edge. The model sees every
+  // cycle, and a cycle in core reset as low, since the sampled strobe is held at 0 there.
+  task automatic strobe_held(int cycles, bit to_model = 1);
+    for (int k = 0; k <= cycles; k++) begin
+      @(negedge clk_core);
+      sf_strobe = (k < cycles);
+      if (to_model)
+        model.sample_strobe(sf_strobe && rst_core_n);
+    end
+    strobes_sent++;
+  endtask
+
+  // sf_strobe from a string of levels, one core cycle each
+  task automatic strobe_levels(string levels);
+    for (int k = 0; k <= levels.len(); k++) begin
+      @(negedge clk_core);
+      if (k < levels.len() && levels[k] == "1" && !sf_strobe)
+        strobes_sent++;
+      sf_strobe = (k < levels.len() && levels[k] == "1");
+      model.sample_strobe(sf_strobe && rst_core_n);
+    end
+  endtask
+
   // Ready held low: the model keeps the oldest slot until release_ready
   task automatic do_hold_ready();
     do_wait_drained();
@@ -1909,6 +1932,152 @@
              vectors_checked, clock_ratio("lane"));
   endtask
 
+  // Slot timeout and skip counters and the slots in use
+  task automatic check_strobe_counts(string where);
+    quiesce();
+    cfg_check(ADDR_COUNTER + 4 * CNT_TIMEOUT, where);
+    cfg_check(ADDR_COUNTER + 4 * CNT_SKIPPED, where);
+    cfg_check(ADDR_STATUS, where);
+  endtask
+
+  // Strobes by their rising edge: lengths, gaps, a reservation, a TIMEOUT write, a core reset's end
+  task automatic test_strobe();
+    int        c;
+    int        outcome [$];
+    int        timeouts;
+    string     outcomes;
+    bit [31:0] value;
+    bit        done;
+    real       t_request;
+    real       start_edge;
+    esc_report r;
+
+    configure(8, rng.range(0, 4095), rng.range(0, 4), 16'h0003, 3);
+    fill_probe_table(0, 2);
+    enable_block();
+    c = rng.range(0, 65535);
+
+    // slot c waits for line 1 and ages once per strobe, whatever its length
+    send_one(0, c);
+    hold_ready();
+    strobe_held(1);
+    strobe_held(2);
+    check_strobe_counts("strobe, one and two cycles high");
+    release_ready();
+    strobe_held(40);
+    wait_drained();
+    check_state("strobe, slot timed out at a level of 40 cycles");
+
+    // position c + 1 has no slot: two levels one low sample apart are two strobes, and the third skips it
+    strobe_levels("1110111");
+    check_strobe_counts("strobe, two levels one low sample apart");
+    strobe_held(1);
+    check_state("strobe, position skipped at the third strobe");
+    c += 2;
+
+    // A level rising in the cycles around a header's reservation and held past the report's end does
+    // not count for the slot, so line 1 still completes it. The base timer takes the strobe. Step k
+    // raises the strobe for the core edge k cycles after the first one at or after the report's start.
+    cfg_write_register(ADDR_TIMEOUT, 2);
+    cfg_write_register(ADDR_TONE_COUNT, 32);
+    for (int k = 4; k < 20; k++) begin
+      hold_ready();
+      r = new_report(0, c);
+      send(r);
+      start_edge = core_period / 2.0 + $ceil((r.start_time - core_period / 2.0) / core_period) * core_period;
+      while ($realtime < start_edge + (k - 1) * core_period - core_period / 4.0)
+        @(posedge clk_core);
+      strobe_held(int'((r.end_time - start_edge) / core_period) + 24 - k);
+      check_strobe_counts($sformatf("strobe, a level rising at cycle %0d of a reserving report", k));
+      release_ready();
+      send_one(1, c);
+      wait_drained();
+      c++;
+    end
+    check_state("strobe, levels across a reservation");
+
+    // A level meeting a TIMEOUT write from 0 to 1 is compared once, at its rise, with the old or the new
+    // value. It rises about 2 ns after the request, one core cycle later at each step, and stays high for
+    // 16 cycles, past the write. Ready is held low until the model knows which value it met.
+    cfg_write_register(ADDR_TONE_COUNT, 8);
+    for (int k = 0; k < 13; k++) begin
+      cfg_write_register(ADDR_TIMEOUT, 0);
+      send_one(0, c);
+      hold_ready();
+      @(posedge cfg_clk);
+      // the requester takes the request at the next falling cfg_clk edge and raises it at the one after
+      t_request = $realtime + 15.0;
+      timeouts = model.counter[CNT_TIMEOUT];
+      fork
+        cfg_access(1, ADDR_TIMEOUT, 32'h1, value, done);
+        begin
+          while ($realtime < t_request + 2.0 + (k - 1) * core_period)
+            @(posedge clk_core);
+          strobe_held(16, 0);
+        end
+      join
+      quiesce();
+      cfg_read_register(ADDR_COUNTER + 4 * CNT_TIMEOUT, value);
+      if (value == timeouts) begin
+        model.sample_strobe(1);
+        model.sample_strobe(0);
+        model.write_register(ADDR_TIMEOUT, 32'h1);
+      end
+      else if (value == timeouts + 1) begin
+        model.write_register(ADDR_TIMEOUT, 32'h1);
+        model.sample_strobe(1);
+        model.sample_strobe(0);
+      end
+      else
+        fail($sformatf("strobe, TIMEOUT written at step %0d: counter 11 went from %0d to %0d", k, timeouts, value));
+      outcome.push_back(value - timeouts);
+      outcomes = {outcomes, $sformatf(" %0d", value - timeouts)};
+      release_ready();
+      if (value == timeouts)
+        send_one(1, c);
+      wait_drained();
+      c++;
+    end
+    foreach (outcome[k])
+      if (k > 0 && outcome[k] < outcome[k - 1])
+        fail($sformatf("strobe, TIMEOUT write sweep is not monotonic at step %0d", k));
+    if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1)
+      fail($sformatf("strobe, TIMEOUT write sweep: counter 11 steps%s, expected 0 for a level rising before the write and 1 after it",
+                     outcomes));
+    check_state("strobe, levels across a TIMEOUT write");
+
+    // A level rising in a core reset and held across its end counts once, in the first cycle after it,
+    // when there is nothing yet to time out. Slot c then needs two more strobes at the reset TIMEOUT of 2.
+    assert_reset(1, 0, 0);
+    @(negedge clk_core);
+    sf_strobe = 1;
+    #60.0;
+    release_reset(1, 0, 0);
+    model.sample_strobe(1);
+    restore_cfg_timing();
+    cfg_write_register(ADDR_TONE_COUNT, 8);
+    cfg_write_register(ADDR_LINE_MASK, 32'h0003);
+    enable_block();
+    force_long_gap = 1;
+    hold_ready();
+    send_one(0, c);
+    quiesce();
+    @(negedge clk_core);
+    sf_strobe = 0;
+    model.sample_strobe(0);
+    strobes_sent++;
+    check_strobe_counts("strobe, a level held across a core reset's end");
+    release_ready();
+    strobe();
+    check_strobe_counts("strobe, one strobe after a core reset");
+    strobe();
+    wait_drained();
+    check_state("strobe, slot timed out at the second strobe after a core reset");
+
+    $display("SUMMARY strobe: strobes of 1, 2 and 40 cycles on a slot timeout, two levels one low sample apart on a skip, a level rising at 16 cycles around a reservation and held past the report, a level across a TIMEOUT write at 13 cycles (counter 11 steps%s), a level held across a core reset's end; %0d strobes, %0d slots, %0d vectors checked",
+             outcomes, strobes_sent, slots_checked, vectors_checked);
+  endtask
+
   // Window arithmetic, base set and undo, early skip, resync
   task automatic test_window();
     int        c;
@@ -3076,6 +3245,7 @@
         "stalls":    test_stalls();
         "slots":     test_slots();
         "timeout":   test_timeout();
+        "strobe":    test_strobe();
         "window":    test_window();
         "probe":     test_probe();
         "registers": test_registers();
