const
  GROUPS: 2;
  SLOTS: 3;
  MODULUS: 8;              -- stands for 2^16
  HALF: 4;
  LATE: 2;                 -- a frame up to this far behind the newest number is late
  DEPTH: 2;                -- words per group channel
  OPEN_LIFE: 2;            -- ticks within which an open event has closed
  LIFE: 4;                 -- ticks within which the scheduler releases a closed slot
  FRESH: 3;                -- an open this many ticks old no longer names a rejoin
  RELOCK_TICKS: 3;         -- ticks from clock return to frame lock
  REJOIN_TICKS: 3;         -- ticks after which a rejoin number has surely passed
  REJOIN_RULE: 2;          -- newest plus two: 0 always, 1 while the other group is up, 2 after a recent open
  REJOIN_AGES: true;       -- a rejoin number lapses after REJOIN_TICKS
  TRACKS: true;            -- senders send track words
  LOSS: false;             -- group clocks can be lost

type
  group_t: 0..GROUPS-1;
  slot_t: 0..SLOTS-1;
  evt_t: 0..MODULUS-1;
  count_t: 0..SLOTS;
  seq_t: 0..SLOTS;
  depth_t: 0..DEPTH;
  kind_t: enum { SOF, TRK, EOF };
  msg_t: record kind: kind_t; evt: evt_t; end;
  chan_t: record count: depth_t; entry: array [0..DEPTH-1] of msg_t; end;
  mode_t: enum { UP, DOWN, RELOCK, REJOIN };
  gstat_t: enum { WAIT, ACTIVE, DONE, MISSING, INCOMPLETE, DOWNED };
  sstate_t: enum { FREE, OPEN, CLOSED };
  slot_rec: record
    state: sstate_t;
    evt: evt_t;
    seq: seq_t;            -- events opened before it and still open, for the order check
    gstat: array [group_t] of gstat_t;
  end;
  fstate_t: enum { IDLE, COLLECT, DISCARD };
  frame_rec: record state: fstate_t; slot: slot_t; evt: evt_t; end;
  phase_t: enum { READY, STARTED, SENT_TRACK };
  sender_rec: record phase: phase_t; done: boolean; end;

var
  sender: array [group_t] of sender_rec;
  chan: array [group_t] of chan_t;
  mode: array [group_t] of mode_t;
  relock_age: array [group_t] of 0..RELOCK_TICKS;
  rejoin_any: array [group_t] of boolean;
  rejoin_evt: array [group_t] of evt_t;
  rejoin_base: array [group_t] of evt_t;         -- event at the pins when the rejoin was named
  rejoin_age: array [group_t] of 0..REJOIN_TICKS;
  frame: array [group_t] of frame_rec;
  slot: array [slot_t] of slot_rec;
  order: array [slot_t] of slot_t;
  order_count: count_t;
  newest: evt_t;
  newest_valid: boolean;
  open_age: 0..FRESH;

-- NUMBER ARITHMETIC

function distance(a: evt_t; b: evt_t): evt_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function before(a: evt_t; b: evt_t): boolean;
begin
  return distance(a, b) >= HALF;
end;

function final(s: gstat_t): boolean;
begin
  return s != WAIT & s != ACTIVE;
end;

-- CHANNELS

procedure push(g: group_t; k: kind_t; e: evt_t);
begin
  assert chan[g].count < DEPTH "channel overrun";
  chan[g].entry[chan[g].count].kind := k;
  chan[g].entry[chan[g].count].evt := e;
  chan[g].count := chan[g].count + 1;
end;

procedure flush(g: group_t);
begin
  chan[g].count := 0;
  undefine chan[g].entry;
end;

-- SLOT TABLE

procedure discard(g: group_t; e: evt_t);
begin
  frame[g].state := DISCARD;
  frame[g].evt := e;
  undefine frame[g].slot;
end;

procedure collect(g: group_t; s: slot_t; e: evt_t);
begin
  frame[g].state := COLLECT;
  frame[g].slot := s;
  frame[g].evt := e;
end;

procedure end_frame(g: group_t);
begin
  frame[g].state := IDLE;
  undefine frame[g].slot;
  undefine frame[g].evt;
end;

function initial_status(h: group_t; e: evt_t): gstat_t;
begin
  if mode[h] = UP then return WAIT; end;
  if mode[h] = REJOIN then
    if rejoin_any[h] | !before(e, rejoin_evt[h]) then return WAIT; end;
  end;
  return DOWNED;
end;

procedure open_event(g: group_t; e: evt_t);
var s: slot_t; free_found: boolean;
begin
  newest := e;
  newest_valid := true;
  open_age := 0;
  free_found := false;
  for i: slot_t do
    if !free_found & slot[i].state = FREE then
      free_found := true;
      s := i;
    end;
  end;
  if !free_found then
    discard(g, e);
    return;
  end;
  assert slot[s].state = FREE "slot taken twice";
  slot[s].state := OPEN;
  slot[s].evt := e;
  slot[s].seq := order_count;
  for h: group_t do
    if h = g then
      slot[s].gstat[h] := ACTIVE;
    else
      slot[s].gstat[h] := initial_status(h, e);
    end;
  end;
  order[order_count] := s;
  order_count := order_count + 1;
  collect(g, s, e);
end;

procedure open_or_join(g: group_t; e: evt_t; any: boolean);
var found: boolean; s: slot_t; d: evt_t;
begin
  found := false;
  for i: slot_t do
    if slot[i].state != FREE then
      if slot[i].evt = e then
        found := true;
        s := i;
      end;
    end;
  end;
  if found then
    if slot[s].state = OPEN & slot[s].gstat[g] = WAIT then
      slot[s].gstat[g] := ACTIVE;
      collect(g, s, e);
    else
      discard(g, e);
    end;
    return;
  end;
  if newest_valid & !any then
    d := distance(e, newest);
    if d = 0 | d >= MODULUS - LATE then
      discard(g, e);
      return;
    end;
  end;
  open_event(g, e);
end;

procedure leave_rejoin(g: group_t);
begin
  mode[g] := UP;
  undefine rejoin_any[g];
  undefine rejoin_evt[g];
  undefine rejoin_base[g];
  undefine rejoin_age[g];
end;

procedure start_frame(g: group_t; e: evt_t);
var any: boolean;
begin
  assert mode[g] != DOWN "frame from a group that is down";
  if mode[g] = RELOCK then
    discard(g, e);
    return;
  end;
  any := false;
  if mode[g] = REJOIN then
    if !rejoin_any[g] & before(e, rejoin_evt[g]) then
      assert before(e, rejoin_base[g]) | distance(e, rejoin_base[g]) <= 1
        "rejoin drops a frame of an event that began after the rejoin was named";
      discard(g, e);
      return;
    end;
    any := rejoin_any[g];
    leave_rejoin(g);
  end;
  open_or_join(g, e, any);
end;

-- BUILDER

procedure take(g: group_t; m: msg_t);
var s: slot_t;
begin
  switch frame[g].state
  case IDLE:
    if m.kind = SOF then
      start_frame(g, m.evt);
    else
      error "word outside a frame";
    end;
  case COLLECT:
    s := frame[g].slot;
    if m.kind = SOF then
      slot[s].gstat[g] := INCOMPLETE;
      end_frame(g);
      start_frame(g, m.evt);
    elsif m.evt != frame[g].evt then
      error "word of another number inside a frame";
    elsif m.kind = TRK then
      assert slot[s].state = OPEN & slot[s].gstat[g] = ACTIVE "track for an event that is not collecting";
      assert slot[s].evt = m.evt "track joins an event of another number";
    else
      slot[s].gstat[g] := DONE;
      end_frame(g);
    end;
  case DISCARD:
    if m.kind = SOF then
      end_frame(g);
      start_frame(g, m.evt);
    elsif m.evt != frame[g].evt then
      error "word of another number inside a discarded frame";
    elsif m.kind = EOF then
      end_frame(g);
    end;
  end;
end;

ruleset g: group_t do
  rule "builder takes a word"
    chan[g].count > 0
  ==>
  var m: msg_t;
  begin
    m := chan[g].entry[0];
    for i: 0..DEPTH-2 do
      if i + 1 < chan[g].count then
        chan[g].entry[i] := chan[g].entry[i + 1];
      end;
    end;
    undefine chan[g].entry[chan[g].count - 1];
    chan[g].count := chan[g].count - 1;
    take(g, m);
  end;

  rule "frame time-out"
    frame[g].state = COLLECT
  ==>
  begin
    slot[frame[g].slot].gstat[g] := INCOMPLETE;
    discard(g, frame[g].evt);
  end;
end;

ruleset s: slot_t; g: group_t do
  rule "missing window expires"
    slot[s].state = OPEN & slot[s].gstat[g] = WAIT
  ==>
  begin
    slot[s].gstat[g] := MISSING;
  end;
end;

rule "close oldest event"
  order_count > 0 & final(slot[order[0]].gstat[0]) & final(slot[order[0]].gstat[1])
==>
var s: slot_t;
begin
  s := order[0];
  assert slot[s].state = OPEN "closing an event that is not open";
  assert slot[s].seq = 0 "event closed out of opening order";
  slot[s].state := CLOSED;
  undefine slot[s].seq;
  undefine slot[s].gstat;
  for i: slot_t do
    if slot[i].state = OPEN then
      slot[i].seq := slot[i].seq - 1;
    end;
  end;
  for i: 0..SLOTS-2 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

ruleset s: slot_t do
  rule "scheduler releases slot"
    slot[s].state = CLOSED
  ==>
  begin
    slot[s].state := FREE;
    undefine slot[s].evt;
    undefine slot[s].seq;
    undefine slot[s].gstat;
  end;
end;

-- GROUP CLOCKS

ruleset g: group_t do
  rule "group clock lost"
    LOSS & mode[g] != DOWN
  ==>
  begin
    mode[g] := DOWN;
    undefine relock_age[g];
    undefine rejoin_any[g];
    undefine rejoin_evt[g];
    undefine rejoin_base[g];
    undefine rejoin_age[g];
    flush(g);
    undefine sender[g];
    if frame[g].state = COLLECT then
      slot[frame[g].slot].gstat[g] := INCOMPLETE;
    end;
    end_frame(g);
    for s: slot_t do
      if slot[s].state = OPEN then
        if slot[s].gstat[g] = WAIT then
          slot[s].gstat[g] := DOWNED;
        end;
      end;
    end;
  end;

  ruleset started: boolean do
    rule "group clock returns"
      mode[g] = DOWN
    ==>
    begin
      mode[g] := RELOCK;
      relock_age[g] := 0;
      sender[g].phase := READY;
      sender[g].done := started;
    end;
  end;

  rule "frame lock, rejoin named"
    mode[g] = RELOCK & relock_age[g] = RELOCK_TICKS
  ==>
  var reference: boolean;
  begin
    reference := newest_valid;
    if REJOIN_RULE = 1 then
      reference := reference & mode[1 - g] = UP;
    elsif REJOIN_RULE = 2 then
      reference := reference & open_age < FRESH;
    end;
    mode[g] := REJOIN;
    undefine relock_age[g];
    rejoin_base[g] := 0;
    rejoin_age[g] := 0;
    rejoin_any[g] := !reference;
    if reference then
      rejoin_evt[g] := (newest + 2) % MODULUS;
    else
      undefine rejoin_evt[g];
    end;
  end;
end;

-- TRACK FINDERS

ruleset g: group_t do
  rule "send start of frame"
    mode[g] != DOWN & sender[g].phase = READY & !sender[g].done & chan[g].count < DEPTH
  ==>
  begin
    push(g, SOF, 0);
    sender[g].phase := STARTED;
  end;

  rule "skip frame"
    mode[g] != DOWN & sender[g].phase = READY & !sender[g].done
  ==>
  begin
    sender[g].done := true;
  end;

  rule "send track"
    TRACKS & mode[g] != DOWN & sender[g].phase = STARTED & chan[g].count < DEPTH
  ==>
  begin
    push(g, TRK, 0);
    sender[g].phase := SENT_TRACK;
  end;

  rule "send end of frame"
    mode[g] != DOWN & sender[g].phase != READY & chan[g].count < DEPTH
  ==>
  begin
    push(g, EOF, 0);
    sender[g].phase := READY;
    sender[g].done := true;
  end;

  rule "cut frame"
    mode[g] != DOWN & sender[g].phase != READY
  ==>
  begin
    sender[g].phase := READY;
    sender[g].done := true;
  end;
end;

-- EVENT PERIODS

function period_over(): boolean;
begin
  for g: group_t do
    if mode[g] != DOWN then
      if sender[g].phase != READY | !sender[g].done then return false; end;
    end;
    for i: 0..DEPTH-1 do
      if i < chan[g].count then
        if chan[g].entry[i].evt != 0 then return false; end;
      end;
    end;
  end;
  for s: slot_t do
    if slot[s].state = OPEN & distance(0, slot[s].evt) + 1 >= OPEN_LIFE then return false; end;
    if slot[s].state = CLOSED & distance(0, slot[s].evt) + 1 >= LIFE then return false; end;
  end;
  return true;
end;

-- Every number is held relative to the event now at the pins, so a new
-- period shifts them all down. This folds the rotations of a state into one,
-- and each state then stands for itself at every point of the wrap.
function shifted(e: evt_t; step: evt_t): evt_t;
begin
  return (e + MODULUS - step) % MODULUS;
end;

procedure next_period(step: evt_t);
begin
  for g: group_t do
    for i: 0..DEPTH-1 do
      if i < chan[g].count then
        chan[g].entry[i].evt := shifted(chan[g].entry[i].evt, step);
      end;
    end;
    if frame[g].state != IDLE then
      frame[g].evt := shifted(frame[g].evt, step);
    end;
    if mode[g] = REJOIN then
      if !rejoin_any[g] then
        rejoin_evt[g] := shifted(rejoin_evt[g], step);
      end;
      rejoin_base[g] := shifted(rejoin_base[g], step);
      if rejoin_age[g] < REJOIN_TICKS then
        rejoin_age[g] := rejoin_age[g] + 1;
      end;
      if REJOIN_AGES & rejoin_age[g] = REJOIN_TICKS then
        leave_rejoin(g);
      end;
    end;
    if mode[g] != DOWN then
      sender[g].done := false;
    end;
    if mode[g] = RELOCK & relock_age[g] < RELOCK_TICKS then
      relock_age[g] := relock_age[g] + 1;
    end;
  end;
  for s: slot_t do
    if slot[s].state != FREE then
      slot[s].evt := shifted(slot[s].evt, step);
    end;
  end;
  if newest_valid then
    newest := shifted(newest, step);
  end;
  if open_age < FRESH then
    open_age := open_age + 1;
  end;
end;

rule "next event"
  period_over()
==>
begin
  next_period(1);
end;

rule "track finders restart numbering"
  period_over() & mode[0] = UP & mode[1] = UP & chan[0].count = 0 & chan[1].count = 0
==>
begin
  next_period(HALF + 1);
end;

startstate
begin
  for g: group_t do
    sender[g].phase := READY;
    sender[g].done := false;
    chan[g].count := 0;
    undefine chan[g].entry;
    mode[g] := UP;
    undefine relock_age[g];
    undefine rejoin_any[g];
    undefine rejoin_evt[g];
    undefine rejoin_base[g];
    undefine rejoin_age[g];
    frame[g].state := IDLE;
    undefine frame[g].slot;
    undefine frame[g].evt;
  end;
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].evt;
    undefine slot[s].seq;
    undefine slot[s].gstat;
  end;
  undefine order;
  order_count := 0;
  undefine newest;
  newest_valid := false;
  open_age := FRESH;
end;

-- PROPERTIES

invariant "one slot per event number"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot[a].state != FREE & slot[b].state != FREE) -> slot[a].evt != slot[b].evt
  end end;

invariant "collecting frame owns its slot"
  forall g: group_t do
    frame[g].state = COLLECT ->
      (slot[frame[g].slot].state = OPEN & slot[frame[g].slot].gstat[g] = ACTIVE
       & slot[frame[g].slot].evt = frame[g].evt)
  end;

invariant "one collecting event per group"
  forall s: slot_t do forall g: group_t do
    (slot[s].state = OPEN & slot[s].gstat[g] = ACTIVE) -> (frame[g].state = COLLECT & frame[g].slot = s)
  end end;

invariant "order queue holds exactly the open slots"
  forall s: slot_t do
    (slot[s].state = OPEN) = (exists i: slot_t do i < order_count & order[i] = s end)
  end;

invariant "oldest open event has a rule that moves it"
  order_count > 0 ->
    forall g: group_t do
      final(slot[order[0]].gstat[g]) | slot[order[0]].gstat[g] = WAIT
      | (slot[order[0]].gstat[g] = ACTIVE & frame[g].state = COLLECT & frame[g].slot = order[0])
    end;
