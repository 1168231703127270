--- a/tb/pandanus_rpi_tb.sv
+++ b/tb/pandanus_rpi_tb.sv
@@ -1185,8 +1185,9 @@
     pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
     released_at = $realtime;
     u_apb.access(1'b0, CHECK_COUNT, 32'h0, 1'b1, value, error);
-    check(error === 1'b0 && value === 32'h0,
-          $sformatf("first CHECK_COUNT read after the pclk reset reads 0 (seen %h)", value));
+    check(error === 1'b1 && value === 32'h0,
+          $sformatf("first CHECK_COUNT read, set up in the pclk reset, is refused (seen %h, pslverr %b)",
+                    value, error));
     ok      = 1'b1;
     settled = 1'b0;
     while ($realtime - released_at < 30.0 + FOLLOW_NS) begin
@@ -2294,6 +2295,644 @@
     wait_returns(4000.0);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Events around a pclk reset
+  // ---------------------------------------------------------------------------
+
+  // irq is watched from the arm until rst_pclk_n falls. In a trial where it
+  // rose, the event's bits were set in pclk before the reset, which may
+  // clear them. Bits set on a pclk edge after the fall, before the
+  // synchronized reset takes effect, are not; the event is kept.
+  bit event_watch   = 1'b0;
+  bit event_reached = 1'b0;
+
+  always @(negedge pclk) if (event_watch && rst_pclk_n === 1'b1 && irq === 1'b1) event_reached = 1'b1;
+  always @(negedge rst_pclk_n) if (event_watch && irq === 1'b1) event_reached = 1'b1;
+
+  // pclk edges since rst_pclk_n rose, counting the first edge after it as 1
+  int register_edges = 0;
+
+  always @(posedge pclk) register_edges = rst_pclk_n === 1'b1 ? register_edges + 1 : 0;
+
+  // The pclk reset of a trial runs in its own process, so that the test can
+  // set up an INT_ENABLE write inside it. irq is watched again from the rise
+  // of rst_pclk_n.
+  bit      trial_pulse = 1'b0;
+  bit      kept_watch  = 1'b0;
+  int      kept_edge   = -1;
+  realtime kept_at     = -1.0;
+
+  always begin
+    wait (trial_pulse);
+    pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
+    event_watch = 1'b0;
+    trial_pulse = 1'b0;
+  end
+
+  always @(negedge pclk)
+    if (kept_watch && kept_edge < 0 && rst_pclk_n === 1'b1 && irq === 1'b1) begin
+      kept_edge = register_edges;
+      kept_at   = $realtime;
+    end
+
+  // The clk_core and clk_emu patterns repeat every 30 ns in either grade, so
+  // an arm started on a falling pclk edge at a multiple of 30 ns sees the same
+  // clock phases in every trial.
+  task automatic aligned_arm(output realtime start);
+    @(negedge pclk);
+    while ($rtoi($realtime) % 30 != 0) @(negedge pclk);
+    start = $realtime;
+    arm();
+  endtask
+
+  // The first DELTA stamped at or after the given cycle becomes a DELTA_CONT
+  // with no DELTA before it, a log error.
+  function automatic void plant_stray_continuation(input int stamp);
+    int line;
+    int last;
+    line = int'(config_word[1][39:6]);
+    last = line + int'(config_word[11]);
+    while (line < last && !(u_memory.memory[line][7:0] == 8'h02 && int'(u_memory.memory[line][55:8]) >= stamp)) begin
+      if (u_memory.memory[line][7:0] == 8'h01) line++;
+      line++;
+    end
+    u_memory.set_header(line, 8'h03, u_memory.memory[line][55:8]);
+    note($sformatf("line %0d made a DELTA_CONT alone at cycle %0d", line, u_memory.memory[line][55:8]));
+  endfunction
+
+  // Bit 0 of the CRC logged for window 0 is inverted, so window 0 diverges
+  // and the computed value is the one first logged.
+  function automatic void corrupt_first_checksum();
+    int line;
+    int last;
+    line = int'(config_word[1][39:6]);
+    last = line + int'(config_word[11]);
+    while (line < last && !(u_memory.memory[line][7:0] == 8'h05 && u_memory.memory[line][55:8] == 48'd0)) begin
+      if (u_memory.memory[line][7:0] == 8'h01) line++;
+      line++;
+    end
+    config_word[10]             = 64'(u_memory.memory[line][87:56]);
+    u_memory.memory[line][56]   = ~u_memory.memory[line][56];
+    config_word[9]              = 64'(u_memory.memory[line][87:56]);
+    config_word[7]              = 64'd1;
+    config_word[8]              = 64'd0;
+    config_word[17]             = 64'd1;
+    note($sformatf("CHECKSUM of window 0 at line %0d logged as %h", line, config_word[9][31:0]));
+  endfunction
+
+  // One replay of the loaded case with the given interrupt enabled. With a
+  // reset time, rst_pclk_n falls that long after the arm and is held for
+  // RESET_NS. Without one, the time of the first falling pclk edge with irq
+  // high is returned.
+  // With a reset, the interrupt is enabled again by a write whose setup phase
+  // falls in the reset, and the time of its first irq after the reset is
+  // returned instead.
+  task automatic event_trial(input logic [31:0] enable, input bit with_reset, input realtime reset_at,
+                             output realtime raised);
+    realtime     start;
+    bit          idle;
+    logic [31:0] unused;
+    logic        error;
+
+    reg_write(INT_ENABLE, enable);
+    program_case();
+    aligned_arm(start);
+    event_reached = 1'b0;
+    event_watch   = 1'b1;
+    kept_edge     = -1;
+    kept_at       = -1.0;
+    raised        = -1.0;
+    if (with_reset) begin
+      #(start + reset_at - $realtime);
+      trial_pulse = 1'b1;
+      #15.0;
+      kept_watch = 1'b1;
+      u_apb.access(1'b1, INT_ENABLE, enable, 1'b0, unused, error);
+      check(error === 1'b0, "INT_ENABLE written through the pclk reset");
+    end else begin
+      while (irq !== 1'b1 && $realtime - start < case_limit()) @(negedge pclk);
+      if (irq === 1'b1) raised = $realtime - start;
+    end
+    event_watch = 1'b0;
+    repeat (20) @(negedge pclk);
+    wait_idle(case_limit(), idle);
+    wait_returns(4000.0);
+    kept_watch = 1'b0;
+    if (with_reset && kept_at >= 0.0) raised = kept_at - start;
+  endtask
+
+  // A kept event is set no later than the eighth pclk edge after the reset,
+  // or as without a reset when the reset ended before the event was raised.
+  // The INT_ENABLE write completes at the fifth edge, so irq cannot show the
+  // event earlier than that.
+  function automatic void check_kept_edge(input int edge_index, input realtime raised, input realtime unreset);
+    check(kept_edge >= 5 && (kept_edge <= 8 || raised <= unreset + 10.0),
+          $sformatf("pclk reset at edge %0d: irq rises at pclk edge %0d after the reset, %0.1f ns after the arm (%0.1f ns without a reset)",
+                    edge_index, kept_edge, raised, unreset));
+  endfunction
+
+  // rst_pclk_n falls 1 ns after each rising pclk edge from 16 before to 2
+  // after the edge that sets the INT_STATUS bit in a replay without reset.
+  localparam int EDGE_FIRST = -16;
+  localparam int EDGE_LAST  = 2;
+
+  task automatic test_pclk_reset_event();
+    realtime     raised;
+    realtime     kept;
+    realtime     reset_at;
+    logic [31:0] error_bits;
+    logic [31:0] int_bits;
+    logic [31:0] status;
+    logic [31:0] window;
+    logic [31:0] expected;
+    logic [31:0] actual;
+    logic [31:0] count;
+    bit          ok;
+    int          early;
+    string       reached;
+
+    // log error
+    load_case("small");
+    plant_stray_continuation(90);
+    event_trial(INT_ERROR, 1'b0, 0.0, raised);
+    check(raised > 0.0, $sformatf("INT_STATUS.ERROR raised %0.1f ns after the arm without a reset", raised));
+    expect_reg(ERROR, ERROR_LOG, "ERROR without a reset");
+    clear_flags();
+    early = 0;
+    for (int edge_index = EDGE_FIRST; edge_index <= EDGE_LAST; edge_index++) begin
+      reset_at = raised - pclk_half + 10.0 * real'(edge_index) + 1.0;
+      event_trial(INT_ERROR, 1'b1, reset_at, kept);
+      reg_read(ERROR, error_bits);
+      reg_read(INT_STATUS, int_bits);
+      read_status(status);
+
+      // An event set in pclk before the reset is cleared by it and never
+      // sent again, except one set on the last edge before the fall, which
+      // is set again. Any other is kept.
+      if (event_reached && edge_index != 0) begin
+        ok = error_bits[5:0] === 6'd0 && int_bits[2:0] === 3'd0 && kept_edge < 0;
+      end else begin
+        ok = error_bits[5:0] === ERROR_LOG[5:0] && int_bits[2:0] === INT_ERROR[2:0];
+        check_kept_edge(edge_index, kept, raised);
+        if (!event_reached) early++;
+      end
+      reached = event_reached ? ", event in pclk before the reset" : "";
+      check(ok && status[1:0] === 2'b00,
+            $sformatf("pclk reset at edge %0d: ERROR %h, INT_STATUS %h, STATUS %h%s", edge_index, error_bits,
+                      int_bits, status, reached));
+      clear_flags();
+    end
+    check(early == -EDGE_FIRST, $sformatf("%0d trials reset before the error reached pclk, of %0d", early, -EDGE_FIRST));
+
+    // divergence
+    load_case("workload");
+    corrupt_first_checksum();
+    event_trial(INT_DIVERGENCE, 1'b0, 0.0, raised);
+    check(raised > 0.0, $sformatf("INT_STATUS.DIVERGENCE raised %0.1f ns after the arm without a reset", raised));
+    clear_flags();
+    early = 0;
+    for (int edge_index = EDGE_FIRST; edge_index <= EDGE_LAST; edge_index++) begin
+      reset_at = raised - pclk_half + 10.0 * real'(edge_index) + 1.0;
+      event_trial(INT_DIVERGENCE, 1'b1, reset_at, kept);
+      reg_read(INT_STATUS, int_bits);
+      reg_read(DIV_WINDOW, window);
+      reg_read(DIV_EXPECTED, expected);
+      reg_read(DIV_ACTUAL, actual);
+      reg_read(CHECK_COUNT, count);
+      reg_read(ERROR, error_bits);
+      if (event_reached && edge_index != 0) begin
+        ok = int_bits[0] === 1'b0 && window === 32'h0 && expected === 32'h0 && actual === 32'h0 && kept_edge < 0;
+      end else begin
+        ok = int_bits[0] === 1'b1 && window === config_word[8][31:0] && expected === config_word[9][31:0]
+             && actual === config_word[10][31:0];
+        check_kept_edge(edge_index, kept, raised);
+        if (!event_reached) early++;
+      end
+      reached = event_reached ? ", event in pclk before the reset" : "";
+      check(ok && count === 32'h00010001 && error_bits[5:0] === 6'd0,
+            $sformatf("pclk reset at edge %0d: INT_STATUS %h, DIV_WINDOW %0d, DIV_EXPECTED %h, DIV_ACTUAL %h, CHECK_COUNT %h%s",
+                      edge_index, int_bits, window, expected, actual, count, reached));
+      clear_flags();
+    end
+    check(early == -EDGE_FIRST, $sformatf("%0d trials reset before the divergence reached pclk, of %0d", early, -EDGE_FIRST));
+    reg_write(INT_ENABLE, 32'h0);
+  endtask
+
+  // A divergence in the last window is followed by DONE one handshake later,
+  // whose acknowledge falls within the window kept after the divergence's.
+  // rst_pclk_n falls 1 ns after each rising pclk edge from 4 before to 6
+  // after the edge that sets INT_STATUS.DIVERGENCE. The divergence is kept
+  // when its bits were set on the last edge before the fall or later, and
+  // is otherwise cleared for good. The log error of the replay before is
+  // never set again. The trials in which the divergence reached pclk before
+  // the fall run first, so that the first of them would meet the log
+  // error's bits if clk_core still held them.
+  task automatic test_event_chain();
+    realtime     raised;
+    realtime     kept;
+    realtime     reset_at;
+    logic [31:0] error_bits;
+    logic [31:0] int_bits;
+    logic [31:0] window;
+    logic [31:0] expected;
+    logic [31:0] actual;
+    int          edge_index;
+    bit          ok;
+
+    run_case("log_error");
+    clear_flags();
+
+    load_case("diverge");
+    cut_case(2048);
+    event_trial(INT_DIVERGENCE, 1'b0, 0.0, raised);
+    check(raised > 0.0, $sformatf("INT_STATUS.DIVERGENCE raised %0.1f ns after the arm without a reset", raised));
+    clear_flags();
+    for (int trial = 0; trial < 11; trial++) begin
+      edge_index = trial < 6 ? trial + 1 : trial - 10;
+      reset_at   = raised - pclk_half + 10.0 * real'(edge_index) + 1.0;
+      event_trial(INT_DIVERGENCE, 1'b1, reset_at, kept);
+      reg_read(ERROR, error_bits);
+      reg_read(INT_STATUS, int_bits);
+      reg_read(DIV_WINDOW, window);
+      reg_read(DIV_EXPECTED, expected);
+      reg_read(DIV_ACTUAL, actual);
+      if (edge_index >= 1) begin
+        ok = int_bits[0] === 1'b0 && kept_edge < 0;
+      end else begin
+        ok = int_bits[0] === 1'b1 && window === config_word[8][31:0] && expected === config_word[9][31:0]
+             && actual === config_word[10][31:0];
+        check_kept_edge(edge_index, kept, raised);
+      end
+      check(ok && error_bits[5:0] === 6'd0,
+            $sformatf("divergence and DONE, pclk reset at edge %0d: INT_STATUS %h, DIV_WINDOW %0d, ERROR %h",
+                      edge_index, int_bits, window, error_bits));
+      clear_flags();
+    end
+    reg_write(INT_ENABLE, 32'h0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Resets of one domain with the block idle
+  // ---------------------------------------------------------------------------
+
+  // Each replay before a check ends in one error, the only event of the run,
+  // so the event toggle is odd when the reset comes.
+  task automatic idle_reset(input bit core, input bit emu, input bit register, input string what);
+    logic [31:0] status;
+    logic [31:0] value;
+    int          reads;
+
+    reg_write(INT_ENABLE, INT_ERROR);
+    pulse_resets(core, emu, register, RESET_NS);
+    status = 32'hC;
+    reads  = 0;
+    while (status[3:2] !== 2'b00 && reads < 100) begin
+      read_status(status);
+      reads++;
+    end
+    repeat (40) @(negedge pclk);
+    reg_read(ERROR, value);
+    check(value[5:0] === 6'd0, $sformatf("ERROR reads 0 after %s (seen %h)", what, value));
+    reg_read(INT_STATUS, value);
+    check(value[2:0] === 3'd0 && irq === 1'b0, $sformatf("INT_STATUS reads 0 and irq low after %s (seen %h)",
+                                                         what, value));
+    reg_write(INT_ENABLE, 32'h0);
+  endtask
+
+  task automatic seek_error_replay();
+    load_case("small");
+    config_word[3] = 64'd0;
+    replay(ERROR_SEEK, 1'b1);
+    clear_flags();
+  endtask
+
+  task automatic test_core_reset_idle();
+    bit          idle;
+    logic [31:0] value;
+
+    // each error, then a core reset of the idle block
+    seek_error_replay();
+    idle_reset(1'b1, 1'b0, 1'b0, "a core reset following a SEEK error");
+
+    run_case("log_error");
+    clear_flags();
+    idle_reset(1'b1, 1'b0, 1'b0, "a core reset following a LOG error");
+
+    load_case("small");
+    u_memory.error_beat = 96;
+    replay(ERROR_AXI, 1'b1);
+    u_memory.error_beat = -1;
+    clear_flags();
+    idle_reset(1'b1, 1'b0, 1'b0, "a core reset following an AXI error");
+
+    restart_case();
+    wait_vectors(20, 20000.0);
+    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
+    wait_idle(4000.0, idle);
+    expect_reg(ERROR, ERROR_EMU_RESET, "ERROR after an emu reset in the replay");
+    wait_returns(4000.0);
+    clear_flags();
+    idle_reset(1'b1, 1'b0, 1'b0, "a core reset following an emu reset abort");
+
+    // emu and pclk resets alone
+    seek_error_replay();
+    idle_reset(1'b0, 1'b1, 1'b0, "an emu reset following a SEEK error");
+    idle_reset(1'b0, 1'b0, 1'b1, "a pclk reset following a SEEK error");
+
+    // core reset of a busy replay
+    seek_error_replay();
+    load_case("workload");
+    restart_case();
+    wait_vectors(100, 20000.0);
+    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
+    wait_idle(4000.0, idle);
+    reg_read(ERROR, value);
+    check(value[5:0] === ERROR_CORE_RESET[5:0], $sformatf("ERROR.CORE_RESET alone after a core reset of a busy replay (seen %h)",
+                                                          value));
+    reg_read(INT_STATUS, value);
+    check(value[2:0] === INT_ERROR[2:0], $sformatf("INT_STATUS.ERROR alone after a core reset of a busy replay (seen %h)",
+                                                   value));
+    wait_returns(4000.0);
+    clear_flags();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // APB accesses held through a pclk reset
+  // ---------------------------------------------------------------------------
+
+  // The setup phase falls 20 ns into a pclk reset of RESET_NS, and the access
+  // phase waits for apb_pready.
+  // apb_pready as sampled at pclk edges 1 to 8 after rst_pclk_n rises (bit
+  // 0 for edge 1), and the edge at which the held access completes. Both are
+  // taken 1 ns after the falling edge, once the master and the design have
+  // settled.
+  bit         ready_watch    = 1'b0;
+  logic [7:0] ready_edges    = '0;
+  int         completed_edge = -1;
+
+  always @(negedge pclk) begin
+    #1.0;
+    if (ready_watch && rst_pclk_n === 1'b1 && register_edges < 8) begin
+      ready_edges[register_edges] = apb_pready;
+      if (completed_edge < 0 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1)
+        completed_edge = register_edges + 1;
+    end
+  end
+
+  task automatic held_access(input logic write, input logic [11:0] address, input logic [31:0] data,
+                             output logic [31:0] value, output logic error);
+    pulse_core     = 1'b0;
+    pulse_emu      = 1'b0;
+    pulse_register = 1'b1;
+    pulse_request  = 1'b1;
+    wait (rst_pclk_n === 1'b0);
+    ready_edges    = 'x;
+    completed_edge = -1;
+    ready_watch    = 1'b1;
+    #15.0;
+    u_apb.access(write, address, data, 1'b0, value, error);
+    wait (!pulse_request);
+    repeat (8) @(negedge pclk);
+    ready_watch = 1'b0;
+
+    // one wait state after the reset and none later
+    check(completed_edge == 5 && ready_edges === 8'b1111_0000,
+          $sformatf("access to 0x%03h held through a pclk reset completes at edge %0d, apb_pready %b at edges 8 to 1",
+                    address, completed_edge, ready_edges));
+  endtask
+
+  task automatic test_apb_reset_access();
+    bit          idle;
+    logic [31:0] value;
+    logic        error;
+    int          bursts;
+
+    // reads
+    held_access(1'b0, ID, 32'h0, value, error);
+    check(value === ID_VALUE && error === 1'b0, $sformatf("ID read through a pclk reset (seen %h, pslverr %b)",
+                                                          value, error));
+    held_access(1'b0, STATUS, 32'h0, value, error);
+    check(value[STATUS_CORE_IN_RESET] === 1'b1 && value[1:0] === 2'b00 && error === 1'b0,
+          $sformatf("STATUS read through a pclk reset shows CORE_IN_RESET (seen %h, pslverr %b)", value, error));
+    held_access(1'b0, CHECK_COUNT, 32'h0, value, error);
+    check(value === 32'h0 && error === 1'b1, $sformatf("CHECK_COUNT read through a pclk reset refused (seen %h, pslverr %b)",
+                                                       value, error));
+    held_access(1'b0, CYCLE_LO, 32'h0, value, error);
+    check(value === 32'h0 && error === 1'b1, $sformatf("CYCLE_LO read through a pclk reset refused (seen %h, pslverr %b)",
+                                                       value, error));
+    held_access(1'b0, CYCLE_HI, 32'h0, value, error);
+    check(value === 32'h0 && error === 1'b1, $sformatf("CYCLE_HI read through a pclk reset refused (seen %h, pslverr %b)",
+                                                       value, error));
+    expect_reg(ID, ID_VALUE, "ID read set up after the pclk reset");
+
+    // ARM while idle
+    bursts = u_memory.bursts;
+    held_access(1'b1, CONTROL, 32'h1, value, error);
+    check(error === 1'b1, "ARM written through a pclk reset refused while idle");
+    repeat (40) @(negedge pclk);
+    read_status(value);
+    check(value[3:0] === 4'b0000 && u_memory.bursts == bursts,
+          $sformatf("no replay after the refused ARM (STATUS %h, %0d bursts)", value, u_memory.bursts - bursts));
+    expect_reg(ERROR, 32'h0, "ERROR after the refused ARM while idle");
+
+    // ARM while busy
+    load_case("workload");
+    restart_case();
+    wait_vectors(100, 20000.0);
+    held_access(1'b1, CONTROL, 32'h1, value, error);
+    check(error === 1'b1, "ARM written through a pclk reset refused while busy");
+    wait_vectors(int'(config_word[5]), 20000.0);
+    wait_idle(4000.0, idle);
+    check_end(32'h0, 1'b0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Quiet log
+  // ---------------------------------------------------------------------------
+
+  // After its CHECKPOINT the log holds only a CHECKSUM record per window and
+  // END, so the reader can run far ahead of the returns. Windows 256 and up
+  // share their bank rows with the first windows of the replay.
+  localparam int           QUIET_LOG_LINE = 64;
+  localparam int           QUIET_VECTORS  = 6144;
+  localparam logic [511:0] QUIET_PATTERN  = {16{32'h9E3779B9}};
+
+  logic [511:0] quiet_vector = '0;
+  logic [31:0]  quiet_crc    = '0;
+
+  // every window returns the same vector
+  function automatic logic [31:0] quiet_window_crc();
+    logic [31:0]  crc;
+    logic [511:0] data;
+    data = quiet_vector ^ QUIET_PATTERN;
+    crc  = '1;
+    repeat (1024)
+      for (int i = 0; i < 512; i++)
+        crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'h82F63B78 : 32'd0);
+    return ~crc;
+  endfunction
+
+  // CHECKSUM records of windows 0 to windows - 1, with window bad logged wrong
+  function automatic void build_quiet_log(input int windows, input int bad);
+    logic [511:0] record;
+    logic [31:0]  logged;
+
+    for (int i = 0; i < 16384; i++) u_memory.memory[i] = '0;
+    u_memory.base_address = '0;
+    set_entry(0, 0, 48'd0, 40'd0);
+
+    record       = '0;
+    record[95:0] = {8'h00, 8'hFF, 8'hFF, 16'd0, 48'd0, 8'h01};
+    u_memory.memory[QUIET_LOG_LINE]     = record;
+    u_memory.memory[QUIET_LOG_LINE + 1] = quiet_vector;
+    for (int w = 0; w < windows; w++) begin
+      logged       = (w == bad) ? ~quiet_crc : quiet_crc;
+      record       = '0;
+      record[87:0] = {logged, 48'(w) << 10, 8'h05};
+      u_memory.memory[QUIET_LOG_LINE + 2 + w] = record;
+    end
+    record       = '0;
+    record[55:0] = {48'(windows) << 10, 8'h0F};
+    u_memory.memory[QUIET_LOG_LINE + 2 + windows] = record;
+
+    config_word[0]  = 64'd0;
+    config_word[1]  = 64'(QUIET_LOG_LINE) * 64;
+    config_word[2]  = 64'd0;
+    config_word[3]  = 64'd1;
+    config_word[4]  = 64'd0;
+    config_word[5]  = 64'(QUIET_VECTORS);
+    config_word[12] = '1;
+    case_name       = $sformatf("quiet log of %0d windows", windows);
+  endfunction
+
+  // Arms the replay, reads CHECK_COUNT 35 pclk cycles after the returns of
+  // the given windows and disarms.
+  task automatic quiet_replay(input int windows, input int bad, input int checked);
+    logic [31:0] value;
+    logic [31:0] want;
+    int          base;
+    int          end_burst;
+    bit          idle;
+
+    build_quiet_log(windows, bad);
+    program_case();
+    base = u_emulator.returned;
+    arm();
+    while (u_emulator.returned - base < 2048 * checked && $realtime - arm_time < 40000.0)
+      @(negedge clk_emu);
+    check(u_emulator.returned - base >= 2048 * checked, $sformatf("returns of %0d windows taken", checked));
+    repeat (35) @(negedge pclk);
+
+    want = {16'(bad >= 0 && bad < checked), 16'(checked)};
+    reg_read(CHECK_COUNT, value);
+    check(value === want, $sformatf("%s: CHECK_COUNT reads %0d checked, %0d diverged after %0d windows (seen %0d, %0d)",
+                                    case_name, want[15:0], want[31:16], checked, value[15:0], value[31:16]));
+    reg_read(INT_STATUS, value);
+    check(value[0] === (bad >= 0), $sformatf("INT_STATUS.DIVERGENCE is %0d (seen %h)", bad >= 0, value));
+    if (bad >= 0) begin
+      expect_reg(DIV_WINDOW,   32'(bad),   "DIV_WINDOW");
+      expect_reg(DIV_EXPECTED, ~quiet_crc, "DIV_EXPECTED");
+      expect_reg(DIV_ACTUAL,   quiet_crc,  "DIV_ACTUAL");
+    end
+    expect_reg(ERROR, 32'h0, "ERROR");
+
+    // The index takes 16 beats. While the CHECKSUM of window checked + 256
+    // waits for its row, neither END nor the pad beats behind it are taken.
+    // Once it has its row, the reader runs on to the end of the END burst.
+    end_burst = ((QUIET_LOG_LINE + 2 + windows) / 16 + 1) * 16 - QUIET_LOG_LINE;
+    if (windows > checked + 260)
+      check(u_memory.beats < 16 + 2 + windows,
+            $sformatf("reader waits before END (%0d beats taken)", u_memory.beats));
+    else
+      check(u_memory.beats >= 16 + end_burst,
+            $sformatf("reader takes the END burst (%0d beats taken)", u_memory.beats));
+
+    reg_write(CONTROL, 32'h2);
+    wait_idle(8000.0, idle);
+    check(u_emulator.mismatches == 0 && u_emulator.extra == 0, "vectors before the disarm match");
+    wait_returns(4000.0);
+    clear_flags();
+  endtask
+
+  task automatic test_quiet_log();
+    for (int k = 0; k < 16; k++) quiet_vector[32 * k +: 32] = 32'h0F1E2D3C + 32'h01010101 * 32'(k);
+    quiet_crc = quiet_window_crc();
+    note($sformatf("window CRC-32C %h", quiet_crc));
+    for (int i = 0; i < QUIET_VECTORS; i++) u_emulator.expected[i] = {8'h00, 8'hFF, 128'd0, quiet_vector};
+    u_emulator.first_expected = 0;
+    u_memory.stall_line       = '1;
+    u_memory.latency_ns       = 256.0;
+
+    // window 256 would take row 0 before window 0 is compared
+    quiet_replay(257, -1, 2);
+
+    // windows 256 to 299 would take rows 0 to 43, and window 2 diverges
+    quiet_replay(300, 2, 4);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Top of the stamp range
+  // ---------------------------------------------------------------------------
+
+  // A CHECKPOINT and a CHECKSUM at the given stamp, END one window later and R
+  // one window above END, so the replay ends at once with no vector and no
+  // compare. The CHECKSUM record must still be taken.
+  task automatic top_replay(input logic [47:0] first);
+    logic [511:0] record;
+    logic [47:0]  restore;
+    logic [31:0]  status;
+    logic [31:0]  low;
+    logic [31:0]  high;
+    bit           ended;
+    bit           idle;
+
+    for (int i = 0; i < 256; i++) u_memory.memory[i] = '0;
+    u_memory.base_address = '0;
+    set_entry(0, 0, first, 40'd0);
+    record       = '0;
+    record[95:0] = {8'h00, 8'hFF, 8'hFF, 16'd0, first, 8'h01};
+    u_memory.memory[64] = record;
+    record       = '0;
+    record[87:0] = {32'h1234_5678, first, 8'h05};
+    u_memory.memory[66] = record;
+    record       = '0;
+    record[55:0] = {first + 48'd1024, 8'h0F};
+    u_memory.memory[67] = record;
+
+    restore         = first + 48'd2048;
+    config_word[0]  = 64'(restore);
+    config_word[1]  = 64'd64 * 64;
+    config_word[2]  = 64'd0;
+    config_word[3]  = 64'd1;
+    config_word[4]  = 64'd0;
+    config_word[5]  = 64'd0;
+    config_word[12] = '1;
+    case_name       = $sformatf("log at %h", first);
+    program_case();
+    arm();
+    wait_end(5000.0, ended);
+
+    read_status(status);
+    reg_read(CYCLE_LO, low);
+    reg_read(CYCLE_HI, high);
+    check(status[1:0] === 2'b10 && {high[15:0], low} === restore,
+          $sformatf("%s: DONE with CYCLE at R %h (seen STATUS %h, CYCLE %h%h)", case_name, restore, status,
+                    high[15:0], low));
+    expect_reg(ERROR, 32'h0, "ERROR");
+    if (!ended) begin
+      reg_write(CONTROL, 32'h2);
+      wait_idle(8000.0, idle);
+    end
+    clear_flags();
+  endtask
+
+  task automatic test_top_window();
+    top_replay(48'hFFFF_FFB0_0000);
+
+    // the checksum limit of this window is above 2^38
+    top_replay(48'hFFFF_FFFF_E000);
+  endtask
+
   // ===========================================================================
   // Run
   // ===========================================================================
@@ -2322,10 +2961,12 @@
 
   // Each test runs in a process of its own, which keeps every compiled
   // process small.
-  localparam int TEST_COUNT = 14;
+  localparam int TEST_COUNT = 20;
   localparam string TEST_NAMES [TEST_COUNT] = '{"workload", "idle", "seek", "host", "diverge", "errors",
                                                 "disarm", "backpressure", "reset_alone", "reset_all",
-                                                "reset_sweep", "registers", "count_read", "count_reset"};
+                                                "reset_sweep", "registers", "count_read", "count_reset",
+                                                "pclk_reset_event", "core_reset_idle", "apb_reset_access",
+                                                "quiet_log", "top_window", "event_chain"};
 
   int    selected    = -1;
   int    second      = -1;
@@ -2346,6 +2987,12 @@
   initial begin wait (selected == 11); test_registers();    finished = 1'b1; end
   initial begin wait (selected == 12); test_count_read();   finished = 1'b1; end
   initial begin wait (selected == 13); test_count_reset();  finished = 1'b1; end
+  initial begin wait (selected == 14); test_pclk_reset_event(); finished = 1'b1; end
+  initial begin wait (selected == 15); test_core_reset_idle();  finished = 1'b1; end
+  initial begin wait (selected == 16); test_apb_reset_access(); finished = 1'b1; end
+  initial begin wait (selected == 17); test_quiet_log();        finished = 1'b1; end
+  initial begin wait (selected == 18); test_top_window();       finished = 1'b1; end
+  initial begin wait (selected == 19); test_event_chain();      finished = 1'b1; end
 
   initial begin
     $timeformat(-9, 3, " ns", 14);
