diff -ru a/model/lovage_model_pkg.sv b/model/lovage_model_pkg.sv
--- a/model/lovage_model_pkg.sv	2026-12-25 22:21:50.985119449 +0000
+++ b/model/lovage_model_pkg.sv	2026-12-25 22:21:50.994140265 +0000
@@ -430,11 +430,14 @@
       return word;
     endfunction
 
+    // A step that leaves the index as it is looks nothing up, so a chain
+    // keeps its code over a write to the entry it uses.
     function void set_index(int c, int index);
-      if (index != gain_index[c])
-        window_stepped = 1;
-      gain_index[c] = index;
-      gain_code[c]  = gain_table[index];
+      if (index == gain_index[c])
+        return;
+      window_stepped = 1;
+      gain_index[c]  = index;
+      gain_code[c]   = gain_table[index];
     endfunction
 
     // -------------------------------------------------------------------------
diff -ru a/tb/lovage_agc_tb.sv b/tb/lovage_agc_tb.sv
--- a/tb/lovage_agc_tb.sv	2026-12-25 22:21:50.984581461 +0000
+++ b/tb/lovage_agc_tb.sv	2026-12-26 00:10:28.850242560 +0000
@@ -17,6 +17,7 @@
   localparam int     LAST_USED       = 4 * ENGINES + 254;
   localparam int     RECORD_EARLIEST = 16 * (ENGINES + 255) - 64;
   localparam int     RECORD_LATEST   = 8000;
+  localparam int     INDEX_LAG       = 4;
   localparam int     BUS_TIMEOUT     = 200;
   localparam int     LANE_FREE       = 6000;
   localparam longint RUN_LIMIT_NS    = 150000;
@@ -685,10 +686,10 @@
         fail($sformatf("link %0d record of search %0d first valid in cycle %0d, expected %0d (offer cycle %0d)",
                        link, entry.index, cycle, entry.appear, entry.offer));
       else
-        note($sformatf("link %0d record of search %0d at offer cycle + %0d, strobes in cycles t_v-3 and t_v-2: %0d %0d",
-                       link, entry.index, cycle - entry.offer, strobes_until(link, cycle - 3) -
-                       strobes_until(link, cycle - 4), strobes_until(link, cycle - 2) -
-                       strobes_until(link, cycle - 3)));
+        note($sformatf("link %0d record of search %0d at offer cycle + %0d, strobes in cycles t_v-%0d and t_v-%0d: %0d %0d",
+                       link, entry.index, cycle - entry.offer, INDEX_LAG, INDEX_LAG - 1,
+                       strobes_until(link, cycle - INDEX_LAG) - strobes_until(link, cycle - INDEX_LAG - 1),
+                       strobes_until(link, cycle - INDEX_LAG + 1) - strobes_until(link, cycle - INDEX_LAG)));
       return;
     end
     if (previous_valid[link] || earlier_valid[link] || !entry.done)
@@ -732,7 +733,9 @@
       fail($sformatf("link %0d record before the search's last sample was accepted", link));
     offer_timing(link, log.track[position], search);
 
-    index       = strobes_until(link, cycle - 3) - search.start;
+    // The pin registers delay every strobe by one cycle on its way to the
+    // counter, so INDEX counts the strobes seen at the pins up to t_v - 4.
+    index       = strobes_until(link, cycle - INDEX_LAG) - search.start;
     either      = 0;
     if (force_abort[link])
       search.abort = 1;
@@ -2162,9 +2165,9 @@
   // next to its record's first cycle for the INDEX count.
   task automatic offer_phase();
     offer_plan_t plans [3][3] = '{
-      '{'{0, 0, -1, 2},        '{1, 0, NO_STROBE, 3},        '{NO_PULSE, 1, -2, 1}},
-      '{'{-1, 0, -2, 1},       '{NO_PULSE, 0, NO_STROBE, 3}, '{0, 0, 0, 2}},
-      '{'{0, 0, 1, 2},         '{NO_PULSE, 0, -1, 3},        '{-1, 0, -1, 1}}};
+      '{'{0, 0, -2, 2},        '{1, 0, NO_STROBE, 3},        '{NO_PULSE, 1, -3, 1}},
+      '{'{-1, 0, -3, 1},       '{NO_PULSE, 0, NO_STROBE, 3}, '{0, 0, -1, 2}},
+      '{'{0, 0, 0, 2},         '{NO_PULSE, 0, -2, 3},        '{-1, 0, -2, 1}}};
     link_log log;
     int      searches [3];
     int      records  [3];
@@ -2440,6 +2443,432 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Test: gain-table writes to entries in use
+  // ---------------------------------------------------------------------------
+  // Link 0 runs open loop on samples of constant power, and each chain's
+  // scale is chosen for one window at a time. A scale of 1.0 keeps its
+  // index, 2.0 steps it down by 2 and 0.5 steps it up by 2.
+  typedef struct {
+    real        scale [4];
+    int         index [4];
+    int         entry [3];
+    logic [5:0] code  [3];
+  } table_window_t;
+
+  task automatic table_window(table_window_t plan);
+    link_model lm;
+    int        first;
+
+    lm    = model[0];
+    first = accepted[0];
+    if (first % 32 != 0)
+      fail($sformatf("bench: table window starts at sample %0d", first));
+    source[0].chain_scale = plan.scale;
+
+    // Writes in the middle of the window, away from its steps
+    while (accepted[0] < first + 8)
+      next_core_edge();
+    foreach (plan.entry[i]) begin
+      if (plan.entry[i] < 0)
+        continue;
+      link_write(0, OFF_GAIN_TABLE + 4 * plan.entry[i], 32'(plan.code[i]));
+      link_read_check(0, OFF_GAIN_TABLE + 4 * plan.entry[i]);
+    end
+    if (accepted[0] >= first + 28)
+      fail($sformatf("bench: table writes ran to sample %0d of a window from %0d", accepted[0], first));
+
+    while (accepted[0] < first + 32)
+      next_core_edge();
+    foreach (plan.index[c])
+      if (lm.gain_index[c] != plan.index[c])
+        fail($sformatf("bench: chain %0d reaches index %0d after sample %0d, planned %0d", c,
+                       lm.gain_index[c], first + 31, plan.index[c]));
+    note($sformatf("link 0 window of sample %0d: indexes %p, codes %h", first, lm.gain_index,
+                   lm.gain_word()));
+  endtask
+
+  task automatic test_table_write();
+    table_window_t plans [9] = '{
+      // Entry 24 rewritten while every chain uses it, then chain 0 steps alone
+      '{'{1.0, 1.0, 1.0, 1.0}, '{24, 24, 24, 24}, '{-1, -1, -1}, '{0, 0, 0}},
+      '{'{2.0, 1.0, 1.0, 1.0}, '{22, 24, 24, 24}, '{24, -1, -1}, '{21, 0, 0}},
+
+      // Entry 22 rewritten under chain 0, and chain 1 steps onto it
+      '{'{1.0, 2.0, 1.0, 1.0}, '{22, 22, 24, 24}, '{22, -1, -1}, '{30, 0, 0}},
+
+      // Chain 0 steps back to 24 and takes its new code
+      '{'{0.5, 1.0, 1.0, 1.0}, '{24, 22, 24, 24}, '{-1, -1, -1}, '{0, 0, 0}},
+
+      // Chain 1 steps between two entries of the same code
+      '{'{1.0, 2.0, 1.0, 1.0}, '{24, 20, 24, 24}, '{20, -1, -1}, '{30, 0, 0}},
+
+      // Chains 2 and 3 step away and back
+      '{'{1.0, 1.0, 2.0, 1.0}, '{24, 20, 22, 24}, '{-1, -1, -1}, '{0, 0, 0}},
+      '{'{1.0, 1.0, 0.5, 2.0}, '{24, 20, 24, 22}, '{-1, -1, -1}, '{0, 0, 0}},
+
+      // Default entries written back while no chain steps
+      '{'{1.0, 1.0, 1.0, 1.0}, '{24, 20, 24, 22}, '{24, 22, 20}, '{48, 44, 40}},
+      '{'{2.0, 0.5, 1.0, 0.5}, '{22, 22, 24, 24}, '{-1, -1, -1}, '{0, 0, 0}}};
+
+    start_up();
+    link_write(0, OFF_DETECT_CONFIG, 32'hFFFF_0208);
+    source[0].open_loop   = 1;
+    source[0].amplitude   = 760.0;
+    source[0].noise       = 5.0;
+    source[0].phase       = DATA;
+    source[0].data_length = 100000;
+    link_enable(0);
+    foreach (plans[w])
+      table_window(plans[w]);
+    source[0].chain_scale = '{default: 1.0};
+    final_checks();
+    check_link_counts(0);
+    for (int i = 0; i < 32; i++)
+      link_read_check(0, OFF_GAIN_TABLE + 4 * i);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Register writes between two stages of one decision
+  // ---------------------------------------------------------------------------
+  // Gain port of link 0, recorded for a window that the test judges itself
+  bit          watch_gain     = 0;
+  longint      watch_cycle    [$];
+  logic [23:0] watch_code     [$];
+  logic [23:0] watch_previous = '0;
+
+  always @(posedge clk_core) begin
+    if (watch_gain) begin
+      if (gain_code[0] !== watch_previous) begin
+        watch_cycle.push_back(cycle);
+        watch_code.push_back(gain_code[0]);
+      end
+      if (gain_update[0] !== (gain_code[0] !== watch_previous))
+        fail($sformatf("link 0 gainL_update is %b while the code goes from %h to %h", gain_update[0],
+                       watch_previous, gain_code[0]));
+    end
+    watch_previous = gain_code[0];
+  end
+
+  // The fabric period is a whole number of core periods, so fabric edges
+  // fall in core cycles of one residue.
+  int fabric_ratio = 4;
+  int fabric_phase = 0;
+
+  task automatic measure_fabric_phase();
+    if (2500 % core_period_ps != 0)
+      fail($sformatf("bench: core period %0d ps does not divide the fabric period", core_period_ps));
+    fabric_ratio = 2500 / core_period_ps;
+    next_fabric_edge();
+    fabric_phase = int'(cycle % fabric_ratio);
+  endtask
+
+  function automatic int modulo(longint value, int base);
+    return int'(((value % base) + base) % base);
+  endfunction
+
+  // A posted write ends its data phase at the third fabric edge after the
+  // call, so the call waits for the fabric edge three periods before target.
+  task automatic write_in_cycle(int link, int offset, logic [31:0] value, longint target);
+    next_fabric_edge();
+    while (cycle + 3 * fabric_ratio < target)
+      next_fabric_edge();
+    if (cycle + 3 * fabric_ratio != target)
+      fail($sformatf("bench: no fabric edge %0d cycles before core cycle %0d", 3 * fabric_ratio, target));
+    write_expect(link_address(link, offset), value, 0, $sformatf("link %0d offset %h", link, offset));
+    if (cycle != target)
+      fail($sformatf("bench: write data phase ended in core cycle %0d, planned %0d", cycle, target));
+  endtask
+
+  task automatic wait_accepted(int link, int count);
+    while (accepted[link] < count)
+      next_core_edge();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: CLIP_CONFIG written around the clip step
+  // ---------------------------------------------------------------------------
+  // Every chain of link 0 waits at index 20 under CLIP_COUNT 4 and CLIP_STEP 3
+  // for a window whose samples 8, 10, 12, 14, 16 and 18 clip. CLIP_COUNT 5
+  // and CLIP_STEP 9 are written with the data phase ending at a different
+  // core cycle around the strobe of sample 14 in each window. The old value
+  // steps to index 17 at sample 14 and the new one to index 11 at sample 16.
+  // Index 11 at sample 14 takes the count of one value and the step of the
+  // other. The gain monitor is off in these windows, and the model is set to
+  // the outcome that the port shows. Codes are twice the index, as in the
+  // table after reset.
+  localparam logic [31:0] CLIP_SETUP        = 32'h0000_0404;
+  localparam logic [31:0] CLIP_OLD          = 32'h0000_0304;
+  localparam logic [31:0] CLIP_NEW          = 32'h0000_0905;
+  localparam logic [31:0] CLIP_AGC          = 32'h0018_706E;
+  localparam logic [31:0] DETECT_OFF        = 32'hFFFF_0208;
+  localparam bit [31:0]   CLIP_SAMPLES      = 32'h0005_5500;
+  localparam int          CLIP_LEVEL        = 10;
+  localparam int          CLIP_INDEX        = 20;
+  localparam int          CLIP_FIRST_OFFSET = -10;
+  localparam int          CLIP_LAST_OFFSET  = 6;
+
+  // Level of a window of I = level, Q = -level whose power step moves an
+  // index by step
+  function automatic int step_level(link_model lm, int step);
+    for (int level = 1; level < 2047; level++)
+      if (power_step_index(16, log_power(64 * longint'(level) * level), lm.target, lm.deadband,
+                           lm.max_step) == 16 + step)
+        return level;
+    fail($sformatf("bench: no level gives a power step of %0d", step));
+    return 0;
+  endfunction
+
+  // Outcome of one test window: 0 the old value, 1 the new one, 2 neither
+  task automatic clip_window(int window, int offset, output int outcome);
+    signal_source src;
+    link_model    lm;
+    link_log      log;
+    int           first;
+    longint       strobe [2];
+    longint       target;
+    int           sample;
+    int           index;
+    logic [31:0]  value;
+    bit           resp;
+    string        seen;
+    int           steps [$];
+
+    src   = source[0];
+    lm    = model[0];
+    log   = logs[0];
+    first = 32 * window;
+    src.window_level[window] = CLIP_LEVEL;
+    src.window_clips[window] = CLIP_SAMPLES;
+
+    wait_accepted(0, first + 1);
+    judge[0] = 0;
+    watch_cycle.delete();
+    watch_code.delete();
+    watch_gain = 1;
+
+    // One gap puts the strobe of sample 14 in the core cycle whose residue
+    // lets a data phase end at the planned offset
+    wait_accepted(0, first + 5);
+    one_gap[0] = 20 + modulo(fabric_phase - log.strobe[first + 4] - offset, fabric_ratio);
+    wait_accepted(0, first + 13);
+    target = log.strobe[first + 12] + 40 + offset;
+    write_in_cycle(0, OFF_CLIP_CONFIG, CLIP_NEW, target);
+
+    wait_accepted(0, first + 19);
+    watch_gain = 0;
+    strobe[0]  = log.strobe[first + 14];
+    strobe[1]  = log.strobe[first + 16];
+    if (target - strobe[0] != offset)
+      fail($sformatf("bench: CLIP_CONFIG data phase ended %0d cycles from the strobe of sample 14, planned %0d",
+                     target - strobe[0], offset));
+
+    // Changes on the port, by the clip sample whose strobe they follow
+    seen = "";
+    steps.delete();
+    foreach (watch_cycle[i]) begin
+      sample = -1;
+      for (int s = 0; s < 2; s++)
+        if (watch_cycle[i] > strobe[s] && watch_cycle[i] <= strobe[s] + GAIN_LATENCY)
+          sample = s;
+      steps.push_back((watch_code[i] === {4{watch_code[i][5:0]}} && sample >= 0) ?
+                      100 * sample + int'(watch_code[i][5:0]) : -1);
+      seen = {seen, $sformatf(" code %0d at strobe of sample %0d + %0d", watch_code[i][5:0],
+                              (sample < 0) ? -1 : 14 + 2 * sample, watch_cycle[i] - strobe[sample > 0])};
+    end
+
+    // The fifth clip sample may see the new value after the old one stepped
+    // at the fourth, since its decision follows the write by 40 cycles.
+    outcome = 2;
+    if (steps.size() >= 1 && steps.size() <= 2 && steps[0] == 34 && (steps.size() == 1 || steps[1] == 116))
+      outcome = 0;
+    if (steps.size() == 1 && steps[0] == 122)
+      outcome = 1;
+    if (outcome == 2) begin
+      fail($sformatf("link 0 CLIP_CONFIG written %0d cycles from the fourth clip sample gives%s; expected code 34 at the fourth clip sample (old value) or code 22 at the fifth (new value)",
+                     offset, seen.len() > 0 ? seen : " no step"));
+      if (steps.size() > 0 && steps[0] == 22)
+        $display("      the step at the fourth clip sample takes CLIP_STEP of the new value with CLIP_COUNT of the old one");
+    end else begin
+      note($sformatf("link 0 CLIP_CONFIG written %0d cycles from the fourth clip sample: %s value,%s", offset,
+                     outcome == 0 ? "old" : "new", seen));
+    end
+
+    // Model set to the port's outcome
+    lm.write_register(OFF_CLIP_CONFIG, CLIP_NEW);
+    if (outcome == 2) begin
+      read_value(link_address(0, OFF_GAIN_STATUS), value, resp);
+      for (int c = 0; c < CHAINS; c++) begin
+        lm.gain_index[c] = int'(value[8 * c +: 5]);
+        lm.gain_code[c]  = lm.gain_table[lm.gain_index[c]];
+      end
+    end else begin
+      index = int'(watch_code[watch_code.size() - 1][5:0]) / 2;
+      for (int c = 0; c < CHAINS; c++) begin
+        lm.gain_index[c] = index;
+        lm.gain_code[c]  = lm.gain_table[index];
+      end
+    end
+    lm.gain_events.delete();
+    expected_code[0] = lm.gain_word();
+    judge[0]         = 1;
+    if (outcome != 2)
+      link_read_check(0, OFF_GAIN_STATUS);
+  endtask
+
+  task automatic test_clip_config_write();
+    signal_source src;
+    link_model    lm;
+    int           window;
+    int           offset;
+    int           outcome;
+    int           step;
+    int           outcomes [3];
+    bit           restore;
+
+    start_up();
+    src = source[0];
+    lm  = model[0];
+    link_write(0, OFF_DETECT_CONFIG, DETECT_OFF);
+    link_write(0, OFF_AGC_CONFIG, CLIP_AGC);
+    link_write(0, OFF_CLIP_CONFIG, CLIP_SETUP);
+    src.fixed           = 1;
+    src.window_level[0] = CLIP_LEVEL;
+    src.window_clips[0] = CLIP_SAMPLES;
+    link_enable(0);
+    measure_fabric_phase();
+
+    // Window 0 clips from index 24 to 20, and power steps bring every chain
+    // back to 20 after each test window
+    outcomes = '{default: 0};
+    restore  = 1;
+    offset   = CLIP_FIRST_OFFSET;
+    window   = 0;
+    while (offset <= CLIP_LAST_OFFSET) begin
+      window++;
+      wait_accepted(0, 32 * window);
+      if (lm.gain_index[0] != CLIP_INDEX || restore) begin
+        step = CLIP_INDEX - lm.gain_index[0];
+        if (step > 7)
+          step = 7;
+        if (step < 0)
+          fail($sformatf("bench: link 0 at index %0d above %0d", lm.gain_index[0], CLIP_INDEX));
+        src.window_level[window] = step_level(lm, step);
+        if (restore) begin
+          wait_accepted(0, 32 * window + 4);
+          link_write(0, OFF_CLIP_CONFIG, CLIP_OLD);
+          restore = 0;
+        end
+        continue;
+      end
+      clip_window(window, offset, outcome);
+      outcomes[outcome]++;
+      restore = 1;
+      offset++;
+    end
+    wait_accepted(0, 32 * window + 32);
+
+    final_checks();
+    check_link_counts(0);
+    note($sformatf("link 0 CLIP_CONFIG sweep from %0d to %0d: %0d old, %0d new, %0d neither",
+                   CLIP_FIRST_OFFSET, CLIP_LAST_OFFSET, outcomes[0], outcomes[1], outcomes[2]));
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("bench: the CLIP_CONFIG sweep does not cross the cycle in which the write is applied");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: DETECT_CONFIG written around the lock decision
+  // ---------------------------------------------------------------------------
+  // Link 0 detects every window under DET_RATIO 0 and MIN_POWER 0, and
+  // DET_COUNT 15 keeps the stable count far from a lock. For each test
+  // window w that value is written in window w - 1, and DET_RATIO 31,
+  // DET_COUNT 1 and MIN_POWER 0xFFFF are written with the data phase ending
+  // at a different core cycle after the strobe of the last sample of w.
+  // Window w then locks under neither value, and a lock takes the detection
+  // of the old value with the count of the new one. Window w + 1 detects
+  // under neither, which clears the stable count before the next test
+  // window w + 3.
+  localparam logic [31:0] DETECT_COUNTING     = 32'h0000_0F00;
+  localparam logic [31:0] DETECT_NEVER        = 32'hFFFF_011F;
+  localparam logic [31:0] DETECT_AGC          = 32'h0018_0F60;
+  localparam int          DETECT_SPREAD       = 500;
+  localparam int          DETECT_FIRST_OFFSET = -2;
+  localparam int          DETECT_LAST_OFFSET  = 16;
+
+  task automatic test_detect_config_write();
+    signal_source src;
+    link_model    lm;
+    link_log      log;
+    int           window;
+    longint       target;
+    logic [31:0]  status;
+    logic [31:0]  counts;
+    bit           resp;
+    int           locks;
+    int           records;
+
+    start_up();
+    src     = source[0];
+    lm      = model[0];
+    log     = logs[0];
+    records = records_seen[0];
+    link_write(0, OFF_CLIP_CONFIG, 32'h0);
+    link_write(0, OFF_AGC_CONFIG, DETECT_AGC);
+    link_write(0, OFF_HOLD_CONFIG, 32'h1);
+    src.fixed        = 1;
+    src.fixed_spread = DETECT_SPREAD;
+    link_enable(0);
+    measure_fabric_phase();
+
+    locks  = 0;
+    window = 3;
+    for (int offset = DETECT_FIRST_OFFSET; offset <= DETECT_LAST_OFFSET; offset++) begin
+      wait_accepted(0, 32 * window - 24);
+      link_write(0, OFF_DETECT_CONFIG, DETECT_COUNTING);
+
+      wait_accepted(0, 32 * window + 5);
+      if (lm.stable_count < 1)
+        fail($sformatf("bench: link 0 window %0d does not detect under DETECT_CONFIG %h", window - 1,
+                       DETECT_COUNTING));
+      one_gap[0] = 20 + modulo(fabric_phase - log.strobe[32 * window + 4] - offset, fabric_ratio);
+      wait_accepted(0, 32 * window + 30);
+      target = log.strobe[32 * window + 29] + 40 + offset;
+      write_in_cycle(0, OFF_DETECT_CONFIG, DETECT_NEVER, target);
+      lm.write_register(OFF_DETECT_CONFIG, DETECT_NEVER);
+      wait_accepted(0, 32 * window + 32);
+      if (target - log.strobe[32 * window + 31] != offset)
+        fail($sformatf("bench: DETECT_CONFIG data phase ended %0d cycles after the window's last strobe, planned %0d",
+                       target - log.strobe[32 * window + 31], offset));
+
+      // No lock on window w, by the state and the lock count
+      read_value(link_address(0, OFF_LINK_STATUS), status, resp);
+      if (resp)
+        fail("link 0 LINK_STATUS read ERROR");
+      read_value(link_address(0, OFF_LINK_COUNTS), counts, resp);
+      if (resp)
+        fail("link 0 LINK_COUNTS read ERROR");
+      if (status[0] !== 1'b0 || int'(counts[31:16]) != locks)
+        fail($sformatf("link 0 locks on window %0d with DETECT_CONFIG written %0d cycles after its last strobe: STATE %b SEARCHING %b LOCK_COUNT %0d to %0d, expected no lock under either value",
+                       window, offset, status[0], status[1], locks, counts[31:16]));
+      else
+        note($sformatf("link 0 DETECT_CONFIG written %0d cycles after the last strobe of window %0d: no lock",
+                       offset, window));
+      locks  = int'(counts[31:16]);
+      window += 3;
+    end
+
+    // A lock would have requested a search, which the record monitor and
+    // SEARCHING show.
+    final_checks();
+    check_link_counts(0);
+    read_value(link_address(0, OFF_LINK_STATUS), status, resp);
+    if (resp || status[1] !== 1'b0)
+      fail("link 0 LINK_STATUS.SEARCHING set at the end of the DETECT_CONFIG sweep");
+    if (lm.lock_count != 0 || records_seen[0] != records)
+      fail($sformatf("link 0 %0d locks and %0d records in the DETECT_CONFIG sweep, expected none",
+                     lm.lock_count, records_seen[0] - records));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Register map
   // ---------------------------------------------------------------------------
   function automatic bit word_mapped(logic [11:0] address, output int link, output int offset);
@@ -2776,8 +3205,49 @@
 
   longint run_limit_ns;
 
+  task automatic run_test(string test);
+    case (test)
+      "workload":            test_workload();
+      "idle":                test_idle();
+      "one_link":            test_one_link();
+      "core_reset":          test_core_reset();
+      "fabric_reset":        test_fabric_reset();
+      "both_reset":          test_both_reset();
+      "backpressure":        test_backpressure();
+      "registers":           test_registers();
+      "engine_sweep":        test_engine_sweep();
+      "first_path":          test_first_path();
+      "early_lock":          test_early_lock();
+      "long_run":            test_long_run();
+      "table_write":         test_table_write();
+      "clip_config_write":   test_clip_config_write();
+      "detect_config_write": test_detect_config_write();
+      default:               fail($sformatf("unknown test %s", test));
+    endcase
+  endtask
+
+  // A second test in the same run starts from idle links with new sources
+  // and models, and start_up resets the device again.
+  task automatic fresh_links();
+    for (int link = 0; link < 3; link++) begin
+      driving[link]     = 0;
+      accepting[link]   = 0;
+      judge[link]       = 0;
+      ready_mode[link]  = 0;
+      offer_check[link] = 0;
+      force_abort[link] = 0;
+    end
+    core_cycles(100);
+    for (int link = 0; link < 3; link++) begin
+      model[link]  = new(ENGINES);
+      logs[link]   = new();
+      source[link] = new();
+    end
+  endtask
+
   initial begin
     string       test;
+    string       then_test;
     int unsigned seed;
 
     if (!$value$plusargs("test=%s", test))
@@ -2804,21 +3274,12 @@
       end
     join_none
 
-    case (test)
-      "workload":     test_workload();
-      "idle":         test_idle();
-      "one_link":     test_one_link();
-      "core_reset":   test_core_reset();
-      "fabric_reset": test_fabric_reset();
-      "both_reset":   test_both_reset();
-      "backpressure": test_backpressure();
-      "registers":    test_registers();
-      "engine_sweep": test_engine_sweep();
-      "first_path":   test_first_path();
-      "early_lock":   test_early_lock();
-      "long_run":     test_long_run();
-      default:        fail($sformatf("unknown test %s", test));
-    endcase
+    run_test(test);
+    if ($value$plusargs("then=%s", then_test)) begin
+      note($sformatf("test %s follows", then_test));
+      fresh_links();
+      run_test(then_test);
+    end
 
     $display("NOTE  %0d errors, %0d core cycles, %0.1f us", errors, cycle, now_ns() / 1000.0);
     if (errors == 0)
diff -ru a/tb/lovage_tb_pkg.sv b/tb/lovage_tb_pkg.sv
--- a/tb/lovage_tb_pkg.sv	2026-12-25 22:21:50.984874967 +0000
+++ b/tb/lovage_tb_pkg.sv	2026-12-25 22:22:58.269301477 +0000
@@ -105,6 +105,11 @@
     real           path_gain  [8];
     real           pattern [64];
     real           rotation [4];
+    real           chain_scale [4];
+    bit            fixed;
+    int            fixed_spread;
+    int            window_level [int];
+    bit [31:0]     window_clips [int];
 
     function new();
       phase           = QUIET;
@@ -126,6 +131,9 @@
       clean           = 0;
       stf_only        = 0;
       ltf_clean       = 0;
+      chain_scale     = '{default: 1.0};
+      fixed           = 0;
+      fixed_spread    = 0;
       single_path();
       new_pattern();
     endfunction
@@ -182,6 +190,9 @@
       real         scale;
       logic [95:0] bus;
 
+      if (fixed)
+        return fixed_next(n);
+
       // Phase sequencing
       case (phase)
         QUIET: if (packets_left > 0 && phase_count >= quiet_length) start_packet();
@@ -233,11 +244,34 @@
       // Receiver gain and quantization
       for (int c = 0; c < 4; c++) begin
         scale = open_loop ? 1.0 : 2.0 ** ((real'(code[6*c +: 6]) - 48.0) / 4.0);
+        scale = scale * chain_scale[c];
         bus[24*c+12 +: 12] = saturate(re[c] * scale);
         bus[24*c    +: 12] = saturate(im[c] * scale);
       end
       return bus;
     endfunction
+
+    // Set samples by window, with no gain applied. Every chain takes
+    // I = level and Q = -level, or values drawn from -spread to spread, and
+    // full scale (2047, -2048) where the window's clip mask has a one.
+    function logic [95:0] fixed_next(int n);
+      int          window;
+      int          level;
+      logic [95:0] bus;
+
+      window = n / 32;
+      level  = window_level.exists(window) ? window_level[window] : 0;
+      for (int c = 0; c < 4; c++) begin
+        if (window_clips.exists(window) && window_clips[window][n % 32])
+          bus[24*c +: 24] = 24'h7FF_800;
+        else if (fixed_spread > 0)
+          bus[24*c +: 24] = {12'(int'($urandom_range(2 * fixed_spread)) - fixed_spread),
+                             12'(int'($urandom_range(2 * fixed_spread)) - fixed_spread)};
+        else
+          bus[24*c +: 24] = {12'(level), 12'(-level)};
+      end
+      return bus;
+    endfunction
 
     // L-LTF of every path at sample n of chain c, before noise and gain
     function void ltf_signal(int n, int c, output real re, output real im);
