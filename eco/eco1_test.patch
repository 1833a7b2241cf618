--- a/tb/rtu_tb.sv
+++ b/tb/rtu_tb.sv
@@ -1377,6 +1377,8 @@
   localparam real APB_CORE_GAP_NS = 25.0;        // five apb_clk periods, the least the interface allows
   localparam real APB_RESET_NS = 0.6;            // sampled low by no rising apb_clk edge in most cases
   localparam int LEAD_STEPS = 72;                // APB reset ends 0.8 to 7.9 ns before the first core reset, in 0.1 ns steps
+  localparam real ORDER_GAPS_NS [12] = '{25.0, 20.0, 17.5, 15.0, 12.5, 10.0, 7.5, 5.0, 2.5, 1.0, 0.0, -0.3};  // APB reset end to core reset start
+  localparam real CORE_RESETS_APART_NS = 5.0;    // end of the first core reset to the start of the second, at least
 
   typedef enum int {THROUGH_WRITE, BETWEEN_WRITES, FIRST_CYCLE} placement_t;
 
@@ -1534,17 +1536,19 @@
     if (!clean) fail($sformatf("%s: CTRL restore after the resets did not end cleanly", what));
   endtask
 
-  // A long core reset, a short APB reset that ends shortly before it, and a
-  // second core reset exactly APB_CORE_GAP_NS after the APB reset. No access
+  // A long core reset, a short APB reset that ends lead_ns before it (after it
+  // when negative), and a second core reset gap_ns after the APB reset. No access
   // is in flight over the APB reset, and writes then run without a pause, so
   // the first one is set up in the first APB cycle after it. Every access is
   // judged as in the double resets.
-  task automatic apb_then_core_case(input realtime lead_ns);
+  task automatic apb_then_core_case(input realtime lead_ns, input realtime gap_ns);
     string what;
     bit resets_done;
     bit clean;
-    what = $sformatf("APB reset ending %0.1f ns before a core reset ends, core reset %0.1f ns after it", lead_ns,
-                     APB_CORE_GAP_NS);
+    if (lead_ns >= 0.0) what = $sformatf("APB reset ending %0.1f ns before a core reset ends", lead_ns);
+    else what = $sformatf("APB reset ending %0.1f ns after a core reset ends", -lead_ns);
+    if (gap_ns >= 0.0) what = {what, $sformatf(", core reset %0.1f ns after it", gap_ns)};
+    else what = {what, $sformatf(", core reset starting %0.1f ns before its end", -gap_ns)};
     resets_done = 1'b0;
     apb_budget = 0;
     while (apb_state != APB_IDLE || apb_request) @(apb_tick);
@@ -1573,11 +1577,25 @@
           begin
             #(20.0 - lead_ns - APB_RESET_NS);
             apb_rst_n = 1'b0;
-            #(APB_RESET_NS);
-            apb_rst_n = 1'b1;
-            apb_budget = -1;
-            #(APB_CORE_GAP_NS);
-            pulse_core_reset(2.0);
+            if (gap_ns >= 0.0) begin
+              #(APB_RESET_NS);
+              apb_rst_n = 1'b1;
+              apb_budget = -1;
+              #(gap_ns);
+              pulse_core_reset(2.0);
+            end else begin
+              fork
+                begin
+                  #(APB_RESET_NS);
+                  apb_rst_n = 1'b1;
+                  apb_budget = -1;
+                end
+                begin
+                  #(APB_RESET_NS + gap_ns);
+                  pulse_core_reset(2.0);
+                end
+              join
+            end
           end
         join
         resets_done = 1'b1;
@@ -1591,6 +1609,29 @@
     if (!clean) fail($sformatf("%s: CTRL restore after the resets did not end cleanly", what));
   endtask
 
+  // A negative gap starts the second core reset while the APB reset is still
+  // asserted. Where the second core reset would start less than
+  // CORE_RESETS_APART_NS after the first one ends, the window of APB reset
+  // positions moves later by the shortfall. Closer pulses merge into one reset
+  // in the core's reset synchronizer, and an access set up in the second one
+  // while the APB side is still leaving its own reset is then taken only after
+  // the merged reset has been acknowledged, an outcome the interface does not give.
+  function automatic realtime lead_shift(input realtime gap_ns);
+    realtime shift_ns;
+    shift_ns = 0.8 + 0.1 * (LEAD_STEPS - 1) + CORE_RESETS_APART_NS - gap_ns;
+    return (shift_ns > 0.0) ? shift_ns : 0.0;
+  endfunction
+
+  task automatic apb_then_core_sweep(input realtime gap_ns);
+    realtime shift_ns;
+    shift_ns = lead_shift(gap_ns);
+    double_accesses = 0;
+    double_errors = 0;
+    double_cut = 0;
+    double_during = 0;
+    for (int step = 0; step < LEAD_STEPS; step++) apb_then_core_case(0.8 + 0.1 * step - shift_ns, gap_ns);
+  endtask
+
   // The cases run with the block idle and the pass-through bus streaming.
   task automatic run_double_resets();
     int index;
@@ -1610,11 +1651,7 @@
              3 * GAP_STEPS, double_accesses, double_errors, double_cut, double_during);
 
     // APB RESET, THEN A CORE RESET
-    double_accesses = 0;
-    double_errors = 0;
-    double_cut = 0;
-    double_during = 0;
-    for (int step = 0; step < LEAD_STEPS; step++) apb_then_core_case(0.8 + 0.1 * step);
+    apb_then_core_sweep(APB_CORE_GAP_NS);
     $display("APB reset, then a core reset %0.1f ns later: %0d cases, %0d CTRL accesses, %0d with pslverr, %0d cut by a reset, %0d set up in one",
              APB_CORE_GAP_NS, LEAD_STEPS, double_accesses, double_errors, double_cut, double_during);
     ctrl_unsure = 1'b0;
@@ -1624,6 +1661,42 @@
     enable_since = slot;
   endtask
 
+  // The APB reset and core reset cases at every gap, with the block idle and
+  // the pass-through bus streaming, then traffic again.
+  task automatic run_reset_order();
+    realtime shift_ns;
+    int cases;
+    read_scenario("reset");
+    pass_percent = 80;
+    ctrl_unsure = 1'b1;
+    enable_known = -1;
+    first_double_reset = reset_fall_ns.size();
+    resets_judged = first_double_reset;
+    ctrl_expected = 2'b11;
+    cases = 0;
+    foreach (ORDER_GAPS_NS[i]) begin
+      apb_then_core_sweep(ORDER_GAPS_NS[i]);
+      shift_ns = lead_shift(ORDER_GAPS_NS[i]);
+      cases += LEAD_STEPS;
+      $display("core reset %0.1f ns after the APB reset, which ends %0.1f to %0.1f ns from the first core reset's end: %0d cases, %0d CTRL accesses, %0d with pslverr, %0d cut by a reset, %0d set up in one",
+               ORDER_GAPS_NS[i], shift_ns - 0.8 - 0.1 * (LEAD_STEPS - 1), shift_ns - 0.8, LEAD_STEPS,
+               double_accesses, double_errors, double_cut, double_during);
+    end
+    $display("reset order: %0d gaps, %0d cases", $size(ORDER_GAPS_NS), cases);
+    ctrl_unsure = 1'b0;
+    ctrl_model = 2'b11;
+    count_enable_model = 1'b1;
+    enable_known = 1;
+    enable_since = slot;
+
+    // TRAFFIC AFTER THE RESETS
+    add_record(0);
+    add_record(1);
+    stream_go = 1'b1;
+    wait_idle(program_cycles(), "traffic after the reset order cases");
+    check_quiet_registers("after the reset order cases");
+  endtask
+
   // Core reset alone in the middle of traffic, with APB accesses before, during and after it.
   task automatic run_core_reset();
     logic [31:0] data;
@@ -1852,7 +1925,8 @@
       busy_until[s][0] = NONE;
       busy_until[s][1] = NONE;
     end
-    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 100000;
+    // The reset order run alone simulates about 140 us.
+    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = (test_name == "reset_order") ? 300000 : 100000;
 
     fork
       core_clock();
@@ -1875,6 +1949,7 @@
       "errors":     run_errors();
       "core_reset": run_core_reset();
       "apb_reset":  run_apb_reset();
+      "reset_order": run_reset_order();
       "regs":       run_regs();
       "random":     run_random();
       default:      fail($sformatf("unknown test '%s'", test_name));
