diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -187,6 +187,13 @@
   logic [31:0] div_actual_copy;
   logic [47:0] cycle;
   logic [31:0] check_count;
+  logic        busy_raw;
+  logic        busy_view;
+  logic        done_view;
+  logic        count_wait;
+  logic        count_request;
+  logic        count_copied;
+  logic        done_low;
 
   assign offset        = apb_paddr[11:2];
   assign setup         = apb_psel & ~apb_penable;
@@ -210,8 +217,7 @@
                          | (core_register & core_in_reset)
                          | (config_register & apb_pwrite & config_locked);
 
-  assign status_value = {28'd0, emu_reset_pclk, core_in_reset,
-                         done_sync & ~arm_in_flight, busy_sync | arm_in_flight};
+  assign status_value = {28'd0, emu_reset_pclk, core_in_reset, done_view, busy_view};
 
   always_comb
     case (offset)
@@ -257,12 +263,10 @@
   logic write;
   logic arm_write;
   logic disarm_write;
-  logic busy_view;
 
   assign write        = access & apb_pwrite & ~apb_pslverr;
   assign disarm_write = write & (offset == CONTROL) & apb_pwdata[1];
   assign arm_write    = write & (offset == CONTROL) & apb_pwdata[0] & ~apb_pwdata[1];
-  assign busy_view    = busy_sync | arm_in_flight;
 
   always_ff @(posedge clk)
     if (reset) begin
@@ -355,7 +359,7 @@
 
     int_set                 = '0;
     int_set[INT_ERROR]      = error_set != '0;
-    int_set[INT_DONE]       = event_arrived & event_bits[EVENT_DONE];
+    int_set[INT_DONE]       = done_view & done_low;
     int_set[INT_DIVERGENCE] = event_arrived & event_bits[EVENT_DIVERGENCE];
   end
 
@@ -414,4 +418,38 @@
     else if (cycle_event)
       check_count <= count_snapshot;
 
+  // ---------------------------------------------------------------------------
+  // Count wait (release 1.3)
+  // ---------------------------------------------------------------------------
+
+  // STATUS.BUSY stays 1 after the core's busy falls until a snapshot that
+  // was requested after the fall has been copied, so that CHECK_COUNT and
+  // CYCLE hold the replay's final values by the time the host sees BUSY
+  // fall or DONE rise. count_request marks that the request in flight was
+  // sent with the core's busy already low; it acts only while count_wait is
+  // 1 and is cleared by busy_raw. After a pclk reset alone the core may
+  // still hold done, so DONE also waits for the first copy after a reset.
+  assign busy_raw  = busy_sync | arm_in_flight;
+  assign busy_view = busy_raw | count_wait;
+  assign done_view = done_sync & ~busy_view & count_copied;
+
+  always_ff @(posedge clk)
+    if (handshake_reset)
+      count_wait <= 1'b0;
+    else
+      count_wait <= busy_raw | (count_wait & ~(count_request & cycle_event));
+
+  always_ff @(posedge clk)
+    if (handshake_reset)
+      count_copied <= 1'b0;
+    else if (cycle_event)
+      count_copied <= 1'b1;
+
+  always_ff @(posedge clk)
+    count_request <= count_wait & ~busy_raw & (count_request | (cycle_request == cycle_seen));
+
+  // INT_STATUS.DONE is set in the cycle after STATUS.DONE rises.
+  always_ff @(posedge clk)
+    done_low <= ~done_view;
+
 endmodule
