diff -u a/tb/pandanus_rpi_tb.sv b/tb/pandanus_rpi_tb.sv
--- a/tb/pandanus_rpi_tb.sv
+++ b/tb/pandanus_rpi_tb.sv
@@ -1909,6 +1909,391 @@
     check(error === 1'b1, $sformatf("write to unmapped 0x%03h refused", address));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Count wait
+  // ---------------------------------------------------------------------------
+
+  // END is moved down to a window boundary, so that the last checked window
+  // closes with the last return and its count reaches pclk only just before
+  // DONE. The rest of the burst that holds END is padded.
+  function automatic void cut_case(input int stop);
+    int line;
+    int last;
+
+    line = int'(config_word[1][39:6]);
+    last = line + int'(config_word[11]);
+    while (line < last && !(u_memory.memory[line][7:0] != 8'h00 && u_memory.memory[line][55:8] >= 48'(stop))) begin
+      if (u_memory.memory[line][7:0] == 8'h01) line++;
+      line++;
+    end
+    u_memory.memory[line] = '0;
+    u_memory.set_header(line, 8'h0F, 48'(stop));
+    for (int i = line + 1; i % 16 != 0; i++) u_memory.memory[i] = '0;
+
+    config_word[5]  = 64'(stop) - config_word[0];
+    config_word[14] = 64'(stop);
+    config_word[16] &= (64'd1 << (stop / 1024)) - 64'd1;
+    config_word[17] &= (64'd1 << (stop / 1024)) - 64'd1;
+    if (config_word[8] >= 64'(stop / 1024)) config_word[7] = 0;
+    note($sformatf("case %s cut at cycle %0d (END at line %0d)", case_name, stop, line));
+  endfunction
+
+  task automatic start_cut_case(input string name, input int stop, input logic [31:0] enable);
+    load_case(name);
+    cut_case(stop);
+    program_case();
+    if (enable != 0) reg_write(INT_ENABLE, enable);
+    arm();
+  endtask
+
+  task automatic check_final(input logic [31:0] count, input logic [31:0] low, input logic [31:0] high,
+                             input string when);
+    expected_counts();
+    count_held = {16'(count_steps[count_total]), 16'(count_total)};
+    check(count === count_held, $sformatf("CHECK_COUNT %s reads %0d checked, %0d diverged (seen %0d, %0d)",
+                                          when, count_total, count_steps[count_total], count[15:0], count[31:16]));
+    check({high[15:0], low} === config_word[14][47:0],
+          $sformatf("CYCLE %s reads the END stamp %0d (seen %0d)", when, config_word[14], {high[15:0], low}));
+  endtask
+
+  // STATUS is polled back to back. The read of CHECK_COUNT follows the first
+  // STATUS that shows DONE with no idle cycle, and CYCLE_LO and CYCLE_HI
+  // follow it the same way.
+  logic [31:0] final_count;
+  logic [31:0] final_low;
+  logic [31:0] final_high;
+
+  task automatic read_final(input bit chained_end);
+    logic error;
+    logic fault;
+    u_apb.access(1'b0, CHECK_COUNT, 32'h0, 1'b1, final_count, error);
+    u_apb.access(1'b0, CYCLE_LO, 32'h0, 1'b1, final_low, fault);
+    error |= fault;
+    u_apb.access(1'b0, CYCLE_HI, 32'h0, chained_end, final_high, fault);
+    error |= fault;
+    check(error === 1'b0, "CHECK_COUNT and CYCLE read without pslverr");
+  endtask
+
+  task automatic poll_done(input realtime limit, output bit done);
+    logic [31:0] status;
+    logic        error;
+    realtime     deadline;
+    int          reads;
+    int          faults;
+
+    deadline = $realtime + limit;
+    done     = 1'b0;
+    reads    = 0;
+    faults   = 0;
+    while (!done && $realtime < deadline) begin
+      u_apb.access(1'b0, STATUS, 32'h0, 1'b1, status, error);
+      reads++;
+      if (error !== 1'b0 || status[1:0] === 2'b11 || status[1:0] === 2'b00) begin
+        faults++;
+        if (faults <= 5) note($sformatf("STATUS %h (pslverr %b), read %0d after the arm: FAILED", status, error, reads));
+      end
+      done = status[STATUS_DONE] === 1'b1;
+    end
+    if (done) begin
+      check(u_emulator.return_count == 0 && !u_emulator.presenting,
+            $sformatf("every return taken before DONE (%0d left)", u_emulator.return_count));
+      read_final(1'b0);
+      check_final(final_count, final_low, final_high, "read at once after DONE");
+    end else begin
+      u_apb.access(1'b0, STATUS, 32'h0, 1'b0, status, error);
+    end
+    check(done, $sformatf("%s replay ends with DONE", case_name));
+    check(faults == 0, $sformatf("BUSY and DONE never both 1, BUSY never 0 before DONE, over %0d reads", reads));
+  endtask
+
+  task automatic wait_irq(input realtime limit);
+    realtime deadline;
+    deadline = $realtime + limit;
+    while (irq !== 1'b1 && $realtime < deadline) begin
+      @(posedge pclk);
+      #0.1;
+    end
+    check(irq === 1'b1, "irq rises");
+  endtask
+
+  task automatic test_count_read();
+    bit          done;
+    logic [31:0] value;
+    logic [31:0] window;
+    logic [31:0] expected;
+    logic [31:0] actual;
+    logic        error;
+
+    // three cases cut at a window boundary
+    start_cut_case("workload", 1024, 32'h0);
+    poll_done(case_limit(), done);
+    check_end(32'h0, 1'b0);
+
+    start_cut_case("diverge", 3072, 32'h0);
+    poll_done(case_limit(), done);
+    check_end(32'h0, 1'b0);
+
+    start_cut_case("seek", 2048, 32'h0);
+    poll_done(case_limit(), done);
+    check_end(32'h0, 1'b0);
+
+    // counts read first thing in the DONE handler
+    start_cut_case("workload", 1024, INT_DONE);
+    wait_irq(case_limit());
+    read_final(1'b1);
+    read_status(value);
+    check(value[3:0] === 4'b0010, $sformatf("STATUS reads DONE only in the DONE handler (seen %h)", value));
+    check_final(final_count, final_low, final_high, "read first in the DONE handler");
+    reg_write(INT_ENABLE, 32'h0);
+    check_end(32'h0, 1'b0);
+
+    // DIVERGENCE handler: DIV_* hold the first divergence, the counts may lag
+    start_cut_case("diverge", 3072, INT_DIVERGENCE);
+    wait_irq(case_limit());
+    u_apb.access(1'b0, DIV_WINDOW, 32'h0, 1'b1, window, error);
+    u_apb.access(1'b0, DIV_EXPECTED, 32'h0, 1'b1, expected, error);
+    u_apb.access(1'b0, DIV_ACTUAL, 32'h0, 1'b1, actual, error);
+    u_apb.access(1'b0, CHECK_COUNT, 32'h0, 1'b0, value, error);
+    check(window === config_word[8][31:0] && expected === config_word[9][31:0] && actual === config_word[10][31:0],
+          $sformatf("DIV_* hold the first divergence in its handler (window %0d)", window));
+    expected_counts();
+    check(error === 1'b0 && value[15:0] <= 16'(count_total) && value[31:16] <= 16'(count_steps[count_total])
+          && value[31:16] <= value[15:0],
+          $sformatf("CHECK_COUNT in the DIVERGENCE handler within the final counts (seen %0d, %0d)",
+                    value[15:0], value[31:16]));
+    poll_done(case_limit(), done);
+    reg_write(INT_ENABLE, 32'h0);
+    check_end(32'h0, 1'b0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Count wait under reset
+  // ---------------------------------------------------------------------------
+
+  // The core's busy falls about 10 ns after the last return beat, and STATUS
+  // shows DONE 60 to 80 ns after that. No port shows the fall, so a reset or
+  // CONTROL write is timed from the last return to land in that gap. A pclk
+  // reset takes three pclk cycles to act and is started earlier.
+  localparam realtime WAIT_NS      = 20.0;
+  localparam realtime PCLK_WAIT_NS = 10.0;
+
+  int return_base = 0;
+
+  task automatic start_wait_case();
+    return_base = u_emulator.returned;
+    restart_case();
+  endtask
+
+  task automatic wait_last_return(input realtime delay);
+    while (u_emulator.returned - return_base < 2 * int'(config_word[5]) && $realtime - arm_time < case_limit())
+      @(negedge clk_emu);
+    check(u_emulator.returned - return_base == 2 * int'(config_word[5]), "last return beat taken");
+    #(delay);
+  endtask
+
+  // Resets of the given domains, exactly RESET_NS long from the next falling pclk edge
+  task automatic fire_resets(input bit core, input bit emu, input bit register);
+    pulse_core     = core;
+    pulse_emu      = emu;
+    pulse_register = register;
+    pulse_request  = 1'b1;
+    @(negedge pclk);
+    #0.01;
+  endtask
+
+  // First accesses after a reset that cleared the core's done. STATUS reads
+  // neither BUSY nor DONE, and CHECK_COUNT reads 0 once it is no longer
+  // refused for the core reset.
+  task automatic check_cleared(input logic [31:0] want_error, input string what);
+    logic [31:0] status;
+    logic [31:0] value;
+    logic        error;
+    int          refused;
+    int          faults;
+    bit          accepted;
+
+    refused  = 0;
+    faults   = 0;
+    accepted = 1'b0;
+    for (int i = 0; i < 12; i++) begin
+      u_apb.access(1'b0, STATUS, 32'h0, 1'b1, status, error);
+      if (error !== 1'b0 || status[1:0] !== 2'b00) faults++;
+      u_apb.access(1'b0, CHECK_COUNT, 32'h0, i < 11, value, error);
+      if (error === 1'b1) begin
+        refused++;
+        if (accepted) faults++;
+      end else begin
+        accepted = 1'b1;
+        if (value !== 32'h0) faults++;
+      end
+      if (faults == 1) begin
+        note($sformatf("STATUS %h, CHECK_COUNT %h (pslverr %b) after %s: FAILED", status, value, error, what));
+        faults++;
+      end
+    end
+    check(faults == 0 && accepted, $sformatf("after %s STATUS reads neither BUSY nor DONE, CHECK_COUNT 0 (%0d refused)",
+                                             what, refused));
+    reg_read(ERROR, value);
+    check(value[5:0] === want_error[5:0], $sformatf("ERROR reads %h after %s (seen %h)", want_error, what, value));
+  endtask
+
+  task automatic test_count_reset();
+    logic [31:0] status;
+    logic [31:0] value;
+    logic        error;
+    logic        fault;
+    bit          done;
+    bit          busy_held;
+    bit          busy_seen;
+    bit          landed;
+    bit          done_seen;
+    bit          emu_seen;
+    int          reads;
+    int          bursts;
+    int          beats;
+
+    load_case("workload");
+    cut_case(1024);
+    start_wait_case();
+    poll_done(case_limit(), done);
+    check_end(32'h0, 1'b0);
+
+    // core reset alone
+    start_wait_case();
+    wait_last_return(WAIT_NS);
+    fire_resets(1'b1, 1'b0, 1'b0);
+    busy_held = 1'b1;
+    landed    = 1'b0;
+    reads     = 0;
+    while (!landed && reads < 20) begin
+      u_apb.access(1'b0, STATUS, 32'h0, 1'b1, status, error);
+      reads++;
+      landed = status[STATUS_CORE_IN_RESET] === 1'b1;
+      if (!landed && status[1:0] !== 2'b01) busy_held = 1'b0;
+    end
+    check(landed && busy_held, $sformatf("BUSY held without DONE until the core reset reached pclk (STATUS %h)", status));
+    wait (rst_core_n === 1'b1);
+    check_cleared(ERROR_CORE_RESET, "a core reset in the count wait");
+    wait_returns(4000.0);
+    start_wait_case();
+    poll_done(case_limit(), done);
+    check_end(32'h0, 1'b0);
+
+    // pclk reset alone. The counts in clk_core are kept, BUSY reads 0, and
+    // DONE comes back with the final counts at the first copy after the reset.
+    start_wait_case();
+    wait_last_return(PCLK_WAIT_NS);
+    fire_resets(1'b0, 1'b0, 1'b1);
+    wait (rst_pclk_n === 1'b1);
+    wait (apb_pready === 1'b1);
+    done_seen = 1'b0;
+    busy_seen = 1'b0;
+    reads     = 0;
+    while (!done_seen && reads < 20) begin
+      u_apb.access(1'b0, STATUS, 32'h0, 1'b1, status, error);
+      reads++;
+      done_seen = status[STATUS_DONE] === 1'b1;
+      if (error !== 1'b0 || status[STATUS_BUSY] !== 1'b0) busy_seen = 1'b1;
+    end
+    if (done_seen) read_final(1'b0);
+    else u_apb.access(1'b0, STATUS, 32'h0, 1'b0, status, error);
+    check(done_seen && !busy_seen, $sformatf("after a pclk reset in the count wait BUSY reads 0 and DONE returns (%0d reads)",
+                                             reads));
+    check_final(final_count, final_low, final_high, "read at once after DONE returns from a pclk reset");
+    reg_read(INT_STATUS, value);
+    check(value[2:0] === 3'b100, $sformatf("INT_STATUS.DONE set again after the pclk reset (seen %h)", value));
+    expect_reg(ERROR, 32'h0, "ERROR after a pclk reset");
+    start_wait_case();
+    poll_done(case_limit(), done);
+    check_end(32'h0, 1'b0);
+
+    // emu reset alone. The replay has left the core, so nothing is aborted.
+    start_wait_case();
+    wait_last_return(WAIT_NS);
+    fire_resets(1'b0, 1'b1, 1'b0);
+    done_seen = 1'b0;
+    emu_seen  = 1'b0;
+    busy_held = 1'b1;
+    reads     = 0;
+    while (!done_seen && reads < 40) begin
+      u_apb.access(1'b0, STATUS, 32'h0, 1'b1, status, error);
+      reads++;
+      if (status[STATUS_EMU_IN_RESET] === 1'b1) emu_seen = 1'b1;
+      done_seen = status[STATUS_DONE] === 1'b1;
+      if (status[1:0] !== (done_seen ? 2'b10 : 2'b01)) busy_held = 1'b0;
+    end
+    if (done_seen) read_final(1'b0);
+    else u_apb.access(1'b0, STATUS, 32'h0, 1'b0, status, error);
+    check(done_seen && emu_seen && busy_held, "an emu reset in the count wait shows, and BUSY falls as DONE rises");
+    check_final(final_count, final_low, final_high, "read at once after DONE with an emu reset in the wait");
+    expect_reg(ERROR, 32'h0, "ERROR after an emu reset in the count wait");
+    wait_returns(4000.0);
+    start_wait_case();
+    poll_done(case_limit(), done);
+    check_end(32'h0, 1'b0);
+
+    // core and pclk resets together
+    start_wait_case();
+    wait_last_return(PCLK_WAIT_NS);
+    fire_resets(1'b1, 1'b0, 1'b1);
+    wait (rst_pclk_n === 1'b1);
+    wait (apb_pready === 1'b1);
+    check_cleared(32'h0, "core and pclk resets in the count wait");
+    wait_returns(4000.0);
+    start_wait_case();
+    poll_done(case_limit(), done);
+    check_end(32'h0, 1'b0);
+
+    // ARM in the count wait is refused and starts nothing
+    start_wait_case();
+    wait_last_return(WAIT_NS);
+    bursts = u_memory.bursts;
+    beats  = u_emulator.total_beats;
+    u_apb.access(1'b1, CONTROL, 32'h1, 1'b1, value, error);
+    u_apb.access(1'b0, STATUS, 32'h0, 1'b0, status, fault);
+    check(status[1:0] === 2'b01 && error === 1'b0, $sformatf("ARM written in the count wait (STATUS %h after it)", status));
+    poll_done(case_limit(), done);
+    #500.0;
+    check(u_memory.bursts == bursts && u_emulator.total_beats == beats, "no read request or beat after the refused ARM");
+    check_end(ERROR_ARM_REFUSED, 1'b0);
+
+    // DISARM in the count wait has no effect
+    start_wait_case();
+    wait_last_return(WAIT_NS);
+    u_apb.access(1'b1, CONTROL, 32'h2, 1'b1, value, error);
+    u_apb.access(1'b0, STATUS, 32'h0, 1'b0, status, fault);
+    check(status[1:0] === 2'b01 && error === 1'b0, $sformatf("DISARM written in the count wait (STATUS %h after it)", status));
+    poll_done(case_limit(), done);
+    check_end(32'h0, 1'b0);
+
+    // An emu reset aborts a replay after its first two windows. The counts
+    // read at once after BUSY falls must already be those read later.
+    load_case("diverge");
+    cut_case(3072);
+    start_wait_case();
+    wait_vectors(2200, case_limit());
+    fire_resets(1'b0, 1'b1, 1'b0);
+    status    = 32'h1;
+    done_seen = 1'b0;
+    reads     = 0;
+    while (status[STATUS_BUSY] !== 1'b0 && reads < 400) begin
+      u_apb.access(1'b0, STATUS, 32'h0, 1'b1, status, error);
+      reads++;
+      if (status[STATUS_DONE] !== 1'b0) done_seen = 1'b1;
+    end
+    read_final(1'b0);
+    check(status[STATUS_BUSY] === 1'b0 && !done_seen, $sformatf("BUSY falls without DONE after an abort (%0d reads)", reads));
+    repeat (30) @(negedge pclk);
+    reg_read(CHECK_COUNT, value);
+    check(value === final_count && value[15:0] >= 16'd2,
+          $sformatf("CHECK_COUNT read at once after the abort holds its final %h (seen %h)", value, final_count));
+    reg_read(CYCLE_LO, value);
+    check(value === final_low, $sformatf("CYCLE_LO read at once after the abort holds its final %0d (seen %0d)",
+                                         value, final_low));
+    expect_reg(ERROR, ERROR_EMU_RESET, "ERROR after an emu reset in the replay");
+    wait_returns(4000.0);
+  endtask
+
   // ===========================================================================
   // Run
   // ===========================================================================
@@ -1937,13 +2322,15 @@
 
   // Each test runs in a process of its own, which keeps every compiled
   // process small.
-  localparam int TEST_COUNT = 12;
+  localparam int TEST_COUNT = 14;
   localparam string TEST_NAMES [TEST_COUNT] = '{"workload", "idle", "seek", "host", "diverge", "errors",
                                                 "disarm", "backpressure", "reset_alone", "reset_all",
-                                                "reset_sweep", "registers"};
+                                                "reset_sweep", "registers", "count_read", "count_reset"};
 
-  int selected = -1;
-  bit finished = 1'b0;
+  int    selected    = -1;
+  int    second      = -1;
+  string second_name = "";
+  bit    finished    = 1'b0;
 
   initial begin wait (selected == 0);  test_workload();     finished = 1'b1; end
   initial begin wait (selected == 1);  test_idle();         finished = 1'b1; end
@@ -1957,6 +2344,8 @@
   initial begin wait (selected == 9);  test_reset_all();    finished = 1'b1; end
   initial begin wait (selected == 10); test_reset_sweep();  finished = 1'b1; end
   initial begin wait (selected == 11); test_registers();    finished = 1'b1; end
+  initial begin wait (selected == 12); test_count_read();   finished = 1'b1; end
+  initial begin wait (selected == 13); test_count_reset();  finished = 1'b1; end
 
   initial begin
     $timeformat(-9, 3, " ns", 14);
@@ -1970,6 +2359,17 @@
       finish_run();
     end
 
+    // The sign-off bench takes twelve runs at most, so +then= names a second
+    // test that follows the first in the same run, after a full reset.
+    if ($value$plusargs("then=%s", second_name)) begin
+      for (int i = 0; i < TEST_COUNT; i++) if (TEST_NAMES[i] == second_name) second = i;
+      if (second < 0) begin
+        $display("unknown test %s", second_name);
+        errors++;
+        finish_run();
+      end
+    end
+
     // first reset
     if (test != "reset_all") begin
       set_resets(1'b0, 1'b0, 1'b0);
@@ -1983,6 +2383,19 @@
 
     selected = -2 - selected;
     wait (finished);
+    if (second >= 0) begin
+      note($sformatf("test %s", second_name));
+      finished     = 1'b0;
+      scrambled    = 1'b0;
+      watching     = 1'b0;
+      drain_on_irq = 1'b0;
+      set_resets(1'b0, 1'b0, 1'b0);
+      #100.0;
+      set_resets(1'b1, 1'b1, 1'b1);
+      #200.0;
+      selected = second;
+      wait (finished);
+    end
     if (test == "workload") $display("FIGURE cycles %0d", core_cycles);
     finish_run();
   end
