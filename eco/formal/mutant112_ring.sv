// =============================================================================
// mutant112_ring.sv : ring reads only slots landed in the run
// =============================================================================

module mutant112_ring (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         stopping,
  input  logic [47:0]  restore_cycle,
  input  logic [7:0]   irq_mode,
  input  logic         push_valid,
  input  logic [2:0]   push_kind,
  input  logic         push_below,
  input  logic [3:0]   push_prefix [16],
  input  logic [511:0] push_record,
  input  logic [47:0]  frontier,
  input  logic         end_valid,
  input  logic [47:0]  end_cycle,
  input  logic         host_ready,
  input  logic         host_match,
  input  logic [7:0]   host_values,
  input  logic [7:0]   host_change,
  input  logic [7:0]   host_acknowledge,
  input  logic         host_transaction_valid,
  input  logic [127:0] host_transaction,
  input  logic         inj_room
);

  // ---------------------------------------------------------------------------
  // Expander, ring and release
  // ---------------------------------------------------------------------------

  logic         push_ready;
  logic         ring_room;
  logic         write_valid;
  logic [8:0]   write_slot;
  logic [511:0] write_data;
  logic         write_ready;
  logic         write_pending;
  logic         landed;
  logic         writes_done;
  logic         read_valid;
  logic [8:0]   read_slot;
  logic [511:0] read_data;
  logic [7:0]   seek_level;
  logic [7:0]   seek_previous;
  logic [7:0]   seek_latch;
  logic         host_take;
  logic         inj_write;
  logic [255:0] inj_beat;
  logic         inj_beat_last;
  logic         sb_write;
  logic [136:0] sb_entry;
  logic [47:0]  release_cycle;
  logic         end_reached;
  logic         mid_vector;

  delta_expander u_delta_expander (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .stopping      (stopping),
    .restore_cycle (restore_cycle),
    .irq_mode      (irq_mode),
    .push_valid    (push_valid),
    .push_kind     (push_kind),
    .push_below    (push_below),
    .push_prefix   (push_prefix),
    .push_record   (push_record),
    .push_ready    (push_ready),
    .frontier      (frontier),
    .end_valid     (end_valid),
    .end_cycle     (end_cycle),
    .ring_room     (ring_room),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .writes_done   (writes_done),
    .line_level    (seek_level),
    .line_previous (seek_previous),
    .line_latch    (seek_latch)
  );

  vector_staging u_vector_staging (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .write_pending (write_pending),
    .landed        (landed),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_data     (read_data)
  );

  release_control u_release_control (
    .clk                    (clk),
    .reset                  (reset),
    .start                  (start),
    .stopping               (stopping),
    .restore_cycle          (restore_cycle),
    .irq_mode               (irq_mode),
    .end_valid              (end_valid),
    .end_cycle              (end_cycle),
    .landed                 (landed),
    .writes_done            (writes_done),
    .write_pending          (write_pending),
    .read_valid             (read_valid),
    .read_slot              (read_slot),
    .read_data              (read_data),
    .ring_room              (ring_room),
    .seek_level             (seek_level),
    .seek_previous          (seek_previous),
    .seek_latch             (seek_latch),
    .host_ready             (host_ready),
    .host_match             (host_match),
    .host_values            (host_values),
    .host_change            (host_change),
    .host_acknowledge       (host_acknowledge),
    .host_transaction_valid (host_transaction_valid),
    .host_transaction       (host_transaction),
    .host_take              (host_take),
    .inj_write              (inj_write),
    .inj_beat               (inj_beat),
    .inj_beat_last          (inj_beat_last),
    .sb_write               (sb_write),
    .sb_entry               (sb_entry),
    .inj_room               (inj_room),
    .release_cycle          (release_cycle),
    .end_reached            (end_reached),
    .mid_vector             (mid_vector)
  );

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
  // Watched slot
  // ---------------------------------------------------------------------------

  // The slot is free at power-up and then held, so the check covers every
  // slot of the ring. It counts as landed from its landing to the next reset
  // or start.
  logic [8:0] watch;
  logic       landed_run = 1'b0;

  always_ff @(posedge clk)
    watch <= watch;

  always_ff @(posedge clk)
    if (reset || start)
      landed_run <= 1'b0;
    else if (landed && u_vector_staging.pending_slot == watch)
      landed_run <= 1'b1;

  always_comb
    if (started && read_valid && read_slot == watch)
      read_landed: assert (landed_run);

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // Slots land in order from R, so the ready slots run up from the release
  // cycle and the pending write is the next slot after them. The phase and
  // state codes are those of the expander's and release control's enums.
  localparam logic [1:0] EXPAND_CHECKPOINT = 2'd0;
  localparam logic [1:0] EXPAND_RUN        = 2'd2;
  localparam logic [1:0] RELEASE_HAVE      = 2'd1;

  logic [8:0] write_at;
  logic [8:0] next_at;
  logic [8:0] release_at;
  logic [8:0] watch_offset;
  logic [9:0] ready;
  logic       pending;
  logic       running;
  logic       checkpoint;

  assign write_at     = u_delta_expander.write_cycle[8:0];
  assign next_at      = u_delta_expander.next_cycle[8:0];
  assign release_at   = release_cycle[8:0];
  assign watch_offset = watch - release_at;
  assign ready        = u_release_control.ready_slots;
  assign pending      = u_vector_staging.pending;
  assign running      = u_delta_expander.phase == EXPAND_RUN;
  assign checkpoint   = u_delta_expander.phase == EXPAND_CHECKPOINT;

  always_comb
    if (started) begin
      write_order: assert (write_at == release_at + ready[8:0] + 9'(pending));
      ring_bound:  assert (11'(ready) + 11'(pending) <= 11'd512);
      next_order:  assert (next_at == write_at + 9'(!checkpoint));

      if (!running)
        nothing_written: assert (!pending && ready == 10'd0);

      if (pending)
        pending_order: assert (u_vector_staging.pending_slot == release_at + ready[8:0]);

      if (u_release_control.state == RELEASE_HAVE)
        held_ready: assert (ready != 10'd0);

      if ({1'b0, watch_offset} < ready)
        ready_landed: assert (landed_run);
    end

endmodule
