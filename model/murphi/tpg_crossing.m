-- -----------------------------------------------------------------------------
-- tpg_crossing.m
-- Crossing life through the SRAM ring
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- One partition: its even and odd SRAM release on their own and correct the
-- same row. Two partitions ran past ten minutes. The output FIFO is one word
-- deep, since trg_ready may stall at any step and more words add no order.
const
  PARTS       : 1;
  ROWS        : 4;
  NEWEST      : ROWS - 1;
  WINDOW      : 2;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH  : 1;
  DATA_RANGE  : 4;

type
  Part     : scalarset(PARTS);
  Half     : 0..1;
  Tag      : 0..ROWS-1;
  Slot     : 0..WINDOW-1;
  Data     : 0..DATA_RANGE-1;
  Count    : 0..PARTS*2;
  Starters : 0..PARTS;
  QueueLen : 0..QUEUE_DEPTH;
  QueuePos : 0..QUEUE_DEPTH-1;
  FifoLen  : 0..FIFO_DEPTH;

  RowState : enum { FREE, PENDING, READY, QUEUED };

  -- A row's sum is kept as the number of corrections it still lacks, modulo
  -- DATA_RANGE, so a released row must read 0. The generation bit tells the
  -- new owner of a reused row from an old one still in the release queue.
  RingRow : record
    state      : RowState;
    generation : boolean;
    lacking    : array [Part] of array [Half] of Data;
  end;

  Entry : record
    tag        : Tag;
    generation : boolean;
    count      : Count;
    base_done  : boolean;
    lost       : boolean;
  end;

  EngineState : enum { IDLE, CAPTURED, SKIPPED };

  Engine : record
    state      : EngineState;
    origin     : Tag;
    generation : boolean;
    data       : Data;
  end;

  Queued : record
    tag        : Tag;
    generation : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  ring        : array [Tag] of RingRow;
  tracker     : array [Slot] of Entry;
  held_pulses : array [Slot] of array [Part] of array [Half] of 0..1;
  engine      : array [Part] of array [Half] of Engine;
  newest_base : Tag;
  odd_done    : boolean;
  queue       : array [QueuePos] of Queued;
  queue_len   : QueueLen;
  staged      : array [Part] of array [Half] of QueueLen;
  fifo_len    : FifoLen;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function slot_of(t : Tag) : Slot;
begin
  return t % WINDOW;
end;

procedure free_row(r : Tag);
begin
  ring[r].state := FREE;
  undefine ring[r].generation;
  undefine ring[r].lacking;
end;

function fresh_generation(r : Tag) : boolean;
var
  g : boolean;
begin
  g := false;
  for i : QueuePos do
    if i < queue_len & queue[i].tag = r then
      g := !queue[i].generation;
    end;
  end;
  return g;
end;

function holds(r : Tag; generation : boolean; state : RowState) : boolean;
begin
  return ring[r].state = state & ring[r].generation = generation;
end;

-- Ready at the step where the crossing completes
procedure check_complete(e : Slot);
begin
  if tracker[e].base_done & tracker[e].count = 0 & !tracker[e].lost then
    assert holds(tracker[e].tag, tracker[e].generation, PENDING)
      "completion of a crossing that does not hold its row";
    ring[tracker[e].tag].state := READY;
  end;
end;

-- A pulse lasts well inside the window, so the crossing that leaves the
-- window must have no pulse left upstream or in an RMW engine.
function window_clear(e : Slot) : boolean;
begin
  if isundefined(tracker[e].tag) then
    return true;
  end;
  for p : Part do
    for h : Half do
      if held_pulses[e][p][h] != 0 then
        return false;
      end;
      if engine[p][h].state != IDLE & engine[p][h].origin = tracker[e].tag then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Tags are kept relative to the newest crossing, which always has tag
-- NEWEST: each arrival turns every stored tag back by one. This folds the ROWS
-- rotations of the hardware tags into one state. WINDOW divides ROWS, so the
-- tracker entries turn with the tags.
function back(t : Tag) : Tag;
begin
  return (t + ROWS - 1) % ROWS;
end;

procedure turn_back();
var
  ring_before    : array [Tag] of RingRow;
  tracker_before : array [Slot] of Entry;
  held_before    : array [Slot] of array [Part] of array [Half] of 0..1;
begin
  ring_before := ring;
  tracker_before := tracker;
  held_before := held_pulses;
  for t : Tag do
    ring[t] := ring_before[(t + 1) % ROWS];
  end;
  for e : Slot do
    tracker[e] := tracker_before[(e + 1) % WINDOW];
    if !isundefined(tracker[e].tag) then
      tracker[e].tag := back(tracker[e].tag);
    end;
    held_pulses[e] := held_before[(e + 1) % WINDOW];
  end;
  for p : Part do
    for h : Half do
      if engine[p][h].state != IDLE then
        engine[p][h].origin := back(engine[p][h].origin);
      end;
    end;
  end;
  for i : QueuePos do
    if i < queue_len then
      queue[i].tag := back(queue[i].tag);
    end;
  end;
  newest_base := back(newest_base);
end;

-- -----------------------------------------------------------------------------
-- Base writes
-- -----------------------------------------------------------------------------

-- Partitions are symmetric, so a rule picks how many of them see a start.
ruleset starters : Starters do
  rule "even base write"
    odd_done & window_clear(slot_of((NEWEST + 1) % ROWS))
  ==>
  var
    c : Tag;
    e : Slot;
    n : 0..PARTS;
  begin
    c := (NEWEST + 1) % ROWS;
    e := slot_of(c);

    -- tracker entry
    if !isundefined(tracker[e].tag) then
      assert tracker[e].base_done & tracker[e].count = 0
        "tracker entry reused while its crossing is incomplete";
    end;
    tracker[e].tag := c;
    tracker[e].count := starters;
    tracker[e].base_done := false;
    tracker[e].lost := ring[c].state != FREE;
    n := 0;
    for p : Part do
      held_pulses[e][p][0] := (n < starters ? 1 : 0);
      held_pulses[e][p][1] := 0;
      n := n + 1;
    end;

    -- ring full loses the newest crossing
    if tracker[e].lost then
      undefine tracker[e].generation;
    else
      ring[c].state := PENDING;
      ring[c].generation := fresh_generation(c);
      for p : Part do
        ring[c].lacking[p][0] := held_pulses[e][p][0];
      end;
      tracker[e].generation := ring[c].generation;
      newest_base := c;
    end;

    odd_done := false;
    turn_back();
  end;
end;

ruleset starters : Starters do
  rule "odd base write"
    !odd_done
  ==>
  var
    e : Slot;
    n : 0..PARTS;
  begin
    e := slot_of(NEWEST);
    assert tracker[e].tag = NEWEST "odd base write without its tracker entry";

    tracker[e].count := tracker[e].count + starters;
    tracker[e].base_done := true;
    n := 0;
    for p : Part do
      held_pulses[e][p][1] := (n < starters ? 1 : 0);
      n := n + 1;
    end;

    if !tracker[e].lost then
      assert holds(NEWEST, tracker[e].generation, PENDING)
        "odd base write into a row held by another crossing";
      for p : Part do
        ring[NEWEST].lacking[p][1] := held_pulses[e][p][1];
      end;
    end;

    odd_done := true;
    check_complete(e);
  end;
end;

-- -----------------------------------------------------------------------------
-- Corrections
-- -----------------------------------------------------------------------------

-- A code comes at least one crossing after its start, but with a window of 2
-- that rule would leave the engines idle at every arrival. A correction may
-- therefore come at any time after both base writes of its crossing, which
-- covers every real order.
ruleset p : Part; h : Half; e : Slot do
  rule "RMW read"
    engine[p][h].state = IDLE
    & !isundefined(tracker[e].tag)
    & held_pulses[e][p][h] > 0
    & tracker[e].base_done
  ==>
  var
    c : Tag;
  begin
    c := tracker[e].tag;
    engine[p][h].origin := c;

    if tracker[e].lost then
      engine[p][h].state := SKIPPED;
    else
      engine[p][h].generation := tracker[e].generation;
      assert holds(c, tracker[e].generation, PENDING)
        "RMW read of a row not pending for its crossing";
      assert !isundefined(ring[c].lacking[p][h]) "RMW read before the base write";
      engine[p][h].data := ring[c].lacking[p][h];
      engine[p][h].state := CAPTURED;
    end;
    held_pulses[e][p][h] := 0;
  end;
end;

ruleset p : Part; h : Half do
  rule "RMW write-back"
    engine[p][h].state != IDLE
  ==>
  var
    c : Tag;
    e : Slot;
  begin
    c := engine[p][h].origin;
    e := slot_of(c);
    assert tracker[e].tag = c "write-back outside the tracker window";

    if engine[p][h].state = CAPTURED then
      assert holds(c, engine[p][h].generation, PENDING)
        "write-back to a row not pending for its crossing";
      ring[c].lacking[p][h] := (engine[p][h].data + DATA_RANGE - 1) % DATA_RANGE;
    end;

    -- decrement at the write-back
    assert tracker[e].count > 0 "decrement of a zero count";
    tracker[e].count := tracker[e].count - 1;
    check_complete(e);

    engine[p][h].state := IDLE;
    undefine engine[p][h].origin;
    undefine engine[p][h].generation;
    undefine engine[p][h].data;
  end;
end;

-- -----------------------------------------------------------------------------
-- Release
-- -----------------------------------------------------------------------------

-- Oldest first: scan upward from one past the newest crossing with a base write
rule "release choice"
  queue_len < QUEUE_DEPTH
  & exists r : Tag do ring[r].state = READY endexists
==>
var
  r     : Tag;
  found : boolean;
begin
  found := false;
  for i := 1 to ROWS do
    r := (newest_base + i) % ROWS;
    if !found & ring[r].state = READY then
      ring[r].state := QUEUED;
      queue[queue_len].tag := r;
      queue[queue_len].generation := ring[r].generation;
      queue_len := queue_len + 1;
      found := true;
    end;
  end;
end;

ruleset p : Part; h : Half do
  rule "release read"
    staged[p][h] < queue_len
  ==>
  var
    c        : Tag;
    g        : boolean;
    e        : Slot;
    all_read : boolean;
  begin
    c := queue[staged[p][h]].tag;
    g := queue[staged[p][h]].generation;
    e := slot_of(c);
    assert holds(c, g, QUEUED) "release read of a row not queued for its crossing";

    -- nothing of this crossing may still be on its way to this SRAM
    if tracker[e].tag = c & !tracker[e].lost then
      if tracker[e].generation = g then
        assert held_pulses[e][p][h] = 0 "release read before the last correction";
      end;
    end;
    assert !(engine[p][h].state = CAPTURED & engine[p][h].origin = c
             & engine[p][h].generation = g)
      "release read before the last write-back";

    assert ring[c].lacking[p][h] = 0 "released sum differs from base plus corrections";

    staged[p][h] := staged[p][h] + 1;

    -- row held until every SRAM has read it
    all_read := true;
    for q : Part do
      for k : Half do
        if staged[q][k] < staged[p][h] then
          all_read := false;
        end;
      end;
    end;
    if all_read then
      free_row(c);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Compression and output
-- -----------------------------------------------------------------------------

rule "compress"
  queue_len > 0
  & fifo_len < FIFO_DEPTH
  & forall p : Part do forall h : Half do staged[p][h] > 0 endforall endforall
==>
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue_len then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_len := queue_len - 1;
  for p : Part do
    for h : Half do
      staged[p][h] := staged[p][h] - 1;
    end;
  end;
  fifo_len := fifo_len + 1;
end;

rule "output transfer"
  fifo_len > 0
==>
begin
  fifo_len := fifo_len - 1;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  for r : Tag do
    free_row(r);
  end;
  undefine tracker;
  for e : Slot do
    for p : Part do
      for h : Half do
        held_pulses[e][p][h] := 0;
      end;
    end;
  end;
  for p : Part do
    for h : Half do
      engine[p][h].state := IDLE;
      undefine engine[p][h].origin;
      undefine engine[p][h].generation;
      undefine engine[p][h].data;
      staged[p][h] := 0;
    end;
  end;
  newest_base := NEWEST;
  odd_done := true;
  undefine queue;
  queue_len := 0;
  fifo_len := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

function in_engines(t : Tag) : Count;
var
  n : Count;
begin
  n := 0;
  for p : Part do
    for h : Half do
      if engine[p][h].state != IDLE & engine[p][h].origin = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function held_total(e : Slot) : Count;
var
  n : Count;
begin
  n := 0;
  for p : Part do
    for h : Half do
      n := n + held_pulses[e][p][h];
    end;
  end;
  return n;
end;

invariant "tracker counts each pulse until its write-back"
  forall e : Slot do
    !isundefined(tracker[e].tag)
      -> tracker[e].count = held_total(e) + in_engines(tracker[e].tag)
  endforall;

invariant "release queue holds distinct crossings"
  forall i : QueuePos do forall j : QueuePos do
    (i < j & j < queue_len)
      -> !(queue[i].tag = queue[j].tag & queue[i].generation = queue[j].generation)
  endforall endforall;

liveness "every crossing released once the output drains"
  fifo_len = 0 & queue_len = 0
  & forall r : Tag do ring[r].state = FREE endforall;
