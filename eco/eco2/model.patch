--- a/model/murphi/run_models.sh
+++ b/model/murphi/run_models.sh
@@ -20,8 +20,10 @@
 
 # model and deadlock mode
 # The pipeline model has a free-running clock, so its deadlocks are found by
-# the liveness property rather than by Rumur's stuck-state check.
-models="replay_messages:stuck replay_pipeline:off"
+# the liveness property rather than by Rumur's stuck-state check. The pclk
+# edge of the status model is always enabled too, so that model is checked
+# for states whose every rule leaves them unchanged.
+models="replay_messages:stuck replay_pipeline:off status_counts:stuttering"
 
 status=0
 for entry in $models; do
--- /dev/null
+++ b/model/murphi/status_counts.m
@@ -0,0 +1,495 @@
+-- =============================================================================
+-- status_counts.m : STATUS and CHECK_COUNT crossing to pclk
+-- =============================================================================
+
+const
+  COUNTS: 2;
+
+  -- decided behaviour
+  STATUS_WAITS_FOR_COUNTS: true;
+  DONE_AFTER_FIRST_COPY: true;
+
+type
+  count_t: 0..COUNTS;
+  host_t: enum { HOST_IDLE, READ_STATUS, WRITE_ARM };
+
+  sync_t: record
+    first: boolean;
+    second: boolean;
+    fresh: boolean;
+  end;
+
+var
+  -- clk_core
+  core_reset: boolean;
+  core_reset_taken: boolean;
+  pclk_reset_core: boolean;
+  busy: boolean;
+  done: boolean;
+  arm_clear: boolean;
+  counts: count_t;
+  arm_seen: boolean;
+  arm_ack: boolean;
+  request_seen: boolean;
+  cycle_ack: boolean;
+  snapshot: count_t;
+
+  -- synchronizers into pclk
+  busy_sync: sync_t;
+  done_sync: sync_t;
+  ack_sync: sync_t;
+  cycle_sync: sync_t;
+  core_reset_sync: sync_t;
+
+  -- pclk
+  pclk_reset: boolean;
+  arm_toggle: boolean;
+  arm_in_flight: boolean;
+  ack_seen: boolean;
+  ack_tail: array [0..1] of boolean;
+  cycle_request: boolean;
+  cycle_seen: boolean;
+  check_count: count_t;
+  count_wait: boolean;
+  count_request: boolean;
+  copy_valid: boolean;
+
+  -- host
+  host_busy: boolean;
+  host_check: boolean;
+  read_valid: boolean;
+  read_count: count_t;
+  read_done: boolean;
+
+  -- counts of the last replay, for the checks only
+  final: count_t;
+  cleared: boolean;
+  done_at_pclk_reset: boolean;
+
+
+-- =============================================================================
+-- Status as pclk computes it
+-- =============================================================================
+
+function handshake_reset(): boolean;
+begin
+  return pclk_reset | core_reset_sync.second;
+end;
+
+function busy_raw(): boolean;
+begin
+  return busy_sync.second | arm_in_flight;
+end;
+
+function busy_view(): boolean;
+begin
+  if STATUS_WAITS_FOR_COUNTS then
+    return busy_raw() | count_wait;
+  else
+    return busy_raw();
+  end;
+end;
+
+function done_view(): boolean;
+begin
+  if STATUS_WAITS_FOR_COUNTS then
+    return done_sync.second & !busy_view() & (copy_valid | !DONE_AFTER_FIRST_COPY);
+  else
+    return done_sync.second & !arm_in_flight;
+  end;
+end;
+
+function cycle_event(): boolean;
+begin
+  return cycle_sync.second != cycle_seen;
+end;
+
+function ack_event(): boolean;
+begin
+  return ack_sync.second != ack_seen;
+end;
+
+
+-- =============================================================================
+-- Synchronizers
+-- =============================================================================
+
+-- The first flop may resolve a change of the last pclk cycle to the old
+-- value, so each synchronizer takes two or three pclk edges.
+procedure shift(var s: sync_t; d: boolean; late: boolean);
+begin
+  s.second := s.first;
+  if !late then
+    s.first := d;
+  end;
+  s.fresh := false;
+end;
+
+procedure clear_sync(var s: sync_t; value: boolean);
+begin
+  s.first := value;
+  s.second := value;
+  s.fresh := false;
+end;
+
+function may_be_late(s: sync_t; d: boolean): boolean;
+begin
+  return s.fresh & s.first != d;
+end;
+
+procedure set_busy(value: boolean);
+begin
+  if busy != value then
+    busy := value;
+    busy_sync.fresh := true;
+  end;
+end;
+
+procedure set_done(value: boolean);
+begin
+  if done != value then
+    done := value;
+    done_sync.fresh := true;
+  end;
+end;
+
+procedure clear_core_handshake();
+begin
+  arm_seen := false;
+  request_seen := false;
+  if arm_ack then
+    arm_ack := false;
+    ack_sync.fresh := true;
+  end;
+  if cycle_ack then
+    cycle_ack := false;
+    cycle_sync.fresh := true;
+  end;
+end;
+
+procedure clear_pclk_handshake();
+begin
+  arm_toggle := false;
+  arm_in_flight := false;
+  ack_seen := false;
+  ack_tail[0] := false;
+  ack_tail[1] := false;
+  cycle_request := false;
+  cycle_seen := false;
+  check_count := 0;
+  count_wait := false;
+  copy_valid := false;
+  clear_sync(busy_sync, false);
+  clear_sync(done_sync, false);
+  clear_sync(ack_sync, false);
+  clear_sync(cycle_sync, false);
+end;
+
+
+-- =============================================================================
+-- Start
+-- =============================================================================
+
+startstate "idle"
+begin
+  core_reset := false;
+  core_reset_taken := false;
+  pclk_reset_core := false;
+  busy := false;
+  done := false;
+  arm_clear := false;
+  counts := 0;
+  arm_seen := false;
+  arm_ack := false;
+  request_seen := false;
+  cycle_ack := false;
+  snapshot := 0;
+
+  clear_sync(core_reset_sync, false);
+  core_reset_sync.fresh := false;
+  busy_sync.fresh := false;
+  done_sync.fresh := false;
+  ack_sync.fresh := false;
+  cycle_sync.fresh := false;
+
+  pclk_reset := false;
+  clear_pclk_handshake();
+  count_request := false;
+
+  host_busy := false;
+  host_check := false;
+  read_valid := false;
+  undefine read_count;
+  read_done := false;
+  final := 0;
+  cleared := false;
+  done_at_pclk_reset := false;
+end;
+
+
+-- =============================================================================
+-- clk_core
+-- =============================================================================
+
+-- The core takes a pclk reset before any toggle that the reset clears,
+-- because the reset enters its synchronizer one pclk cycle ahead of them.
+-- The counts are cleared one clk_core cycle after busy rises, so a snapshot
+-- in between carries the old counts.
+rule "core takes arm"
+  !core_reset & !pclk_reset & !pclk_reset_core & arm_toggle != arm_seen
+==>
+begin
+  arm_seen := arm_toggle;
+  arm_ack := !arm_ack;
+  ack_sync.fresh := true;
+  if !busy then
+    set_busy(true);
+    set_done(false);
+    arm_clear := true;
+    cleared := false;
+    done_at_pclk_reset := false;
+  end;
+end;
+
+rule "core clears counts"
+  !core_reset & arm_clear
+==>
+begin
+  counts := 0;
+  arm_clear := false;
+end;
+
+rule "window counted"
+  !core_reset & busy & !arm_clear & counts < COUNTS
+==>
+begin
+  counts := counts + 1;
+end;
+
+ruleset normal: boolean do
+  rule "replay ends"
+    !core_reset & busy & !arm_clear
+  ==>
+  begin
+    set_busy(false);
+    set_done(normal);
+    final := counts;
+    cleared := false;
+  end;
+end;
+
+rule "core takes count request"
+  !core_reset & !pclk_reset & !pclk_reset_core & cycle_request != request_seen
+==>
+begin
+  request_seen := cycle_request;
+  snapshot := counts;
+  cycle_ack := !cycle_ack;
+  cycle_sync.fresh := true;
+end;
+
+
+-- =============================================================================
+-- Resets
+-- =============================================================================
+
+-- The snapshot register has no reset and keeps its value.
+rule "core reset"
+  !core_reset & !pclk_reset & !pclk_reset_core
+  & !core_reset_sync.first & !core_reset_sync.second
+==>
+begin
+  core_reset := true;
+  core_reset_taken := false;
+  core_reset_sync.fresh := true;
+  pclk_reset_core := true;
+  if busy then
+    final := 0;
+  else
+    cleared := true;
+  end;
+  set_busy(false);
+  set_done(false);
+  arm_clear := false;
+  counts := 0;
+  clear_core_handshake();
+end;
+
+-- Each reset is held until the other side has taken it.
+rule "core reset release"
+  core_reset & core_reset_taken
+==>
+begin
+  core_reset := false;
+  core_reset_sync.fresh := true;
+end;
+
+rule "core takes pclk reset"
+  pclk_reset & !pclk_reset_core
+==>
+begin
+  pclk_reset_core := true;
+  clear_core_handshake();
+end;
+
+rule "core takes pclk reset release"
+  pclk_reset_core & !pclk_reset & !core_reset
+==>
+begin
+  pclk_reset_core := false;
+end;
+
+rule "pclk reset"
+  !pclk_reset & !core_reset & !pclk_reset_core
+  & !core_reset_sync.first & !core_reset_sync.second
+==>
+begin
+  pclk_reset := true;
+  done_at_pclk_reset := done;
+  clear_pclk_handshake();
+  count_request := false;
+  clear_sync(core_reset_sync, true);
+  host_busy := false;
+  host_check := false;
+  read_valid := false;
+  undefine read_count;
+  read_done := false;
+end;
+
+rule "pclk reset release"
+  pclk_reset & pclk_reset_core
+==>
+begin
+  pclk_reset := false;
+end;
+
+
+-- =============================================================================
+-- One pclk edge
+-- =============================================================================
+
+ruleset busy_late: boolean; done_late: boolean; ack_late: boolean;
+        cycle_late: boolean; reset_late: boolean; host: host_t do
+  rule "pclk edge"
+    !pclk_reset
+    & (!busy_late | may_be_late(busy_sync, busy))
+    & (!done_late | may_be_late(done_sync, done))
+    & (!ack_late | may_be_late(ack_sync, arm_ack))
+    & (!cycle_late | may_be_late(cycle_sync, cycle_ack))
+    & (!reset_late | may_be_late(core_reset_sync, core_reset))
+    & (host = HOST_IDLE | !host_check)
+    & (host != WRITE_ARM | !core_reset_sync.second & !busy_view())
+  ==>
+  var
+    in_reset: boolean;
+    raw: boolean;
+    event: boolean;
+    next_count_request: boolean;
+  begin
+    in_reset := handshake_reset();
+    raw := busy_raw();
+    event := cycle_event();
+
+    -- host
+    -- CHECK_COUNT is read at the edge after a STATUS read that shows DONE, or
+    -- BUSY low after an arm or after BUSY was seen.
+    read_valid := false;
+    undefine read_count;
+    if host_check then
+      host_check := false;
+      if !core_reset_sync.second then
+        read_valid := true;
+        read_count := check_count;
+      end;
+    elsif host = READ_STATUS then
+      read_done := false;
+      if done_view() | (host_busy & !busy_view()) then
+        host_check := true;
+        read_done := done_view();
+      end;
+      host_busy := busy_view();
+    else
+      read_done := false;
+      if host = WRITE_ARM then
+        host_busy := true;
+      end;
+    end;
+
+    -- count request, which has no reset
+    next_count_request := count_wait & !raw & (count_request | cycle_request = cycle_seen);
+
+    if in_reset then
+      clear_pclk_handshake();
+      core_reset_taken := core_reset;
+    else
+      -- count wait
+      if STATUS_WAITS_FOR_COUNTS then
+        count_wait := raw | (count_wait & !(count_request & event));
+      end;
+
+      -- arm
+      ack_tail[1] := ack_tail[0];
+      ack_tail[0] := ack_event();
+      if host = WRITE_ARM then
+        arm_toggle := !arm_toggle;
+        arm_in_flight := true;
+      elsif ack_tail[1] then
+        arm_in_flight := false;
+      end;
+      ack_seen := ack_sync.second;
+
+      -- copy, which DONE waits for after a reset
+      if event then
+        check_count := snapshot;
+        copy_valid := true;
+      end;
+      if cycle_request = cycle_seen then
+        cycle_request := !cycle_request;
+      end;
+      cycle_seen := cycle_sync.second;
+
+      shift(busy_sync, busy, busy_late);
+      shift(done_sync, done, done_late);
+      shift(ack_sync, arm_ack, ack_late);
+      shift(cycle_sync, cycle_ack, cycle_late);
+    end;
+
+    count_request := next_count_request;
+    shift(core_reset_sync, core_reset, reset_late);
+  end;
+end;
+
+
+-- =============================================================================
+-- Properties
+-- =============================================================================
+
+invariant "counts final when the host sees the end"
+  read_valid -> read_count = final | cleared & read_count = 0;
+
+invariant "never DONE and BUSY together"
+  !pclk_reset -> !(done_view() & busy_view());
+
+liveness "BUSY falls with the counts copied"
+  !pclk_reset & !busy & !busy_view() & check_count = counts;
+
+cover "DONE seen and the counts read"
+  read_valid & read_done & read_count > 0;
+
+cover "busy and done one pclk cycle apart"
+  !pclk_reset & !busy & done & busy_sync.second = done_sync.second;
+
+cover "snapshot of the old counts after an arm"
+  busy & arm_clear & cycle_request != request_seen & counts > 0;
+
+cover "count request in flight when busy falls"
+  count_wait & !busy_raw() & count_request & cycle_request != cycle_seen;
+
+cover "pclk reset during a replay"
+  pclk_reset & busy;
+
+cover "DONE shown again after a pclk reset"
+  done_at_pclk_reset & !pclk_reset & done_view();
+
+cover "core reset during a count wait"
+  core_reset & count_wait;
