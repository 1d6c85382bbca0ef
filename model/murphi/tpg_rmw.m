-- -----------------------------------------------------------------------------
-- tpg_rmw.m
-- Cycle model of one SRAM's RMW and release slots
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- The modelled SRAM is an even one (cells 0 and 1). The other seven SRAMs
-- write back and read for release in any cycle, as one group. Their read
-- counts as staged at once, which lets compression come one edge earlier than
-- it can, and never later.
const
  ROWS         : 4;
  NEWEST       : ROWS - 1;
  WINDOW       : 2;
  QUEUE_DEPTH  : 2;
  DATA_RANGE   : 4;
  OWN_STARTS   : 2;
  OTHER_STARTS : 1;

type
  Tag      : 0..ROWS-1;
  Slot     : 0..WINDOW-1;
  Data     : 0..DATA_RANGE-1;
  Own      : 0..OWN_STARTS;
  Others   : 0..OTHER_STARTS;
  Count    : 0..OWN_STARTS+OTHER_STARTS;
  QueueLen : 0..QUEUE_DEPTH;
  QueuePos : 0..QUEUE_DEPTH-1;

  RowState   : enum { FREE, PENDING, READY, QUEUED };
  StageState : enum { EMPTY, READ, CAPTURED };
  Release    : enum { WAITING, LATCHED, STAGED };

  -- A row's sum is kept as the number of corrections it still lacks, modulo
  -- DATA_RANGE, so a released row must read 0. The generation bit tells the
  -- new owner of a reused row from an old one still in the release queue.
  RingRow : record
    state      : RowState;
    generation : boolean;
    lacking    : Data;
  end;

  Entry : record
    tag        : Tag;
    generation : boolean;
    count      : Count;
    base_done  : boolean;
    lost       : boolean;
  end;

  Correction : record
    valid      : boolean;
    origin     : Tag;
    generation : boolean;
  end;

  -- stale marks a word read in the same slot as a write-back of its row
  Stage : record
    state      : StageState;
    origin     : Tag;
    generation : boolean;
    lost       : boolean;
    data       : Data;
    stale      : boolean;
  end;

  Queued : record
    tag        : Tag;
    generation : boolean;
    own        : Release;
    others     : Release;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  m_edge_next    : boolean;
  newest_base    : Tag;
  odd_write_next : boolean;
  ring           : array [Tag] of RingRow;
  tracker        : array [Slot] of Entry;
  own_held       : array [Slot] of Own;
  others_held    : array [Slot] of Others;
  cor            : Correction;
  stage          : Stage;
  queue          : array [QueuePos] of Queued;
  queue_len      : QueueLen;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function slot_of(t : Tag) : Slot;
begin
  return t % WINDOW;
end;

function holds(r : Tag; generation : boolean; state : RowState) : boolean;
begin
  return ring[r].state = state & ring[r].generation = generation;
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

function same_crossing(t : Tag; g : boolean; e : Slot) : boolean;
begin
  return tracker[e].tag = t & !tracker[e].lost & tracker[e].generation = g;
end;

-- Pulses of the crossing in entry e that this SRAM has not yet written back
function own_outstanding(e : Slot) : Count;
var
  n : Count;
begin
  n := own_held[e];
  if cor.valid & cor.origin = tracker[e].tag then
    n := n + 1;
  end;
  if stage.state != EMPTY & stage.origin = tracker[e].tag then
    n := n + 1;
  end;
  return n;
end;

-- A pulse lasts well inside the window, so the crossing that leaves the
-- window must have no pulse left anywhere.
function window_clear(e : Slot) : boolean;
begin
  if isundefined(tracker[e].tag) then
    return true;
  end;
  return own_outstanding(e) = 0 & others_held[e] = 0;
end;

procedure decrement(e : Slot);
begin
  assert tracker[e].count > 0 "decrement of a zero count";
  tracker[e].count := tracker[e].count - 1;
end;

-- Ready at the edge where the crossing completes
procedure check_complete(e : Slot);
begin
  if !isundefined(tracker[e].tag) then
    if tracker[e].base_done & tracker[e].count = 0 & !tracker[e].lost
       & ring[tracker[e].tag].state = PENDING then
      assert ring[tracker[e].tag].generation = tracker[e].generation
        "completion of a crossing that does not hold its row";
      ring[tracker[e].tag].state := READY;
    end;
  end;
end;

function first_waiting_own() : QueueLen;
begin
  for i : QueuePos do
    if i < queue_len & queue[i].own = WAITING then
      return i;
    end;
  end;
  return QUEUE_DEPTH;
end;

function first_waiting_others() : QueueLen;
begin
  for i : QueuePos do
    if i < queue_len & queue[i].others = WAITING then
      return i;
    end;
  end;
  return QUEUE_DEPTH;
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
  own_before     : array [Slot] of Own;
  others_before  : array [Slot] of Others;
begin
  ring_before := ring;
  tracker_before := tracker;
  own_before := own_held;
  others_before := others_held;
  for t : Tag do
    ring[t] := ring_before[(t + 1) % ROWS];
  end;
  for e : Slot do
    tracker[e] := tracker_before[(e + 1) % WINDOW];
    if !isundefined(tracker[e].tag) then
      tracker[e].tag := back(tracker[e].tag);
    end;
    own_held[e] := own_before[(e + 1) % WINDOW];
    others_held[e] := others_before[(e + 1) % WINDOW];
  end;
  for i : QueuePos do
    if i < queue_len then
      queue[i].tag := back(queue[i].tag);
    end;
  end;
  if cor.valid then
    cor.origin := back(cor.origin);
  end;
  if stage.state != EMPTY then
    stage.origin := back(stage.origin);
  end;
  newest_base := back(newest_base);
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

-- Every decision below reads the state before the edge, as the flops do.
procedure clock_edge(arrival : 0..OWN_STARTS+1; other_starts : Others;
                     load : 0..WINDOW; write_back : 0..WINDOW;
                     others_read : boolean; output_room : boolean);
var
  m_edge      : boolean;
  arrive      : boolean;
  own_starts  : Own;
  c           : Tag;
  e           : Slot;
  lost        : boolean;
  base_write  : boolean;
  wb          : boolean;
  wb_row      : Tag;
  wb_value    : Data;
  wb_writes   : boolean;
  rmw_read    : boolean;
  rd_lost     : boolean;
  rd_data     : Data;
  rd_stale    : boolean;
  release     : QueueLen;
  rel_tag     : Tag;
  rel_gen     : boolean;
  compress    : boolean;
  others_k    : QueueLen;
  choice      : boolean;
  chosen      : Tag;
  r           : Tag;
begin
  m_edge := m_edge_next;
  arrive := arrival > 0;
  own_starts := (arrive ? arrival - 1 : 0);

  -- Port 0 at M: write-back of the captured word
  wb := m_edge & stage.state = CAPTURED;
  wb_writes := wb & !stage.lost;
  if wb then
    wb_row := stage.origin;
  end;
  if wb_writes then
    wb_value := (stage.data + DATA_RANGE - 1) % DATA_RANGE;
  end;

  -- Port 1 at M: RMW read of the waiting correction
  rmw_read := m_edge & cor.valid;
  if rmw_read then
    e := slot_of(cor.origin);
    assert tracker[e].tag = cor.origin "correction outside the tracker window";
    rd_lost := tracker[e].lost;
  end;
  if rmw_read & !rd_lost then
    rd_data := ring[cor.origin].lacking;
    rd_stale := wb_writes & wb_row = cor.origin;
  end;

  -- One-cycle forwarding: a word read beside a write-back of its own row is
  -- stale, so the write-back value replaces it.
  if rmw_read & !rd_lost & rd_stale then
    rd_data := wb_value;
    rd_stale := false;
  end;

  -- Port 1 at R, or at M without an RMW read: release read in queue order
  release := QUEUE_DEPTH;
  if !rmw_read then
    release := first_waiting_own();
  end;
  if release < QUEUE_DEPTH then
    rel_tag := queue[release].tag;
    rel_gen := queue[release].generation;
  end;

  -- Port 0 at R: base write, unless the ring is full
  base_write := false;
  if arrive then
    c := (NEWEST + 1) % ROWS;
    lost := ring[c].state != FREE;
    base_write := !lost;
  end;

  -- Compression into the output FIFO, release choice
  compress := false;
  if queue_len > 0 then
    compress := queue[0].own = STAGED & queue[0].others = STAGED & output_room;
  end;
  choice := false;
  if queue_len < QUEUE_DEPTH | compress then
    for i := 1 to ROWS do
      r := (newest_base + i) % ROWS;
      if !choice & ring[r].state = READY then
        choice := true;
        chosen := r;
      end;
    end;
  end;
  others_k := QUEUE_DEPTH;
  if others_read then
    others_k := first_waiting_others();
  end;

  -- -------------------------------------------------------------------------
  -- Checks on this edge
  -- -------------------------------------------------------------------------

  if release < QUEUE_DEPTH then
    assert holds(rel_tag, rel_gen, QUEUED) "release read of a row not queued for its crossing";
    assert !(base_write & c = rel_tag) "release read in the slot of a base write to its row";
    assert !(wb_writes & wb_row = rel_tag) "release read in the slot of a write-back to its row";
    if same_crossing(rel_tag, rel_gen, slot_of(rel_tag)) then
      assert own_outstanding(slot_of(rel_tag)) = 0 "release read before the last write-back";
    end;
    assert ring[rel_tag].lacking = 0 "released sum differs from base plus corrections";
  end;

  if rmw_read & !rd_lost then
    assert holds(cor.origin, cor.generation, PENDING) "RMW read of a row not pending for its crossing";
  end;

  if wb_writes then
    assert holds(wb_row, stage.generation, PENDING) "write-back to a row not pending for its crossing";
  end;

  -- -------------------------------------------------------------------------
  -- Updates
  -- -------------------------------------------------------------------------

  -- RMW pipeline
  if m_edge then
    if wb then
      if wb_writes then
        ring[wb_row].lacking := wb_value;
      end;
      e := slot_of(wb_row);
      assert tracker[e].tag = wb_row "write-back outside the tracker window";
      if wb_writes then
        assert same_crossing(wb_row, stage.generation, e) "write-back outside the tracker window";
      end;
      decrement(e);
      undefine stage;
      stage.state := EMPTY;
    end;
    if rmw_read then
      stage.state := READ;
      stage.origin := cor.origin;
      stage.lost := rd_lost;
      if rd_lost then
        undefine stage.generation;
        undefine stage.data;
        stage.stale := false;
      else
        stage.generation := cor.generation;
        stage.data := rd_data;
        stage.stale := rd_stale;
      end;
      cor.valid := false;
      undefine cor.origin;
      undefine cor.generation;
    end;
  else
    if stage.state = READ then
      assert !stage.stale "RMW captured a word written in the same slot";
      stage.state := CAPTURED;
    end;
  end;

  -- Write-back in another SRAM
  if write_back > 0 then
    others_held[write_back - 1] := others_held[write_back - 1] - 1;
    decrement(write_back - 1);
  end;

  -- Odd base write one edge after the even one
  if m_edge & odd_write_next then
    e := slot_of(NEWEST);
    tracker[e].count := tracker[e].count + other_starts;
    tracker[e].base_done := true;
    others_held[e] := others_held[e] + other_starts;
    odd_write_next := false;
  end;

  -- Even base write and tracker entry
  if arrive then
    e := slot_of(c);
    if !isundefined(tracker[e].tag) then
      assert tracker[e].base_done & tracker[e].count = 0
        "tracker entry reused while its crossing is incomplete";
    end;
    tracker[e].tag := c;
    tracker[e].count := own_starts;
    tracker[e].base_done := false;
    tracker[e].lost := lost;
    own_held[e] := own_starts;
    others_held[e] := 0;
    if lost then
      undefine tracker[e].generation;
    else
      ring[c].state := PENDING;
      ring[c].generation := fresh_generation(c);
      ring[c].lacking := own_starts;
      tracker[e].generation := ring[c].generation;
      newest_base := c;
    end;
    odd_write_next := true;
  end;

  for k : Slot do
    check_complete(k);
  end;

  -- Staging: reads latched one edge ago are captured now
  for i : QueuePos do
    if i < queue_len then
      if queue[i].own = LATCHED then
        queue[i].own := STAGED;
      end;
    end;
  end;
  if release < QUEUE_DEPTH then
    queue[release].own := LATCHED;
  end;
  if others_k < QUEUE_DEPTH then
    queue[others_k].others := STAGED;
  end;

  -- Row held until every SRAM has read it
  for i : QueuePos do
    if (i = release | i = others_k)
       & queue[i].own != WAITING & queue[i].others != WAITING then
      assert holds(queue[i].tag, queue[i].generation, QUEUED)
        "release of a row not queued for its crossing";
      free_row(queue[i].tag);
    end;
  end;

  -- Release queue
  if compress then
    for i := 0 to QUEUE_DEPTH - 2 do
      if i + 1 < queue_len then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_len := queue_len - 1;
  end;
  if choice then
    ring[chosen].state := QUEUED;
    queue[queue_len].tag := chosen;
    queue[queue_len].generation := ring[chosen].generation;
    queue[queue_len].own := WAITING;
    queue[queue_len].others := WAITING;
    queue_len := queue_len + 1;
  end;

  -- Correction input
  if load > 0 then
    e := load - 1;
    own_held[e] := own_held[e] - 1;
    cor.valid := true;
    cor.origin := tracker[e].tag;
    if tracker[e].lost then
      undefine cor.generation;
    else
      cor.generation := tracker[e].generation;
    end;
  end;

  if arrive then
    turn_back();
  end;
  m_edge_next := !m_edge;
end;

-- Inputs: a crossing arriving with arrival-1 starts in this SRAM's half, the
-- other SRAMs' starts at the odd base write, a correction on cor_* for window
-- entry load-1, another SRAM's write-back for entry write_back-1, the other
-- SRAMs' next release read, room in the output FIFO.
--
-- A crossing may skip an R edge, which stretches time so that its pulses fit
-- the window of 2. A code comes at least one crossing after its start, but in
-- that window the rule would empty the RMW pipeline at every arrival. A
-- correction may therefore come at any time after its base write, which covers
-- every real order. A correction that comes at an M edge is read at the same
-- edge as one that comes at the next R edge, so corrections are offered at R
-- edges only. To bound the run, a crossing that will be lost gets at most one
-- start here, and the other SRAMs get a start only in a crossing that is not
-- lost and has at most one start here.
ruleset arrival : 0..OWN_STARTS+1; load : 0..WINDOW; write_back : 0..WINDOW;
        others_read : boolean; output_room : boolean do
  rule "R edge"
    !m_edge_next
    & (arrival > 0 -> window_clear(slot_of((NEWEST + 1) % ROWS)))
    & (arrival > 2 -> ring[(NEWEST + 1) % ROWS].state = FREE)
    & (load > 0 -> own_held[load - 1] > 0)
    & (write_back > 0 -> others_held[write_back - 1] > 0)
    & (others_read -> first_waiting_others() < queue_len)
  ==>
  begin
    clock_edge(arrival, 0, load, write_back, others_read, output_room);
  end;
end;

ruleset other_starts : Others; write_back : 0..WINDOW;
        others_read : boolean; output_room : boolean do
  rule "M edge"
    m_edge_next
    & (!odd_write_next -> other_starts = 0)
    & (other_starts > 0 -> tracker[slot_of(NEWEST)].count = 0
                           | (tracker[slot_of(NEWEST)].count = 1 & !tracker[slot_of(NEWEST)].lost))
    & (write_back > 0 -> others_held[write_back - 1] > 0)
    & (others_read -> first_waiting_others() < queue_len)
  ==>
  begin
    clock_edge(0, other_starts, 0, write_back, others_read, output_room);
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  m_edge_next := false;
  newest_base := NEWEST;
  odd_write_next := false;
  for r : Tag do
    free_row(r);
  end;
  undefine tracker;
  for e : Slot do
    own_held[e] := 0;
    others_held[e] := 0;
  end;
  undefine cor;
  cor.valid := false;
  undefine stage;
  stage.state := EMPTY;
  undefine queue;
  queue_len := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "tracker counts each pulse until its write-back"
  forall e : Slot do
    !isundefined(tracker[e].tag)
      -> tracker[e].count = own_outstanding(e) + others_held[e]
  endforall;

invariant "release queue holds distinct crossings"
  forall i : QueuePos do forall j : QueuePos do
    (i < j & j < queue_len)
      -> !(queue[i].tag = queue[j].tag & queue[i].generation = queue[j].generation)
  endforall endforall;

liveness "every crossing released once the output drains"
  queue_len = 0
  & forall r : Tag do ring[r].state = FREE endforall;
