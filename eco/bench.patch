diff --git a/tb/pandanus_rpi_tb.sv b/tb/pandanus_rpi_tb.sv
index 8b40b8e..56cd7ec 100644
--- a/tb/pandanus_rpi_tb.sv
+++ b/tb/pandanus_rpi_tb.sv
@@ -27,6 +27,7 @@ module pandanus_rpi_tb;
   localparam logic [11:0] DIV_WINDOW    = 12'h040;
   localparam logic [11:0] DIV_EXPECTED  = 12'h044;
   localparam logic [11:0] DIV_ACTUAL    = 12'h048;
+  localparam logic [11:0] CHECK_COUNT   = 12'h04C;
   localparam logic [11:0] CYCLE_LO      = 12'h050;
   localparam logic [11:0] CYCLE_HI      = 12'h054;
 
@@ -252,7 +253,9 @@ module pandanus_rpi_tb;
 
   logic hold_check_off;
 
-  emulator_model u_emulator (
+  emulator_model #(
+    .DEPTH (6144)
+  ) u_emulator (
     .clk            (clk_emu),
     .rst_n          (rst_emu_n),
     .hold_check_off (hold_check_off),
@@ -483,16 +486,19 @@ module pandanus_rpi_tb;
   // Cases
   // ===========================================================================
 
-  logic [63:0] config_word [0:15];
+  // The cases of this release are generated into the patched source tree.
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
+
+  logic [63:0] config_word [0:17];
   string       case_name = "";
   realtime     arm_time  = 0.0;
 
   task automatic load_case_body(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
-    for (int i = 0; i < 16; i++) config_word[i] = '1;
+    folder = {CASE_FOLDER, name, "/"};
+    for (int i = 0; i < 18; i++) config_word[i] = '1;
     $readmemh({folder, "config.hex"}, config_word);
-    if (config_word[11] === '1 || ^config_word[11] === 1'bx) begin
+    if (config_word[11] === '1 || ^config_word[11] === 1'bx || config_word[17] === '1) begin
       $display("%t check failed: case %s could not be read", $realtime, name);
       errors++;
       finish_run();
@@ -592,6 +598,108 @@ module pandanus_rpi_tb;
     return 20000.0 + 30.0 * real'(config_word[5]);
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Window counts
+  // ---------------------------------------------------------------------------
+
+  // Config words 16 and 17 are the model's masks of the checked and the
+  // diverging windows of a case. A later R drops the windows below the first
+  // whole window at or after it, and changes no other.
+  int count_total = 0;
+  int count_windows [64];
+  int count_steps [65];
+
+  function automatic void expected_counts();
+    longint first;
+    first          = (longint'(config_word[0][47:0]) + 1023) / 1024;
+    count_total    = 0;
+    count_steps[0] = 0;
+    for (int w = 0; w < 64; w++)
+      if (config_word[16][w] && w >= first) begin
+        count_windows[count_total]   = w;
+        count_steps[count_total + 1] = count_steps[count_total] + int'(config_word[17][w]);
+        count_total++;
+      end
+  endfunction
+
+  // The compare of a window is taken to follow its last return within
+  // COMPARE_NS. The specification bounds only the copy to pclk.
+  localparam realtime COMPARE_NS = 100.0;
+  localparam realtime FOLLOW_NS  = 200.0;
+  localparam realtime NEVER      = 1.0e12;
+
+  realtime     window_close [64];
+  bit          watching      = 1'b0;
+  int          watch_base    = 0;
+  logic [47:0] watch_restore = '0;
+  int          count_last    = 0;
+  logic [31:0] count_held    = '0;
+  int          count_reads   = 0;
+  int          count_faults  = 0;
+
+  // Called just before the arm, with every return of earlier replays taken
+  task automatic watch_replay();
+    expected_counts();
+    for (int w = 0; w < 64; w++) window_close[w] = NEVER;
+    watch_base    = u_emulator.returned;
+    watch_restore = config_word[0][47:0];
+    count_last    = 0;
+    count_reads   = 0;
+    count_faults  = 0;
+    watching      = 1'b1;
+  endtask
+
+  // A return is taken on the rising clk_emu edge, and the emulator counts it
+  // just after the falling one.
+  always @(negedge clk_emu) begin
+    int          beats;
+    logic [47:0] next;
+    #0.05;
+    if (watching) begin
+      beats = u_emulator.returned - watch_base;
+      next  = watch_restore + 48'(beats / 2);
+      if (beats > 0 && beats % 2 == 0 && next[9:0] == 10'd0 && next[47:10] != 38'd0 && next[47:10] <= 38'd64)
+        if (window_close[int'(next[47:10]) - 1] == NEVER)
+          window_close[int'(next[47:10]) - 1] = $realtime - EMU_PERIOD / 2.0 - 0.05;
+    end
+  end
+
+  // One read of CHECK_COUNT, judged against the states that the counts of the
+  // watched replay can have held in the last 20 pclk cycles. A state pairs
+  // CHECKED with the DIVERGED of exactly those windows, so a torn copy shows.
+  task automatic poll_counts(input bit chained, output logic [31:0] value);
+    realtime started;
+    logic    error;
+    int      low;
+    int      high;
+    int      seen;
+    bit      ok;
+
+    started = $realtime;
+    u_apb.access(1'b0, CHECK_COUNT, 32'h0, chained, value, error);
+    low  = 0;
+    high = 0;
+    for (int k = 0; k < count_total; k++) begin
+      if (window_close[count_windows[k]] + COMPARE_NS + FOLLOW_NS <= started) low++;
+      if (window_close[count_windows[k]] <= $realtime) high++;
+    end
+    // the counts of the last replay until the arm has cleared them
+    if (value === count_held && count_last == 0 && started < arm_time + 100.0 + FOLLOW_NS) return;
+
+    seen = int'(value[15:0]);
+    ok   = error === 1'b0 && ^value !== 1'bx && seen >= low && seen <= high && seen >= count_last;
+    if (ok) ok = value[31:16] == 16'(count_steps[seen]);
+    count_reads++;
+    if (!ok) begin
+      count_faults++;
+      if (count_faults <= 5)
+        $display("%t check CHECK_COUNT %h (pslverr %b) outside %0d to %0d checked windows: FAILED",
+                 $realtime, value, error, low, high);
+    end else begin
+      count_last = seen;
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // End of replay checks
   // ---------------------------------------------------------------------------
@@ -641,6 +749,11 @@ module pandanus_rpi_tb;
       cycle[47:32] = value[15:0];
       check(cycle === config_word[14][47:0], $sformatf("CYCLE reads the END stamp %0d (seen %0d)",
                                                        config_word[14], cycle));
+      expected_counts();
+      reg_read(CHECK_COUNT, value);
+      count_held = {16'(count_steps[count_total]), 16'(count_total)};
+      check(value === count_held, $sformatf("CHECK_COUNT reads %0d checked, %0d diverged (seen %0d, %0d)",
+                                            count_total, count_steps[count_total], value[15:0], value[31:16]));
     end
   endtask
 
@@ -984,6 +1097,124 @@ module pandanus_rpi_tb;
     repeat (2) @(negedge pclk);
     wait_end(case_limit(), ended);
     check_end(config_word[6][31:0], config_word[15][0]);
+
+    test_counts();
+  endtask
+
+  // Window counts over case counts: four checked windows of which windows 1
+  // and 4 diverge, window 3 without a CHECKSUM record and window 5 cut off by
+  // END.
+  task automatic test_counts();
+    bit          ended;
+    bit          idle;
+    bit          ok;
+    bit          settled;
+    logic [31:0] value;
+    logic [31:0] kept;
+    logic        error;
+    int          refused;
+    realtime     released_at;
+
+    load_case("counts");
+    expected_counts();
+    check(count_total == 4 && count_steps[4] == 2 && count_steps[1] == 0 && count_steps[2] == 1,
+          $sformatf("case counts has 4 checked windows, 2 diverging (%0d, %0d)", count_total,
+                    count_steps[count_total]));
+
+    // core reset after two windows
+    program_case();
+    watch_replay();
+    arm();
+    value = '0;
+    while ((value[15:0] < 16'd2 || value === count_held) && $realtime - arm_time < 15000.0)
+      poll_counts(1'b1, value);
+    poll_counts(1'b0, value);
+    check(count_faults == 0 && value === {16'd1, 16'd2},
+          $sformatf("CHECK_COUNT reads 2 checked, 1 diverged before the core reset (seen %h)", value));
+    watching       = 1'b0;
+    pulse_core     = 1'b1;
+    pulse_emu      = 1'b0;
+    pulse_register = 1'b0;
+    pulse_request  = 1'b1;
+    wait (rst_core_n === 1'b0);
+    repeat (3) @(negedge pclk);
+    u_apb.read(CHECK_COUNT, value, error);
+    check(error === 1'b1, "CHECK_COUNT refused in the core reset");
+    wait (!pulse_request);
+    released_at = $realtime;
+
+    // back-to-back reads from the release
+    refused = 0;
+    error   = 1'b1;
+    while (error === 1'b1 && refused < 16) begin
+      u_apb.access(1'b0, CHECK_COUNT, 32'h0, 1'b1, value, error);
+      if (error === 1'b1) refused++;
+    end
+    check(error === 1'b0 && value === 32'h0 && $realtime - released_at < 120.0,
+          $sformatf("first CHECK_COUNT read after the core reset reads 0 (seen %h after %0d refused)",
+                    value, refused));
+    ok = 1'b1;
+    for (int k = 0; k < 8; k++) begin
+      u_apb.access(1'b0, CHECK_COUNT, 32'h0, k < 7, value, error);
+      if (error !== 1'b0 || value !== 32'h0) ok = 1'b0;
+    end
+    check(ok, "CHECK_COUNT stays 0 after the core reset");
+    count_held = '0;
+    wait_idle(4000.0, idle);
+    expect_reg(ERROR, ERROR_CORE_RESET, "ERROR after the core reset of the counts replay");
+    wait_returns(4000.0);
+
+    // whole replay, read back-to-back while the counts change
+    program_case();
+    watch_replay();
+    arm();
+    while ((u_emulator.received < int'(config_word[5]) || u_emulator.return_count > 0 || u_emulator.presenting)
+           && $realtime - arm_time < case_limit())
+      poll_counts(1'b1, value);
+    repeat (20) poll_counts(1'b1, value);
+    poll_counts(1'b0, value);
+    watching = 1'b0;
+    kept     = {16'(count_steps[count_total]), 16'(count_total)};
+    check(count_faults == 0, $sformatf("%0d CHECK_COUNT reads during the replay each show a state of the last 20 pclk cycles (%0d not)",
+                                       count_reads, count_faults));
+    check(value === kept, $sformatf("CHECK_COUNT reads %h after the last return (seen %h)", kept, value));
+    wait_end(case_limit(), ended);
+    check_end(config_word[6][31:0], config_word[15][0]);
+
+    // pclk reset alone keeps the counts
+    pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
+    released_at = $realtime;
+    u_apb.access(1'b0, CHECK_COUNT, 32'h0, 1'b1, value, error);
+    check(error === 1'b0 && value === 32'h0,
+          $sformatf("first CHECK_COUNT read after the pclk reset reads 0 (seen %h)", value));
+    ok      = 1'b1;
+    settled = 1'b0;
+    while ($realtime - released_at < 30.0 + FOLLOW_NS) begin
+      u_apb.access(1'b0, CHECK_COUNT, 32'h0, 1'b1, value, error);
+      if (value === kept) settled = 1'b1;
+      else if (value !== 32'h0 || settled) ok = 1'b0;
+    end
+    u_apb.access(1'b0, CHECK_COUNT, 32'h0, 1'b0, value, error);
+    check(ok && value === kept,
+          $sformatf("CHECK_COUNT reads 0, then the kept %h within 20 pclk cycles of the pclk reset (seen %h)",
+                    kept, value));
+
+    // the arm clears the counts
+    load_case("small");
+    program_case();
+    arm();
+    ok      = 1'b1;
+    settled = 1'b0;
+    while ($realtime - arm_time < 400.0) begin
+      u_apb.access(1'b0, CHECK_COUNT, 32'h0, 1'b1, value, error);
+      if (value === 32'h0) settled = 1'b1;
+      else if (value !== kept || settled || $realtime - arm_time > 100.0 + FOLLOW_NS) ok = 1'b0;
+    end
+    u_apb.access(1'b0, CHECK_COUNT, 32'h0, 1'b0, value, error);
+    check(ok && value === 32'h0,
+          $sformatf("CHECK_COUNT reads 0 within 30 pclk cycles of the arm (seen %h)", value));
+    wait_end(case_limit(), ended);
+    check_end(32'h0, 1'b0);
   endtask
 
   // stamp below the last, DELTA twice, PAD and stamp mismatch after a long
@@ -1505,6 +1736,7 @@ module pandanus_rpi_tb;
     expect_reg(DIV_WINDOW,    32'h0,    "DIV_WINDOW");
     expect_reg(DIV_EXPECTED,  32'h0,    "DIV_EXPECTED");
     expect_reg(DIV_ACTUAL,    32'h0,    "DIV_ACTUAL");
+    expect_reg(CHECK_COUNT,   32'h0,    "CHECK_COUNT");
     expect_reg(CYCLE_LO,      32'h0,    "CYCLE_LO");
     expect_reg(CYCLE_HI,      32'h0,    "CYCLE_HI");
 
@@ -1539,11 +1771,12 @@ module pandanus_rpi_tb;
     expect_reg(STATUS, 32'h0, "STATUS after a write");
     u_apb.write(CYCLE_LO, 32'hFFFF, error);
     expect_reg(CYCLE_LO, 32'h0, "CYCLE_LO after a write");
+    u_apb.write(CHECK_COUNT, 32'hFFFFFFFF, error);
+    expect_reg(CHECK_COUNT, 32'h0, "CHECK_COUNT after a write");
 
     // unmapped offsets
     check_unmapped(12'h018);
     check_unmapped(12'h01C);
-    check_unmapped(12'h04C);
     check_unmapped(12'h058);
     check_unmapped(12'h100);
     check_unmapped(12'hFFC);
@@ -1612,6 +1845,10 @@ module pandanus_rpi_tb;
     check(error === 1'b1, "CYCLE_LO refused in core reset");
     u_apb.read(CYCLE_HI, value, error);
     check(error === 1'b1, "CYCLE_HI refused in core reset");
+    u_apb.read(CHECK_COUNT, value, error);
+    check(error === 1'b1, "CHECK_COUNT read refused in core reset");
+    u_apb.write(CHECK_COUNT, 32'h0, error);
+    check(error === 1'b1, "CHECK_COUNT write refused in core reset");
     set_resets(1'b1, 1'b1, 1'b1);
     wait_idle(2000.0, idle);
     expect_reg(ERROR, 32'h0, "no CORE_RESET error while idle");
