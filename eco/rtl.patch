diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -36,6 +36,7 @@
   input  logic         done,
   input  logic         cycle_ack,
   input  logic [47:0]  cycle_snapshot,
+  input  logic [31:0]  count_snapshot,
   input  logic         event_request,
   input  logic [6:0]   event_bits,
   input  logic [37:0]  div_window,
@@ -64,6 +65,7 @@
   localparam logic [9:0] DIV_WINDOW    = 10'h010;
   localparam logic [9:0] DIV_EXPECTED  = 10'h011;
   localparam logic [9:0] DIV_ACTUAL    = 10'h012;
+  localparam logic [9:0] CHECK_COUNT   = 10'h013;
   localparam logic [9:0] CYCLE_LO      = 10'h014;
   localparam logic [9:0] CYCLE_HI      = 10'h015;
 
@@ -184,6 +186,7 @@
   logic [31:0] div_expected_copy;
   logic [31:0] div_actual_copy;
   logic [47:0] cycle;
+  logic [31:0] check_count;
 
   assign offset        = apb_paddr[11:2];
   assign setup         = apb_psel & ~apb_penable;
@@ -195,11 +198,13 @@
       ID, CONTROL, STATUS, ERROR, INT_STATUS, INT_ENABLE,
       RESTORE_LO, RESTORE_HI, LOG_BASE_LO, LOG_BASE_HI,
       INDEX_BASE_LO, INDEX_BASE_HI, INDEX_COUNT, IRQ_MODE,
-      DIV_WINDOW, DIV_EXPECTED, DIV_ACTUAL, CYCLE_LO, CYCLE_HI: mapped = 1'b1;
+      DIV_WINDOW, DIV_EXPECTED, DIV_ACTUAL, CHECK_COUNT,
+      CYCLE_LO, CYCLE_HI:                                     mapped = 1'b1;
       default:                                                mapped = 1'b0;
     endcase
 
-  assign core_register   = (offset == CONTROL) | (offset == CYCLE_LO) | (offset == CYCLE_HI);
+  assign core_register   = (offset == CONTROL) | (offset == CHECK_COUNT)
+                         | (offset == CYCLE_LO) | (offset == CYCLE_HI);
   assign config_register = (offset >= RESTORE_LO) & (offset <= IRQ_MODE);
   assign refused         = ~mapped
                          | (core_register & core_in_reset)
@@ -226,6 +231,7 @@
       DIV_WINDOW:    read_value = div_window_copy;
       DIV_EXPECTED:  read_value = div_expected_copy;
       DIV_ACTUAL:    read_value = div_actual_copy;
+      CHECK_COUNT:   read_value = check_count;
       CYCLE_LO:      read_value = cycle[31:0];
       CYCLE_HI:      read_value = {16'd0, cycle[47:32]};
       default:       read_value = 32'd0;
@@ -400,4 +406,12 @@
     else if (cycle_event)
       cycle <= cycle_snapshot;
 
+  // The copy clears with either reset, so that a read in the first cycle after
+  // a core reset already shows the cleared counts.
+  always_ff @(posedge clk)
+    if (handshake_reset)
+      check_count <= '0;
+    else if (cycle_event)
+      check_count <= count_snapshot;
+
 endmodule
diff -ru a/rtl/core_control.sv b/rtl/core_control.sv
--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -26,6 +26,7 @@
   output logic         done,
   output logic         cycle_ack,
   output logic [47:0]  cycle_snapshot,
+  output logic [31:0]  count_snapshot,
   output logic         event_request,
   output logic [6:0]   event_bits,
 
@@ -50,6 +51,7 @@
   input  logic         return_readable,
   input  logic         check_idle,
   input  logic         diverged,
+  input  logic [31:0]  check_count,
   output logic         aborted,
   output logic         abort_toggle,
 
@@ -313,6 +315,11 @@
     if (cycle_event)
       cycle_snapshot <= release_cycle;
 
+  // The window counts ride on the same handshake, as one word
+  always_ff @(posedge clk)
+    if (cycle_event)
+      count_snapshot <= check_count;
+
   always_ff @(posedge clk)
     if (handshake_reset)
       cycle_ack <= 1'b0;
diff -ru a/rtl/divergence_check.sv b/rtl/divergence_check.sv
--- a/rtl/divergence_check.sv
+++ b/rtl/divergence_check.sv
@@ -22,7 +22,9 @@
   output logic         diverged,
   output logic [37:0]  div_window,
   output logic [31:0]  div_expected,
-  output logic [31:0]  div_actual
+  output logic [31:0]  div_actual,
+  output logic [15:0]  checked_count,
+  output logic [15:0]  diverged_count
 );
 
   // ---------------------------------------------------------------------------
@@ -255,6 +257,39 @@
       div_actual   <= compare_value;
     end
 
+  // ---------------------------------------------------------------------------
+  // Window counts
+  // ---------------------------------------------------------------------------
+
+  // The compare outcome is registered first, so that the counters do not
+  // lengthen the path from the bank's read data.
+  logic compared;
+  logic count_checked;
+  logic count_diverged;
+
+  assign compared = compare_read & logged_valid & ~aborted
+                  & (bank_row[61:32] == compare_window[37:8]);
+
+  always_ff @(posedge clk)
+    if (reset || arm) begin
+      count_checked  <= 1'b0;
+      count_diverged <= 1'b0;
+    end else begin
+      count_checked  <= compared;
+      count_diverged <= compared & (bank_row[31:0] != compare_value);
+    end
+
+  always_ff @(posedge clk)
+    if (reset || arm) begin
+      checked_count  <= '0;
+      diverged_count <= '0;
+    end else begin
+      if (count_checked && checked_count != 16'hFFFF)
+        checked_count <= checked_count + 16'd1;
+      if (count_diverged && diverged_count != 16'hFFFF)
+        diverged_count <= diverged_count + 16'd1;
+    end
+
   assign idle = ~beat_valid & ~beat_stage_valid & ~term_valid & ~window_done
               & ~compare_pending & ~compare_read;
 
diff -ru a/rtl/pandanus_rpi.sv b/rtl/pandanus_rpi.sv
--- a/rtl/pandanus_rpi.sv
+++ b/rtl/pandanus_rpi.sv
@@ -216,6 +216,7 @@
   logic         status_done;
   logic         cycle_ack;
   logic [47:0]  cycle_snapshot;
+  logic [31:0]  count_snapshot;
   logic         event_request;
   logic [6:0]   event_bits;
   logic [37:0]  div_window;
@@ -250,6 +251,7 @@
     .done            (status_done),
     .cycle_ack       (cycle_ack),
     .cycle_snapshot  (cycle_snapshot),
+    .count_snapshot  (count_snapshot),
     .event_request   (event_request),
     .event_bits      (event_bits),
     .div_window      (div_window),
@@ -279,6 +281,8 @@
   logic         return_readable;
   logic         check_idle;
   logic         diverged;
+  logic [15:0]  checked_count;
+  logic [15:0]  diverged_count;
   logic         aborted;
   logic         abort_toggle;
 
@@ -302,6 +306,7 @@
     .done                 (status_done),
     .cycle_ack            (cycle_ack),
     .cycle_snapshot       (cycle_snapshot),
+    .count_snapshot       (count_snapshot),
     .event_request        (event_request),
     .event_bits           (event_bits),
     .arm                  (arm),
@@ -322,6 +327,7 @@
     .return_readable      (return_readable),
     .check_idle           (check_idle),
     .diverged             (diverged),
+    .check_count          ({diverged_count, checked_count}),
     .aborted              (aborted),
     .abort_toggle         (abort_toggle),
     .replay_clock_enable  (replay_clock_enable),
@@ -453,21 +459,23 @@
   // ---------------------------------------------------------------------------
 
   divergence_check u_divergence_check (
-    .clk           (check_clock),
-    .reset         (core_reset),
-    .arm           (arm),
-    .aborted       (aborted),
-    .restore_cycle (restore_cycle),
-    .beat_valid    (beat_valid),
-    .beat_data     (beat_data),
-    .chk_write     (chk_write),
-    .chk_window    (chk_window),
-    .chk_crc       (chk_crc),
-    .idle          (check_idle),
-    .diverged      (diverged),
-    .div_window    (div_window),
-    .div_expected  (div_expected),
-    .div_actual    (div_actual)
+    .clk            (check_clock),
+    .reset          (core_reset),
+    .arm            (arm),
+    .aborted        (aborted),
+    .restore_cycle  (restore_cycle),
+    .beat_valid     (beat_valid),
+    .beat_data      (beat_data),
+    .chk_write      (chk_write),
+    .chk_window     (chk_window),
+    .chk_crc        (chk_crc),
+    .idle           (check_idle),
+    .diverged       (diverged),
+    .div_window     (div_window),
+    .div_expected   (div_expected),
+    .div_actual     (div_actual),
+    .checked_count  (checked_count),
+    .diverged_count (diverged_count)
   );
 
 endmodule
