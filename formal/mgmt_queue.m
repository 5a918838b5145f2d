-- CONSTANTS
const
  SLOTS : 2;                -- request queue slots
  PMOD : 4;                 -- queue pointer range, one wrap bit above the index
  SEQ : 4;                  -- request sequence numbers, modulo

  -- Protocol variants. The run script flips these to plant bugs.
  CLAIM_AT_SFD : true;      -- a slot is claimed at the SFD, and a frame without one is not written
  SERVICE_HOLDS_SLOT : true;  -- the frame in service keeps its slot until its response is written
  QUEUE_WAITS_FOR_SERVICE : true;  -- the queue's mgmt half leaves reset only with the engine idle
  BUSY_CLEARED_BY_RESET : true;  -- the buffer crossing reset also frees the engine's busy flag

-- TYPES
type
  ptr_t : 0..PMOD-1;
  slot_t : 0..SLOTS-1;
  seq_t : 0..SEQ-1;
  engine_t : enum { idle, serving, writing };

-- STATE
var
  -- eth_rx half of the request queue
  receiving : boolean;
  receive_slot : slot_t;
  commit_ptr : ptr_t;
  commit_fresh : boolean;
  release_seen1, release_seen2 : ptr_t;
  queue_rx_rst1, queue_rx_rst2 : boolean;   -- released, through two flops
  queue_mgmt_up1, queue_mgmt_up2 : boolean; -- mgmt half seen released

  -- mgmt half of the request queue and the engine
  commit_seen1, commit_seen2 : ptr_t;
  release_ptr : ptr_t;
  release_fresh : boolean;
  queue_mgmt_rst1, queue_mgmt_rst2 : boolean;
  queue_rx_up1, queue_rx_up2 : boolean;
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
  held : array [slot_t] of boolean;          -- the slot holds an unreleased frame
  held_seq : array [slot_t] of seq_t;
  answered : array [seq_t] of boolean;
  next_seq : seq_t;
  expect_seq : seq_t;

-- RESET
function queue_in_reset() : boolean;
begin
  return rx_req | mgmt_req;
end;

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

procedure clear_queue_rx();
begin
  receiving := false;
  commit_ptr := 0;
  commit_fresh := false;
  release_seen1 := 0;
  release_seen2 := 0;
  queue_rx_rst1 := false;
  queue_rx_rst2 := false;
  queue_mgmt_up1 := false;
  queue_mgmt_up2 := false;
end;

procedure clear_queue_mgmt();
begin
  commit_seen1 := 0;
  commit_seen2 := 0;
  release_ptr := 0;
  release_fresh := false;
  queue_mgmt_rst1 := false;
  queue_mgmt_rst2 := false;
  queue_rx_up1 := false;
  queue_rx_up2 := false;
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

-- Queued frames that are not in service are lost to a queue reset.
procedure apply_resets();
begin
  if queue_in_reset() then
    clear_queue_rx();
    clear_queue_mgmt();
    for s : slot_t do
      if held[s] & !in_service(s) then
        held[s] := false;
      end;
    end;
    expect_seq := next_seq;
  end;
  if mgmt_req then
    if engine != idle then
      held[engine_slot] := false;
    end;
    engine := idle;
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
  undefine receive_slot;
  undefine buffer_seq;
  undefine sending_seq;
  clear_queue_rx();
  clear_queue_mgmt();
  buffer_busy := false;
  clear_buffer_mgmt();
  clear_buffer_tx();
  for s : slot_t do
    held[s] := false;
    undefine held_seq[s];
  end;
  for q : seq_t do
    answered[q] := true;
  end;
  next_seq := 0;
  expect_seq := 0;
end;

-- ETH_RX CLOCK
-- event: 0 nothing, 1 SFD, 2 good end of frame, 3 bad end of frame
ruleset event : 0..3; old : boolean do
rule "eth_rx tick"
  !queue_in_reset()
==>
var
  running : boolean;
  queued : 0..PMOD-1;
  slot : slot_t;
begin
  running := queue_rx_rst2 & queue_mgmt_up2;
  queued := (commit_ptr + PMOD - release_seen2) % PMOD;
  slot := commit_ptr % SLOTS;

  if event = 1 & running & !receiving then
    if CLAIM_AT_SFD & queued = SLOTS then
      -- no slot, the frame is checked and dropped
    else
      assert !held[slot] "frame written over an unreleased frame";
      receiving := true;
      receive_slot := slot;
    end;
  elsif event = 2 & receiving & label_free(next_seq) then
    assert !held[receive_slot] "frame written over an unreleased frame";
    held[receive_slot] := true;
    held_seq[receive_slot] := next_seq;
    answered[next_seq] := false;
    next_seq := (next_seq + 1) % SEQ;
    receiving := false;
    if queued < SLOTS then
      commit_ptr := (commit_ptr + 1) % PMOD;
      commit_fresh := true;
    end;
  elsif event = 3 & receiving then
    receiving := false;
  end;

  -- the first stage catches the old or the new Gray value
  release_seen2 := release_seen1;
  if old & release_fresh then
    release_seen1 := (release_ptr + PMOD - 1) % PMOD;
  else
    release_seen1 := release_ptr;
  end;
  release_fresh := false;

  queue_rx_rst2 := queue_rx_rst1;
  queue_rx_rst1 := true;
  queue_mgmt_up2 := queue_mgmt_up1;
  queue_mgmt_up1 := queue_mgmt_rst2;
end;
end;

-- MGMT CLOCK
ruleset step : boolean; old : boolean do
rule "mgmt tick"
  !mgmt_req
==>
var
  queue_running : boolean;
  buffer_running : boolean;
  slot : slot_t;
begin
  queue_running := !queue_in_reset() & queue_mgmt_rst2 & queue_rx_up2;
  buffer_running := !buffer_in_reset() & buffer_mgmt_rst2 & buffer_tx_up2;

  -- response sent
  if !buffer_in_reset() then
    done_seen2 := done_seen1;
    done_seen1 := done_toggle;
    if done_seen2 != done_last then
      done_last := done_seen2;
      buffer_busy := false;
    end;
  end;

  if step then
    switch engine
    case idle:
      if queue_running & commit_seen2 != release_ptr then
        slot := release_ptr % SLOTS;
        assert held[slot] "service of a slot without a frame";
        assert held_seq[slot] = expect_seq "request served out of order or twice";
        expect_seq := (expect_seq + 1) % SEQ;
        engine := serving;
        engine_slot := slot;
        engine_seq := held_seq[slot];
        if !SERVICE_HOLDS_SLOT then
          held[slot] := false;
          release_ptr := (release_ptr + 1) % PMOD;
          release_fresh := true;
        end;
      end;
    case serving:
      -- the request is read from its slot while the accesses run
      assert SERVICE_HOLDS_SLOT -> (held[engine_slot] & held_seq[engine_slot] = engine_seq)
        "frame in service overwritten";
      if !SERVICE_HOLDS_SLOT then
        assert !receiving | receive_slot != engine_slot "frame in service overwritten";
      end;
      if !buffer_busy then
        engine := writing;
      end;
    case writing:
      assert !sending "response buffer written while it is sent";
      if SERVICE_HOLDS_SLOT then
        held[engine_slot] := false;
        if queue_running then
          release_ptr := (release_ptr + 1) % PMOD;
          release_fresh := true;
        end;
      end;
      if buffer_running then
        send_toggle := !send_toggle;
        buffer_busy := true;
        buffer_seq := engine_seq;
      end;
      engine := idle;
    end;
  end;

  if !queue_in_reset() then
    commit_seen2 := commit_seen1;
    if old & commit_fresh then
      commit_seen1 := (commit_ptr + PMOD - 1) % PMOD;
    else
      commit_seen1 := commit_ptr;
    end;
    commit_fresh := false;
    queue_mgmt_rst2 := queue_mgmt_rst1;
    queue_mgmt_rst1 := !QUEUE_WAITS_FOR_SERVICE | engine = idle | queue_mgmt_rst1;
    queue_rx_up2 := queue_rx_up1;
    queue_rx_up1 := queue_rx_rst2;
  end;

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
invariant "queue pointers within depth"
  (commit_ptr + PMOD - release_seen2) % PMOD <= SLOTS;

-- The engine waits on buffer_busy, so a busy flag with no response anywhere in flight
-- would stop every later response. This stands in for a liveness property, which made
-- the run too long.
invariant "buffer busy only with a response in flight"
  buffer_busy -> (buffer_in_reset() | send_toggle != send_last | sending | done_toggle != done_last);

cover "queue full" (commit_ptr + PMOD - release_seen2) % PMOD = SLOTS & receiving = false;
cover "eth_rx reset during service" rx_req & engine != idle;

