// =============================================================================
// reset_xcheck_tb.sv : four-state check of the outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime RESET_NS  = 60.0;
  localparam realtime SETTLE_NS = 200.0;

  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] ERROR       = 12'h00C;
  localparam logic [11:0] INT_STATUS  = 12'h010;
  localparam logic [11:0] CHECK_COUNT = 12'h04C;
  localparam logic [11:0] CYCLE_LO    = 12'h050;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_emu  = 1'b0;
  logic pclk     = 1'b0;

  // Half periods alternate 469/469/469/468 ps to give exactly 0.9375 ns.
  initial forever begin
    #0.469 clk_core = 1'b1;
    #0.469 clk_core = 1'b0;
    #0.469 clk_core = 1'b1;
    #0.468 clk_core = 1'b0;
  end

  initial forever #1.0 clk_emu = ~clk_emu;
  initial forever #5.0 pclk    = ~pclk;

  // ---------------------------------------------------------------------------
  // Design in function mode
  // ---------------------------------------------------------------------------

  logic        rst_core_n  = 1'b1;
  logic        rst_emu_n   = 1'b1;
  logic        rst_pclk_n  = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr   = '0;

  logic        axi_arvalid;
  logic        axi_rready;
  logic        inj_valid;
  logic        inj_last;
  logic        inj_sb_valid;
  logic        ret_ready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  // Ready inputs stay low, so that a valid left X by reset cannot be cleared
  // by a transfer.
  pandanus_rpi dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_emu     (clk_emu),
    .rst_emu_n   (rst_emu_n),
    .pclk        (pclk),
    .rst_pclk_n  (rst_pclk_n),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (),
    .axi_arid    (),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arlock  (),
    .axi_arcache (),
    .axi_arprot  (),
    .axi_arqos   (),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_rid     (4'd0),
    .axi_rdata   (512'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .inj_valid   (inj_valid),
    .inj_ready   (1'b0),
    .inj_data    (),
    .inj_last    (inj_last),
    .inj_sb_valid(inj_sb_valid),
    .inj_sb_data (),
    .inj_irq_n   (),
    .ret_valid   (1'b0),
    .ret_ready   (ret_ready),
    .ret_data    (256'd0),
    .ret_last    (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // ---------------------------------------------------------------------------
  // Output monitors
  // ---------------------------------------------------------------------------

  string phase    = "start";
  bit    judging  = 1'b0;
  int    findings = 0;
  int    samples  = 0;
  bit    reported [string];

  function automatic void expect_known(string name, logic [31:0] value);
    samples++;
    if (!$isunknown(value))
      return;
    findings++;
    if (!reported.exists({name, phase})) begin
      reported[{name, phase}] = 1'b1;
      $display("reset x: %s is %h at %0.3f ns, after %s", name, value, $realtime, phase);
    end
  endfunction

  // Outputs are sampled on the falling edge of their own clock.
  always @(negedge clk_core)
    if (judging) begin
      expect_known("axi_arvalid", axi_arvalid);
      expect_known("axi_rready", axi_rready);
    end

  always @(negedge clk_emu)
    if (judging) begin
      expect_known("inj_valid", inj_valid);
      expect_known("inj_last", inj_last);
      expect_known("inj_sb_valid", inj_sb_valid);
      expect_known("ret_ready", ret_ready);
    end

  always @(negedge pclk)
    if (judging) begin
      expect_known("apb_pready", apb_pready);
      expect_known("irq", irq);
      if (apb_pready === 1'b1)
        expect_known("apb_pslverr", apb_pslverr);
    end

  // ---------------------------------------------------------------------------
  // Resets and register reads
  // ---------------------------------------------------------------------------

  task automatic pulse(input bit core, input bit emu, input bit register, input string name);
    phase = {name, " (held)"};
    if (core)     rst_core_n = 1'b0;
    if (emu)      rst_emu_n  = 1'b0;
    if (register) rst_pclk_n = 1'b0;
    #RESET_NS;

    // From here on every control output must be known, even while held.
    judging = 1'b1;
    phase = name;
    rst_core_n = 1'b1;
    rst_emu_n  = 1'b1;
    rst_pclk_n = 1'b1;
    #SETTLE_NS;
  endtask

  task automatic read_register(input logic [11:0] address, input string name);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1.0;
    expect_known({name, " pready"}, apb_pready);
    expect_known({name, " read data"}, apb_prdata);
    expect_known({name, " pslverr"}, apb_pslverr);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_status();
    read_register(STATUS, "STATUS");
    read_register(ERROR, "ERROR");
    read_register(INT_STATUS, "INT_STATUS");
    read_register(CHECK_COUNT, "CHECK_COUNT");
    read_register(CYCLE_LO, "CYCLE_LO");
    #SETTLE_NS;
  endtask

  // The design first runs from X with the resets high. Every reset is then
  // applied together, so that the later single resets start from known state.
  initial begin
    #50.0;

    pulse(1'b1, 1'b1, 1'b1, "all resets");
    read_status();
    pulse(1'b1, 1'b0, 1'b0, "rst_core_n alone");
    read_status();
    pulse(1'b0, 1'b1, 1'b0, "rst_emu_n alone");
    read_status();
    pulse(1'b0, 1'b0, 1'b1, "rst_pclk_n alone");
    read_status();
    pulse(1'b1, 1'b1, 1'b1, "all resets again");
    read_status();

    if (findings) begin
      $display("FAIL reset x: %0d of %0d samples X or Z", findings, samples);
      $fatal(1);
    end
    $display("PASS reset x: %0d samples known after 5 resets of %0.0f ns", samples, RESET_NS);
    $finish;
  end

endmodule
