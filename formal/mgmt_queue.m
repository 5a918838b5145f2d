-- CONSTANTS
const
  SLOTS : 2;                -- request queue slots
  SEQ : 4;                  -- request sequence numbers, modulo

  -- Protocol variants. The run script flips these to plant bugs.
  CLAIM_AT_SFD : true;      -- a slot is claimed at the SFD, and a frame without one is not written
  SERVICE_HOLDS_SLOT : true;  -- the frame in service keeps its slot until its response is written
  SLOTS_KEPT_BY_RX_RESET : true;  -- only a mgmt reset clears the slot toggles
  OLDER_AT_ARRIVAL : true;  -- an arrival makes the slot already queued the older one
  BUSY_CLEARED_BY_RESET : true;  -- the buffer crossing reset also frees the engine's busy flag

-- TYPES
type
  slot_t : 0..SLOTS-1;
  seq_t : 0..SEQ-1;
  depth_t : 0..SLOTS;
  engine_t : enum { idle, serving, writing };
  flags_t : array [slot_t] of boolean;

-- STATE
var
  -- eth_rx half of the request queue
  receiving : boolean;
  receive_slot : slot_t;
  commit_toggle : flags_t;
  commit_fresh : flags_t;          -- flipped since the mgmt half last sampled it
  release_seen1, release_seen2 : flags_t;
  queue_rx_rst1, queue_rx_rst2 : boolean;   -- queue crossing reset released, through two flops

  -- mgmt half of the request queue and the engine
  commit_seen1, commit_seen2 : flags_t;
  commit_last : flags_t;
  release_toggle : flags_t;
  release_fresh : flags_t;
  queued : flags_t;
  older : slot_t;
  rx_up1, rx_up2 : boolean;        -- queue crossing released in eth_rx, seen in mgmt
  rx_run1, rx_run2 : boolean;      -- eth_rx reset released, seen in mgmt
  engine : engine_t;
  engine_slot : slot_t;
  engine_seq : seq_t;

  -- mgmt half of the response buffer
  send_toggle : boolean;
  done_seen1, done_seen2, done_last : boolean;
  buffer_busy : boolean;
  buffer_seq : seq_t;
  buffer_mgmt_rst1, buffer_mgmt_rst2 : boolean;
  buffer_tx_up1, buffer_tx_up2 : boolean;

  -- eth_tx half of the response buffer
  send_seen1, send_seen2, send_last : boolean;
  done_toggle : boolean;
  sending : boolean;
  sending_seq : seq_t;
  buffer_tx_rst1, buffer_tx_rst2 : boolean;
  buffer_mgmt_up1, buffer_mgmt_up2 : boolean;

  -- reset requests
  rx_req, mgmt_req, tx_req : boolean;

  -- ghost
  held : flags_t;                            -- the slot holds an unreleased frame
  held_seq : array [slot_t] of seq_t;
  doomed : flags_t;                          -- queued in the engine when an eth_rx reset came
  waiting : array [slot_t] of seq_t;         -- committed frames not yet taken, in commit order
  waiting_count : depth_t;
  answered : array [seq_t] of boolean;
  next_seq : seq_t;

-- RESET
function buffer_in_reset() : boolean;
begin
  return mgmt_req | tx_req;
end;

function in_service(s : slot_t) : boolean;
begin
  return engine != idle & engine_slot = s;
end;

-- Sequence numbers are ghost labels. A label is reused only when no frame or response
-- still carries it, which at most three live requests always allow.
function label_free(q : seq_t) : boolean;
begin
  return !(engine != idle & engine_seq = q) & !(buffer_busy & buffer_seq = q) &
         !(sending & sending_seq = q) & !exists s : slot_t do held[s] & held_seq[s] = q end;
end;

-- A frame lasts at least 72 eth_rx cycles, far longer than a commit takes to reach the
-- engine, so a frame ends only once the engine has seen every earlier commit.
function commits_seen() : boolean;
begin
  return forall s : slot_t do commit_last[s] = commit_toggle[s] end;
end;

procedure forget_waiting(q : seq_t);
var
  found : boolean;
begin
  found := false;
  for i : slot_t do
    if i < waiting_count then
      if waiting[i] = q then
        found := true;
      end;
      if found & i + 1 < waiting_count then
        waiting[i] := waiting[i + 1];
      end;
    end;
  end;
  if found then
    undefine waiting[waiting_count - 1];
    waiting_count := waiting_count - 1;
  end;
end;

procedure clear_queue();
begin
  receiving := false;
  undefine receive_slot;
  for s : slot_t do
    commit_toggle[s] := false;
    commit_fresh[s] := false;
    release_seen1[s] := false;
    release_seen2[s] := false;
    commit_seen1[s] := false;
    commit_seen2[s] := false;
    commit_last[s] := false;
    release_toggle[s] := false;
    release_fresh[s] := false;
    queued[s] := false;
    held[s] := false;
    doomed[s] := false;
    undefine held_seq[s];
    undefine waiting[s];
  end;
  waiting_count := 0;
  older := 0;
  queue_rx_rst1 := false;
  queue_rx_rst2 := false;
  rx_up1 := false;
  rx_up2 := false;
end;

procedure clear_buffer_mgmt();
begin
  send_toggle := false;
  done_seen1 := false;
  done_seen2 := false;
  done_last := false;
  if BUSY_CLEARED_BY_RESET then
    buffer_busy := false;
  end;
  buffer_mgmt_rst1 := false;
  buffer_mgmt_rst2 := false;
  buffer_tx_up1 := false;
  buffer_tx_up2 := false;
end;

procedure clear_buffer_tx();
begin
  send_seen1 := false;
  send_seen2 := false;
  send_last := false;
  done_toggle := false;
  sending := false;
  buffer_tx_rst1 := false;
  buffer_tx_rst2 := false;
  buffer_mgmt_up1 := false;
  buffer_mgmt_up2 := false;
end;

-- An eth_rx reset clears the receiver, and the engine sees it at once. A mgmt reset
-- clears the queue on both sides with the engine.
procedure apply_resets();
begin
  if rx_req then
    receiving := false;
    undefine receive_slot;
    rx_run1 := false;
    rx_run2 := false;
    for s : slot_t do
      if queued[s] then
        doomed[s] := true;
      end;
    end;
    if !SLOTS_KEPT_BY_RX_RESET then
      for s : slot_t do
        commit_toggle[s] := false;
        commit_fresh[s] := false;
        release_seen1[s] := false;
        release_seen2[s] := false;
      end;
    end;
  end;
  if mgmt_req then
    clear_queue();
    engine := idle;
    undefine engine_slot;
    undefine engine_seq;
    rx_run1 := false;
    rx_run2 := false;
  end;
  if buffer_in_reset() then
    clear_buffer_mgmt();
    clear_buffer_tx();
  end;
end;

startstate
begin
  rx_req := false;
  mgmt_req := false;
  tx_req := false;
  engine := idle;
  undefine engine_slot;
  undefine engine_seq;
  undefine buffer_seq;
  undefine sending_seq;
  clear_queue();
  rx_run1 := false;
  rx_run2 := false;
  buffer_busy := false;
  clear_buffer_mgmt();
  clear_buffer_tx();
  for q : seq_t do
    answered[q] := true;
  end;
  next_seq := 0;
end;

-- ETH_RX CLOCK
-- event: 0 nothing, 1 SFD, 2 good end of frame, 3 bad end of frame
ruleset event : 0..3; old : boolean do
rule "eth_rx tick"
  !rx_req
==>
var
  free : flags_t;
  slot : slot_t;
begin
  for s : slot_t do
    free[s] := commit_toggle[s] = release_seen2[s];
  end;

  if event = 1 & queue_rx_rst2 & !receiving then
    if CLAIM_AT_SFD & !free[0] & !free[1] then
      -- no slot, the frame is checked and dropped
    else
      slot := free[0] ? 0 : 1;
      assert !held[slot] "frame written over an unreleased frame";
      receiving := true;
      receive_slot := slot;
    end;
  elsif event = 2 & receiving & label_free(next_seq) & commits_seen() then
    assert !held[receive_slot] "frame written over an unreleased frame";
    if free[receive_slot] then
      held[receive_slot] := true;
      held_seq[receive_slot] := next_seq;
      answered[next_seq] := false;
      waiting[waiting_count] := next_seq;
      waiting_count := waiting_count + 1;
      next_seq := (next_seq + 1) % SEQ;
      commit_toggle[receive_slot] := !commit_toggle[receive_slot];
      commit_fresh[receive_slot] := true;
    end;
    receiving := false;
    undefine receive_slot;
  elsif event = 3 & receiving then
    receiving := false;
    undefine receive_slot;
  end;

  -- the first stage catches the old or the new value of a toggle that has just flipped
  release_seen2 := release_seen1;
  for s : slot_t do
    if old & release_fresh[s] then
      release_seen1[s] := !release_toggle[s];
    else
      release_seen1[s] := release_toggle[s];
    end;
    release_fresh[s] := false;
  end;

  queue_rx_rst2 := queue_rx_rst1;
  queue_rx_rst1 := !mgmt_req;
end;
end;

-- MGMT CLOCK
ruleset step : boolean; old : boolean do
rule "mgmt tick"
  !mgmt_req
==>
var
  buffer_running : boolean;
  was_queued : flags_t;
  was_older : slot_t;
  arrival : boolean;
  arrival_slot : slot_t;
  head : slot_t;
  taken : boolean;
begin
  buffer_running := !buffer_in_reset() & buffer_mgmt_rst2 & buffer_tx_up2;
  was_queued := queued;
  was_older := older;
  taken := false;

  -- response sent
  if !buffer_in_reset() then
    done_seen2 := done_seen1;
    done_seen1 := done_toggle;
    if done_seen2 != done_last then
      done_last := done_seen2;
      buffer_busy := false;
    end;
  end;

  -- arrivals, one slot per cycle
  arrival := commit_seen2[0] != commit_last[0] | commit_seen2[1] != commit_last[1];
  if arrival then
    arrival_slot := commit_seen2[0] = commit_last[0] ? 1 : 0;
    commit_last[arrival_slot] := commit_seen2[arrival_slot];
    assert held[arrival_slot] "arrival of a slot without a frame";
    queued[arrival_slot] := true;
    if OLDER_AT_ARRIVAL then
      older := was_queued[1 - arrival_slot] ? 1 - arrival_slot : arrival_slot;
    elsif !was_queued[1 - arrival_slot] then
      older := arrival_slot;
    end;
  end;

  -- an eth_rx reset gives back the queued slots, otherwise the engine may take one
  if !rx_run2 then
    for s : slot_t do
      if was_queued[s] then
        queued[s] := false;
        release_toggle[s] := !release_toggle[s];
        release_fresh[s] := true;
        held[s] := false;
        doomed[s] := false;
        forget_waiting(held_seq[s]);
        undefine held_seq[s];
      end;
    end;
  elsif step & engine = idle & !buffer_busy & rx_up2 & (was_queued[0] | was_queued[1]) then
    head := (was_queued[0] & was_queued[1]) ? was_older : (was_queued[1] ? 1 : 0);
    assert held[head] "service of a slot without a frame";
    assert !doomed[head] "frame lost to an eth_rx reset served";
    assert waiting_count > 0 & waiting[0] = held_seq[head] "request served out of order or twice";
    forget_waiting(held_seq[head]);
    queued[head] := false;
    taken := true;
    engine := serving;
    engine_slot := head;
    engine_seq := held_seq[head];
    if !SERVICE_HOLDS_SLOT then
      held[head] := false;
      release_toggle[head] := !release_toggle[head];
      release_fresh[head] := true;
    end;
  end;

  if step & !taken then
    switch engine
    case idle:
    case serving:
      -- the request is read from its slot while the accesses run
      assert SERVICE_HOLDS_SLOT -> (held[engine_slot] & held_seq[engine_slot] = engine_seq)
        "frame in service overwritten";
      if !SERVICE_HOLDS_SLOT then
        assert !receiving | receive_slot != engine_slot "frame in service overwritten";
      end;
      engine := writing;
    case writing:
      assert !sending "response buffer written while it is sent";
      if SERVICE_HOLDS_SLOT then
        held[engine_slot] := false;
        undefine held_seq[engine_slot];
        release_toggle[engine_slot] := !release_toggle[engine_slot];
        release_fresh[engine_slot] := true;
      end;
      if buffer_running then
        send_toggle := !send_toggle;
        buffer_busy := true;
        buffer_seq := engine_seq;
      end;
      engine := idle;
      undefine engine_slot;
      undefine engine_seq;
    end;
  end;

  commit_seen2 := commit_seen1;
  for s : slot_t do
    if old & commit_fresh[s] then
      commit_seen1[s] := !commit_toggle[s];
    else
      commit_seen1[s] := commit_toggle[s];
    end;
    commit_fresh[s] := false;
  end;
  rx_up2 := rx_up1;
  rx_up1 := queue_rx_rst2;
  rx_run2 := rx_run1;
  rx_run1 := !rx_req;

  if !buffer_in_reset() then
    buffer_mgmt_rst2 := buffer_mgmt_rst1;
    buffer_mgmt_rst1 := true;
    buffer_tx_up2 := buffer_tx_up1;
    buffer_tx_up1 := buffer_tx_rst2;
  end;
end;
end;

-- ETH_TX CLOCK
ruleset finish : boolean do
rule "eth_tx tick"
  !buffer_in_reset()
==>
begin
  if sending & finish then
    sending := false;
    undefine sending_seq;
    done_toggle := !done_toggle;
  end;

  send_seen2 := send_seen1;
  send_seen1 := send_toggle;
  if !sending & send_seen2 != send_last then
    send_last := send_seen2;
    assert !answered[buffer_seq] "second response to one request";
    answered[buffer_seq] := true;
    sending := true;
    sending_seq := buffer_seq;
  end;

  buffer_tx_rst2 := buffer_tx_rst1;
  buffer_tx_rst1 := true;
  buffer_mgmt_up2 := buffer_mgmt_up1;
  buffer_mgmt_up1 := buffer_mgmt_rst2;
end;
end;

-- RESETS
rule "eth_rx reset asserted" !rx_req ==>
begin
  rx_req := true;
  apply_resets();
end;

rule "eth_rx reset released" rx_req ==> begin rx_req := false; end;

rule "mgmt reset asserted" !mgmt_req ==>
begin
  mgmt_req := true;
  apply_resets();
end;

rule "mgmt reset released" mgmt_req ==> begin mgmt_req := false; end;

rule "eth_tx reset asserted" !tx_req ==>
begin
  tx_req := true;
  apply_resets();
end;

rule "eth_tx reset released" tx_req ==> begin tx_req := false; end;

-- CHECKS
invariant "queued only with a frame"
  forall s : slot_t do queued[s] -> held[s] end;

-- The engine waits on buffer_busy, so a busy flag with no response anywhere in flight
-- would stop every later response. This stands in for a liveness property, which made
-- the run too long.
invariant "buffer busy only with a response in flight"
  buffer_busy -> (buffer_in_reset() | send_toggle != send_last | sending | done_toggle != done_last);

cover "queue full" held[0] & held[1] & !receiving;
cover "second slot older" queued[0] & queued[1] & older = 1;
cover "eth_rx reset during service" rx_req & engine != idle;
cover "frame lost to an eth_rx reset" doomed[0] | doomed[1];
