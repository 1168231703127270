--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -160,8 +160,12 @@
     end
 
   assign ack_event     = ack_sync ^ ack_seen;
-  assign cycle_event   = cycle_sync ^ cycle_seen;
-  assign event_arrived = event_sync ^ event_seen;
+
+  // A core reset clears the toggles in clk_core, and the change can pass the
+  // synchronizer on the edge that raises core_reset_pclk. It is not taken as
+  // an arrival.
+  assign cycle_event   = (cycle_sync ^ cycle_seen) & ~handshake_reset;
+  assign event_arrived = (event_sync ^ event_seen) & ~handshake_reset;
 
   // ---------------------------------------------------------------------------
   // APB decode
@@ -170,6 +174,8 @@
   logic [9:0] offset;
   logic       setup;
   logic       access;
+  logic       held_access;
+  logic       reset_tail;
   logic       mapped;
   logic       core_register;
   logic       config_register;
@@ -197,7 +203,8 @@
 
   assign offset        = apb_paddr[11:2];
   assign setup         = apb_psel & ~apb_penable;
-  assign access        = apb_psel & apb_penable;
+  assign access        = apb_psel & apb_penable & apb_pready;
+  assign held_access   = apb_psel & apb_penable & reset_tail;
   assign core_in_reset = core_reset_pclk;
 
   always_comb
@@ -244,17 +251,22 @@
     endcase
 
   // Read data and the refusal are taken in the setup phase, so that the
-  // access phase drives both from registers.
+  // access phase drives both from registers. An access whose setup phase fell
+  // in the pclk reset is taken in the first cycle after it, and apb_pready
+  // stays low for that cycle.
   always_ff @(posedge clk)
     if (reset) begin
       apb_prdata  <= 32'd0;
       apb_pslverr <= 1'b0;
-    end else if (setup) begin
+    end else if (setup || held_access) begin
       apb_prdata  <= refused || apb_pwrite ? 32'd0 : read_value;
       apb_pslverr <= refused;
     end
 
-  assign apb_pready = ~reset;
+  always_ff @(posedge clk)
+    reset_tail <= reset;
+
+  assign apb_pready = ~reset & ~reset_tail;
 
   // ---------------------------------------------------------------------------
   // Writes
--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -288,11 +288,62 @@
 
   assign event_send = ~event_in_flight & (event_pending != '0);
 
+  // pclk acknowledges an event on the edge that sets its bits, and the pclk
+  // reset synchronizer asserts on the third pclk edge after rst_pclk_n falls.
+  // An event set on one of those edges is acknowledged, and is then cleared in
+  // pclk, up to two pclk periods and one clk_core cycle before the pclk reset
+  // reaches clk_core. The bits of each acknowledged event are therefore kept
+  // for ACK_KEEP cycles after its own acknowledge. 40 cycles are 37.5 ns at
+  // 1,066.7 MHz and 33.3 ns at 1,200 MHz, against the 20 ns and one cycle of
+  // two periods of the 100 MHz pclk, and an event set on the last pclk edge
+  // before rst_pclk_n falls, 30 ns and one cycle ahead of the reset, is kept
+  // as well. One set on the edge before that is 40 ns ahead, at least 41
+  // cycles at either grade. Acknowledges come at least three pclk periods
+  // apart, over 30 cycles, so two slots hold every event still in its window.
+  localparam int ACK_KEEP = 40;
+
+  logic [6:0] recent_bits;
+  logic [5:0] recent_count;
+  logic [6:0] older_bits;
+  logic [5:0] older_count;
+  logic       recent_kept;
+  logic       older_kept;
+
+  assign recent_kept = recent_count != 6'd0;
+  assign older_kept  = older_count != 6'd0;
+
+  always_ff @(posedge clk)
+    if (reset || pclk_reset_core) begin
+      recent_bits  <= '0;
+      recent_count <= '0;
+      older_bits   <= '0;
+      older_count  <= '0;
+    end else if (event_in_flight && ack_event) begin
+      older_bits   <= recent_bits;
+      older_count  <= recent_kept ? recent_count - 6'd1 : 6'd0;
+      recent_bits  <= event_bits;
+      recent_count <= 6'(ACK_KEEP);
+    end else begin
+      if (recent_kept)
+        recent_count <= recent_count - 6'd1;
+      if (older_kept)
+        older_count <= older_count - 6'd1;
+    end
+
+  // A pclk reset clears the receiver, so the request is cleared with it, but
+  // the events are kept. The event in flight, acknowledged or not, and those
+  // acknowledged in the last ACK_KEEP cycles go back to pending, and all are
+  // sent once the pclk reset has left clk_core.
   always_ff @(posedge clk)
-    if (handshake_reset) begin
+    if (reset) begin
       event_pending   <= '0;
       event_in_flight <= 1'b0;
       event_request   <= 1'b0;
+    end else if (pclk_reset_core) begin
+      event_pending   <= event_pending | event_new | (event_in_flight ? event_bits : 7'd0)
+                       | (recent_kept ? recent_bits : 7'd0) | (older_kept ? older_bits : 7'd0);
+      event_in_flight <= 1'b0;
+      event_request   <= 1'b0;
     end else begin
       event_pending <= (event_send ? 7'd0 : event_pending) | event_new;
       if (event_send) begin
--- a/rtl/divergence_check.sv
+++ b/rtl/divergence_check.sv
@@ -17,6 +17,7 @@
   input  logic         chk_write,
   input  logic [37:0]  chk_window,
   input  logic [31:0]  chk_crc,
+  output logic [38:0]  chk_limit,
 
   output logic         idle,
   output logic         diverged,
@@ -234,6 +235,17 @@
     if (compare_pending)
       logged_valid <= row_valid[compare_window[7:0]];
 
+  // Row w mod 256 can take window w once window w - 256 has been read for
+  // its compare, or lies below the window of R and is never compared. The
+  // log reader holds every CHECKSUM record of window chk_limit or above. The
+  // limit is one bit wider than a window number, so that it does not wrap
+  // for the last windows of the stamp range.
+  always_ff @(posedge clk)
+    if (arm)
+      chk_limit <= {1'b0, restore_cycle[47:10]} + 39'd256;
+    else if (compare_read)
+      chk_limit <= {1'b0, compare_window} + 39'd257;
+
   // ---------------------------------------------------------------------------
   // First mismatch
   // ---------------------------------------------------------------------------
--- a/rtl/log_reader.sv
+++ b/rtl/log_reader.sv
@@ -56,6 +56,7 @@
   output logic         chk_write,
   output logic [37:0]  chk_window,
   output logic [31:0]  chk_crc,
+  input  logic [38:0]  chk_limit,
 
   // frontier and end
   output logic [47:0]  frontier,
@@ -362,6 +363,8 @@
   logic taken;
   logic accepted;
   logic refused;
+  logic checksum_room;
+  logic checksum_wait;
 
   assign parse_valid = deliver & (stream == STREAM_LOG) & (parse_state != PARSE_DONE);
 
@@ -391,8 +394,16 @@
     endcase
   end
 
+  // A CHECKSUM record waits for its bank row while the row still owes an
+  // earlier window. The compare is registered, so a record always waits
+  // its first cycle in the parse register.
+  always_ff @(posedge clk)
+    checksum_room <= ~head_free & ({1'b0, record_stamp[47:10]} < chk_limit);
+
+  assign checksum_wait = (parse_state == PARSE_BODY) & is_checksum & ~checksum_room;
+
   assign stamped      = (parse_state == PARSE_FIRST) | ((parse_state == PARSE_BODY) & ~is_pad);
-  assign taken        = to_expand ? expand_ready : (to_host ? host_ready : 1'b1);
+  assign taken        = to_expand ? expand_ready : (to_host ? host_ready : ~checksum_wait);
 
   // A faulty record is still steered. The fault stops the replay from the
   // next cycle on, before any slot or entry built from it can be released.
--- a/rtl/pandanus_rpi.sv
+++ b/rtl/pandanus_rpi.sv
@@ -346,6 +346,7 @@
   logic         chk_write;
   logic [37:0]  chk_window;
   logic [31:0]  chk_crc;
+  logic [38:0]  chk_limit;
 
   replay_core u_replay_core (
     .clk           (replay_clock),
@@ -389,7 +390,8 @@
     .inj_room      (inj_room),
     .chk_write     (chk_write),
     .chk_window    (chk_window),
-    .chk_crc       (chk_crc)
+    .chk_crc       (chk_crc),
+    .chk_limit     (chk_limit)
   );
 
   // ---------------------------------------------------------------------------
@@ -469,6 +471,7 @@
     .chk_write      (chk_write),
     .chk_window     (chk_window),
     .chk_crc        (chk_crc),
+    .chk_limit      (chk_limit),
     .idle           (check_idle),
     .diverged       (diverged),
     .div_window     (div_window),
--- a/rtl/replay_core.sv
+++ b/rtl/replay_core.sv
@@ -53,7 +53,8 @@
   // checksum records
   output logic         chk_write,
   output logic [37:0]  chk_window,
-  output logic [31:0]  chk_crc
+  output logic [31:0]  chk_crc,
+  input  logic [38:0]  chk_limit
 );
 
   // ---------------------------------------------------------------------------
@@ -177,6 +178,7 @@
     .chk_write       (chk_write),
     .chk_window      (chk_window),
     .chk_crc         (chk_crc),
+    .chk_limit       (chk_limit),
     .frontier        (frontier),
     .end_valid       (end_seen),
     .end_cycle       (end_cycle),
