// =============================================================================
// emulator_model.sv : emulator link, vector checker and return source
// =============================================================================

`timescale 1ns/1ps

module emulator_model #(
  parameter int DEPTH        = 4096,
  parameter int RETURN_DEPTH = 8192
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_check_off,
  input  logic         inj_valid,
  output logic         inj_ready,
  input  logic [255:0] inj_data,
  input  logic         inj_last,
  input  logic         inj_sb_valid,
  input  logic [127:0] inj_sb_data,
  input  logic [7:0]   inj_irq_n,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [255:0] ret_data,
  output logic         ret_last
);

  localparam logic [255:0] PATTERN = {8{32'h9E3779B9}};

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // ---------------------------------------------------------------------------
  // Settings, changed by the test
  // ---------------------------------------------------------------------------

  int          ready_mode         = READY_ALWAYS;
  bit          hold               = 1'b0;
  int          hold_on_beat       = -1;
  int          return_gap_percent = 0;
  realtime     return_hold_ns     = 0.0;
  bit          trace              = 1'b0;

  // ---------------------------------------------------------------------------
  // Expected stream of the current replay
  // ---------------------------------------------------------------------------

  logic [655:0] expected [0:DEPTH-1];
  int           expected_count = 0;
  logic [47:0]  restore_cycle  = '0;
  logic [63:0]  corrupt_cycle  = '1;
  int           first_expected = 0;

  // ---------------------------------------------------------------------------
  // Received stream
  // ---------------------------------------------------------------------------

  int           received       = 0;
  int           mismatches     = 0;
  int           extra          = 0;
  int           total_beats    = 0;
  int           errors         = 0;
  realtime      beat0_time [DEPTH];
  realtime      beat1_time [DEPTH];
  realtime      last_beat_at   = 0.0;

  bit           half           = 1'b0;
  logic [255:0] low_beat       = '0;
  logic         low_sb_valid   = 1'b0;
  logic [127:0] low_sb_data    = '0;
  logic [7:0]   low_irq_n      = '0;

  bit           stalled        = 1'b0;
  logic [393:0] stalled_beat   = '0;

  int           stall_left     = 0;
  int           run_left       = 0;
  int           high_cycles    = 0;
  bit           reset_done     = 1'b0;

  // ---------------------------------------------------------------------------
  // Return queue
  // ---------------------------------------------------------------------------

  logic [256:0] returns [RETURN_DEPTH];
  realtime      return_due [RETURN_DEPTH];
  int           return_head    = 0;
  int           return_tail    = 0;
  int           return_count   = 0;
  int           returned       = 0;
  int           dropped        = 0;
  bit           presenting     = 1'b0;

  initial begin
    trace     = $test$plusargs("trace");
    inj_ready = 1'b0;
    ret_valid = 1'b0;
    ret_data  = '0;
    ret_last  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      expected[i]   = '0;
      beat0_time[i] = 0.0;
      beat1_time[i] = 0.0;
    end
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      returns[i]    = '0;
      return_due[i] = 0.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Tasks for the test
  // ---------------------------------------------------------------------------

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++) expected[i] = '0;
    $readmemh(path, expected);
    first_expected = 0;
  endtask

  // A vector must never be cut in two, a core reset included. The half is
  // reported and dropped so that the next replay is still judged.
  task automatic start(input logic [47:0] restore, input int count, input logic [63:0] corrupt);
    if (count > DEPTH) fail($sformatf("%0d expected vectors, room for %0d", count, DEPTH));
    if (half) fail($sformatf("vector %0d of the last replay ended after beat 0", received));
    half           = 1'b0;
    restore_cycle  = restore;
    expected_count = count;
    corrupt_cycle  = corrupt;
    received       = 0;
    mismatches     = 0;
    extra          = 0;
  endtask

  function automatic void fail(input string message);
    $display("%t emulator: check failed: %s", $realtime, message);
    errors++;
  endfunction

  function automatic void push_return(input logic [255:0] data, input logic last);
    if (return_count == RETURN_DEPTH) begin
      fail("return queue overflow");
      return;
    end
    returns[return_tail]    = {last, data};
    return_due[return_tail] = $realtime + return_hold_ns;
    return_tail = (return_tail + 1) % RETURN_DEPTH;
    return_count++;
  endfunction

  // ---------------------------------------------------------------------------
  // Vector check
  // ---------------------------------------------------------------------------

  function automatic void take_vector(input logic [255:0] high_beat);
    logic [655:0] seen;
    logic [655:0] want;
    logic [47:0]  cycle;
    logic [255:0] first;

    seen  = {7'd0, low_sb_valid, low_irq_n, low_sb_data, high_beat, low_beat};
    cycle = restore_cycle + 48'(received);
    if (received < expected_count) begin
      want = expected[received + first_expected];
      if (seen !== want) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("vector %0d (cycle %0d) differs", received, cycle));
          if (seen[648] !== want[648] || seen[639:512] !== want[639:512])
            $display("    sideband  seen %b %h", seen[648], seen[639:512]);
          if (seen[648] !== want[648] || seen[639:512] !== want[639:512])
            $display("              want %b %h", want[648], want[639:512]);
          if (seen[647:640] !== want[647:640])
            $display("    irq_n     seen %b want %b", seen[647:640], want[647:640]);
          for (int w = 0; w < 16; w++)
            if (seen[32*w +: 32] !== want[32*w +: 32])
              $display("    word %2d   seen %h want %h", w, seen[32*w +: 32], want[32*w +: 32]);
        end else begin
          errors++;
        end
      end
    end else begin
      extra++;
      if (extra <= 3) fail($sformatf("vector %0d (cycle %0d) beyond the %0d expected", received, cycle,
                                     expected_count));
      else errors++;
    end

    // returns
    first = low_beat ^ PATTERN;
    if ({16'd0, cycle} == corrupt_cycle) first[0] = ~first[0];
    push_return(first, 1'b0);
    push_return(high_beat ^ PATTERN, 1'b1);
    if (trace && received % 16 == 0) $display("%t emulator: vector %0d (cycle %0d)", $realtime, received, cycle);
    received++;
  endfunction

  // ---------------------------------------------------------------------------
  // Injection side
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      high_cycles  = 0;
      reset_done   = 1'b1;
      half         = 1'b0;
      stalled      = 1'b0;
      dropped     += return_count;
      return_head  = 0;
      return_tail  = 0;
      return_count = 0;
      presenting   = 1'b0;
      ret_valid    = 1'b0;
      ret_last     = 1'b0;
      inj_ready    = 1'b0;
    end else if (reset_done) begin
      if (high_cycles < 1000) high_cycles++;

      // ready pattern
      case (ready_mode)
        READY_RANDOM: inj_ready = $urandom_range(99) >= 50;
        READY_STALLS: begin
          if (stall_left > 0) begin
            stall_left--;
            inj_ready = 1'b0;
          end else if (run_left > 0) begin
            run_left--;
            inj_ready = 1'b1;
          end else begin
            stall_left = $urandom_range(300, 50);
            run_left   = $urandom_range(200, 20);
            inj_ready  = 1'b0;
          end
        end
        default: inj_ready = 1'b1;
      endcase

      // stall from a chosen beat
      if (hold_on_beat >= 0 && inj_valid === 1'b1 && half == (hold_on_beat == 1)) begin
        hold         = 1'b1;
        hold_on_beat = -1;
      end
      if (hold) inj_ready = 1'b0;

      // return beat
      if (!presenting && return_count > 0 && return_due[return_head] <= $realtime &&
          (return_gap_percent == 0 || $urandom_range(99) >= return_gap_percent)) begin
        presenting = 1'b1;
        {ret_last, ret_data} = returns[return_head];
      end
      ret_valid = presenting;
      if (!presenting) begin
        ret_data = '0;
        ret_last = 1'b0;
      end

      #0.02;

      // hold rule
      if (high_cycles > 2 && hold_check_off !== 1'b1) begin
        if (inj_valid !== 1'b0 && inj_valid !== 1'b1) fail("inj_valid unknown");
        if (stalled && (inj_valid !== 1'b1 ||
                        {inj_last, inj_sb_valid, inj_irq_n, inj_sb_data, inj_data} !== stalled_beat))
          fail("injection beat changed while stalled");
      end
      stalled      = inj_valid === 1'b1 && !inj_ready;
      stalled_beat = {inj_last, inj_sb_valid, inj_irq_n, inj_sb_data, inj_data};

      // injection beat
      if (inj_valid === 1'b1 && inj_ready) begin
        total_beats++;
        last_beat_at = $realtime;
        if (!half) begin
          if (inj_last !== 1'b0) fail($sformatf("inj_last on beat 0 of vector %0d", received));
          half         = 1'b1;
          low_beat     = inj_data;
          low_sb_valid = inj_sb_valid;
          low_sb_data  = inj_sb_data;
          low_irq_n    = inj_irq_n;
          if (received < DEPTH) beat0_time[received] = $realtime;
        end else begin
          if (inj_last !== 1'b1) fail($sformatf("inj_last missing on beat 1 of vector %0d", received));
          if (inj_sb_valid !== 1'b0) fail($sformatf("inj_sb_valid on beat 1 of vector %0d", received));
          if (inj_sb_data !== '0) fail($sformatf("inj_sb_data not 0 on beat 1 of vector %0d", received));
          if (inj_irq_n !== low_irq_n) fail($sformatf("inj_irq_n changed within vector %0d", received));
          if (received < DEPTH) beat1_time[received] = $realtime;
          half = 1'b0;
          take_vector(inj_data);
        end
      end

      // return handshake
      if (presenting && ret_ready === 1'b1) begin
        presenting  = 1'b0;
        return_head = (return_head + 1) % RETURN_DEPTH;
        return_count--;
        returned++;
      end
    end
  end

endmodule
