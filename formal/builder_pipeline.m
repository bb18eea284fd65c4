const
  GROUPS: 2;
  LANES: 2;                -- lanes per group, standing for eight
  LANES_GROUP_1: 1;        -- lanes in use in group 1
  SLOTS: 2;
  MODULUS: 4;
  HALF: 2;
  LATE: 1;
  DEPTH: 1;                -- words per lane FIFO
  OPEN_LIFE: 2;
  LIFE: 3;
  TRACKS: false;           -- lanes send track words
  JOIN_WINS: true;         -- a join beats a window expiry in the same cycle
  SOF_SPACING: true;       -- no start of frame is popped behind another in stage 2

type
  group_t: 0..GROUPS-1;
  lane_t: 0..LANES-1;
  pick_t: 0..LANES;        -- LANES means no pop
  slot_t: 0..SLOTS-1;
  choice_t: 0..SLOTS;      -- SLOTS means none
  evt_t: 0..MODULUS-1;
  count_t: 0..SLOTS;
  seq_t: 0..SLOTS;
  depth_t: 0..DEPTH;
  kind_t: enum { SOF, TRK, EOF };
  word_t: record kind: kind_t; evt: evt_t; end;
  fifo_t: record count: depth_t; entry: array [0..DEPTH-1] of word_t; end;
  gstat_t: enum { WAIT, ACTIVE, DONE, MISSING, INCOMPLETE };
  sstate_t: enum { FREE, OPEN, CLOSED };
  slot_rec: record
    state: sstate_t;
    evt: evt_t;
    seq: seq_t;
    gstat: array [group_t] of gstat_t;
  end;
  fstate_t: enum { IDLE, COLLECT, DISCARD };
  lane_rec: record started: boolean; done: boolean; end;
  group_rec: record
    fstate: fstate_t;
    fslot: slot_t;
    fevt: evt_t;
    short: boolean;                     -- a lane skipped the frame
    lane: array [lane_t] of lane_rec;
    last_lane: lane_t;                  -- round robin
    held: boolean;                      -- stage 2 register
    held_lane: lane_t;
    held_word: word_t;
  end;
  builder_t: record
    grp: array [group_t] of group_rec;
    slot: array [slot_t] of slot_rec;
    order: array [slot_t] of slot_t;
    order_count: count_t;
    newest: evt_t;
    newest_valid: boolean;
  end;
  phase_t: enum { READY, STARTED, SENT_TRACK };
  sender_rec: record phase: phase_t; done: boolean; end;

var
  b: builder_t;
  fifo: array [group_t] of array [lane_t] of fifo_t;
  sender: array [group_t] of array [lane_t] of sender_rec;

-- NUMBER ARITHMETIC

function in_use(g: group_t; l: lane_t): boolean;
begin
  return g = 0 | l < LANES_GROUP_1;
end;

function distance(x: evt_t; y: evt_t): evt_t;
begin
  return (x + MODULUS - y) % MODULUS;
end;

function final(s: gstat_t): boolean;
begin
  return s != WAIT & s != ACTIVE;
end;

-- STAGE 1

function head_is(g: group_t; l: lane_t; k: kind_t): boolean;
begin
  if fifo[g][l].count = 0 then return false; end;
  return fifo[g][l].entry[0].kind = k;
end;

function frame_start(var o: builder_t; g: group_t): boolean;
begin
  if !o.grp[g].held then return false; end;
  return o.grp[g].held_word.kind = SOF & o.grp[g].fstate = IDLE;
end;

function stalled(var o: builder_t; g: group_t): boolean;
begin
  return g = 1 & frame_start(o, 0) & frame_start(o, 1);
end;

function eligible(var o: builder_t; g: group_t; l: lane_t): boolean;
var w: word_t;
begin
  if fifo[g][l].count = 0 | stalled(o, g) then return false; end;
  w := fifo[g][l].entry[0];
  if w.kind != SOF then return true; end;
  if SOF_SPACING & o.grp[g].held then
    if o.grp[g].held_word.kind = SOF then return false; end;
  end;
  if o.grp[g].fstate = IDLE then return true; end;
  return w.evt = o.grp[g].fevt & !o.grp[g].lane[l].started & !o.grp[g].lane[l].done;
end;

-- A lane showing the start of another number has skipped the frame, or
-- was cut off inside it.
function skips(var o: builder_t; g: group_t; l: lane_t): boolean;
begin
  if o.grp[g].fstate = IDLE | !head_is(g, l, SOF) then return false; end;
  return fifo[g][l].entry[0].evt != o.grp[g].fevt & !o.grp[g].lane[l].done;
end;

-- A frame time-out is allowed once a lane of the frame can deliver nothing
-- more for it, which is when the programmed frame time would matter.
function stuck(var o: builder_t; g: group_t): boolean;
begin
  if o.grp[g].fstate = IDLE then return false; end;
  for l: lane_t do
    if in_use(g, l) & !o.grp[g].lane[l].done then
      if fifo[g][l].count = 0 & sender[g][l].phase = READY & sender[g][l].done then
        return true;
      end;
      if head_is(g, l, SOF) & o.grp[g].lane[l].started then
        return true;
      end;
    end;
  end;
  return false;
end;

function pick(var o: builder_t; g: group_t): pick_t;
var l: lane_t;
begin
  for k: 1..LANES do
    l := (o.grp[g].last_lane + k) % LANES;
    if eligible(o, g, l) then return l; end;
  end;
  return LANES;
end;

procedure pop(g: group_t; l: lane_t);
begin
  b.grp[g].last_lane := l;
  b.grp[g].held := true;
  b.grp[g].held_lane := l;
  b.grp[g].held_word := fifo[g][l].entry[0];
  for i: 0..DEPTH-1 do
    if i + 1 < fifo[g][l].count then
      fifo[g][l].entry[i] := fifo[g][l].entry[i + 1];
    end;
  end;
  undefine fifo[g][l].entry[fifo[g][l].count - 1];
  fifo[g][l].count := fifo[g][l].count - 1;
end;

-- SLOT TABLE

procedure clear_frame(g: group_t);
begin
  b.grp[g].fstate := IDLE;
  undefine b.grp[g].fslot;
  undefine b.grp[g].fevt;
  b.grp[g].short := false;
  for l: lane_t do
    b.grp[g].lane[l].started := false;
    b.grp[g].lane[l].done := !in_use(g, l);
  end;
end;

procedure begin_frame(g: group_t; l: lane_t; e: evt_t; collect: boolean; s: slot_t);
begin
  clear_frame(g);
  b.grp[g].fevt := e;
  b.grp[g].lane[l].started := true;
  if collect then
    b.grp[g].fstate := COLLECT;
    b.grp[g].fslot := s;
  else
    b.grp[g].fstate := DISCARD;
  end;
end;

procedure start_event(var o: builder_t; g: group_t; l: lane_t; e: evt_t);
var found: boolean; s: slot_t; d: evt_t; free_found: boolean;
begin
  found := false;
  for i: slot_t do
    if o.slot[i].state != FREE then
      if o.slot[i].evt = e then found := true; s := i; end;
    end;
  end;
  if found then
    if o.slot[s].state = OPEN & o.slot[s].gstat[g] = WAIT then
      b.slot[s].gstat[g] := ACTIVE;
      begin_frame(g, l, e, true, s);
    else
      begin_frame(g, l, e, false, 0);
    end;
    return;
  end;
  if o.newest_valid then
    d := distance(e, o.newest);
    if d = 0 | d >= MODULUS - LATE then
      begin_frame(g, l, e, false, 0);
      return;
    end;
  end;
  b.newest := e;
  b.newest_valid := true;
  free_found := false;
  for i: slot_t do
    if !free_found & o.slot[i].state = FREE then free_found := true; s := i; end;
  end;
  if !free_found then
    begin_frame(g, l, e, false, 0);
    return;
  end;
  b.slot[s].state := OPEN;
  b.slot[s].evt := e;
  b.slot[s].seq := o.order_count;
  b.slot[s].gstat[g] := ACTIVE;
  b.slot[s].gstat[1 - g] := WAIT;
  b.order[o.order_count] := s;
  b.order_count := o.order_count + 1;
  begin_frame(g, l, e, true, s);
end;

-- STAGE 2

procedure stage_two(var o: builder_t; g: group_t);
var w: word_t; l: lane_t; s: slot_t; done: boolean; started: boolean;
begin
  if !o.grp[g].held | stalled(o, g) then
    return;
  end;
  w := o.grp[g].held_word;
  l := o.grp[g].held_lane;
  started := o.grp[g].lane[l].started;
  done := o.grp[g].lane[l].done;
  switch w.kind
  case SOF:
    if o.grp[g].fstate = IDLE then
      start_event(o, g, l, w.evt);
    elsif w.evt = o.grp[g].fevt & !started & !done then
      b.grp[g].lane[l].started := true;
    else
      error "start of frame that stage 1 should have held";
    end;
  case TRK:
    if o.grp[g].fstate != IDLE & started then
      if done then error "track after the end of its lane frame"; end;
      if w.evt != o.grp[g].fevt then error "track of another number in a lane frame"; end;
      if o.grp[g].fstate = COLLECT then
        s := o.grp[g].fslot;
        assert o.slot[s].state = OPEN & o.slot[s].gstat[g] = ACTIVE "track for an event that is not collecting";
        assert o.slot[s].evt = w.evt "track joins an event of another number";
      end;
    end;
  case EOF:
    if o.grp[g].fstate != IDLE & started then
      if done then error "second end of a lane frame"; end;
      if w.evt != o.grp[g].fevt then error "end of frame of another number"; end;
      b.grp[g].lane[l].done := true;
    end;
  end;
end;

procedure frame_end(var o: builder_t; g: group_t; timeout: boolean);
var complete: boolean;
begin
  if o.grp[g].fstate = IDLE then return; end;

  -- skipped lanes
  for l: lane_t do
    if skips(o, g, l) then
      b.grp[g].lane[l].done := true;
      b.grp[g].short := true;
    end;
  end;

  complete := true;
  for l: lane_t do
    if !b.grp[g].lane[l].done then complete := false; end;
  end;
  if complete then
    if o.grp[g].fstate = COLLECT then
      if b.grp[g].short then
        b.slot[o.grp[g].fslot].gstat[g] := INCOMPLETE;
      else
        b.slot[o.grp[g].fslot].gstat[g] := DONE;
      end;
    end;
    clear_frame(g);
  elsif timeout then
    if o.grp[g].fstate = COLLECT then
      b.slot[o.grp[g].fslot].gstat[g] := INCOMPLETE;
    end;
    clear_frame(g);
  end;
end;

-- CLOCK

ruleset t0: boolean; t1: boolean; expire: choice_t; release: choice_t do
  rule "core clock"
    (t0 -> stuck(b, 0)) & (t1 -> stuck(b, 1))
    & (expire < SLOTS -> (b.slot[expire].state = OPEN
                          & (b.slot[expire].gstat[0] = WAIT | b.slot[expire].gstat[1] = WAIT)))
    & (release < SLOTS -> b.slot[release].state = CLOSED)
  ==>
  var o: builder_t; s: slot_t; p0: pick_t; p1: pick_t;
  begin
    o := b;
    p0 := pick(o, 0);
    p1 := pick(o, 1);

    -- stage 2 and frame ends
    stage_two(o, 0);
    stage_two(o, 1);
    frame_end(o, 0, t0);
    frame_end(o, 1, t1);

    -- missing windows
    if expire < SLOTS then
      for g: group_t do
        if o.slot[expire].gstat[g] = WAIT then
          if !JOIN_WINS | b.slot[expire].gstat[g] = WAIT then
            b.slot[expire].gstat[g] := MISSING;
          end;
        end;
      end;
    end;

    -- close the oldest event
    if o.order_count > 0 then
      s := o.order[0];
      if final(o.slot[s].gstat[0]) & final(o.slot[s].gstat[1]) then
        assert o.slot[s].state = OPEN "closing an event that is not open";
        assert o.slot[s].seq = 0 "event closed out of opening order";
        b.slot[s].state := CLOSED;
        undefine b.slot[s].seq;
        undefine b.slot[s].gstat;
        for i: slot_t do
          if b.slot[i].state = OPEN then
            b.slot[i].seq := b.slot[i].seq - 1;
          end;
        end;
        for i: 0..SLOTS-2 do
          if i + 1 < b.order_count then
            b.order[i] := b.order[i + 1];
          end;
        end;
        undefine b.order[b.order_count - 1];
        b.order_count := b.order_count - 1;
      end;
    end;

    -- release by the scheduler
    if release < SLOTS then
      assert o.slot[release].state = CLOSED "release of a slot that is not closed";
      b.slot[release].state := FREE;
      undefine b.slot[release].evt;
    end;

    -- stage 1
    for g: group_t do
      if !stalled(o, g) then
        b.grp[g].held := false;
        undefine b.grp[g].held_lane;
        undefine b.grp[g].held_word;
      end;
    end;
    if p0 < LANES then pop(0, p0); end;
    if p1 < LANES then pop(1, p1); end;
  end;
end;

-- TRACK FINDERS

ruleset g: group_t; l: lane_t do
  rule "send start of frame"
    in_use(g, l) & sender[g][l].phase = READY & !sender[g][l].done & fifo[g][l].count < DEPTH
  ==>
  begin
    fifo[g][l].entry[fifo[g][l].count].kind := SOF;
    fifo[g][l].entry[fifo[g][l].count].evt := 0;
    fifo[g][l].count := fifo[g][l].count + 1;
    sender[g][l].phase := STARTED;
  end;

  rule "lose frame header"
    in_use(g, l) & sender[g][l].phase = READY & !sender[g][l].done
  ==>
  begin
    sender[g][l].done := true;
  end;

  rule "send track"
    TRACKS & in_use(g, l) & sender[g][l].phase = STARTED & fifo[g][l].count < DEPTH
  ==>
  begin
    fifo[g][l].entry[fifo[g][l].count].kind := TRK;
    fifo[g][l].entry[fifo[g][l].count].evt := 0;
    fifo[g][l].count := fifo[g][l].count + 1;
    sender[g][l].phase := SENT_TRACK;
  end;

  rule "send end of frame"
    in_use(g, l) & sender[g][l].phase != READY & fifo[g][l].count < DEPTH
  ==>
  begin
    fifo[g][l].entry[fifo[g][l].count].kind := EOF;
    fifo[g][l].entry[fifo[g][l].count].evt := 0;
    fifo[g][l].count := fifo[g][l].count + 1;
    sender[g][l].phase := READY;
    sender[g][l].done := true;
  end;

  rule "cut frame"
    in_use(g, l) & sender[g][l].phase != READY
  ==>
  begin
    sender[g][l].phase := READY;
    sender[g][l].done := true;
  end;
end;

-- EVENT PERIODS

function shifted(e: evt_t; step: evt_t): evt_t;
begin
  return (e + MODULUS - step) % MODULUS;
end;

function period_over(): boolean;
begin
  for g: group_t do
    for l: lane_t do
      if sender[g][l].phase != READY | !sender[g][l].done then return false; end;
      for i: 0..DEPTH-1 do
        if i < fifo[g][l].count then
          if fifo[g][l].entry[i].evt != 0 then return false; end;
        end;
      end;
    end;
  end;
  for s: slot_t do
    if b.slot[s].state = OPEN & distance(0, b.slot[s].evt) + 1 >= OPEN_LIFE then return false; end;
    if b.slot[s].state = CLOSED & distance(0, b.slot[s].evt) + 1 >= LIFE then return false; end;
  end;
  return true;
end;

rule "next event"
  period_over()
==>
begin
  for g: group_t do
    for l: lane_t do
      for i: 0..DEPTH-1 do
        if i < fifo[g][l].count then
          fifo[g][l].entry[i].evt := shifted(fifo[g][l].entry[i].evt, 1);
        end;
      end;
      sender[g][l].done := !in_use(g, l);
    end;
    if b.grp[g].fstate != IDLE then
      b.grp[g].fevt := shifted(b.grp[g].fevt, 1);
    end;
    if b.grp[g].held then
      b.grp[g].held_word.evt := shifted(b.grp[g].held_word.evt, 1);
    end;
  end;
  for s: slot_t do
    if b.slot[s].state != FREE then
      b.slot[s].evt := shifted(b.slot[s].evt, 1);
    end;
  end;
  if b.newest_valid then
    b.newest := shifted(b.newest, 1);
  end;
end;

startstate
begin
  undefine b;
  for g: group_t do
    clear_frame(g);
    b.grp[g].held := false;
    b.grp[g].last_lane := 0;
    for l: lane_t do
      fifo[g][l].count := 0;
      undefine fifo[g][l].entry;
      sender[g][l].phase := READY;
      sender[g][l].done := !in_use(g, l);
    end;
  end;
  for s: slot_t do
    b.slot[s].state := FREE;
  end;
  b.order_count := 0;
  b.newest_valid := false;
end;

-- PROPERTIES

invariant "one slot per event number"
  forall x: slot_t do forall y: slot_t do
    (x != y & b.slot[x].state != FREE & b.slot[y].state != FREE) -> b.slot[x].evt != b.slot[y].evt
  end end;

invariant "collecting frame owns its slot"
  forall g: group_t do
    b.grp[g].fstate = COLLECT ->
      (b.slot[b.grp[g].fslot].state = OPEN & b.slot[b.grp[g].fslot].gstat[g] = ACTIVE
       & b.slot[b.grp[g].fslot].evt = b.grp[g].fevt)
  end;

invariant "one collecting event per group"
  forall s: slot_t do forall g: group_t do
    (b.slot[s].state = OPEN & b.slot[s].gstat[g] = ACTIVE)
      -> (b.grp[g].fstate = COLLECT & b.grp[g].fslot = s)
  end end;

invariant "order queue holds exactly the open slots"
  forall s: slot_t do
    (b.slot[s].state = OPEN) = (exists i: slot_t do i < b.order_count & b.order[i] = s end)
  end;

invariant "oldest open event has a rule that moves it"
  b.order_count > 0 ->
    forall g: group_t do
      final(b.slot[b.order[0]].gstat[g]) | b.slot[b.order[0]].gstat[g] = WAIT
      | (b.slot[b.order[0]].gstat[g] = ACTIVE & b.grp[g].fstate = COLLECT & b.grp[g].fslot = b.order[0])
    end;
