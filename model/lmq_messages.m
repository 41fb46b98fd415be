-- SIZES

const
  THREAD_COUNT: 2;
  STORES_PER_THREAD: 2;
  ENTRY_COUNT: 4;
  SLOT_COUNT: 2;

  -- CONFIGURATION
  -- No single size checks in five minutes, so mk/model.mk runs two:
  -- lines: 1 load per thread, the other line and register writes
  -- loads: 2 loads per thread, the data line alone, R held at 1
  LOADS_PER_THREAD: 2;
  OTHER_LINE: false;
  REGISTER_WRITES: false;

type
  thread_t: scalarset(THREAD_COUNT);
  load_t: scalarset(LOADS_PER_THREAD);
  entry_t: 0..ENTRY_COUNT - 1;              -- live entries first, in allocation order
  slot_t: 0..SLOT_COUNT - 1;
  store_index_t: 0..STORES_PER_THREAD - 1;
  store_count_t: 0..STORES_PER_THREAD;
  byte_t: 0..1;
  mask_t: 1..3;                              -- bit i enables byte i
  count_t: 0..ENTRY_COUNT;
  reservation_t: 1..2;
  reservation_sum_t: 0..THREAD_COUNT * 2;

  -- The data line holds the two tracked bytes in its beat A. A load lies in
  -- beat A or beat B of its line, and only loads to beat A of the data line
  -- read tracked bytes. The remaining two beats carry nothing that a load reads.
  beat_kind_t: enum { BEAT_A, BEAT_B, BEAT_OTHER };

  -- Colours are relative to the one load being watched: GOOD bytes may be
  -- returned to it, STALE ones miss an older store of its thread, YOUNG ones
  -- hold a younger store of its thread.
  colour_t: enum { GOOD, STALE, YOUNG };

  load_state_t: enum { IDLE, REPLAYING, SUSPENDED, WRITTEN };
  outcome_t: enum { DATA, REPLAY, MISS };

  load_record: record
    state: load_state_t;
    data_line: boolean;
    beat: beat_kind_t;
    mask: mask_t;                            -- data line, beat A only
    entry: entry_t;
  end;

  store_record: record
    mask: mask_t;
    older: boolean;                          -- older than the watched load
  end;

  buffer_record: record
    count: store_count_t;
    stores: array[store_index_t] of store_record;
    picked: boolean;                         -- oldest store is in the drain pipeline
    held: boolean;                           -- oldest store held back by a miss entry, not yet picked
  end;

  slot_record: record
    valid: boolean;
    thread: thread_t;
    load: load_t;
    beat: beat_kind_t;
    written: boolean;
  end;

  -- FILLING has captured its first beat and takes no merge
  entry_state_t: enum { FREE, REQUESTED, ACCEPTED, FILLING };

  entry_record: record
    state: entry_state_t;
    owner: thread_t;
    data_line: boolean;
    slots: array[slot_t] of slot_record;
  end;

  watch_record: record
    valid: boolean;
    thread: thread_t;
    load: load_t;
  end;

  observed_record: record
    thread: thread_t;
    load: load_t;
  end;

var
  loads: array[thread_t] of array[load_t] of load_record;
  buffers: array[thread_t] of buffer_record;
  draining: thread_t;                        -- thread whose oldest store is in the drain pipeline
  drain_first: boolean;                      -- that drain was picked before the data line was allocated
  entries: array[entry_t] of entry_record;
  filling: entry_t;                          -- L2 is returning this line
  sent_a: boolean;                           -- beat A of that line has come
  sent_b: boolean;
  line_copy: array[byte_t] of colour_t;      -- the data line as L2 took its request, watched load only
  memory: array[byte_t] of colour_t;         -- watched load only
  watch: watch_record;
  reservation: reservation_t;
  reservation_written: reservation_t;
  quiet: boolean;                            -- no new work, every step must make progress
  storing: boolean;                          -- no new loads, the other threads may keep storing
  observed: observed_record;                 -- the one load presented while storing

-- FUNCTIONS

function has_byte(mask: mask_t; b: byte_t): boolean;
begin
  if b = 0 then
    return mask = 1 | mask = 3;
  end;
  return mask = 2 | mask = 3;
end;

function overlaps(a: mask_t; b: mask_t): boolean;
begin
  return (has_byte(a, 0) & has_byte(b, 0)) | (has_byte(a, 1) & has_byte(b, 1));
end;

function covers(outer: mask_t; inner: mask_t): boolean;
begin
  return (has_byte(outer, 0) | !has_byte(inner, 0)) & (has_byte(outer, 1) | !has_byte(inner, 1));
end;

function tracked(load: load_record): boolean;
begin
  return load.data_line & load.beat = BEAT_A;
end;

function all_idle(): boolean;
begin
  return (forall t: thread_t do forall k: load_t do loads[t][k].state = IDLE end end)
       & (forall t: thread_t do buffers[t].count = 0 end)
       & (forall e: entry_t do entries[e].state = FREE end);
end;

function one_entry_per_line(): boolean;
var
  data: count_t;
  other: count_t;
begin
  data := 0;
  other := 0;
  for e: entry_t do
    if entries[e].state != FREE then
      if entries[e].data_line then
        data := data + 1;
      else
        other := other + 1;
      end;
    end;
  end;
  return data <= 1 & other <= 1;
end;

function data_line_busy(): boolean;
begin
  return exists e: entry_t do entries[e].state != FREE & entries[e].data_line end;
end;

-- Rule 2 of the miss path: the oldest store of thread u keeps a load of
-- thread t from allocating the data line while it is a drain of the load's
-- own thread, or while a miss entry holds it back.
function blocks(u: thread_t; t: thread_t): boolean;
begin
  return buffers[u].held | (buffers[u].picked & u = t);
end;

function used(t: thread_t): count_t;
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

function free_count(): count_t;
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

function unused_reservations(r: reservation_t): reservation_sum_t;
var
  sum: reservation_sum_t;
  n: count_t;
begin
  sum := 0;
  for t: thread_t do
    n := used(t);
    if n < r then
      sum := sum + (r - n);
    end;
  end;
  return sum;
end;

-- One pass over the table, because every state checks it.
function reservations_covered(r: reservation_t): boolean;
var
  owned: array[thread_t] of count_t;
  free: count_t;
  unused: reservation_sum_t;
begin
  free := 0;
  unused := 0;
  for t: thread_t do
    owned[t] := 0;
  end;
  for e: entry_t do
    if entries[e].state = FREE then
      free := free + 1;
    else
      owned[entries[e].owner] := owned[entries[e].owner] + 1;
    end;
  end;
  for t: thread_t do
    if owned[t] < r then
      unused := unused + (r - owned[t]);
    end;
  end;
  return free >= unused;
end;

function slot_count(e: entry_t): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if entries[e].slots[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function store_pending(t: thread_t; b: byte_t): boolean;
begin
  return exists i: store_index_t do i < buffers[t].count & has_byte(buffers[t].stores[i].mask, b) end;
end;

function sent(beat: beat_kind_t): boolean;
begin
  if beat = BEAT_A then
    return sent_a;
  elsif beat = BEAT_B then
    return sent_b;
  end;
  return true;
end;

-- A raised R takes effect as soon as free entries cover the unused
-- reservations at the new value.
procedure settle_reservation();
begin
  if reservation_written > reservation then
    if reservations_covered(reservation_written) then
      reservation := reservation_written;
    end;
  end;
end;

procedure end_watch();
begin
  undefine watch;
  watch.valid := false;
  undefine memory;
  undefine line_copy;
  for t: thread_t do
    for i: store_index_t do
      if i < buffers[t].count then
        undefine buffers[t].stores[i].older;
      end;
    end;
  end;
end;

procedure stop_storing();
begin
  storing := false;
  undefine observed;
end;

-- The watched load starts at its lookup. Every store of its thread still in
-- the buffer is older, and a byte that one of them enables is stale in
-- memory. A line already taken by L2 equals memory, because L2 takes no
-- drain to a line after its miss request (checked where the drain is taken).
procedure start_watch(t: thread_t; k: load_t);
begin
  watch.valid := true;
  watch.thread := t;
  watch.load := k;
  for b: byte_t do
    if store_pending(t, b) then
      memory[b] := STALE;
    else
      memory[b] := GOOD;
    end;
  end;
  for i: store_index_t do
    if i < buffers[t].count then
      buffers[t].stores[i].older := true;
    end;
  end;
  for e: entry_t do
    if entries[e].state = ACCEPTED & entries[e].data_line then
      line_copy := memory;
    end;
  end;
end;

-- LOOKUP

-- Cycles 1 to 3 of a lookup as one step: match against the older stores of
-- the thread and the miss entries, L1 result, decision.
procedure lookup(t: thread_t; k: load_t; load: load_record; hit: boolean; drain_took_read: boolean;
                 watched: boolean);
var
  youngest: store_index_t;
  any_older: boolean;
  target: entry_t;
  chosen: entry_t;
  free_slot: slot_t;
  allowed: boolean;
  outcome: outcome_t;
begin
  any_older := false;
  undefine youngest;
  undefine target;
  undefine chosen;
  undefine free_slot;

  -- older stores of the thread that overlap the load
  if tracked(load) then
    for i: store_index_t do
      if i < buffers[t].count then
        if overlaps(buffers[t].stores[i].mask, load.mask) then
          any_older := true;
          youngest := i;
        end;
      end;
    end;
  end;
  -- A drain that takes the read of a load without an older overlapping store
  -- changes nothing, so only loads with one are offered the choice.
  assume any_older | !drain_took_read;

  if any_older then
    outcome := DATA;
    for i: store_index_t do
      if i < buffers[t].count & i != youngest then
        for b: byte_t do
          if has_byte(load.mask, b) & has_byte(buffers[t].stores[i].mask, b)
             & !has_byte(buffers[t].stores[youngest].mask, b) then
            outcome := REPLAY;
          end;
        end;
      end;
    end;
    if drain_took_read then
      outcome := REPLAY;
    end;
    if !covers(buffers[t].stores[youngest].mask, load.mask) & !hit then
      outcome := REPLAY;
    end;

    -- every byte comes from the youngest older store that enables it, or from L1
    if outcome = DATA then
      for b: byte_t do
        if has_byte(load.mask, b) then
          for i: store_index_t do
            if i < buffers[t].count & i > youngest then
              assert !has_byte(buffers[t].stores[i].mask, b) "forward from a store that is not the youngest";
            end;
          end;
          assert has_byte(buffers[t].stores[youngest].mask, b) | hit "L1 byte returned on an L1 miss";
          assert has_byte(buffers[t].stores[youngest].mask, b) | !store_pending(t, b)
            "L1 byte returned over an older store";
        end;
      end;
    end;

  elsif hit then
    outcome := DATA;

  else
    for e: entry_t do
      if entries[e].state != FREE & entries[e].data_line = load.data_line then
        target := e;
      end;
    end;

    if !isundefined(target) then
      outcome := REPLAY;
      if entries[target].state != FILLING then
        for s: slot_t do
          if !entries[target].slots[s].valid then
            free_slot := s;
          end;
        end;
        if !isundefined(free_slot) then
          outcome := MISS;
          chosen := target;
        end;
      end;

    elsif load.data_line & exists u: thread_t do blocks(u, t) end then
      outcome := REPLAY;
      if storing then
        assert !exists u: thread_t do u != t & blocks(u, t) end "load kept from allocating by another thread's stores";
      end;

    else
      allowed := (free_count() > 0 & used(t) < reservation) | free_count() > unused_reservations(reservation);
      if allowed then
        outcome := MISS;
        chosen := ENTRY_COUNT - free_count();
        free_slot := 0;
        entries[chosen].state := REQUESTED;
        entries[chosen].owner := t;
        entries[chosen].data_line := load.data_line;
        for s: slot_t do
          entries[chosen].slots[s].valid := false;
        end;
        if load.data_line then
          if !isundefined(draining) then
            drain_first := true;
          end;
          for u: thread_t do
            if buffers[u].count > 0 & !buffers[u].picked then
              buffers[u].held := true;
            end;
          end;
        end;
      else
        assert used(t) >= reservation "thread below its reservation refused an entry";
        outcome := REPLAY;
      end;
    end;
  end;

  assume !watched | (outcome = MISS & tracked(load));
  assume !quiet | outcome != REPLAY;

  if outcome = DATA then
    undefine loads[t][k];
    loads[t][k].state := IDLE;
  elsif outcome = REPLAY then
    loads[t][k] := load;
    loads[t][k].state := REPLAYING;
  else
    assert entries[chosen].state != FILLING "slot written in a closed entry";
    entries[chosen].slots[free_slot].valid := true;
    entries[chosen].slots[free_slot].thread := t;
    entries[chosen].slots[free_slot].load := k;
    entries[chosen].slots[free_slot].beat := load.beat;
    entries[chosen].slots[free_slot].written := false;
    loads[t][k] := load;
    loads[t][k].state := SUSPENDED;
    loads[t][k].entry := chosen;
    if watched then
      start_watch(t, k);
    end;
  end;
  settle_reservation();
end;

-- FILL

-- Writeback of every load whose bytes are in this beat, in slot order, then
-- the wakeup of each thread whose last load of the line was just written.
procedure deliver(e: entry_t; beat: beat_kind_t);
var
  u: thread_t;
  k: load_t;
  woken: boolean;
begin
  if beat = BEAT_A then
    sent_a := true;
  elsif beat = BEAT_B then
    sent_b := true;
  end;

  for s: slot_t do
    if entries[e].slots[s].valid then
      if entries[e].slots[s].beat = beat then
        u := entries[e].slots[s].thread;
        k := entries[e].slots[s].load;
        assert !entries[e].slots[s].written & loads[u][k].state = SUSPENDED & loads[u][k].entry = e
          "writeback to a load not waiting for it";
        if watch.valid then
          if watch.thread = u & watch.load = k then
            for b: byte_t do
              if has_byte(loads[u][k].mask, b) then
                assert line_copy[b] != STALE "load missed the bytes of an older store";
                assert line_copy[b] != YOUNG "load returned the bytes of a younger store";
              end;
            end;
            end_watch();
          end;
        end;
        entries[e].slots[s].written := true;
        loads[u][k].state := WRITTEN;
      end;
    end;
  end;

  for v: thread_t do
    woken := false;
    for s: slot_t do
      if entries[e].slots[s].valid then
        if entries[e].slots[s].thread = v then
          if entries[e].slots[s].beat = beat then
            woken := true;
          end;
        end;
      end;
    end;
    for s: slot_t do
      if entries[e].slots[s].valid then
        if entries[e].slots[s].thread = v & !entries[e].slots[s].written then
          woken := false;
        end;
      end;
    end;
    if woken then
      for j: load_t do
        if loads[v][j].state = SUSPENDED | loads[v][j].state = WRITTEN then
          if loads[v][j].entry = e then
            assert loads[v][j].state = WRITTEN "wakeup before the last writeback of the thread";
            undefine loads[v][j];
            loads[v][j].state := IDLE;
          end;
        end;
      end;
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  for s: slot_t do
    if entries[e].slots[s].valid then
      assert entries[e].slots[s].written "entry freed with a load not written back";
    end;
  end;
  if entries[e].data_line then
    undefine line_copy;
  end;

  -- The entries behind move up one place, so that the table needs no
  -- symmetry reduction.
  for i: entry_t do
    if i >= e & i < ENTRY_COUNT - 1 then
      entries[i] := entries[i + 1];
    end;
  end;
  undefine entries[ENTRY_COUNT - 1];
  entries[ENTRY_COUNT - 1].state := FREE;
  for t: thread_t do
    for k: load_t do
      if loads[t][k].state = SUSPENDED | loads[t][k].state = WRITTEN then
        if loads[t][k].entry > e then
          loads[t][k].entry := loads[t][k].entry - 1;
        end;
      end;
    end;
  end;
  undefine filling;
  undefine sent_a;
  undefine sent_b;
  settle_reservation();
end;

-- START

startstate
begin
  for t: thread_t do
    for k: load_t do
      undefine loads[t][k];
      loads[t][k].state := IDLE;
    end;
    undefine buffers[t];
    buffers[t].count := 0;
    buffers[t].picked := false;
    buffers[t].held := false;
  end;
  undefine draining;
  undefine drain_first;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
  end;
  undefine filling;
  undefine sent_a;
  undefine sent_b;
  undefine line_copy;
  undefine memory;
  undefine watch;
  watch.valid := false;
  reservation := 1;
  reservation_written := 1;
  quiet := false;
  storing := false;
  undefine observed;
end;

-- LOADS

-- Loads read byte 0 or both bytes, and stores write byte 0 or byte 1. The
-- bytes are interchangeable, so this covers a full forward, a partial
-- forward, two older stores and a younger store on a loaded byte. While
-- quiet, L1 misses and the drain never takes the read, so a load can
-- complete only through the protocol. While storing, only the observed load
-- is presented.
ruleset t: thread_t; k: load_t; hit: boolean do

  ruleset drain_took_read: boolean; watched: boolean; both: boolean do
    rule "load to the tracked bytes presented"
      !quiet & !storing & loads[t][k].state = IDLE & (!watched | !watch.valid)
    ==>
    var load: load_record;
    begin
      undefine load;
      load.data_line := true;
      load.beat := BEAT_A;
      if both then
        load.mask := 3;
      else
        load.mask := 1;
      end;
      lookup(t, k, load, hit, drain_took_read, watched);
    end;
  end;

  -- beat B of the data line, or beat A or B of the other line
  ruleset place: 0..2 do
    rule "load to untracked bytes presented"
      (OTHER_LINE | place = 0) & !quiet & !storing & loads[t][k].state = IDLE
    ==>
    var load: load_record;
    begin
      undefine load;
      load.data_line := place = 0;
      if place = 1 then
        load.beat := BEAT_A;
      else
        load.beat := BEAT_B;
      end;
      lookup(t, k, load, hit, false, false);
    end;
  end;

  ruleset drain_took_read: boolean; watched: boolean do
    rule "replayed load presented"
      loads[t][k].state = REPLAYING & (!watched | !watch.valid) & (!quiet | (!hit & !drain_took_read))
      & (!storing | (observed.thread = t & observed.load = k))
    ==>
    begin
      lookup(t, k, loads[t][k], hit, drain_took_read, watched);
      if storing & loads[t][k].state != REPLAYING then
        stop_storing();
      end;
    end;
  end;

end;

-- STORES AND DRAIN

ruleset t: thread_t; mask: 1..2 do
  rule "store committed"
    !quiet & buffers[t].count < STORES_PER_THREAD & (!storing | observed.thread != t)
  ==>
  begin
    buffers[t].stores[buffers[t].count].mask := mask;
    if buffers[t].count = 0 & data_line_busy() then
      buffers[t].held := true;
    end;
    if watch.valid then
      if watch.thread = t then
        buffers[t].stores[buffers[t].count].older := false;
      end;
    end;
    buffers[t].count := buffers[t].count + 1;
  end;
end;

-- Every store is to the data line. The arbiter skips a thread whose line has
-- a miss entry, and a store it skipped is held back until it is picked.
ruleset t: thread_t do
  rule "drain picked"
    buffers[t].count > 0 & !buffers[t].picked & isundefined(draining) & !data_line_busy()
  ==>
  begin
    buffers[t].picked := true;
    buffers[t].held := false;
    draining := t;
    drain_first := false;
  end;
end;

-- The core writes L1 and L2 takes the bytes in the same step. A store that
-- becomes the oldest of its thread while the data line has a miss entry is
-- held back from then on.
rule "drain accepted by L2"
  !isundefined(draining)
==>
var
  t: thread_t;
  head: store_record;
  later: boolean;
begin
  t := draining;
  head := buffers[t].stores[0];
  assert buffers[t].picked "drain of a store that was not picked";
  for e: entry_t do
    if entries[e].state = ACCEPTED | entries[e].state = FILLING then
      assert !entries[e].data_line "drain taken after the miss request of its line";
    end;
  end;

  if watch.valid then
    if t = watch.thread then
      for b: byte_t do
        if has_byte(head.mask, b) then
          if head.older then
            later := exists i: store_index_t do
              i > 0 & i < buffers[t].count & buffers[t].stores[i].older & has_byte(buffers[t].stores[i].mask, b) end;
            if later then
              memory[b] := STALE;
            else
              memory[b] := GOOD;
            end;
          else
            memory[b] := YOUNG;
          end;
        end;
      end;
    end;
  end;

  for i: store_index_t do
    if i + 1 < buffers[t].count then
      buffers[t].stores[i] := buffers[t].stores[i + 1];
    else
      undefine buffers[t].stores[i];
    end;
  end;
  buffers[t].count := buffers[t].count - 1;
  buffers[t].picked := false;
  if buffers[t].count > 0 & data_line_busy() then
    buffers[t].held := true;
  end;
  undefine draining;
  undefine drain_first;
end;

-- MISS AND FILL

-- Requests are presented in allocation order, and not while a drain to
-- their line is in flight. The fill carries the line as L2 held it when it
-- took the request, which includes every drain it took earlier.
ruleset e: entry_t do
  rule "miss request accepted by L2"
    entries[e].state = REQUESTED & (isundefined(draining) | !entries[e].data_line)
    & !exists f: entry_t do f < e & entries[f].state = REQUESTED end
  ==>
  begin
    entries[e].state := ACCEPTED;
    if watch.valid & entries[e].data_line then
      line_copy := memory;
    end;
  end;
end;

-- The four beats of a line come back to back in any order. Only the first
-- beat, the beats A and B and the fourth beat change anything we track, so a
-- fill is the first beat, then A or B if still due, then the fourth beat.
ruleset e: entry_t; beat: beat_kind_t do
  rule "first fill beat"
    isundefined(filling) & entries[e].state = ACCEPTED
  ==>
  begin
    entries[e].state := FILLING;
    filling := e;
    sent_a := false;
    sent_b := false;
    deliver(e, beat);
  end;
end;

ruleset beat: beat_kind_t do
  rule "middle fill beat"
    !isundefined(filling) & beat != BEAT_OTHER
  ==>
  begin
    assume !sent(beat);
    deliver(filling, beat);
  end;

  rule "fourth fill beat"
    !isundefined(filling)
  ==>
  begin
    assume !sent(beat) | beat = BEAT_OTHER;
    assume sent(BEAT_A) | beat = BEAT_A;
    assume sent(BEAT_B) | beat = BEAT_B;
    assert entries[filling].state = FILLING "fill beat for an entry not waiting for it";
    deliver(filling, beat);
    free_entry(filling);
  end;
end;

-- REGISTERS

ruleset r: reservation_t do
  rule "register write of R"
    REGISTER_WRITES & !quiet & !storing & reservation_written != r
  ==>
  begin
    reservation_written := r;
    if r < reservation then
      reservation := r;
    end;
    settle_reservation();
  end;
end;

-- PROGRESS

-- From any state the core and the register port may stop adding work. Every
-- step allowed from then on moves a load, a store or a fill forward, so the
-- verifier, run with stuck detection, reports any state that cannot reach
-- the end of all work.
rule "new work stops"
  !quiet
==>
begin
  if storing then
    stop_storing();
  end;
  quiet := true;
end;

rule "all work done"
  quiet & all_idle()
==>
begin
  quiet := false;
end;

-- A replaying load of the data line is observed from a state in which the
-- line has no miss entry and no store is held back. New loads stop, and the
-- other threads keep committing stores. The observed load may still replay
-- for a drain of its own thread, but never for a store of another thread,
-- so however long they keep storing it allocates once its own drains are
-- done.
ruleset t: thread_t; k: load_t do
  rule "other threads keep storing"
    !quiet & !storing & loads[t][k].state = REPLAYING & loads[t][k].data_line
    & !data_line_busy() & !exists u: thread_t do buffers[u].held end
  ==>
  begin
    storing := true;
    observed.thread := t;
    observed.load := k;
  end;
end;

-- OWNERSHIP

invariant "one entry per line"
  one_entry_per_line();

invariant "every suspended load sits in exactly one slot of its entry"
  forall t: thread_t do forall k: load_t do
    (loads[t][k].state != SUSPENDED & loads[t][k].state != WRITTEN)
    | (entries[loads[t][k].entry].state != FREE
       & entries[loads[t][k].entry].data_line = loads[t][k].data_line
       & exists s: slot_t do entries[loads[t][k].entry].slots[s].valid
           & entries[loads[t][k].entry].slots[s].thread = t
           & entries[loads[t][k].entry].slots[s].load = k
           & entries[loads[t][k].entry].slots[s].written = (loads[t][k].state = WRITTEN) end)
  end end;

invariant "every slot not yet written holds a suspended load"
  forall e: entry_t do forall s: slot_t do
    entries[e].state = FREE | !entries[e].slots[s].valid | entries[e].slots[s].written
    | (loads[entries[e].slots[s].thread][entries[e].slots[s].load].state = SUSPENDED
       & loads[entries[e].slots[s].thread][entries[e].slots[s].load].entry = e)
  end end;

invariant "a live entry holds at least one load"
  forall e: entry_t do entries[e].state = FREE | slot_count(e) >= 1 end;

-- RESERVATION

invariant "free entries cover the unused reservations"
  reservations_covered(reservation);

-- ORDER

invariant "live entries in allocation order"
  forall e: entry_t do e = 0 | entries[e].state = FREE | entries[e - 1].state != FREE end;

-- A drain and a miss entry of the data line are in flight together only
-- when the drain was picked first, and then the miss request waits for it.
invariant "no drain picked while its line has a miss entry"
  isundefined(draining) | !data_line_busy()
  | (drain_first & exists e: entry_t do entries[e].state = REQUESTED & entries[e].data_line end);

invariant "only the oldest store of a thread is in the drain pipeline"
  forall t: thread_t do
    buffers[t].picked = (!isundefined(draining) & draining = t)
  end;

invariant "a held-back store waits in the buffer"
  forall t: thread_t do
    !buffers[t].held | (buffers[t].count > 0 & !buffers[t].picked)
  end;
