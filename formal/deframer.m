-- CONSTANTS
const
  W : 4;                    -- ticks per window, one tick is 64 core cycles
  S : 2;                    -- windows per symbol
  NSLOT : 3;                -- window slots in the input buffer
  WMOD : 6;                 -- window numbers, modulo
  OFFSET : 5;               -- SFD to playout point, ticks (320 cycles)
  TOL : 1;                  -- SFD tolerance before a slip, ticks

  -- Protocol variants. The run script flips these to plant bugs.
  COMMIT_AT_FCS : true;     -- commit only after a good FCS
  CONSUME_TAG : true;       -- the playout point invalidates the slot it reads
  CLEAR_ON_WRITE : true;    -- a frame invalidates its slot before writing it
  LATE_CHECK : true;        -- a commit too close to the playout point is discarded

-- TYPES
type
  win_t : 0..WMOD-1;
  slot_t : 0..NSLOT-1;
  tick_t : 0..W-1;
  play_t : enum { unacquired, waiting, playing, muted };
  frame_t : enum { no_frame, good, good_gap, bad_fcs, bad_header };
  content_t : enum { junk, partial, complete };
  event_t : enum { quiet_tick, acquired, played, played_start, recovered,
                   missing, late, fcs_drop, header_drop, slip, gap_used, reset };

  slot_rec : record
    valid : boolean;        -- design tag
    win : win_t;
    content : content_t;    -- ghost: what the slot RAM holds
    owner : win_t;
    fresh : boolean;        -- ghost: committed since its last playout point
  end;

-- STATE
var
  pstate : play_t;
  pw : win_t;               -- window at the playout point
  pt : tick_t;
  reading : boolean;

  rx_on : boolean;          -- deframer writing a frame
  rx_win : win_t;
  rx_good : boolean;
  rx_long : boolean;        -- four ticks on the link rather than three
  rx_acquire : boolean;     -- arrived while unacquired
  link_left : 0..W;

  slots : array [slot_t] of slot_rec;

  loss_pending : boolean;   -- ghost: a window was lost since the last symbol start played
  event : event_t;          -- ghost: what this cycle did, for the cover checks

-- HELPERS
function slot_of(k : win_t) : slot_t;
begin
  return k % NSLOT;
end;

function ticks_to(k : win_t) : 0..WMOD*W;
begin
  return ((k + WMOD - pw) % WMOD) * W + W - pt;
end;

procedure drop_tags();
begin
  for s : slot_t do
    slots[s].valid := false;
    slots[s].fresh := false;
  end;
end;

procedure tidy();
begin
  for s : slot_t do
    if !slots[s].valid then
      undefine slots[s].win;
    end;
    if !slots[s].valid & !(rx_on & slot_of(rx_win) = s)
       & !(reading & slot_of(pw) = s) then
      slots[s].content := junk;
      undefine slots[s].owner;
      slots[s].fresh := false;
    end;
  end;
  if !rx_on then
    undefine rx_win;
    rx_good := false;
    rx_long := false;
    rx_acquire := false;
  end;
  if pstate = unacquired then
    undefine pw;
    undefine pt;
  end;
end;

procedure lose();
begin
  loss_pending := true;
end;

startstate
begin
  pstate := unacquired;
  reading := false;
  rx_on := false;
  link_left := 0;
  for s : slot_t do
    slots[s].valid := false;
    slots[s].content := junk;
    slots[s].fresh := false;
  end;
  loss_pending := false;
  event := quiet_tick;
  tidy();
end;

-- CORE CYCLE
ruleset kind : frame_t; k : win_t; long : boolean do
rule "tick"
  (kind = no_frame & k = 0 & !long) | (kind != no_frame & link_left <= 1)
==>
var
  s : slot_t;
  dist : 0..WMOD*W;
  start : boolean;
begin
  event := quiet_tick;

  -- playout point
  if pstate != unacquired then
    if pt = W - 1 then
      pt := 0;
      pw := (pw + 1) % WMOD;
      s := slot_of(pw);
      start := pw % S = 0;
      reading := false;

      if start then
        pstate := playing;
      end;

      if pstate = playing then
        if slots[s].valid & slots[s].win = pw then
          assert slots[s].content = complete & slots[s].owner = pw & slots[s].fresh
            "played window is not the committed window with its number";
          reading := true;
          if start & loss_pending then
            event := recovered;
          elsif start then
            event := played_start;
          else
            event := played;
          end;
          if start then
            loss_pending := false;
          end;
        else
          assert !(slots[s].content = complete & slots[s].owner = pw & slots[s].fresh)
            "window committed in time was not played";
          pstate := muted;
          event := missing;
          lose();
        end;
      end;

      slots[s].fresh := false;
      if CONSUME_TAG then
        slots[s].valid := false;
      end;
    else
      pt := pt + 1;
    end;
  end;

  -- segment writes and FCS
  if link_left > 0 then
    link_left := link_left - 1;
    if rx_on then
      s := slot_of(rx_win);
      assert !(reading & slot_of(pw) = s) "deframer writes the slot being played";

      if link_left = 0 then
        rx_on := false;
        if !rx_good then
          slots[s].content := junk;
          event := fcs_drop;
          lose();
        elsif rx_acquire then
          pstate := waiting;
          pw := (rx_win + WMOD - 1) % WMOD;
          if rx_long then pt := W + 3 - OFFSET; else pt := W + 2 - OFFSET; end;
          slots[s].valid := true;
          slots[s].win := rx_win;
          slots[s].content := complete;
          slots[s].fresh := true;
          event := acquired;
        elsif LATE_CHECK & pstate != unacquired & ticks_to(rx_win) <= W + 1 then
          slots[s].content := junk;
          event := late;
          lose();
        else
          if COMMIT_AT_FCS then
            slots[s].valid := true;
            slots[s].win := rx_win;
          end;
          slots[s].content := complete;
          slots[s].fresh := true;
        end;
      end;
    end;
  end;

  -- frame start
  if kind = bad_header then
    if long then link_left := W - 1; else link_left := W - 2; end;
    event := header_drop;
    lose();
  elsif kind != no_frame then
    if long then link_left := W - 1; else link_left := W - 2; end;
    rx_on := true;
    rx_win := k;
    rx_good := kind != bad_fcs;
    rx_long := long;
    rx_acquire := pstate = unacquired;

    if pstate != unacquired then
      dist := ticks_to(k);
      if dist + TOL < W + OFFSET | dist > W + OFFSET + TOL then
        pstate := unacquired;
        reading := false;
        drop_tags();
        rx_acquire := true;
        event := slip;
        lose();
      elsif kind = good_gap then
        event := gap_used;
      end;
    end;

    s := slot_of(k);
    assert !(reading & slot_of(pw) = s) "deframer writes the slot being played";
    if CLEAR_ON_WRITE then
      slots[s].valid := false;
    end;
    slots[s].content := partial;
    slots[s].owner := k;
    slots[s].fresh := false;
    if !COMMIT_AT_FCS & pstate != unacquired & !rx_acquire then
      slots[s].valid := true;
      slots[s].win := k;
    end;
  end;

  tidy();
end;
end;

rule "core reset"
  true
==>
begin
  pstate := unacquired;
  reading := false;
  rx_on := false;
  drop_tags();
  loss_pending := true;
  event := reset;
  tidy();
end;

-- CHECKS
invariant "a slot being read holds its window"
  reading -> (slots[slot_of(pw)].content = complete & slots[slot_of(pw)].owner = pw);

cover "frame acquires the downlink" event = acquired;
cover "window played" event = played;
cover "late frame discarded" event = late;
cover "bad FCS discarded" event = fcs_drop;
cover "bad header dropped" event = header_drop;
cover "missing window mutes" event = missing;
cover "slip" event = slip;
cover "sequence gap frame used" event = gap_used;
cover "output correct again at a symbol start after a loss" event = recovered;

liveness "a symbol start can always be played" event = recovered | event = played_start;
