// =============================================================================
// pandanus_rpi_tb.sv : self-checking top-level testbench of the injector
// =============================================================================

`timescale 1ns/1ps

module pandanus_rpi_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CONTROL       = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] ERROR         = 12'h00C;
  localparam logic [11:0] INT_STATUS    = 12'h010;
  localparam logic [11:0] INT_ENABLE    = 12'h014;
  localparam logic [11:0] RESTORE_LO    = 12'h020;
  localparam logic [11:0] RESTORE_HI    = 12'h024;
  localparam logic [11:0] LOG_BASE_LO   = 12'h028;
  localparam logic [11:0] LOG_BASE_HI   = 12'h02C;
  localparam logic [11:0] INDEX_BASE_LO = 12'h030;
  localparam logic [11:0] INDEX_BASE_HI = 12'h034;
  localparam logic [11:0] INDEX_COUNT   = 12'h038;
  localparam logic [11:0] IRQ_MODE      = 12'h03C;
  localparam logic [11:0] DIV_WINDOW    = 12'h040;
  localparam logic [11:0] DIV_EXPECTED  = 12'h044;
  localparam logic [11:0] DIV_ACTUAL    = 12'h048;
  localparam logic [11:0] CYCLE_LO      = 12'h050;
  localparam logic [11:0] CYCLE_HI      = 12'h054;

  localparam logic [31:0] ID_VALUE      = 32'h52504901;

  localparam int STATUS_BUSY            = 0;
  localparam int STATUS_DONE            = 1;
  localparam int STATUS_CORE_IN_RESET   = 2;
  localparam int STATUS_EMU_IN_RESET    = 3;

  localparam logic [31:0] ERROR_LOG         = 32'h01;
  localparam logic [31:0] ERROR_AXI         = 32'h02;
  localparam logic [31:0] ERROR_SEEK        = 32'h04;
  localparam logic [31:0] ERROR_CORE_RESET  = 32'h08;
  localparam logic [31:0] ERROR_EMU_RESET   = 32'h10;
  localparam logic [31:0] ERROR_ARM_REFUSED = 32'h20;

  localparam logic [31:0] INT_DIVERGENCE = 32'h1;
  localparam logic [31:0] INT_ERROR      = 32'h2;
  localparam logic [31:0] INT_DONE       = 32'h4;

  localparam realtime RESET_NS     = 60.0;
  localparam realtime WATCHDOG_NS  = 400000.0;
  localparam realtime EMU_PERIOD   = 2.0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk_core = 1'b0;
  logic clk_emu  = 1'b0;
  logic pclk     = 1'b0;
  logic scan_clk = 1'b0;

  // Half periods alternate 469/469/469/468 ps to give exactly 0.9375 ns.
  initial forever begin
    #0.469 clk_core = 1'b1;
    #0.469 clk_core = 1'b0;
    #0.469 clk_core = 1'b1;
    #0.468 clk_core = 1'b0;
  end

  realtime pclk_half = 5.0;

  initial forever #1.0 clk_emu  = ~clk_emu;
  initial forever #(pclk_half) pclk = ~pclk;
  initial forever #5.0 scan_clk = ~scan_clk;

  longint core_cycles = 0;
  always @(posedge clk_core) core_cycles++;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         rst_core_n  = 1'b0;
  logic         rst_emu_n   = 1'b0;
  logic         rst_pclk_n  = 1'b0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         inj_valid;
  logic         inj_ready;
  logic [255:0] inj_data;
  logic         inj_last;
  logic         inj_sb_valid;
  logic [127:0] inj_sb_data;
  logic [7:0]   inj_irq_n;
  logic         ret_valid;
  logic         ret_ready;
  logic [255:0] ret_data;
  logic         ret_last;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  pandanus_rpi dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_emu      (clk_emu),
    .rst_emu_n    (rst_emu_n),
    .pclk         (pclk),
    .rst_pclk_n   (rst_pclk_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arlock   (axi_arlock),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arqos    (axi_arqos),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .inj_valid    (inj_valid),
    .inj_ready    (inj_ready),
    .inj_data     (inj_data),
    .inj_last     (inj_last),
    .inj_sb_valid (inj_sb_valid),
    .inj_sb_data  (inj_sb_data),
    .inj_irq_n    (inj_irq_n),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_data     (ret_data),
    .ret_last     (ret_last),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq)
  );

  // ===========================================================================
  // Port drivers
  // ===========================================================================

  // While scrambled, every input but the clocks and resets takes random values.
  bit           scrambled = 1'b0;
  logic [511:0] noise     = '0;

  always @(negedge clk_core) begin
    for (int i = 0; i < 16; i++) noise[32*i +: 32] = $urandom;
  end

  logic         memory_arready;
  logic [3:0]   memory_rid;
  logic [511:0] memory_rdata;
  logic [1:0]   memory_rresp;
  logic         memory_rlast;
  logic         memory_rvalid;
  logic         link_inj_ready;
  logic         link_ret_valid;
  logic [255:0] link_ret_data;
  logic         link_ret_last;
  logic         master_psel;
  logic         master_penable;
  logic         master_pwrite;
  logic [11:0]  master_paddr;
  logic [31:0]  master_pwdata;

  assign axi_arready = scrambled ? noise[0]       : memory_arready;
  assign axi_rid     = scrambled ? noise[4:1]     : memory_rid;
  assign axi_rdata   = scrambled ? noise          : memory_rdata;
  assign axi_rresp   = scrambled ? noise[6:5]     : memory_rresp;
  assign axi_rlast   = scrambled ? noise[7]       : memory_rlast;
  assign axi_rvalid  = scrambled ? noise[8]       : memory_rvalid;
  assign inj_ready   = scrambled ? noise[9]       : link_inj_ready;
  assign ret_valid   = scrambled ? noise[10]      : link_ret_valid;
  assign ret_data    = scrambled ? noise[511:256] : link_ret_data;
  assign ret_last    = scrambled ? noise[11]      : link_ret_last;
  assign apb_psel    = scrambled ? noise[12]      : master_psel;
  assign apb_penable = scrambled ? noise[13]      : master_penable;
  assign apb_pwrite  = scrambled ? noise[14]      : master_pwrite;
  assign apb_paddr   = scrambled ? noise[27:16]   : master_paddr;
  assign apb_pwdata  = scrambled ? noise[63:32]   : master_pwdata;

  logic drain_check_off = 1'b0;

  axi_memory u_memory (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .arid            (axi_arid),
    .araddr          (axi_araddr),
    .arlen           (axi_arlen),
    .arsize          (axi_arsize),
    .arburst         (axi_arburst),
    .arlock          (axi_arlock),
    .arcache         (axi_arcache),
    .arprot          (axi_arprot),
    .arqos           (axi_arqos),
    .arvalid         (axi_arvalid),
    .arready         (memory_arready),
    .rid             (memory_rid),
    .rdata           (memory_rdata),
    .rresp           (memory_rresp),
    .rlast           (memory_rlast),
    .rvalid          (memory_rvalid),
    .rready          (axi_rready),
    .drain_check_off (drain_check_off)
  );

  logic hold_check_off;

  emulator_model u_emulator (
    .clk            (clk_emu),
    .rst_n          (rst_emu_n),
    .hold_check_off (hold_check_off),
    .inj_valid      (inj_valid),
    .inj_ready      (link_inj_ready),
    .inj_data       (inj_data),
    .inj_last       (inj_last),
    .inj_sb_valid   (inj_sb_valid),
    .inj_sb_data    (inj_sb_data),
    .inj_irq_n      (inj_irq_n),
    .ret_valid      (link_ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (link_ret_data),
    .ret_last       (link_ret_last)
  );

  apb_master u_apb (
    .pclk       (pclk),
    .rst_pclk_n (rst_pclk_n),
    .psel       (master_psel),
    .penable    (master_penable),
    .pwrite     (master_pwrite),
    .paddr      (master_paddr),
    .pwdata     (master_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr)
  );

  // ===========================================================================
  // Checks and reporting
  // ===========================================================================

  int    errors  = 0;
  int    checks  = 0;
  string test    = "";
  bit    trace   = 1'b0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("%t check %s: ok", $realtime, what);
    end else begin
      $display("%t check %s: FAILED", $realtime, what);
      errors++;
    end
  endfunction

  function automatic void note(input string what);
    $display("%t %s", $realtime, what);
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  realtime core_fall = 0.0;
  realtime core_rise = 0.0;
  realtime emu_fall  = 0.0;
  realtime emu_rise  = 0.0;
  realtime pclk_fall = 0.0;
  bit      first_reset_done = 1'b0;

  function automatic void set_resets(input logic core, input logic emu, input logic register);
    if (rst_core_n !== core) begin
      if (core) core_rise = $realtime;
      else      core_fall = $realtime;
    end
    if (rst_emu_n === 1'b1 && !emu)       emu_fall  = $realtime;
    if (rst_emu_n !== 1'b1 && emu)        emu_rise  = $realtime;
    if (rst_pclk_n === 1'b1 && !register) pclk_fall = $realtime;
    rst_core_n = core;
    rst_emu_n  = emu;
    rst_pclk_n = register;
  endfunction

  task automatic pulse_resets(input bit core, input bit emu, input bit register, input realtime length);
    set_resets(!core && rst_core_n, !emu && rst_emu_n, !register && rst_pclk_n);
    #(length);
    set_resets(1'b1, 1'b1, 1'b1);
  endtask

  // A reset pulse that starts on the next falling pclk edge runs in its own
  // process, because the simulator fails to build a fork inside a test once
  // line coverage is on.
  bit pulse_request  = 1'b0;
  bit pulse_core     = 1'b0;
  bit pulse_emu      = 1'b0;
  bit pulse_register = 1'b0;

  always begin
    wait (pulse_request);
    @(negedge pclk);
    pulse_resets(pulse_core, pulse_emu, pulse_register, RESET_NS);
    pulse_request = 1'b0;
  end

  function automatic bit held_low(input logic reset, input realtime fall, input realtime settle);
    return reset === 1'b0 && $realtime - fall >= settle;
  endfunction

  // ===========================================================================
  // Port rules in reset
  // ===========================================================================

  int rule_errors = 0;

  function automatic void rule_fail(input string what);
    if (rule_errors < 10) $display("%t port rule broken: %s", $realtime, what);
    rule_errors++;
  endfunction

  // Beats owed at the core reset
  bit link_half  = 1'b0;
  int beats_owed = 0;

  always @(posedge clk_emu)
    if (rst_emu_n !== 1'b1) begin
      link_half  = 1'b0;
      beats_owed = 0;
    end else if (inj_valid === 1'b1 && inj_ready === 1'b1) begin
      link_half = !link_half;
      if (beats_owed > 0) beats_owed--;
    end

  // A vector presented when the core reset reaches the clk_emu side is still
  // completed, so inj_valid may stay high in the core reset until its beats
  // are taken. The port is read 9 ns after the fall, the bound of three
  // clk_core and three clk_emu periods for the reset to get there.
  int owed_at_fall = 0;

  always @(negedge rst_core_n) begin
    #9.0;
    if (link_half)               beats_owed = 1;
    else if (inj_valid === 1'b1) beats_owed = 2;
    else                         beats_owed = 0;
    owed_at_fall = beats_owed;
  end

  always @(negedge clk_core) begin
    #0.03;
    if (first_reset_done && !test_mode) begin
      if (held_low(rst_core_n, core_fall, 8.0) && axi_arvalid !== 1'b0)
        rule_fail("axi_arvalid high in core reset");
      if (held_low(rst_emu_n, emu_fall, 40.0) && axi_arvalid !== 1'b0)
        rule_fail("axi_arvalid high in emu reset");
      if (held_low(rst_core_n, core_fall, 20.0) && beats_owed == 0 && inj_valid !== 1'b0)
        rule_fail("inj_valid high in core reset");
      if (held_low(rst_emu_n, emu_fall, 10.0) && inj_valid !== 1'b0)
        rule_fail("inj_valid high in emu reset");
      if ((held_low(rst_core_n, core_fall, 20.0) || held_low(rst_emu_n, emu_fall, 10.0)) && ret_ready !== 1'b0)
        rule_fail("ret_ready high in reset");
    end
  end

  always @(negedge pclk) begin
    #0.03;
    if (first_reset_done && !test_mode && held_low(rst_pclk_n, pclk_fall, 40.0) && apb_pready !== 1'b0)
      rule_fail("apb_pready high in pclk reset");
  end

  // The injection hold rule is not judged while the core reset empties the
  // crossing, except for the beats owed at the fall.
  assign hold_check_off = (!rst_core_n || ($realtime - core_rise < 50.0)) && beats_owed == 0;

  // ===========================================================================
  // Drain of the read channel
  // ===========================================================================

  // An abort on emu reset drains the outstanding bursts. rready is not judged
  // in the emu reset itself and for 20 ns after it, since the reader may wait
  // for the other side of its crossing until then.
  always @(negedge clk_core) drain_check_off = !rst_emu_n || ($realtime - emu_rise < 20.0);

  always @(negedge rst_emu_n) if (first_reset_done && !test_mode) u_memory.expect_drain($realtime + 40.0);

  // A log or AXI error is seen at the ports only through irq, with INT_ENABLE.ERROR set.
  bit   drain_on_irq = 1'b0;
  logic irq_before   = 1'b0;

  always @(negedge pclk) begin
    if (drain_on_irq && irq === 1'b1 && irq_before !== 1'b1) u_memory.expect_drain($realtime);
    irq_before = irq;
  end

  // irq seen high since the flag was last cleared
  bit irq_seen = 1'b0;

  always @(negedge pclk) if (irq === 1'b1) irq_seen = 1'b1;

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    u_apb.write(address, data, error);

    // a disarm drains the read channel
    if (address == CONTROL && data[1]) u_memory.expect_drain($realtime + 100.0);

    if (error !== 1'b0) begin
      $display("%t check failed: write of %h to 0x%03h gave pslverr", $realtime, data, address);
      errors++;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    u_apb.read(address, data, error);
    if (error !== 1'b0) begin
      $display("%t check failed: read of 0x%03h gave pslverr", $realtime, address);
      errors++;
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    check(data === value, $sformatf("%s reads %h (seen %h)", name, value, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  logic [63:0] config_word [0:15];
  string       case_name = "";
  realtime     arm_time  = 0.0;

  task automatic load_case_body(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) config_word[i] = '1;
    $readmemh({folder, "config.hex"}, config_word);
    if (config_word[11] === '1 || ^config_word[11] === 1'bx) begin
      $display("%t check failed: case %s could not be read", $realtime, name);
      errors++;
      finish_run();
    end
    u_memory.load({folder, "memory.hex"});
    u_emulator.load({folder, "expected.hex"});
    u_memory.stall_line = config_word[13];
    case_name = name;
    note($sformatf("case %s: R %0d, %0d vectors, end %0d, error %0h, divergence %0d",
                   name, config_word[0], config_word[5], config_word[14], config_word[6], config_word[7]));
  endtask

  task automatic program_case_body();
    reg_write(RESTORE_LO,    config_word[0][31:0]);
    reg_write(RESTORE_HI,    {16'd0, config_word[0][47:32]});
    reg_write(LOG_BASE_LO,   config_word[1][31:0]);
    reg_write(LOG_BASE_HI,   {24'd0, config_word[1][39:32]});
    reg_write(INDEX_BASE_LO, config_word[2][31:0]);
    reg_write(INDEX_BASE_HI, {24'd0, config_word[2][39:32]});
    reg_write(INDEX_COUNT,   config_word[3][31:0]);
    reg_write(IRQ_MODE,      config_word[4][31:0]);
    reg_write(ERROR,         32'h3F);
    reg_write(INT_STATUS,    32'h7);
    u_emulator.start(config_word[0][47:0], int'(config_word[5]), config_word[12]);
    u_memory.clear_counts();
  endtask

  task automatic arm();
    reg_write(CONTROL, 32'h1);
    arm_time = $realtime;
  endtask

  task automatic start_case(input string name);
    load_case(name);
    program_case();
    arm();
  endtask

  task automatic restart_case();
    program_case();
    arm();
  endtask

  // Returns once the replay has ended; ERROR is read too, since an error ends
  // a replay without STATUS.DONE.
  task automatic wait_end_body(input realtime limit, output bit ended);
    logic [31:0] status;
    logic [31:0] error_bits;
    realtime     deadline;
    deadline = $realtime + limit;
    ended    = 1'b0;
    repeat (20) @(negedge pclk);
    while (!ended && $realtime < deadline) begin
      read_status(status);
      if (trace) note($sformatf("STATUS %h", status));
      if (status[STATUS_BUSY] === 1'b0) begin
        reg_read(ERROR, error_bits);
        ended = status[STATUS_DONE] === 1'b1 || (error_bits & ~ERROR_ARM_REFUSED) != 0;
        if (status[STATUS_DONE] === 1'b1)
          check(u_emulator.return_count == 0 && !u_emulator.presenting,
                $sformatf("every return taken before DONE (%0d left)", u_emulator.return_count));
      end
      if (!ended) repeat (8) @(negedge pclk);
    end
    check(ended, $sformatf("%s replay ends", case_name));
  endtask

  task automatic wait_idle_body(input realtime limit, output bit idle);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + limit;
    idle     = 1'b0;
    while (!idle && $realtime < deadline) begin
      read_status(status);
      idle = status[3:0] === 4'b0000 || status[3:0] === 4'b0010;
      if (!idle) repeat (4) @(negedge pclk);
    end
    check(idle, "block idle and out of reset");
  endtask

  task automatic wait_vectors(input int count, input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (u_emulator.received < count && $realtime < deadline) @(negedge clk_emu);
    check(u_emulator.received >= count, $sformatf("%0d vectors delivered", count));
  endtask

  task automatic wait_returns_body(input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while ((u_emulator.return_count > 0 || u_emulator.presenting) && $realtime < deadline)
      @(negedge clk_emu);
    check(u_emulator.return_count == 0 && !u_emulator.presenting, "every return taken");
  endtask

  function automatic realtime case_limit();
    return 20000.0 + 30.0 * real'(config_word[5]);
  endfunction

  // ---------------------------------------------------------------------------
  // End of replay checks
  // ---------------------------------------------------------------------------

  task automatic check_end_body(input logic [31:0] want_error, input bit prefix);
    logic [31:0] value;
    logic [31:0] status;
    logic [47:0] cycle;
    int          count;
    bit          divergence;

    count = int'(config_word[5]);
    if (prefix)
      check(u_emulator.received <= count, $sformatf("%s delivers a prefix (%0d of %0d vectors)",
                                                    case_name, u_emulator.received, count));
    else
      check(u_emulator.received == count, $sformatf("%s delivers %0d vectors (seen %0d)",
                                                    case_name, count, u_emulator.received));
    check(u_emulator.mismatches == 0 && u_emulator.extra == 0,
          $sformatf("%s vectors match (%0d differ)", case_name, u_emulator.mismatches));
    check(inj_valid === 1'b0, "inj_valid low at the end");
    check(u_memory.outstanding == 0, "no burst outstanding at the end");

    // returns, then divergence
    wait_returns_body(4000.0);
    repeat (4) @(negedge pclk);

    reg_read(ERROR, value);
    check((value & 32'h3F) === want_error, $sformatf("ERROR reads %h (seen %h)", want_error, value));

    divergence = config_word[7][0];
    reg_read(INT_STATUS, value);
    check(value[0] === divergence, $sformatf("INT_STATUS.DIVERGENCE is %0d", divergence));
    check(value[1] === (want_error != 0), $sformatf("INT_STATUS.ERROR is %0d", want_error != 0));
    if (divergence) begin
      expect_reg(DIV_WINDOW,   config_word[8][31:0],  "DIV_WINDOW");
      expect_reg(DIV_EXPECTED, config_word[9][31:0],  "DIV_EXPECTED");
      expect_reg(DIV_ACTUAL,   config_word[10][31:0], "DIV_ACTUAL");
    end

    if (want_error == 0) begin
      read_status(status);
      check(status[3:0] === 4'b0010, $sformatf("STATUS reads DONE only (seen %h)", status));
      check(value[2] === 1'b1, "INT_STATUS.DONE set");
      reg_read(CYCLE_LO, cycle[31:0]);
      reg_read(CYCLE_HI, value);
      cycle[47:32] = value[15:0];
      check(cycle === config_word[14][47:0], $sformatf("CYCLE reads the END stamp %0d (seen %0d)",
                                                       config_word[14], cycle));
    end
  endtask

  task automatic run_case(input string name);
    bit ended;
    start_case(name);
    wait_end(case_limit(), ended);
    check_end(config_word[6][31:0], config_word[15][0]);
  endtask

  task automatic replay(input logic [31:0] want_error, input bit prefix);
    bit ended;
    restart_case();
    wait_end(case_limit(), ended);
    check_end(want_error, prefix);
  endtask

  task automatic clear_flags();
    reg_write(ERROR,      32'h3F);
    reg_write(INT_STATUS, 32'h7);
  endtask

  // ---------------------------------------------------------------------------
  // Case variants
  // ---------------------------------------------------------------------------

  // A later R replays the tail of a case, because a design cycle gives the
  // same vector and line outputs whatever R the replay starts from.
  function automatic void shift_restore(input int cycles);
    config_word[0] += 64'(cycles);
    config_word[5] -= 64'(cycles);
    u_emulator.first_expected = cycles;
  endfunction

  function automatic void relocate(input logic [39:0] base);
    config_word[1] += 64'(base);
    config_word[2] += 64'(base);
    u_memory.base_address = base;
  endfunction

  function automatic void set_entry(input int line, input int j, input logic [47:0] cycle, input logic [39:0] offset);
    u_memory.memory[line + j / 4][128 * (j % 4) +: 128] = {40'd0, offset, cycle};
  endfunction

  // Entry 0 names the checkpoint at LOG_BASE. Every other entry lies beyond
  // the end of the case and names the payload line, which is not a record,
  // so a wrong pick ends the replay with a log error.
  function automatic void build_index(input int line, input int count);
    for (int j = 0; j < count; j++)
      set_entry(line, j, (j == 0) ? 48'd0 : 48'(1000 + j), (j == 0) ? 40'd0 : 40'd64);
    config_word[2] = 64'(line) * 64;
    config_word[3] = 64'(count);
  endfunction

  // The DELTA that ends the burst before the stall becomes a 16-word DELTA,
  // so the stalled burst opens with its DELTA_CONT. The continuation inverts
  // words 13 to 15, and the expected vectors keep them inverted until a later
  // DELTA writes them.
  function automatic void widen_frontier_delta();
    int           line;
    int           cycle;
    int           stop;
    logic [511:0] delta;
    logic [511:0] continuation;
    logic [511:0] vector;
    logic [511:0] record;

    line  = int'(u_memory.stall_line) - 1;
    cycle = int'(u_memory.memory[line][55:8]);
    check(u_memory.memory[line][7:0] == 8'h02 && u_memory.memory[line + 1][7:0] == 8'h04 &&
          u_memory.memory[line + 1][55:8] == 48'(cycle),
          $sformatf("frontier burst ends with the DELTA of cycle %0d and the next opens with its HOST", cycle));
    vector = u_emulator.expected[cycle][511:0];

    delta        = '0;
    delta[71:0]  = {16'hFFFF, 48'(cycle), 8'h02};
    for (int k = 0; k < 13; k++) delta[96 + 32 * k +: 32] = vector[32 * k +: 32];
    continuation       = '0;
    continuation[55:0] = {48'(cycle), 8'h03};
    for (int j = 0; j < 3; j++) continuation[96 + 32 * j +: 32] = ~vector[32 * (13 + j) +: 32];
    u_memory.memory[line] = delta;
    u_memory.insert_line(line + 1, continuation);
    config_word[11] += 1;

    // expected vectors
    for (int w = 13; w < 16; w++) begin
      stop = int'(config_word[5]);
      for (int i = line + 2; i < int'(config_word[11]); i++) begin
        record = u_memory.memory[i];
        if (record[7:0] == 8'h0F) break;
        if (record[7:0] == 8'h01) i++;
        if (record[7:0] == 8'h02 && record[56 + w] && int'(record[55:8]) > cycle) begin
          stop = int'(record[55:8]);
          break;
        end
      end
      for (int c = cycle; c < stop; c++) u_emulator.expected[c][32 * w +: 32] = ~u_emulator.expected[c][32 * w +: 32];
    end
    note($sformatf("DELTA of cycle %0d widened to 16 words, DELTA_CONT at line %0d", cycle, line + 1));
  endfunction

  function automatic bit requested(input logic [39:0] address);
    for (int i = 0; i < 8; i++)
      if (u_memory.request_address[i] === address) return 1'b1;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Step process
  // ===========================================================================

  // The simulator inlines a task at every call, which made the compiled bench
  // too large to build quickly. The longer steps therefore run once, in this
  // process, and the tests call them through a request.
  localparam int STEP_NONE         = 0;
  localparam int STEP_LOAD_CASE    = 1;
  localparam int STEP_PROGRAM_CASE = 2;
  localparam int STEP_WAIT_END     = 3;
  localparam int STEP_WAIT_IDLE    = 4;
  localparam int STEP_WAIT_RETURNS = 5;
  localparam int STEP_CHECK_END    = 6;

  int          step_request = STEP_NONE;
  string       step_name    = "";
  realtime     step_limit   = 0.0;
  logic [31:0] step_error   = '0;
  bit          step_prefix  = 1'b0;
  bit          step_result  = 1'b0;

  always begin
    wait (step_request != STEP_NONE);
    case (step_request)
      STEP_LOAD_CASE:    load_case_body(step_name);
      STEP_PROGRAM_CASE: program_case_body();
      STEP_WAIT_END:     wait_end_body(step_limit, step_result);
      STEP_WAIT_IDLE:    wait_idle_body(step_limit, step_result);
      STEP_WAIT_RETURNS: wait_returns_body(step_limit);
      STEP_CHECK_END:    check_end_body(step_error, step_prefix);
      default:           ;
    endcase
    step_request = STEP_NONE;
  end

  task automatic run_step(input int step);
    step_request = step;
    wait (step_request == STEP_NONE);
  endtask

  task automatic load_case(input string name);
    step_name = name;
    run_step(STEP_LOAD_CASE);
  endtask

  task automatic program_case();
    run_step(STEP_PROGRAM_CASE);
  endtask

  task automatic wait_end(input realtime limit, output bit ended);
    step_limit = limit;
    run_step(STEP_WAIT_END);
    ended = step_result;
  endtask

  task automatic wait_idle(input realtime limit, output bit idle);
    step_limit = limit;
    run_step(STEP_WAIT_IDLE);
    idle = step_result;
  endtask

  task automatic wait_returns(input realtime limit);
    step_limit = limit;
    run_step(STEP_WAIT_RETURNS);
  endtask

  task automatic check_end(input logic [31:0] want_error, input bit prefix);
    step_error  = want_error;
    step_prefix = prefix;
    run_step(STEP_CHECK_END);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_workload();
    bit      ended;
    int      first;
    int      last;
    longint  span_ps;
    real     mcps;

    start_case("workload");
    wait_end(case_limit(), ended);
    check_end(config_word[6][31:0], config_word[15][0]);

    // A steady-state window leaves out the start and the end of the release.
    first = 128;
    last  = u_emulator.received - 129;
    // Times are taken in whole picoseconds so that a gapless window gives
    // exactly 250.000.
    if (last > first) begin
      span_ps = longint'($rtoi((u_emulator.beat1_time[last] - u_emulator.beat0_time[first] + EMU_PERIOD) * 1000.0 + 0.5));
      mcps    = real'(last - first + 1) * 1.0e6 / real'(span_ps);
      $display("FIGURE replay_mcps %0.3f", mcps);
      check(mcps >= 250.0, $sformatf("replay_mcps %0.3f at least 250 over vectors %0d to %0d", mcps, first, last));
    end else begin
      check(1'b0, "enough vectors for the throughput window");
    end
  endtask

  task automatic test_idle();
    logic [31:0] value;
    int          bursts;
    int          beats;

    bursts = u_memory.bursts;
    beats  = u_emulator.total_beats;
    expect_reg(ID,         ID_VALUE, "ID");
    expect_reg(STATUS,     32'h0,    "STATUS");
    expect_reg(ERROR,      32'h0,    "ERROR");
    expect_reg(INT_STATUS, 32'h0,    "INT_STATUS");
    #2000.0;
    expect_reg(STATUS,     32'h0,    "STATUS");
    expect_reg(CYCLE_LO,   32'h0,    "CYCLE_LO");
    #2000.0;
    expect_reg(ID,         ID_VALUE, "ID");
    check(u_memory.bursts == bursts, "no read request while idle");
    check(u_emulator.total_beats == beats, "no injection beat while idle");
    check(irq === 1'b0, "irq low while idle");
  endtask

  task automatic test_seek();
    run_case("seek");
    run_case("seek_error");

    // R on an index entry, with an address carry out of bit 22
    load_case("seek");
    shift_restore(200);
    relocate(40'hA5_007F_E000);
    replay(32'h0, 1'b0);
    check(requested(config_word[1][39:0] + 40'hE600), "log read from the checkpoint of cycle 900");

    // INDEX_COUNT outside 1 to 256
    load_case("small");
    config_word[5] = 0;
    config_word[3] = 0;
    replay(ERROR_SEEK, 1'b0);
    config_word[3] = 257;
    replay(ERROR_SEEK, 1'b0);

    // full index from the middle of a 1 KB block
    load_case("small");
    build_index(1013, 256);
    shift_restore(37);
    replay(32'h0, 1'b0);
    check(requested(config_word[1][39:0]), "log read from the checkpoint of entry 0");

    // R at the last of seven entries. The earlier entries name a CHECKSUM
    // record, and the bank still holds the full index above, so an entry
    // left unloaded shows as a log error.
    load_case("seek");
    shift_restore(200);
    for (int j = 0; j < 6; j++) set_entry(3003, j, 48'(150 * j), 40'h80);
    set_entry(3003, 6, 48'd900, 40'hE600);
    config_word[2] = 64'd3003 * 64;
    config_word[3] = 7;
    replay(32'h0, 1'b0);
    check(requested(config_word[1][39:0] + 40'hE600), "log read from the checkpoint of the last entry");

    // log across a 2**27 boundary, END on the last beat of a burst
    load_case("small");
    relocate(40'h00_07FF_F340);
    replay(32'h0, 1'b0);
  endtask

  localparam int HOST_SHIFTS [4] = '{21, 36, 61, 81};

  task automatic test_host();
    run_case("host");
    run_case("host_burst");

    // line state at R built from the records before it
    foreach (HOST_SHIFTS[i]) begin
      load_case("small");
      shift_restore(HOST_SHIFTS[i]);
      replay(32'h0, 1'b0);
    end

    // The head matches C before the release starts, while the next HOST
    // records wait for the host bank.
    load_case("host_burst");
    shift_restore(101);
    replay(32'h0, 1'b0);
  endtask

  task automatic test_diverge();
    bit          ended;
    logic [31:0] value;

    reg_write(INT_ENABLE, INT_DIVERGENCE);
    start_case("diverge");
    irq_seen = 1'b0;
    wait_end(case_limit(), ended);
    check(irq_seen, "irq rises on divergence");
    check_end(config_word[6][31:0], config_word[15][0]);
    check(irq === 1'b1, "irq high until cleared");

    // W1C
    reg_write(INT_STATUS, INT_DIVERGENCE);
    reg_read(INT_STATUS, value);
    check(value[0] === 1'b0, "INT_STATUS.DIVERGENCE cleared by a write of 1");
    repeat (2) @(negedge pclk);
    check(irq === 1'b0, "irq low once cleared");
    expect_reg(DIV_WINDOW, config_word[8][31:0], "DIV_WINDOW held after the clear");
    reg_write(INT_ENABLE, 32'h0);

    // window 0 starts below R, window 1 still diverges
    load_case("diverge");
    shift_restore(1);
    replay(config_word[6][31:0], config_word[15][0]);

    // the corrupted window lies wholly below R
    load_case("diverge");
    shift_restore(2048);
    config_word[7] = 0;
    replay(config_word[6][31:0], config_word[15][0]);

    // DIV_* copied late
    // A 4 us pclk puts the copy into pclk after window 2 has closed, so DIV_*
    // must still hold the values latched at the mismatch of window 1.
    load_case("diverge");
    restart_case();
    wait_vectors(1900, 20000.0);
    pclk_half = 2000.0;
    note("pclk slowed to 4 us until the replay has ended");
    while ((u_emulator.received < int'(config_word[5]) || u_emulator.return_count > 0) &&
           $realtime - arm_time < case_limit())
      @(negedge clk_emu);
    check(u_emulator.received == int'(config_word[5]), "replay ended at the slow pclk");
    pclk_half = 5.0;
    repeat (2) @(negedge pclk);
    wait_end(case_limit(), ended);
    check_end(config_word[6][31:0], config_word[15][0]);
  endtask

  // stamp below the last, DELTA twice, PAD and stamp mismatch after a long
  // DELTA, DELTA_CONT alone, unaligned CHECKSUM, unknown type, record after
  // END, and no CHECKPOINT at the seek offset
  localparam int         FAULT_LINES  [9] = '{50, 9, 5, 5, 11, 11, 11, 131, 1};
  localparam logic [7:0] FAULT_KINDS  [9] = '{8'h02, 8'h02, 8'h00, 8'h03, 8'h03, 8'h05, 8'h07, 8'h02, 8'h02};
  localparam int         FAULT_STAMPS [9] = '{44, 7, 1, 2, 9, 9, 9, 121, 0};

  task automatic test_errors();
    bit ended;

    // log error, with its interrupt
    reg_write(INT_ENABLE, INT_ERROR);
    drain_on_irq = 1'b1;
    run_case("log_error");
    check(irq === 1'b1, "irq high on INT_STATUS.ERROR");

    // SLVERR mid-burst
    load_case("small");
    u_memory.error_beat = 96;
    restart_case();
    wait_end(case_limit(), ended);
    check(u_memory.error_responses == 1, "one SLVERR beat sent");
    check_end(ERROR_AXI, 1'b1);
    u_memory.error_beat = -1;

    // clean re-arm
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);

    // SLVERR with many bursts outstanding
    load_case("workload");
    u_memory.error_beat = 96;
    restart_case();
    wait_end(case_limit(), ended);
    check(u_memory.error_responses == 1, "one SLVERR beat sent");
    check_end(ERROR_AXI, 1'b1);
    u_memory.error_beat = -1;

    // order rules broken in a copy of case small
    foreach (FAULT_LINES[i]) begin
      load_case("small");
      u_memory.set_header(FAULT_LINES[i], FAULT_KINDS[i], FAULT_STAMPS[i]);
      note($sformatf("line %0d made type %0h, stamp %0d", FAULT_LINES[i], FAULT_KINDS[i], FAULT_STAMPS[i]));
      replay(ERROR_LOG, 1'b1);
    end

    // a DELTA with an empty mask in place of a PAD changes nothing
    load_case("small");
    u_memory.set_header(98, 8'h02, 48'd90);
    replay(32'h0, 1'b0);

    // A record after END in the same burst, where the full ring holds the
    // reader back and END waits in its input buffer.
    load_case("workload");
    u_memory.set_header(2440, 8'h02, 48'd1201);
    replay(ERROR_LOG, 1'b1);
    drain_on_irq = 1'b0;
    reg_write(INT_ENABLE, 32'h0);
  endtask

  task automatic test_disarm();
    bit          ended;
    bit          idle;
    logic [31:0] status;
    int          delivered_before;
    int          beats;
    logic [31:0] cycle_low;

    // disarm with bursts outstanding
    load_case("workload");
    u_memory.latency_ns = 2000.0;
    restart_case();
    while (u_memory.outstanding < 8 && $realtime - arm_time < 4000.0) @(negedge clk_core);
    check(u_memory.outstanding >= 8, $sformatf("%0d bursts outstanding before the disarm", u_memory.outstanding));
    reg_write(CONTROL, 32'h2);
    #100.0;
    u_memory.requests_forbidden = 1'b1;
    wait_idle(8000.0, idle);
    check(u_memory.outstanding == 0, "every burst taken to RLAST");
    check(u_memory.max_outstanding <= 16, "at most 16 bursts outstanding");
    check(u_emulator.mismatches == 0, "vectors before the disarm match");
    expect_reg(ERROR, 32'h0, "ERROR after a disarm");
    u_memory.requests_forbidden = 1'b0;
    u_memory.latency_ns         = 256.0;
    wait_returns(4000.0);

    // re-arm at R
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);

    // disarm with vectors queued behind a stalled link
    load_case("small");
    restart_case();
    wait_vectors(20, 20000.0);
    u_emulator.hold = 1'b1;
    #400.0;
    delivered_before = u_emulator.received;
    reg_read(CYCLE_LO, cycle_low);
    check(cycle_low >= delivered_before && cycle_low <= delivered_before + 9,
          $sformatf("CYCLE follows C behind the stalled link (%0d, %0d delivered)", cycle_low, delivered_before));
    reg_write(CONTROL, 32'h2);
    #400.0;
    read_status(status);
    check(status[STATUS_BUSY] === 1'b1, "busy while vectors wait in the crossing");
    check(inj_valid === 1'b1, "inj_valid held while the link stalls");
    u_emulator.hold = 1'b0;
    idle = 1'b0;
    while (!idle && $realtime - arm_time < 20000.0) begin
      read_status(status);
      idle = status[STATUS_BUSY] === 1'b0;
      if (idle) check(inj_valid === 1'b0, "inj_valid low once idle");
    end
    check(idle, "idle after the queued vectors left");
    check(u_emulator.received > delivered_before, $sformatf("queued vectors delivered after the disarm (%0d)",
                                                  u_emulator.received - delivered_before));
    check(u_emulator.received < int'(config_word[5]), "replay stopped early");
    check(u_emulator.mismatches == 0 && !u_emulator.half, "queued vectors match and end on a vector");
    beats = u_emulator.total_beats;
    #500.0;
    check(u_emulator.total_beats == beats, "no beat after idle");
    wait_returns(4000.0);

    // re-arm at R
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);

    // core reset of exactly 60 ns while a disarm drains
    u_memory.latency_ns = 2000.0;
    restart_case();
    while (u_memory.outstanding < 4 && $realtime - arm_time < 4000.0) @(negedge clk_core);
    reg_write(CONTROL, 32'h2);
    #100.0;
    read_status(status);
    check(status[STATUS_BUSY] === 1'b1 && u_memory.outstanding > 0,
          $sformatf("drain under way with %0d bursts outstanding", u_memory.outstanding));
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    u_memory.latency_ns = 256.0;
    wait_idle(4000.0, idle);
    expect_reg(ERROR, ERROR_CORE_RESET, "ERROR after a core reset in the drain");
    wait_returns(4000.0);
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);
  endtask

  task automatic test_backpressure();
    int returned;
    int taken [2];

    u_memory.rvalid_gap_percent  = 30;
    u_memory.arready_gap_percent = 30;
    u_emulator.ready_mode         = 1;
    u_emulator.return_gap_percent = 30;
    run_case("seek");

    u_emulator.ready_mode = 2;
    run_case("frontier");
    u_memory.rvalid_gap_percent  = 0;
    u_memory.arready_gap_percent = 0;
    u_emulator.ready_mode         = 0;
    u_emulator.return_gap_percent = 0;

    // stalled burst opening with a DELTA_CONT
    load_case("frontier");
    widen_frontier_delta();
    replay(32'h0, 1'b0);

    // workload twice, each return held 500 ns
    u_emulator.return_hold_ns = 500.0;
    load_case("workload");
    for (int pass = 0; pass < 2; pass++) begin
      returned = u_emulator.returned;
      replay(config_word[6][31:0], config_word[15][0]);
      taken[pass] = u_emulator.returned - returned;
    end
    check(taken[0] == 2 * int'(config_word[5]) && taken[1] == taken[0],
          $sformatf("both replays take every return (%0d and %0d)", taken[0], taken[1]));
    u_emulator.return_hold_ns = 0.0;
  endtask

  // Resets one port for the minimum length, looks at STATUS while it is held
  // and reads STATUS again in the first pclk cycle after the release.
  task automatic reset_during_traffic(input int which, input string name);
    logic [31:0] status;
    logic        error;
    pulse_core     = which == 0;
    pulse_emu      = which == 1;
    pulse_register = which == 2;
    pulse_request  = 1'b1;
    if (which != 2) begin
      repeat (3) @(negedge pclk);
      u_apb.read(STATUS, status, error);
      check(status[which == 0 ? STATUS_CORE_IN_RESET : STATUS_EMU_IN_RESET] === 1'b1,
            $sformatf("STATUS shows %s in reset (seen %h)", name, status));
    end
    wait (!pulse_request);
    u_apb.read(STATUS, status, error);
    check(error === 1'b0, $sformatf("APB access right after %s reset completes", name));
  endtask

  // After a failed part, all three resets bring the block back so that the
  // next part is judged on its own.
  task automatic recover(input int failures);
    bit idle;
    if (total_errors() == failures) return;
    note("part failed, all three resets before the next part");
    pulse_resets(1'b1, 1'b1, 1'b1, 2.0 * RESET_NS);
    wait_idle(4000.0, idle);
    #300.0;
    clear_flags();
  endtask

  // Core reset while the emulator stalls a vector on the given beat. The
  // emulator takes the vector 30 ns into the reset, or 200 ns after the
  // release when late is set.
  task automatic core_reset_stalled(input int beat, input bit late);
    bit          idle;
    logic [31:0] value;
    int          delivered;
    int          beats;
    int          owed;

    restart_case();
    wait_vectors(40, 20000.0);
    u_emulator.hold_on_beat = beat;
    wait (u_emulator.hold);
    repeat (4) @(negedge clk_emu);
    delivered = u_emulator.received;
    beats     = u_emulator.total_beats;
    owed      = 2 - beat;
    check(inj_valid === 1'b1 && u_emulator.half == (beat == 1),
          $sformatf("beat %0d of vector %0d stalled before the core reset", beat, delivered));

    // reset
    pulse_core     = 1'b1;
    pulse_emu      = 1'b0;
    pulse_register = 1'b0;
    pulse_request  = 1'b1;
    wait (rst_core_n === 1'b0);
    #10.0;
    check(beats_owed == owed, $sformatf("%0d beats owed in the core reset (seen %0d)", owed, beats_owed));
    if (!late) begin
      #20.0;
      u_emulator.hold = 1'b0;
    end
    wait (!pulse_request);
    check(u_emulator.total_beats - beats == (late ? 0 : owed),
          $sformatf("%0d beats taken in the core reset", u_emulator.total_beats - beats));
    check(inj_valid === (late ? 1'b1 : 1'b0), $sformatf("inj_valid %0d at the release", late));
    if (late) begin
      #200.0;
      check(inj_valid === 1'b1, "stalled vector still presented after the release");
      u_emulator.hold = 1'b0;
    end

    // delivery and flags
    wait_idle(4000.0, idle);
    check(u_emulator.received == delivered + 1 && u_emulator.total_beats - beats == owed && !u_emulator.half,
          $sformatf("stalled vector delivered whole and once (%0d vectors, %0d beats)",
                    u_emulator.received - delivered, u_emulator.total_beats - beats));
    check(u_emulator.mismatches == 0 && u_emulator.extra == 0, "vectors up to the stalled one match");
    reg_read(ERROR, value);
    check(value[5:0] === ERROR_CORE_RESET[5:0], $sformatf("ERROR.CORE_RESET alone set (seen %h)", value));
    reg_read(INT_STATUS, value);
    check(value[0] === 1'b0, "no divergence after the stalled core reset");
    wait_returns(4000.0);
  endtask

  task automatic test_reset_alone();
    bit          ended;
    bit          idle;
    logic [31:0] value;
    int          count;
    int          failures;

    // core reset
    failures = total_errors();
    load_case("workload");
    restart_case();
    wait_vectors(200, 40000.0);
    reset_during_traffic(0, "core");
    wait_idle(4000.0, idle);
    reg_read(ERROR, value);
    check(value[5:0] === ERROR_CORE_RESET[5:0], $sformatf("ERROR.CORE_RESET alone set (seen %h)", value));
    check(u_emulator.mismatches == 0, "vectors before the core reset match");
    wait_returns(4000.0);
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);

    // emu reset
    recover(failures);
    failures = total_errors();
    load_case("small");
    restart_case();
    wait_vectors(20, 20000.0);
    reset_during_traffic(1, "emu");
    wait_idle(4000.0, idle);
    reg_read(ERROR, value);
    check(value[5:0] === ERROR_EMU_RESET[5:0], $sformatf("ERROR.EMU_RESET alone set (seen %h)", value));
    check(u_emulator.mismatches == 0, "vectors before the emu reset match");
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);

    // pclk reset, the replay goes on
    recover(failures);
    restart_case();
    reg_write(INT_ENABLE, 32'h7);
    wait_vectors(20, 20000.0);
    reset_during_traffic(2, "pclk");
    expect_reg(INT_ENABLE, 32'h0, "INT_ENABLE after pclk reset");
    count = int'(config_word[5]);
    wait_vectors(count, 20000.0);
    wait_idle(4000.0, idle);
    check_end(32'h0, 1'b0);

    // core reset with bursts outstanding at a slow memory
    recover(failures);
    failures = total_errors();
    u_memory.latency_ns = 2000.0;
    restart_case();
    while (u_memory.outstanding < 4 && $realtime - arm_time < 4000.0) @(negedge clk_core);
    count = u_memory.dropped_bursts;
    check(u_memory.outstanding >= 4, $sformatf("%0d bursts outstanding before the core reset", u_memory.outstanding));
    reset_during_traffic(0, "core");
    check(u_memory.dropped_bursts > count, $sformatf("memory dropped %0d bursts in the core reset",
                                                     u_memory.dropped_bursts - count));
    wait_idle(4000.0, idle);
    expect_reg(ERROR, ERROR_CORE_RESET, "ERROR after a core reset with bursts outstanding");
    wait_returns(4000.0);
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);
    u_memory.latency_ns = 256.0;

    // emu reset with returns owed by a late emulator
    recover(failures);
    failures = total_errors();
    load_case("workload");
    u_emulator.return_hold_ns = 500.0;
    restart_case();
    wait_vectors(200, 40000.0);
    count = u_emulator.dropped;
    check(u_emulator.return_count > 0, $sformatf("%0d returns owed before the emu reset", u_emulator.return_count));
    reset_during_traffic(1, "emu");
    check(u_emulator.dropped > count, $sformatf("emulator dropped %0d returns in the emu reset",
                                                u_emulator.dropped - count));
    wait_idle(4000.0, idle);
    expect_reg(ERROR, ERROR_EMU_RESET, "ERROR after an emu reset with returns owed");
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);
    u_emulator.return_hold_ns = 0.0;

    // core reset with a vector stalled on each beat, taken in and after the reset
    load_case("small");
    for (int variant = 0; variant < 4; variant++) begin
      recover(failures);
      failures = total_errors();
      core_reset_stalled(variant % 2, variant / 2);
      restart_case();
      wait_end(case_limit(), ended);
      check_end(32'h0, 1'b0);
    end

    // core reset while the emulator takes beats at random (ready half the
    // cycles) and in bursts (stalls of 50 to 300 cycles), at three points of
    // the replay and a random clk_emu phase; each is followed by a full
    // replay under the same ready pattern
    for (int variant = 0; variant < 6; variant++) begin
      recover(failures);
      failures = total_errors();
      u_emulator.ready_mode = 1 + variant / 3;
      restart_case();
      wait_vectors(10 + 15 * (variant % 3), 40000.0);
      repeat ($urandom_range(7)) @(negedge clk_emu);
      reset_during_traffic(0, "core");
      note($sformatf("ready pattern %0d, core reset after %0d vectors with %0d beats owed",
                     u_emulator.ready_mode, u_emulator.received, owed_at_fall));
      wait_idle(4000.0, idle);
      reg_read(ERROR, value);
      check(value[5:0] === ERROR_CORE_RESET[5:0],
            $sformatf("ERROR.CORE_RESET alone set under ready pattern %0d (seen %h)",
                      u_emulator.ready_mode, value));
      check(u_emulator.mismatches == 0 && u_emulator.extra == 0,
            $sformatf("vectors before the core reset match under ready pattern %0d", u_emulator.ready_mode));
      wait_returns(4000.0);
      restart_case();
      wait_end(case_limit(), ended);
      check_end(32'h0, 1'b0);
    end
    u_emulator.ready_mode = 0;
  endtask

  task automatic test_reset_all();
    bit ended;
    bit idle;

    // from random port values
    scrambled = 1'b1;
    #200.0;
    set_resets(1'b0, 1'b0, 1'b0);
    scrambled = 1'b0;
    first_reset_done = 1'b1;
    #(RESET_NS);
    set_resets(1'b1, 1'b1, 1'b1);
    wait_idle(2000.0, idle);
    expect_reg(ERROR,  32'h0, "ERROR after all resets");
    load_case("small");
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);

    // all three in mid-traffic
    restart_case();
    wait_vectors(20, 20000.0);
    pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
    wait_idle(2000.0, idle);
    #300.0;
    clear_flags();
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);
  endtask

  task automatic test_reset_sweep();
    bit          ended;
    bit          idle;
    logic [31:0] value;
    int          steps;
    int          failures;
    realtime     step;

    // disarm at 0 to 20 pclk cycles from the start of an emu reset
    load_case("small");
    for (int offset = 0; offset <= 20; offset++) begin
      failures = total_errors();
      restart_case();
      wait_vectors(20, 20000.0);
      pulse_core     = 1'b0;
      pulse_emu      = 1'b1;
      pulse_register = 1'b0;
      pulse_request  = 1'b1;
      wait (rst_emu_n === 1'b0);
      repeat (offset) @(negedge pclk);
      reg_write(CONTROL, 32'h2);
      wait (!pulse_request);
      wait_idle(4000.0, idle);
      reg_read(ERROR, value);
      check(value[5:0] === ERROR_EMU_RESET[5:0],
            $sformatf("ERROR.EMU_RESET alone with the DISARM %0d pclk cycles into the reset (seen %h)", offset, value));
      wait_returns(4000.0);
      restart_case();
      wait_end(case_limit(), ended);
      check_end(32'h0, 1'b0);

      if (total_errors() != failures) begin
        note("disarm sweep stopped at the first failed offset");
        break;
      end
    end

    // Twenty offsets of 0.2 ns cover one whole vector on the link.
    steps = 20;
    step  = 0.2;
    load_case("small");
    for (int which = 0; which < 2; which++) begin
      for (int k = 0; k < steps; k++) begin
        failures = total_errors();
        restart_case();
        wait_vectors(10, 20000.0);
        @(posedge clk_emu);
        #(step * k);
        note($sformatf("%s reset at %0.1f ns after a clk_emu edge", which == 0 ? "core" : "emu", step * k));
        pulse_resets(which == 0, which == 1, 1'b0, RESET_NS);
        wait_idle(4000.0, idle);
        wait_returns(4000.0);
        restart_case();
        wait_end(case_limit(), ended);
        check_end(32'h0, 1'b0);

        // A failed step leaves the block in an unknown state, so the sweep stops there.
        if (total_errors() != failures) begin
          note("sweep stopped at the first failed offset");
          return;
        end
      end
    end
  endtask

  task automatic test_registers();
    bit          ended;
    bit          idle;
    logic [31:0] value;
    logic        first_error;
    logic        second_error;
    logic        error;

    // reset values
    expect_reg(ID,            ID_VALUE, "ID");
    expect_reg(STATUS,        32'h0,    "STATUS");
    expect_reg(ERROR,         32'h0,    "ERROR");
    expect_reg(INT_STATUS,    32'h0,    "INT_STATUS");
    expect_reg(INT_ENABLE,    32'h0,    "INT_ENABLE");
    expect_reg(RESTORE_LO,    32'h0,    "RESTORE_LO");
    expect_reg(RESTORE_HI,    32'h0,    "RESTORE_HI");
    expect_reg(LOG_BASE_LO,   32'h0,    "LOG_BASE_LO");
    expect_reg(LOG_BASE_HI,   32'h0,    "LOG_BASE_HI");
    expect_reg(INDEX_BASE_LO, 32'h0,    "INDEX_BASE_LO");
    expect_reg(INDEX_BASE_HI, 32'h0,    "INDEX_BASE_HI");
    expect_reg(INDEX_COUNT,   32'h0,    "INDEX_COUNT");
    expect_reg(IRQ_MODE,      32'h0,    "IRQ_MODE");
    expect_reg(DIV_WINDOW,    32'h0,    "DIV_WINDOW");
    expect_reg(DIV_EXPECTED,  32'h0,    "DIV_EXPECTED");
    expect_reg(DIV_ACTUAL,    32'h0,    "DIV_ACTUAL");
    expect_reg(CYCLE_LO,      32'h0,    "CYCLE_LO");
    expect_reg(CYCLE_HI,      32'h0,    "CYCLE_HI");

    // writable bits
    reg_write(INT_ENABLE,    32'hFFFFFFFF);
    reg_write(RESTORE_LO,    32'hFFFFFFFF);
    reg_write(RESTORE_HI,    32'hFFFFFFFF);
    reg_write(LOG_BASE_LO,   32'hFFFFFFFF);
    reg_write(LOG_BASE_HI,   32'hFFFFFFFF);
    reg_write(INDEX_BASE_LO, 32'hFFFFFFFF);
    reg_write(INDEX_BASE_HI, 32'hFFFFFFFF);
    reg_write(INDEX_COUNT,   32'hFFFFFFFF);
    reg_write(IRQ_MODE,      32'hFFFFFFFF);
    expect_reg(INT_ENABLE,    32'h00000007, "INT_ENABLE mask");
    expect_reg(RESTORE_LO,    32'hFFFFFFFF, "RESTORE_LO mask");
    expect_reg(RESTORE_HI,    32'h0000FFFF, "RESTORE_HI mask");
    expect_reg(LOG_BASE_LO,   32'hFFFFFFC0, "LOG_BASE_LO mask");
    expect_reg(LOG_BASE_HI,   32'h000000FF, "LOG_BASE_HI mask");
    expect_reg(INDEX_BASE_LO, 32'hFFFFFFC0, "INDEX_BASE_LO mask");
    expect_reg(INDEX_BASE_HI, 32'h000000FF, "INDEX_BASE_HI mask");
    expect_reg(INDEX_COUNT,   32'h000001FF, "INDEX_COUNT mask");
    expect_reg(IRQ_MODE,      32'h000000FF, "IRQ_MODE mask");
    check(irq === 1'b0, "irq low with every interrupt enabled and none pending");
    reg_write(RESTORE_LO,    32'h5A5A_A5A5);
    expect_reg(RESTORE_LO,    32'h5A5A_A5A5, "RESTORE_LO pattern");
    reg_write(INT_ENABLE, 32'h0);

    // read-only registers
    u_apb.write(ID, 32'h0, error);
    expect_reg(ID, ID_VALUE, "ID after a write");
    u_apb.write(STATUS, 32'hF, error);
    expect_reg(STATUS, 32'h0, "STATUS after a write");
    u_apb.write(CYCLE_LO, 32'hFFFF, error);
    expect_reg(CYCLE_LO, 32'h0, "CYCLE_LO after a write");

    // unmapped offsets
    check_unmapped(12'h018);
    check_unmapped(12'h01C);
    check_unmapped(12'h04C);
    check_unmapped(12'h058);
    check_unmapped(12'h100);
    check_unmapped(12'hFFC);

    // configuration write while the arm is copied
    load_case("small");
    program_case();
    u_apb.write_pair(CONTROL, 32'h1, RESTORE_LO, 32'h0000_0055, first_error, second_error);
    arm_time = $realtime;
    check(first_error === 1'b0, "ARM write accepted");
    reg_read(RESTORE_LO, value);
    if (second_error === 1'b1)
      check(value === config_word[0][31:0], "refused configuration write has no effect");
    else
      check(value === 32'h55, "configuration write after the copy takes effect");
    note($sformatf("configuration write right after ARM: pslverr %0d", second_error));

    // arm while busy
    reg_write(CONTROL, 32'h1);
    reg_read(ERROR, value);
    check(value[5:0] === ERROR_ARM_REFUSED[5:0], $sformatf("ERROR.ARM_REFUSED set (seen %h)", value));
    reg_read(INT_STATUS, value);
    check(value[1] === 1'b1, "INT_STATUS.ERROR set");
    reg_write(ERROR, ERROR_ARM_REFUSED);
    expect_reg(ERROR, 32'h0, "ERROR cleared by a write of 1");
    reg_write(INT_STATUS, INT_ERROR);
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);

    // irq from DONE
    reg_write(INT_ENABLE, INT_DONE);
    repeat (2) @(negedge pclk);
    check(irq === 1'b1, "irq follows INT_STATUS.DONE when enabled");
    reg_write(INT_ENABLE, 32'h0);
    repeat (2) @(negedge pclk);
    check(irq === 1'b0, "irq low when disabled");
    reg_write(INT_STATUS, INT_DONE);
    expect_reg(INT_STATUS, 32'h0, "INT_STATUS cleared by a write of 1");

    // DISARM while idle
    reg_write(CONTROL, 32'h2);
    repeat (20) @(negedge pclk);
    expect_reg(STATUS, 32'h2, "STATUS after a DISARM while idle");
    expect_reg(ERROR,  32'h0, "ERROR after a DISARM while idle");

    // ARM and DISARM together
    reg_write(RESTORE_LO, config_word[0][31:0]);
    restart_case();
    read_status(value);
    check(value[1:0] === 2'b01, $sformatf("STATUS reads BUSY without DONE right after the arm (seen %h)", value));
    wait_vectors(10, 20000.0);
    reg_write(CONTROL, 32'h3);
    wait_idle(4000.0, idle);
    expect_reg(ERROR, 32'h0, "DISARM wins over ARM without ARM_REFUSED");
    check(u_emulator.received < int'(config_word[5]), "replay stopped by DISARM");
    wait_returns(4000.0);

    // core reset while idle
    set_resets(1'b0, 1'b1, 1'b1);
    #100.0;
    read_status(value);
    check(value[STATUS_CORE_IN_RESET] === 1'b1, "STATUS.CORE_IN_RESET");
    u_apb.write(CONTROL, 32'h1, error);
    check(error === 1'b1, "CONTROL refused in core reset");
    u_apb.read(CYCLE_LO, value, error);
    check(error === 1'b1, "CYCLE_LO refused in core reset");
    u_apb.read(CYCLE_HI, value, error);
    check(error === 1'b1, "CYCLE_HI refused in core reset");
    set_resets(1'b1, 1'b1, 1'b1);
    wait_idle(2000.0, idle);
    expect_reg(ERROR, 32'h0, "no CORE_RESET error while idle");

    // emu reset while idle
    set_resets(1'b1, 1'b0, 1'b1);
    #100.0;
    read_status(value);
    check(value[STATUS_EMU_IN_RESET] === 1'b1, "STATUS.EMU_IN_RESET");
    set_resets(1'b1, 1'b1, 1'b1);
    wait_idle(2000.0, idle);
    expect_reg(ERROR, 32'h0, "no EMU_RESET error while idle");

    // clean replay afterwards
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);

    // configuration written during a replay waits for the next arm
    restart_case();
    wait_vectors(10, 20000.0);
    reg_write(RESTORE_LO,    32'h0000_0013);
    reg_write(RESTORE_HI,    32'h0000_0001);
    reg_write(LOG_BASE_LO,   32'h0000_4000);
    reg_write(INDEX_BASE_LO, 32'h0000_1000);
    reg_write(INDEX_COUNT,   32'h0000_0007);
    reg_write(IRQ_MODE,      32'h0000_00A5);
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);

    // Shift mode holds every synchronized reset inactive. scan_clk runs in
    // phase with pclk, so APB accesses still work.
    reg_write(IRQ_MODE, 32'h0000_003C);
    @(negedge pclk);
    test_mode = 1'b1;
    set_resets(1'b0, 1'b0, 1'b0);
    #100.0;
    read_status(value);
    check(value[3:2] === 2'b00, $sformatf("no domain in reset in shift mode (STATUS %h)", value));
    expect_reg(IRQ_MODE, 32'h0000_003C, "IRQ_MODE kept through a reset in shift mode");
    set_resets(1'b1, 1'b1, 1'b1);
    #20.0;
    test_mode = 1'b0;
    pulse_resets(1'b1, 1'b1, 1'b1, 2.0 * RESET_NS);
    wait_idle(2000.0, idle);
    expect_reg(IRQ_MODE, 32'h0, "IRQ_MODE cleared by the reset in function mode");
    restart_case();
    wait_end(case_limit(), ended);
    check_end(32'h0, 1'b0);
  endtask

  task automatic check_unmapped(input logic [11:0] address);
    logic [31:0] value;
    logic        error;
    u_apb.read(address, value, error);
    check(error === 1'b1 && value === 32'h0, $sformatf("read of unmapped 0x%03h refused and 0", address));
    u_apb.write(address, 32'hFFFFFFFF, error);
    check(error === 1'b1, $sformatf("write to unmapped 0x%03h refused", address));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  function automatic int total_errors();
    return errors + rule_errors + u_apb.errors + u_memory.errors + u_emulator.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("%t %s: %0d checks, %0d failed, %0d port rule, %0d APB, %0d AXI, %0d emulator errors",
             $realtime, test, checks, errors, rule_errors, u_apb.errors, u_memory.errors, u_emulator.errors);
    $display("%t rready judged high on %0d drain cycles", $realtime, u_memory.drain_cycles);
    if (total == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("%t watchdog: %s did not finish", $realtime, test);
    errors++;
    finish_run();
  end

  // Each test runs in a process of its own, which keeps every compiled
  // process small.
  localparam int TEST_COUNT = 12;
  localparam string TEST_NAMES [TEST_COUNT] = '{"workload", "idle", "seek", "host", "diverge", "errors",
                                                "disarm", "backpressure", "reset_alone", "reset_all",
                                                "reset_sweep", "registers"};

  int selected = -1;
  bit finished = 1'b0;

  initial begin wait (selected == 0);  test_workload();     finished = 1'b1; end
  initial begin wait (selected == 1);  test_idle();         finished = 1'b1; end
  initial begin wait (selected == 2);  test_seek();         finished = 1'b1; end
  initial begin wait (selected == 3);  test_host();         finished = 1'b1; end
  initial begin wait (selected == 4);  test_diverge();      finished = 1'b1; end
  initial begin wait (selected == 5);  test_errors();       finished = 1'b1; end
  initial begin wait (selected == 6);  test_disarm();       finished = 1'b1; end
  initial begin wait (selected == 7);  test_backpressure(); finished = 1'b1; end
  initial begin wait (selected == 8);  test_reset_alone();  finished = 1'b1; end
  initial begin wait (selected == 9);  test_reset_all();    finished = 1'b1; end
  initial begin wait (selected == 10); test_reset_sweep();  finished = 1'b1; end
  initial begin wait (selected == 11); test_registers();    finished = 1'b1; end

  initial begin
    $timeformat(-9, 3, " ns", 14);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test)) test = "workload";
    note($sformatf("test %s", test));
    for (int i = 0; i < TEST_COUNT; i++) if (TEST_NAMES[i] == test) selected = -2 - i;
    if (selected == -1) begin
      $display("unknown test %s", test);
      errors++;
      finish_run();
    end

    // first reset
    if (test != "reset_all") begin
      set_resets(1'b0, 1'b0, 1'b0);
      first_reset_done = 1'b1;
      #100.0;
      set_resets(1'b1, 1'b1, 1'b1);
      #200.0;
    end else begin
      set_resets(1'b1, 1'b1, 1'b1);
    end

    selected = -2 - selected;
    wait (finished);
    if (test == "workload") $display("FIGURE cycles %0d", core_cycles);
    finish_run();
  end

endmodule
