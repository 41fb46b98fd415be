-- SIZES

const
  THREAD_COUNT: 2;
  ENTRY_COUNT: 4;
  SLOT_COUNT: 2;
  LAST_BEAT: 3;
  INSTALL_DELAY: 2;              -- cycles from the last fill beat to the L1 install, at most

  -- CONFIGURATION
  -- No single size checks in five minutes, so mk/model.mk runs two:
  -- entries: 4 lines and register writes, no stores
  -- drain: 2 lines and stores, R held at 1
  LINE_COUNT: 4;
  STORES: true;
  REGISTER_WRITES: true;

  -- FIXES
  -- False gives the plain reading of the rules, which fails as in
  -- tests/cases/model_drain_pick.txt, tests/cases/model_free_reuse.txt and
  -- tests/cases/model_early_store_pick.txt.
  ARBITER_SEES_ALLOCATION: true;
  SLOTS_READ_ONCE: true;
  STORE_READ_AFTER_WRITE: true;

type
  thread_t: scalarset(THREAD_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  line_t: scalarset(LINE_COUNT);
  beat_t: 0..LAST_BEAT;
  beat_count_t: 0..LAST_BEAT + 1;
  slot_count_t: 0..SLOT_COUNT;
  count_t: 0..ENTRY_COUNT;
  rank_t: 0..ENTRY_COUNT - 1;
  reservation_t: 1..2;
  reservation_sum_t: 0..THREAD_COUNT * 2;
  install_count_t: 1..INSTALL_DELAY;

  -- REQUESTED waits for L2 in allocation order, ACCEPTED is held by L2 with
  -- no beat captured, FILLING has captured at least one beat and takes no merge
  entry_state_t: enum { FREE, REQUESTED, ACCEPTED, FILLING };

  entry_record: record
    state: entry_state_t;
    owner: thread_t;
    line: line_t;
    beats: beat_count_t;         -- beats captured in the fill register
    loads: slot_count_t;         -- valid slots, written in order
    rank: rank_t;                -- requests ahead of this one
  end;

  -- The thread is carried from the port only with stores. Without them it
  -- matters only at the decision, which chooses it.
  load_record: record
    valid: boolean;
    thread: thread_t;
    line: line_t;
    older: boolean;              -- of the store's thread and accepted no later than the store
    match: entry_t;              -- cycle 1 entry match, undefined when none or dropped
    ahead_one: boolean;          -- same line as the load one cycle ahead
    ahead_two: boolean;          -- same line as the load two cycles ahead
    bypass: entry_t;             -- entry allocated by the load two cycles ahead
  end;

  -- BUFFERED waits for the arbiter, READ has been read and is presented in
  -- the next cycle, PRESENTED is on the drain port
  store_stage_t: enum { EMPTY, BUFFERED, READ, PRESENTED };

  store_record: record
    stage: store_stage_t;
    thread: thread_t;
    line: line_t;
    written: boolean;            -- in the store-data memory, so the arbiter may pick it
    held: boolean;               -- held back by a miss entry since it was buffered
    ahead: boolean;              -- its line was allocated while it was read or presented
  end;

  beat_record: record
    valid: boolean;
    entry: entry_t;
    beat: beat_t;
  end;

  install_record: record
    valid: boolean;
    line: line_t;
    left: install_count_t;       -- cycles until the core installs the line
  end;

  allocation_record: record
    pending: boolean;
    thread: thread_t;            -- the load's thread, undefined without stores
    allowed: array[thread_t] of boolean;
    line: line_t;
    read_word: entry_t;          -- merge-list word read for a fill beat in the same cycle
    freed_now: entry_t;          -- entry freed at the same edge, busy during the cycle
    picked_line: boolean;        -- the arbiter picked a store of this line in the same cycle
    drain_ahead: boolean;        -- a drain of this line stays read or presented after the edge
    younger: boolean;            -- that drain is a younger store of the load's thread
  end;

var
  entries: array[entry_t] of entry_record;
  used: array[thread_t] of count_t;
  free_count: count_t;
  reservation: reservation_t;
  reservation_written: reservation_t;

  stage1: load_record;
  stage2: load_record;
  stage3: load_record;
  last_allocation: entry_t;

  fill_port: beat_record;
  fill_register: beat_record;
  install: install_record;

  store: store_record;

  allocation: allocation_record;

  quiet: boolean;                -- no new work, L2 and the arbiter never wait

-- FUNCTIONS

function owned_entries(t: thread_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != FREE then
      if entries[e].owner = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function requested_count(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = REQUESTED then
      n := n + 1;
    end;
  end;
  return n;
end;

function line_busy(line: line_t): boolean;
begin
  return exists e: entry_t do entries[e].state != FREE & entries[e].line = line end;
end;

function unused_reservations(r: reservation_t): reservation_sum_t;
var sum: reservation_sum_t;
begin
  sum := 0;
  for t: thread_t do
    if used[t] < r then
      sum := sum + (r - used[t]);
    end;
  end;
  return sum;
end;

function drain_in_flight(line: line_t): boolean;
begin
  return (store.stage = READ | store.stage = PRESENTED) & store.line = line;
end;

-- A load that would allocate replays on the line of a drain of its own
-- thread that is read or presented, or of a store of any thread held back
-- by a miss entry and not yet presented.
function drain_blocks(load: load_record): boolean;
begin
  if store.stage = EMPTY then
    return false;
  end;
  return store.line = load.line & (store.held | (store.stage != BUFFERED & store.thread = load.thread));
end;

-- A drain in flight to the load's line is a younger store of its thread.
function younger_drain(load: load_record): boolean;
begin
  if !drain_in_flight(load.line) then
    return false;
  end;
  return load.older;
end;

function store_waiting(): boolean;
begin
  return store.stage = BUFFERED & store.written;
end;

-- The arbiter skips a store whose line has a miss entry. The load in cycle 1
-- does not stop the pick: the store's thread is the only one with a store
-- here, and a cycle without a pick stands for the threads that would go
-- ahead of it.
function pick_allowed(): boolean;
begin
  return store_waiting() & !line_busy(store.line);
end;

-- The oldest request is presented unless a drain to its line is read or
-- presented, and the requests behind it wait with it.
function request_presented(): boolean;
begin
  for e: entry_t do
    if entries[e].state = REQUESTED then
      if entries[e].rank = 0 then
        return !drain_in_flight(entries[e].line);
      end;
    end;
  end;
  return false;
end;

function fill_due(): boolean;
begin
  return !fill_port.valid & exists e: entry_t do entries[e].state = ACCEPTED end;
end;

function all_idle(): boolean;
begin
  return !stage1.valid & !stage2.valid & !stage3.valid & store.stage = EMPTY
       & !fill_port.valid & !fill_register.valid & !install.valid
       & forall e: entry_t do entries[e].state = FREE end;
end;

procedure clear_load(var load: load_record);
begin
  undefine load;
  load.valid := false;
end;

procedure clear_beat(var beat: beat_record);
begin
  undefine beat;
  beat.valid := false;
end;

procedure free_entry(e: entry_t);
begin
  used[entries[e].owner] := used[entries[e].owner] - 1;
  free_count := free_count + 1;
  undefine entries[e];
  entries[e].state := FREE;
end;

-- A match taken in cycle 1 is dropped when its entry is freed or allocated
-- before the load's cycle 3.
procedure drop_match(e: entry_t);
begin
  if stage2.valid & !isundefined(stage2.match) then
    if stage2.match = e then
      undefine stage2.match;
    end;
  end;
  if stage3.valid & !isundefined(stage3.match) then
    if stage3.match = e then
      undefine stage3.match;
    end;
  end;
end;

-- A drain is taken by L2 at the end of this cycle. The core writes it into
-- the L1 only if the L1 holds its line.
procedure check_drain_taken();
begin
  for e: entry_t do
    if entries[e].state = ACCEPTED | entries[e].state = FILLING then
      assert entries[e].line != store.line "drain taken after the miss request of its line";
    end;
  end;
  if install.valid then
    assert install.line != store.line "drain taken before its line is installed in L1";
  end;
  if stage1.valid & stage1.older then
    assert stage1.line != store.line "store drained before an older load decided";
  end;
  if stage2.valid & stage2.older then
    assert stage2.line != store.line "store drained before an older load decided";
  end;
end;

-- CLOCK EDGE

-- Everything is computed from the state at the start of the cycle, then the
-- registers are written. An allocation is finished by the rule "allocate" or
-- "refuse".
procedure clock(incoming: load_record; hit: boolean; drain_ready: boolean; pick: boolean);
var
  r_now: reservation_t;
  candidate: entry_t;
  merge_into: entry_t;
  allocate: boolean;
  freed: entry_t;
  taken: boolean;
  next2: load_record;
  next3: load_record;
begin
  undefine candidate;
  undefine merge_into;
  undefine freed;
  allocate := false;
  taken := store.stage = PRESENTED & drain_ready;

  -- reservation in force this cycle
  r_now := reservation;
  if reservation_written > reservation then
    if free_count >= unused_reservations(reservation_written) then
      r_now := reservation_written;
    end;
  end;

  -- decision stage
  if stage3.valid & !hit then
    if !isundefined(stage3.match) then
      candidate := stage3.match;
    end;
    if !isundefined(stage3.bypass) then
      assert isundefined(candidate) | candidate = stage3.bypass "two entries offered to one load";
      candidate := stage3.bypass;
    end;
    if stage3.ahead_one & !isundefined(last_allocation) then
      assert isundefined(candidate) | candidate = last_allocation "two entries offered to one load";
      candidate := last_allocation;
    end;

    if !isundefined(candidate) then
      assert entries[candidate].state != FREE "merge into a free entry";
      assert entries[candidate].line = stage3.line "merge into an entry of another line";
      if entries[candidate].beats = 0 & entries[candidate].loads < SLOT_COUNT then
        merge_into := candidate;
      end;
    elsif !drain_blocks(stage3) then
      allocate := true;
    end;
  end;

  -- slot write at merge
  if !isundefined(merge_into) then
    assert entries[merge_into].beats = 0 "slot written after its entry was read out";
    if younger_drain(stage3) then
      assert entries[merge_into].state != REQUESTED "load receives the bytes of a younger store";
    end;
  end;

  -- fill register: the merge list is read at the first beat, or with the
  -- plain reading at every beat
  if fill_register.valid & (fill_register.beat = 0 | !SLOTS_READ_ONCE) then
    if !isundefined(merge_into) then
      assert fill_register.entry != merge_into "merge-list word read and written in one cycle";
    end;
  end;

  -- fill port: the beat must belong to an entry waiting for it
  if fill_port.valid then
    if fill_port.beat = 0 then
      assert entries[fill_port.entry].state = ACCEPTED "first fill beat for an entry not waiting for it";
    else
      assert entries[fill_port.entry].state = FILLING & entries[fill_port.entry].beats = fill_port.beat
        "fill beat out of sequence";
    end;
    if fill_port.beat = LAST_BEAT then
      freed := fill_port.entry;
    end;
  end;

  -- drain port
  if taken then
    check_drain_taken();
  end;

  -- cycle 1: entry match and the two loads ahead
  next2 := stage1;
  if stage1.valid then
    for e: entry_t do
      if entries[e].state != FREE & entries[e].line = stage1.line then
        next2.match := e;
      end;
    end;
    next2.ahead_one := stage2.valid & stage2.line = stage1.line;
    next2.ahead_two := stage3.valid & stage3.line = stage1.line;
  end;

  -- cycle 2: take the allocation of the load two ahead
  next3 := stage2;
  if stage2.valid & stage2.ahead_two & !isundefined(last_allocation) then
    next3.bypass := last_allocation;
  end;

  -- allocation request, with the rule applied for either thread
  if allocate then
    allocation.pending := true;
    if STORES then
      allocation.thread := stage3.thread;
    end;
    allocation.line := stage3.line;
    for t: thread_t do
      allocation.allowed[t] := (free_count > 0 & used[t] < r_now) | free_count > unused_reservations(r_now);
      assert allocation.allowed[t] | used[t] >= r_now "thread below its reservation refused an entry";
    end;
    if fill_register.valid & (fill_register.beat = 0 | !SLOTS_READ_ONCE) then
      allocation.read_word := fill_register.entry;
    end;
    if !isundefined(freed) then
      allocation.freed_now := freed;
    end;
    allocation.picked_line := pick & store.line = stage3.line;
    allocation.drain_ahead := drain_in_flight(stage3.line) & !taken;
    allocation.younger := younger_drain(stage3);

    -- a pick that the allocation would have prevented never happens
    if ARBITER_SEES_ALLOCATION & allocation.picked_line then
      if STORES then
        assume !allocation.allowed[stage3.thread];
      else
        assume exists t: thread_t do !allocation.allowed[t] end;
      end;
    end;
  end;

  -- REGISTER UPDATE

  if !isundefined(merge_into) then
    entries[merge_into].loads := entries[merge_into].loads + 1;
  end;

  -- drain pipeline
  if taken then
    undefine store;
    store.stage := EMPTY;
  elsif store.stage = READ then
    store.stage := PRESENTED;
    store.held := false;
  elsif pick then
    store.stage := READ;
  elsif store_waiting() & line_busy(store.line) then
    store.held := true;
  end;
  if store.stage = BUFFERED then
    store.written := true;
  end;

  -- miss port, taken by L2 in the cycle it is presented
  if request_presented() then
    for e: entry_t do
      if entries[e].state = REQUESTED then
        if entries[e].rank = 0 then
          entries[e].state := ACCEPTED;
          undefine entries[e].rank;
        else
          entries[e].rank := entries[e].rank - 1;
        end;
      end;
    end;
  end;

  -- L1 install, at the latest INSTALL_DELAY cycles after the last beat
  if install.valid then
    if install.left = 1 then
      undefine install;
      install.valid := false;
    else
      install.left := install.left - 1;
    end;
  end;
  if STORES & !isundefined(freed) then
    assert !install.valid "two lines waiting for the L1 install";
    install.valid := true;
    install.line := entries[freed].line;
    install.left := INSTALL_DELAY;
  end;

  -- fill capture
  if fill_port.valid then
    entries[fill_port.entry].state := FILLING;
    entries[fill_port.entry].beats := fill_port.beat + 1;
  end;
  fill_register := fill_port;
  if fill_port.valid & fill_port.beat < LAST_BEAT then
    fill_port.beat := fill_port.beat + 1;
  else
    clear_beat(fill_port);
  end;

  -- load pipeline
  stage1 := incoming;
  stage2 := next2;
  stage3 := next3;
  if taken then
    if stage2.valid then
      stage2.older := false;
    end;
    if stage3.valid then
      stage3.older := false;
    end;
  end;
  if !isundefined(freed) then
    free_entry(freed);
    drop_match(freed);
  end;

  reservation := r_now;
  undefine last_allocation;
end;

-- START

startstate
begin
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
  end;
  for t: thread_t do
    used[t] := 0;
  end;
  free_count := ENTRY_COUNT;
  reservation := 1;
  reservation_written := 1;
  clear_load(stage1);
  clear_load(stage2);
  clear_load(stage3);
  undefine last_allocation;
  clear_beat(fill_port);
  clear_beat(fill_register);
  undefine install;
  install.valid := false;
  undefine store;
  store.stage := EMPTY;
  undefine allocation;
  allocation.pending := false;
  quiet := false;
end;

-- CYCLE

-- A hit stands for every way a load leaves the miss path in cycle 3: an L1
-- hit, a store forward, or a replay for a store. While quiet, L2 takes
-- every drain and request at once and starts every fill it owes, and the
-- arbiter picks whenever it may.
ruleset hit: boolean; drain_ready: boolean; pick: boolean do

  ruleset line: line_t do
    rule "cycle with a load"
      !STORES & !quiet & !allocation.pending & (stage3.valid | !hit)
      & (store.stage = PRESENTED | !drain_ready)
      & (pick_allowed() | !pick)
    ==>
    var incoming: load_record;
    begin
      clear_load(incoming);
      incoming.valid := true;
      incoming.line := line;
      clock(incoming, hit, drain_ready, pick);
    end;
  end;

  ruleset line: line_t; t: thread_t do
    rule "cycle with a load of a thread"
      STORES & !quiet & !allocation.pending & (stage3.valid | !hit)
      & (store.stage = PRESENTED | !drain_ready)
      & (pick_allowed() | !pick)
    ==>
    var incoming: load_record;
    begin
      clear_load(incoming);
      incoming.valid := true;
      incoming.thread := t;
      incoming.line := line;
      incoming.older := false;
      clock(incoming, hit, drain_ready, pick);
    end;
  end;

  rule "cycle"
    !allocation.pending & (stage3.valid | !hit)
    & (store.stage = PRESENTED | !drain_ready)
    & (pick_allowed() | !pick)
    & (!quiet | ((drain_ready | store.stage != PRESENTED) & pick = pick_allowed() & !fill_due()))
  ==>
  var incoming: load_record;
  begin
    clear_load(incoming);
    clock(incoming, hit, drain_ready, pick);
  end;

end;

-- Any free entry may be chosen, so every allocation order is covered. With
-- the fix the arbiter forms its pick without the line of an allocating load.
ruleset t: thread_t; e: entry_t do
  rule "allocate"
    allocation.pending & allocation.allowed[t] & entries[e].state = FREE
    & (isundefined(allocation.thread) | allocation.thread = t)
    & (isundefined(allocation.freed_now) | allocation.freed_now != e)
    & (!ARBITER_SEES_ALLOCATION | !allocation.picked_line)
  ==>
  begin
    assert isundefined(allocation.read_word) | allocation.read_word != e
      "merge-list word read and written in one cycle";
    assert !allocation.younger "load receives the bytes of a younger store";
    entries[e].state := REQUESTED;
    entries[e].owner := t;
    entries[e].line := allocation.line;
    entries[e].beats := 0;
    entries[e].loads := 1;
    entries[e].rank := requested_count() - 1;
    used[t] := used[t] + 1;
    free_count := free_count - 1;
    last_allocation := e;
    drop_match(e);
    if allocation.drain_ahead then
      store.ahead := true;
    end;
    undefine allocation;
    allocation.pending := false;
  end;
end;

ruleset t: thread_t do
  rule "refuse"
    allocation.pending & !allocation.allowed[t]
    & (isundefined(allocation.thread) | allocation.thread = t)
  ==>
  begin
    undefine allocation;
    allocation.pending := false;
  end;
end;

-- ENVIRONMENT BETWEEN EDGES

-- The store is accepted in the cycle of the load now in cycle 1, so that
-- load and the two ahead of it are older. It is written into the buffer at
-- the end of the coming cycle and can be picked in the cycle after, which is
-- what keeps it out of the match stage of those loads.
ruleset t: thread_t; line: line_t do
  rule "store committed"
    STORES & !quiet & !allocation.pending & store.stage = EMPTY
  ==>
  begin
    store.stage := BUFFERED;
    store.thread := t;
    store.line := line;
    store.written := !STORE_READ_AFTER_WRITE;
    store.held := false;
    store.ahead := false;
    if stage1.valid then
      stage1.older := stage1.thread = t;
    end;
    if stage2.valid then
      stage2.older := stage2.thread = t;
    end;
    if stage3.valid then
      stage3.older := stage3.thread = t;
    end;
  end;
end;

ruleset e: entry_t do
  rule "L2 starts a fill"
    !allocation.pending & !fill_port.valid & entries[e].state = ACCEPTED
  ==>
  begin
    fill_port.valid := true;
    fill_port.entry := e;
    fill_port.beat := 0;
  end;
end;

ruleset r: reservation_t do
  rule "register write of R"
    REGISTER_WRITES & !quiet & !allocation.pending & reservation_written != r
  ==>
  begin
    reservation_written := r;
    if r < reservation then
      reservation := r;
    end;
  end;
end;

-- PROGRESS

-- From any state new work may stop, and from then on L2 answers at once.
-- Every clock edge then moves a load, a store, a request, a beat or the
-- install forward, or leaves the state as it was. The verifier, run with
-- stuttering detection, reports a state that cannot reach the end of all
-- work.
rule "new work stops"
  STORES & !quiet & !allocation.pending
==>
begin
  quiet := true;
end;

rule "all work done"
  quiet & !allocation.pending & all_idle()
==>
begin
  quiet := false;
end;

-- OWNERSHIP

invariant "one entry per line"
  forall a: entry_t do forall b: entry_t do
    a = b | entries[a].state = FREE | entries[b].state = FREE | entries[a].line != entries[b].line
  end end;

invariant "per-thread counts match the entries"
  forall t: thread_t do
    used[t] = owned_entries(t)
  end;

invariant "free count matches the entries"
  free_count = free_entries();

invariant "slots only in live entries"
  forall e: entry_t do
    (entries[e].state = FREE & isundefined(entries[e].loads))
    | (entries[e].state != FREE & entries[e].loads >= 1)
  end;

-- RESERVATION

invariant "free entries cover the unused reservations"
  free_count >= unused_reservations(reservation);

invariant "a raised R waits, a lowered R is in force"
  reservation <= reservation_written;

-- ORDER

invariant "requests wait in allocation order"
  forall a: entry_t do
    entries[a].state != REQUESTED
    | (entries[a].rank < requested_count()
       & forall b: entry_t do a = b | entries[b].state != REQUESTED | entries[a].rank != entries[b].rank end)
  end;

-- A drain and a miss entry of one line are in flight together only when the
-- drain was read first, and then the miss request waits for it.
invariant "no drain read while its line has a miss entry"
  !(store.stage = READ | store.stage = PRESENTED) | !line_busy(store.line)
  | (store.ahead & exists e: entry_t do entries[e].state = REQUESTED & entries[e].line = store.line end);
