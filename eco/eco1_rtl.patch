--- a/rtl/rtu_apb.sv
+++ b/rtl/rtu_apb.sv
@@ -143,9 +143,20 @@
     end
   end
 
+  // ECHO
+  // Once low, the echo stays low for at least four cycles, so that it rises
+  // again only on a flag sample taken after the core has acted on its last
+  // high. An APB reset forces the echo low, and without the hold the echo
+  // could return a flag that the core has cleared in the meantime.
+  logic [2:0] echo_delay;
+
+  always_ff @(posedge apb_clk) begin
+    echo_delay <= {echo_delay[1:0], reset_echo};
+  end
+
   always_ff @(posedge apb_clk) begin
     apb_pready_q <= ~reset & complete;
-    reset_echo <= ~reset & reset_flag_sync;
+    reset_echo <= ~reset & reset_flag_sync & (reset_echo | ~|echo_delay);
   end
 
 endmodule
