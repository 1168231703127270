// =============================================================================
// window_counts_props.sv : properties of the window counts
// =============================================================================

module window_counts_props (
  input  logic         clk,
  input  logic         reset,
  input  logic         arm,
  input  logic         diverged,
  input  logic         compare_read,
  input  logic         logged_valid,
  input  logic         aborted,
  input  logic [63:0]  bank_row,
  input  logic [37:0]  compare_window,
  input  logic [31:0]  compare_value,
  input  logic         count_checked,
  input  logic         count_diverged,
  input  logic [15:0]  checked_count,
  input  logic [15:0]  diverged_count
);

  localparam logic [15:0] FULL = 16'hFFFF;

  // ---------------------------------------------------------------------------
  // Window compare
  // ---------------------------------------------------------------------------

  // Row w mod 256 holds the logged value of window w with the window's upper
  // bits as its tag, so a row of another window must match neither count.
  logic tag_equal;
  logic compared;
  logic values_differ;

  assign tag_equal     = bank_row[61:32] == compare_window[37:8];
  assign compared      = compare_read & logged_valid & ~aborted & tag_equal;
  assign values_differ = bank_row[31:0] != compare_value;

  // ---------------------------------------------------------------------------
  // Start from reset
  // ---------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (reset);

  // ---------------------------------------------------------------------------
  // Previous cycle
  // ---------------------------------------------------------------------------

  logic        past_clear;
  logic        past_compared;
  logic        past_differ;
  logic        past_checked_pulse;
  logic        past_diverged_pulse;
  logic [15:0] past_checked;
  logic [15:0] past_diverged;

  always_ff @(posedge clk) begin
    past_clear          <= reset | arm;
    past_compared       <= compared;
    past_differ         <= compared & values_differ;
    past_checked_pulse  <= count_checked;
    past_diverged_pulse <= count_diverged;
    past_checked        <= checked_count;
    past_diverged       <= diverged_count;
  end

  // ---------------------------------------------------------------------------
  // Clear
  // ---------------------------------------------------------------------------

  always_comb
    if (started && past_clear) begin
      checked_cleared:  assert (checked_count == 16'd0);
      diverged_cleared: assert (diverged_count == 16'd0);
      pulses_cleared:   assert (!count_checked && !count_diverged);
    end

  // ---------------------------------------------------------------------------
  // Count pulses
  // ---------------------------------------------------------------------------

  always_comb
    if (started && !past_clear) begin
      checked_pulse:  assert (count_checked == past_compared);
      diverged_pulse: assert (count_diverged == past_differ);
    end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  // The sums are 17 bits wide, so that a wrap to zero is no step of one.
  always_comb
    if (started && !past_clear) begin
      checked_step: assert (checked_count == past_checked
                            || {1'b0, checked_count} == {1'b0, past_checked} + 17'd1);
      diverged_step: assert (diverged_count == past_diverged
                             || {1'b0, diverged_count} == {1'b0, past_diverged} + 17'd1);

      if (past_checked == FULL)
        checked_saturated: assert (checked_count == FULL);
      if (past_diverged == FULL)
        diverged_saturated: assert (diverged_count == FULL);

      if (past_checked_pulse && past_checked != FULL)
        checked_counted: assert (checked_count == past_checked + 16'd1);
      if (past_diverged_pulse && past_diverged != FULL)
        diverged_counted: assert (diverged_count == past_diverged + 16'd1);

      if (!past_checked_pulse)
        checked_held: assert (checked_count == past_checked);
      if (!past_diverged_pulse)
        diverged_held: assert (diverged_count == past_diverged);
    end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // The latch agreement ties DIVERGED to the first mismatch, which sets
  // diverged in the same cycle as its count pulse.
  always_comb
    if (started) begin
      pulse_order:     assert (!count_diverged || count_checked);
      count_order:     assert (diverged_count <= checked_count);
      latch_agreement: assert (diverged == (diverged_count != 16'd0 || count_diverged));
    end

endmodule

bind divergence_check window_counts_props u_window_counts_props (
  .clk            (clk),
  .reset          (reset),
  .arm            (arm),
  .diverged       (diverged),
  .compare_read   (compare_read),
  .logged_valid   (logged_valid),
  .aborted        (aborted),
  .bank_row       (bank_row),
  .compare_window (compare_window),
  .compare_value  (compare_value),
  .count_checked  (count_checked),
  .count_diverged (count_diverged),
  .checked_count  (checked_count),
  .diverged_count (diverged_count)
);
