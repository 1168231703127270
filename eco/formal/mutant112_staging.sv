// =============================================================================
// mutant112_staging.sv : release and mutant vector ring side by side
// =============================================================================

module mutant112_staging (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         write_valid,
  input  logic [8:0]   write_slot,
  input  logic [511:0] write_data,
  input  logic         read_valid,
  input  logic [8:0]   read_slot
);

  // ---------------------------------------------------------------------------
  // Designs
  // ---------------------------------------------------------------------------

  logic         release_write_ready;
  logic         release_write_pending;
  logic         release_landed;
  logic [511:0] release_read_data;
  logic         mutant_write_ready;
  logic         mutant_write_pending;
  logic         mutant_landed;
  logic [511:0] mutant_read_data;

  vector_staging u_release (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .write_ready   (release_write_ready),
    .write_pending (release_write_pending),
    .landed        (release_landed),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_data     (release_read_data)
  );

  vector_staging_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .write_ready   (mutant_write_ready),
    .write_pending (mutant_write_pending),
    .landed        (mutant_landed),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_data     (mutant_read_data)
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
  // Watched row
  // ---------------------------------------------------------------------------

  // The row is free at power-up and then held, so every check below covers
  // every row of the banks.
  logic [7:0] watch;

  always_ff @(posedge clk)
    watch <= watch;

  // A group's slot at the row counts as landed from its landing to the next
  // reset or start. The pending slot and data are known once a write has
  // been accepted after the reset cycle.
  logic [1:0] landed_run = 2'b00;
  logic       loaded     = 1'b0;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++)
      if (reset || start)
        landed_run[g] <= 1'b0;
      else if (release_landed && u_release.pending_slot == {watch, 1'(g)})
        landed_run[g] <= 1'b1;

    if (started && write_valid && release_write_ready)
      loaded <= 1'b1;
  end

  // Read data is compared while its group was last read at the watched row
  // or never read, which covers every read for some row.
  logic [1:0] tracked = 2'b11;

  always_ff @(posedge clk)
    if (read_valid)
      tracked[read_slot[0]] <= read_slot[8:1] == watch;

  // ---------------------------------------------------------------------------
  // Environment
  // ---------------------------------------------------------------------------

  // Release control reads a slot only after it has landed in the same run.
  // The read of the reset cycle, before that holds, finds the same power-up
  // contents in both designs.
  always_comb
    if (started && read_valid && read_slot[8:1] == watch)
      read_landed: assume (landed_run[read_slot[0]]);

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  always_comb
    if (started) begin
      ready_equal:   assert (mutant_write_ready == release_write_ready);
      pending_equal: assert (mutant_write_pending == release_write_pending);
      landed_equal:  assert (mutant_landed == release_landed);

      if (tracked[u_release.read_group])
        read_data_equal: assert (mutant_read_data == release_read_data);
    end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  logic [127:0] release_pending_part;

  assign release_pending_part = u_release.pending_data[127:0];

  always_comb
    if (started) begin
      group_equal: assert (u_mutant.read_group == u_release.read_group);
      known:       assert (!u_release.pending || loaded);

      if (loaded) begin
        slot_equal: assert (u_mutant.pending_slot == u_release.pending_slot);
        data_equal: assert (u_mutant.pending_data == u_release.pending_data);
      end

      if (landed_run != 2'b00)
        landed_known: assert (loaded);

      // The mutant rewrites the last accepted word while no write is
      // pending, which is the word already in the row once it has landed.
      if (!u_release.pending && landed_run[1] && u_release.pending_slot == {watch, 1'b1})
        row_holds_pending: assert (u_release.g_bank[4].u_bank.u_macro.mem[watch]
                                   == release_pending_part);
    end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_comb
      if (!started)
        power_up: assume (u_mutant.g_bank[b].u_bank.u_macro.mem[watch]
                          == u_release.g_bank[b].u_bank.u_macro.mem[watch]);

    always_comb
      if (started) begin
        if (landed_run[b / 4])
          row_equal: assert (u_mutant.g_bank[b].u_bank.u_macro.mem[watch]
                             == u_release.g_bank[b].u_bank.u_macro.mem[watch]);
        if (tracked[b / 4])
          rdata_equal: assert (u_mutant.bank_rdata[b] == u_release.bank_rdata[b]);
      end
  end

endmodule
