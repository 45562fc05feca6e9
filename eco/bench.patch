diff -ru a/model/lovage_model_pkg.sv b/model/lovage_model_pkg.sv
--- a/model/lovage_model_pkg.sv	2026-12-25 07:25:44.783990502 +0000
+++ b/model/lovage_model_pkg.sv	2026-12-25 07:25:50.636917637 +0000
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
--- a/tb/lovage_agc_tb.sv	2026-12-25 07:25:44.783519551 +0000
+++ b/tb/lovage_agc_tb.sv	2026-12-25 07:38:29.851626686 +0000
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
@@ -2440,6 +2443,91 @@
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
   // Register map
   // ---------------------------------------------------------------------------
   function automatic bit word_mapped(logic [11:0] address, output int link, output int offset);
@@ -2776,8 +2864,47 @@
 
   longint run_limit_ns;
 
+  task automatic run_test(string test);
+    case (test)
+      "workload":     test_workload();
+      "idle":         test_idle();
+      "one_link":     test_one_link();
+      "core_reset":   test_core_reset();
+      "fabric_reset": test_fabric_reset();
+      "both_reset":   test_both_reset();
+      "backpressure": test_backpressure();
+      "registers":    test_registers();
+      "engine_sweep": test_engine_sweep();
+      "first_path":   test_first_path();
+      "early_lock":   test_early_lock();
+      "long_run":     test_long_run();
+      "table_write":  test_table_write();
+      default:        fail($sformatf("unknown test %s", test));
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
@@ -2804,21 +2931,12 @@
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
--- a/tb/lovage_tb_pkg.sv	2026-12-25 07:25:44.783654277 +0000
+++ b/tb/lovage_tb_pkg.sv	2026-12-25 07:25:50.935053019 +0000
@@ -105,6 +105,7 @@
     real           path_gain  [8];
     real           pattern [64];
     real           rotation [4];
+    real           chain_scale [4];
 
     function new();
       phase           = QUIET;
@@ -126,6 +127,7 @@
       clean           = 0;
       stf_only        = 0;
       ltf_clean       = 0;
+      chain_scale     = '{default: 1.0};
       single_path();
       new_pattern();
     endfunction
@@ -233,6 +235,7 @@
       // Receiver gain and quantization
       for (int c = 0; c < 4; c++) begin
         scale = open_loop ? 1.0 : 2.0 ** ((real'(code[6*c +: 6]) - 48.0) / 4.0);
+        scale = scale * chain_scale[c];
         bus[24*c+12 +: 12] = saturate(re[c] * scale);
         bus[24*c    +: 12] = saturate(im[c] * scale);
       end
