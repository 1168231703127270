// =============================================================================
// delta_expander.sv : running vector, seek line state and slot writes
// =============================================================================

module delta_expander #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         stopping,
  input  logic [47:0]  restore_cycle,
  input  logic [7:0]   irq_mode,

  // records from the reader
  input  logic         push_valid,
  input  logic [2:0]   push_kind,
  input  logic         push_below,
  input  logic [3:0]   push_prefix [16],
  input  logic [511:0] push_record,
  output logic         push_ready,

  input  logic [47:0]  frontier,
  input  logic         end_valid,
  input  logic [47:0]  end_cycle,
  input  logic         ring_room,

  // slot writes
  output logic         write_valid,
  output logic [8:0]   write_slot,
  output logic [511:0] write_data,
  input  logic         write_ready,
  output logic         writes_done,

  // line state entering cycle R
  output logic [7:0]   line_level,
  output logic [7:0]   line_previous,
  output logic [7:0]   line_latch
);

  localparam logic [2:0] KIND_CHECKPOINT = 3'd0;
  localparam logic [2:0] KIND_PAYLOAD    = 3'd1;
  localparam logic [2:0] KIND_DELTA      = 3'd2;
  localparam logic [2:0] KIND_CONT       = 3'd3;
  localparam logic [2:0] KIND_LINES      = 3'd4;

  localparam int DEPTH      = 8;
  localparam int SPARE      = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int PASSES     = (16 + LANES - 1) / LANES;

  initial
    if (LANES < 8 || LANES > 16)
      $error("LANES must lie between 8 and 16");

  // ---------------------------------------------------------------------------
  // Word map of a delta record
  // ---------------------------------------------------------------------------

  // Each entry carries, for every vector word, whether this record sets it and
  // which packed word it takes, so that the lane muxes start from registers.
  // Only words 13 to 15 can take a packed word from a DELTA_CONT, and their
  // map is kept from the DELTA before it.
  logic [15:0]  delta_mask;
  logic [15:0]  delta_update;
  logic [15:13] cont_update;
  logic [1:0]   cont_select [13:15];
  logic [15:0]  push_update;
  logic [3:0]   push_select [16];

  assign delta_mask = push_record[71:56];

  always_comb
    for (int i = 0; i < 16; i++)
      delta_update[i] = delta_mask[i] & (push_prefix[i] < 4'd13);

  always_ff @(posedge clk)
    if (reset || start) begin
      cont_update <= 3'd0;
      for (int i = 13; i < 16; i++)
        cont_select[i] <= 2'd0;
    end else if (push_valid && push_ready && push_kind == KIND_DELTA)
      for (int i = 13; i < 16; i++) begin
        cont_update[i] <= delta_mask[i] & (push_prefix[i] >= 4'd13);
        cont_select[i] <= 2'(push_prefix[i] - 4'd13);
      end

  always_comb
    if (push_kind == KIND_CONT) begin
      push_update = {cont_update, 13'd0};
      for (int i = 0; i < 16; i++)
        push_select[i] = 4'd0;
      for (int i = 13; i < 16; i++)
        push_select[i] = {2'd0, cont_select[i]};
    end else begin
      push_update = delta_update;
      push_select = push_prefix;
    end

  // ---------------------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------------------

  // The head entry sits in its own register so that the lanes start from
  // flops. The other entries wait in a small ring behind it.
  logic [2:0]            queue_kind   [SPARE];
  logic                  queue_below  [SPARE];
  logic [15:0]           queue_update [SPARE];
  logic [511:0]          queue_record [SPARE];
  logic [INDEX_BITS-1:0] queue_read;
  logic [INDEX_BITS-1:0] queue_write;
  logic [INDEX_BITS-1:0] queue_count;
  logic [INDEX_BITS:0]   held;
  logic [SPARE-1:0]      read_entry;

  logic                  head_valid;
  logic [2:0]            head_kind;
  logic                  head_below;
  logic [47:0]           head_stamp;
  logic [15:0]           head_update;
  logic [3:0]            head_select [16];
  logic [511:0]          head_record;
  logic                  pop;

  logic                  push;
  logic                  head_free;
  logic                  load_queue;
  logic                  load_push;
  logic                  queue_push;

  assign push       = push_valid & push_ready;
  assign push_ready = held != (INDEX_BITS+1)'(DEPTH);
  assign head_free  = ~head_valid | pop;
  assign load_queue = head_free & (queue_count != '0);
  assign load_push  = head_free & (queue_count == '0) & push;
  assign queue_push = push & ~load_push;
  assign head_stamp = head_record[55:8];

  // The ring holds one entry fewer than its index can name. Reads select
  // by a decoded index, so that the unused value reads as zero, not as a
  // read past the end of the arrays.
  for (genvar k = 0; k < SPARE; k++) begin : g_read_entry
    assign read_entry[k] = queue_read == INDEX_BITS'(k);
  end

  logic [2:0]            queue_kind_out;
  logic                  queue_below_out;
  logic [15:0]           queue_update_out;
  logic [511:0]          queue_record_out;

  always_comb begin
    queue_kind_out   = '0;
    queue_below_out  = 1'b0;
    queue_update_out = '0;
    queue_record_out = '0;
    for (int k = 0; k < SPARE; k++) begin
      queue_kind_out   |= queue_kind[k]   & {3{read_entry[k]}};
      queue_below_out  |= queue_below[k]  & read_entry[k];
      queue_update_out |= queue_update[k] & {16{read_entry[k]}};
      queue_record_out |= queue_record[k] & {512{read_entry[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      head_valid  <= 1'b0;
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      held        <= '0;
    end else begin
      if (head_free)
        head_valid <= load_queue | load_push;
      if (load_queue)
        queue_read <= (queue_read == INDEX_BITS'(SPARE - 1)) ? '0 : queue_read + 1'b1;
      if (queue_push)
        queue_write <= (queue_write == INDEX_BITS'(SPARE - 1)) ? '0 : queue_write + 1'b1;
      queue_count <= queue_count + INDEX_BITS'(queue_push) - INDEX_BITS'(load_queue);
      held        <= held + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end

    if (queue_push) begin
      queue_kind[queue_write]   <= push_kind;
      queue_below[queue_write]  <= push_below;
      queue_update[queue_write] <= push_update;
      queue_record[queue_write] <= push_record;
    end

    if (load_queue) begin
      head_kind   <= queue_kind_out;
      head_below  <= queue_below_out;
      head_update <= queue_update_out;
      head_record <= queue_record_out;
    end else if (load_push) begin
      head_kind   <= push_kind;
      head_below  <= push_below;
      head_update <= push_update;
      head_record <= push_record;
    end
  end

  // Word 1 takes packed word 1 exactly when word 0 is set too, so its select
  // is the update bit of word 0.
  assign head_select[0] = 4'd0;
  assign head_select[1] = {3'd0, head_update[0]};

  // A word's packed index never exceeds the word's own index.
  for (genvar i = 2; i < 16; i++) begin : g_select
    localparam int BITS = $clog2((i < 12 ? i : 12) + 1);

    logic [BITS-1:0] queued [SPARE];
    logic [BITS-1:0] queued_out;
    logic [BITS-1:0] head;

    always_comb begin
      queued_out = '0;
      for (int k = 0; k < SPARE; k++)
        queued_out |= queued[k] & {BITS{read_entry[k]}};
    end

    always_ff @(posedge clk) begin
      if (queue_push)
        queued[queue_write] <= push_select[i][BITS-1:0];

      if (load_queue)
        head <= queued_out;
      else if (load_push)
        head <= push_select[i][BITS-1:0];
    end

    assign head_select[i] = 4'(head);
  end

  // ---------------------------------------------------------------------------
  // Write and apply decisions
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    EXPAND_CHECKPOINT,
    EXPAND_PAYLOAD,
    EXPAND_RUN
  } expand_t;

  expand_t      phase;
  logic [47:0]  write_cycle;
  logic [47:0]  next_cycle;
  logic [511:0] running;
  logic         seek_done;
  logic         fresh;
  logic [47:0]  checkpoint_cycle;
  logic         pass;
  logic         last_pass;

  logic head_at_write;
  logic head_at_next;
  logic head_above;
  logic head_is_delta;
  logic write_fire;
  logic apply;
  logic apply_fire;

  assign head_at_write = head_stamp == write_cycle;
  assign head_at_next  = head_stamp == next_cycle;
  assign head_above    = ~head_below & ~head_at_write;
  assign head_is_delta = (head_kind == KIND_DELTA) | (head_kind == KIND_CONT);
  assign writes_done   = end_valid & (write_cycle == end_cycle);

  // F only grows, so last cycle's compare is a safe answer for this one.
  logic below_frontier;
  logic now_below_q;
  logic next_below_q;
  logic wrote_q;

  always_ff @(posedge clk)
    if (reset || start) begin
      now_below_q  <= 1'b0;
      next_below_q <= 1'b0;
      wrote_q      <= 1'b0;
    end else begin
      now_below_q  <= write_cycle < frontier;
      next_below_q <= next_cycle < frontier;
      wrote_q      <= write_fire;
    end

  assign below_frontier = wrote_q ? next_below_q : now_below_q;

  assign write_valid = (phase == EXPAND_RUN) & below_frontier
                     & (~head_valid | head_above) & ring_room & ~writes_done & ~stopping;
  assign write_fire  = write_valid & write_ready;
  assign write_slot  = write_cycle[8:0];
  assign write_data  = running;

  always_comb
    case (head_kind)
      KIND_CHECKPOINT: apply = phase == EXPAND_CHECKPOINT;
      KIND_PAYLOAD:    apply = phase == EXPAND_PAYLOAD;
      default:         apply = (phase == EXPAND_RUN)
                             & (head_below | head_at_write | (head_at_next & write_fire));
    endcase

  assign apply_fire = head_valid & apply & ~stopping;
  assign pop        = apply_fire & (~head_is_delta | last_pass);

  always_ff @(posedge clk)
    if (reset || start) begin
      phase     <= EXPAND_CHECKPOINT;
      seek_done <= 1'b0;
    end else begin
      if (apply_fire && head_kind == KIND_CHECKPOINT)
        phase <= EXPAND_PAYLOAD;
      if (apply_fire && head_kind == KIND_PAYLOAD)
        phase <= EXPAND_RUN;
      if (write_fire)
        seek_done <= 1'b1;
    end

  // W + 1 is loaded with R and stepped once at the checkpoint.
  split_counter #(
    .WIDTH (48),
    .LOW   (6)
  ) u_next_counter (
    .clk        (clk),
    .reset      (reset),
    .load       (start),
    .load_value (restore_cycle),
    .step       (write_fire | (apply_fire & (head_kind == KIND_CHECKPOINT))),
    .count      (next_cycle)
  );

  always_ff @(posedge clk)
    if (reset)
      write_cycle <= 48'd0;
    else if (start)
      write_cycle <= restore_cycle;
    else if (write_fire)
      write_cycle <= next_cycle;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  if (PASSES > 1) begin : g_passes
    always_ff @(posedge clk)
      if (reset || start)
        pass <= 1'b0;
      else if (apply_fire && head_is_delta)
        pass <= ~pass;
    assign last_pass = pass;
  end else begin : g_single_pass
    assign pass      = 1'b0;
    assign last_pass = 1'b1;
  end

  logic [31:0] lane_value  [LANES];
  logic [3:0]  lane_select [LANES];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] = head_select[l];
      if (pass && l + LANES < 16)
        lane_select[l] = head_select[l + LANES];
      lane_value[l] = 32'd0;
      for (int k = 0; k < 13; k++)
        if (lane_select[l] == 4'(k))
          lane_value[l] = head_record[96 + 32*k +: 32];
    end

  always_ff @(posedge clk)
    if (apply_fire && head_kind == KIND_PAYLOAD)
      running <= head_record;
    else if (apply_fire && head_is_delta)
      for (int i = 0; i < 16; i++)
        if (head_update[i] && pass == 1'(i / LANES))
          running[32*i +: 32] <= lane_value[i % LANES];

  // ---------------------------------------------------------------------------
  // Seek line state
  // ---------------------------------------------------------------------------

  // A checkpoint may hold a previous sample that differs from its level, so
  // its own cycle is stepped once even where no HOST record names it.
  logic [7:0] idle_level;
  logic [7:0] idle_previous;
  logic [7:0] idle_latch;
  logic [7:0] base_level;
  logic [7:0] base_previous;
  logic [7:0] base_latch;
  logic [7:0] host_level;
  logic [7:0] host_previous;
  logic [7:0] host_latch;
  logic       step_checkpoint;

  line_step u_idle_step (
    .mode          (irq_mode),
    .level         (line_level),
    .previous      (line_previous),
    .latch         (line_latch),
    .host_valid    (1'b0),
    .values        (8'd0),
    .change        (8'd0),
    .acknowledge   (8'd0),
    .level_next    (idle_level),
    .previous_next (idle_previous),
    .latch_next    (idle_latch),
    .line_out      ()
  );

  assign step_checkpoint = fresh & (head_stamp != checkpoint_cycle);
  assign base_level      = step_checkpoint ? idle_level : line_level;
  assign base_previous   = step_checkpoint ? idle_previous : line_previous;
  assign base_latch      = step_checkpoint ? idle_latch : line_latch;

  line_step u_host_step (
    .mode          (irq_mode),
    .level         (base_level),
    .previous      (base_previous),
    .latch         (base_latch),
    .host_valid    (1'b1),
    .values        (head_record[79:72]),
    .change        (head_record[87:80]),
    .acknowledge   (head_record[95:88]),
    .level_next    (host_level),
    .previous_next (host_previous),
    .latch_next    (host_latch),
    .line_out      ()
  );

  always_ff @(posedge clk)
    if (reset || start) begin
      line_level       <= 8'd0;
      line_previous    <= 8'd0;
      line_latch       <= 8'd0;
      fresh            <= 1'b0;
      checkpoint_cycle <= 48'd0;
    end else if (apply_fire && head_kind == KIND_CHECKPOINT) begin
      line_level       <= head_record[79:72];
      line_previous    <= head_record[87:80];
      line_latch       <= head_record[95:88];
      fresh            <= 1'b1;
      checkpoint_cycle <= head_stamp;
    end else if (apply_fire && head_kind == KIND_LINES) begin
      line_level    <= host_level;
      line_previous <= host_previous;
      line_latch    <= host_latch;
      fresh         <= 1'b0;
    end else if (write_fire && !seek_done) begin
      if (fresh && checkpoint_cycle != write_cycle) begin
        line_level    <= idle_level;
        line_previous <= idle_previous;
        line_latch    <= idle_latch;
      end
      fresh <= 1'b0;
    end

endmodule
