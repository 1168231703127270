// =============================================================================
// kept_slots_tb.sv : bench of core_control's kept events at the pclk reset
// =============================================================================

`timescale 1ns/1ps

// Specification, section 16, core_control: the pclk reset clears the event
// request and the event in flight but keeps the pending events; the event in
// flight and each event acknowledged in the 40 clk_core cycles before go back
// to pending. The window is counted from each event's own acknowledge.
//
// The bench drives core_control alone, with the pclk side as a model that
// acknowledges each request D cycles after it sees it. Each trial raises
// three events one after the other, an AXI error (A), a seek error (B) and a
// log error (C), each sent alone while the one before is in flight, so that
// their acknowledges come D + 4 cycles apart. The pclk reset then reaches
// clk_core k = 1 to 50 cycles after C's acknowledge. The first request
// after the reset must carry each event whose acknowledge lies within the
// window, by its age in rising edges:
//
//   age = edge that samples the pclk reset - edge that samples the ack toggle
//
// The acknowledge reaches the kept slots through a two-flop synchronizer,
// two edges in this zero-delay bench, so an age of up to 42 edges lies within
// the 40 cycles and must be restored, and one of 43 or more must not. No bit
// beyond A, B and C may appear. A is always older than one window when the
// reset comes, so it tells a slot that keeps bits beyond their own window.
// The bench does not model a synchronizer that resolves a cycle late.

module kept_slots_tb;

  localparam int ACK_SURE = 42;
  localparam int ACK_GONE = 43;
  localparam int EVENT_AXI  = 1;
  localparam int EVENT_SEEK = 2;
  localparam int EVENT_LOG  = 0;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        reset = 1'b1;
  logic        pclk_reset_core = 1'b0;
  logic        event_ack = 1'b0;
  logic        log_error = 1'b0;
  logic        axi_error = 1'b0;
  logic        seek_error = 1'b0;
  logic        event_request;
  logic [6:0]  event_bits;

  core_control dut (
    .clk                  (clk),
    .config_clk           (clk),
    .reset                (reset),
    .pclk_reset_core      (pclk_reset_core),
    .emu_reset_core       (1'b0),
    .arm_toggle           (1'b0),
    .disarm_toggle        (1'b0),
    .cycle_request        (1'b0),
    .event_ack            (event_ack),
    .restore_register     ('0),
    .log_base_register    ('0),
    .index_base_register  ('0),
    .index_count_register ('0),
    .irq_mode_register    ('0),
    .arm_ack              (),
    .busy                 (),
    .done                 (),
    .cycle_ack            (),
    .cycle_snapshot       (),
    .count_snapshot       (),
    .event_request        (event_request),
    .event_bits           (event_bits),
    .arm                  (),
    .stop                 (),
    .restore_cycle        (),
    .log_base             (),
    .index_base           (),
    .index_count          (),
    .irq_mode             (),
    .replay_busy          (1'b0),
    .end_reached          (1'b0),
    .log_error            (log_error),
    .axi_error            (axi_error),
    .seek_error           (seek_error),
    .release_cycle        ('0),
    .injection_empty      (1'b1),
    .returns_settled      (1'b1),
    .return_readable      (1'b0),
    .check_idle           (1'b1),
    .diverged             (1'b0),
    .check_count          ('0),
    .aborted              (),
    .abort_toggle         (),
    .replay_clock_enable  (),
    .check_clock_enable   ()
  );

  // ---------------------------------------------------------------------------
  // The pclk side
  // ---------------------------------------------------------------------------

  // The bench drives on the falling edge, away from the DUT's. The pclk side
  // sees a request on a falling edge and toggles the acknowledge D falling
  // edges later. It clears with the pclk reset, as apb_registers does.
  int          ack_delay = 30;
  logic        seen_request = 1'b0;
  int          requests = 0;
  logic [6:0]  request_bits [0:15];
  int          ack_wait = -1;

  always @(negedge clk) begin
    if (reset || pclk_reset_core) begin
      seen_request <= 1'b0;
      event_ack    <= 1'b0;
      ack_wait     <= -1;
    end else begin
      if (event_request !== seen_request) begin
        seen_request <= event_request;
        if (requests < 16) request_bits[requests] = event_bits;
        requests++;
        ack_wait <= ack_delay - 1;
      end else if (ack_wait == 0) begin
        event_ack <= ~event_ack;
        ack_wait  <= -1;
      end else if (ack_wait > 0) begin
        ack_wait <= ack_wait - 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Edges as the DUT samples them
  // ---------------------------------------------------------------------------

  // Ages are counted in rising edges, from the first that samples an
  // acknowledge's toggle to the first that samples the pclk reset.
  int   edge_count = 0;
  logic ack_sampled = 1'b0;
  logic reset_sampled = 1'b0;
  int   acks = 0;
  int   ack_edge [0:15];
  int   reset_edge = -1;

  always @(posedge clk) begin
    edge_count++;
    if (!reset && !pclk_reset_core && event_ack !== ack_sampled) begin
      if (acks < 16) ack_edge[acks] = edge_count;
      acks++;
    end
    if (pclk_reset_core && !reset_sampled) reset_edge = edge_count;
    ack_sampled   = event_ack;
    reset_sampled = pclk_reset_core;
  end

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------

  int trials = 0;
  int checks = 0;
  int failed = 0;
  int delays [4] = '{29, 31, 33, 35};

  task automatic wait_for(input int count, input bit on_acks, input string what);
    int limit;
    limit = edge_count + 200;
    while ((on_acks ? acks : requests) < count && edge_count < limit) @(negedge clk);
    if ((on_acks ? acks : requests) < count) begin
      $display("D=%0d: no %s for %s: FAILED", ack_delay, on_acks ? "acknowledge" : "request", what);
      failed++;
    end
  endtask

  task automatic judge(input int d, input int k, input string name, input int bit_index,
                       input int age, input logic [6:0] restored);
    checks++;
    if (age <= ACK_SURE && !restored[bit_index]) begin
      $display("D=%0d k=%0d: %s acknowledged %0d edges before the reset is lost: FAILED", d, k, name, age);
      failed++;
    end else if (age >= ACK_GONE && restored[bit_index]) begin
      $display("D=%0d k=%0d: %s acknowledged %0d edges before the reset is set again: FAILED",
               d, k, name, age);
      failed++;
    end
  endtask

  task automatic trial(input int d, input int k);
    int first;
    int limit;
    logic [6:0] restored;

    ack_delay = d;
    @(negedge clk) reset = 1'b1;
    repeat (4) @(negedge clk);
    requests   = 0;
    acks       = 0;
    reset_edge = -1;
    request_bits[0] = '0;
    request_bits[1] = '0;
    request_bits[2] = '0;
    @(negedge clk) reset = 1'b0;
    repeat (4) @(negedge clk);

    // A, then B while A is in flight, then C while B is in flight
    axi_error = 1'b1;
    @(negedge clk) axi_error = 1'b0;
    wait_for(1, 1'b0, "A");
    seek_error = 1'b1;
    @(negedge clk) seek_error = 1'b0;
    wait_for(2, 1'b0, "B");
    log_error = 1'b1;
    @(negedge clk) log_error = 1'b0;
    wait_for(3, 1'b1, "C");

    // The pclk reset sampled k edges after C's acknowledge
    while (edge_count < ack_edge[2] + k - 1) @(negedge clk);
    pclk_reset_core = 1'b1;
    repeat (3) @(negedge clk);
    pclk_reset_core = 1'b0;

    // The first request after the reset
    first = requests;
    limit = edge_count + 20;
    while (requests == first && edge_count < limit) @(negedge clk);
    restored = (requests > first) ? request_bits[first] : 7'd0;

    trials++;
    checks++;
    if (request_bits[0] != 7'd1 << EVENT_AXI || request_bits[1] != 7'd1 << EVENT_SEEK
        || request_bits[2] != 7'd1 << EVENT_LOG || acks < 3) begin
      $display("D=%0d k=%0d: %0d acknowledges of requests %b, %b, %b, not one event each: FAILED",
               d, k, acks, request_bits[0], request_bits[1], request_bits[2]);
      failed++;
    end
    checks++;
    if (reset_edge - ack_edge[2] != k) begin
      $display("D=%0d k=%0d: the reset was sampled %0d edges after C's acknowledge: FAILED",
               d, k, reset_edge - ack_edge[2]);
      failed++;
    end
    judge(d, k, "A", EVENT_AXI,  reset_edge - ack_edge[0], restored);
    judge(d, k, "B", EVENT_SEEK, reset_edge - ack_edge[1], restored);
    judge(d, k, "C", EVENT_LOG,  reset_edge - ack_edge[2], restored);
    checks++;
    if ((restored & ~((7'd1 << EVENT_AXI) | (7'd1 << EVENT_SEEK) | (7'd1 << EVENT_LOG))) != 7'd0) begin
      $display("D=%0d k=%0d: the restore carries bits %b beyond the three events: FAILED", d, k, restored);
      failed++;
    end
    if ($test$plusargs("trace"))
      $display("D=%0d k=%0d: acknowledges sampled at %0d %0d %0d, reset at %0d, restored %b", d, k,
               ack_edge[0], ack_edge[1], ack_edge[2], reset_edge, restored);
  endtask

  // Acknowledges come at least three pclk periods apart, 32 cycles at
  // 1,066.7 MHz and 36 at 1,200 MHz, fewer than the window, so both slots
  // are full when the reset follows C closely.
  initial begin
    repeat (4) @(negedge clk);
    foreach (delays[i])
      for (int k = 1; k <= 50; k++)
        trial(delays[i], k);
    $display("kept slots: %0d trials, %0d checks, %0d failed", trials, checks, failed);
    if (trials > 0 && failed == 0) $display("KEPT SLOTS PASS");
    else                           $display("KEPT SLOTS FAIL");
    $finish;
  end

endmodule
