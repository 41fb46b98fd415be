Miss and drain protocol
=======================

A load that misses L1 and has no overlapping older store either merges into the miss entry of
its line, allocates a new entry, or replays. An entry takes merges until its first fill beat is
captured, and it is freed by its fourth beat. Each thread keeps R entries in reserve, and a
thread at or above R takes a further entry only while free entries exceed the reservations not
yet used. No store is read for draining while its line has an entry. A load that would allocate
the line of a drain of its own thread in flight, or of a store that an entry has held back,
replays. A drain of another thread in flight does not stop the allocation, and the miss request
of the new entry waits until that drain has been accepted, with every later request behind it.
These rules are stated in the Antbird-LMQ interface specification, sections The miss path,
Allocation and reservation, Miss request, Fill return, Writeback and wakeup, Drain against an
outstanding miss and L1 and L2 contracts.

We checked the rules with two Murphi models, written alongside the RTL of `lmq_miss_table`,
`lmq_merge_list`, `lmq_fill` and `lmq_drain`. Both run at two threads, four miss entries and two
slots per entry, with R written between 1 and 2 at any time. With the three rules described
under Findings, they hold every property below.

- Ownership: at most one entry per line, an entry belongs to one allocation from allocation to
  free, a slot is written only into an entry that is open, and the per-thread and free counts
  agree with the entries.
- Reservation: free entries always cover the unused reservations, so a thread below R is never
  refused.
- Data: a load never returns bytes of a younger store of its own thread, and never misses bytes
  of an older one. L2 takes no drain to a line between the miss request of the line and the
  install of its fill in the L1, so the fill holds every store to the line that L2 took before
  the request, and the L1 copy never loses a drain.
- Order: no store is read for draining while its line has a miss entry. A drain in flight when
  its line is allocated is taken by L2 before the miss request, and requests leave in
  allocation order. Each thread drains in commit order by construction of the message model.
- Progress: once new work stops, every suspended load is written back and woken, every replayed
  load completes and every store drains, whatever `miss_ready` and `drain_ready` did before,
  because L2 never waits for a miss before it takes a drain. A load is never kept from
  allocating by other threads that keep storing to its line.

The message model
-----------------

`model/lmq_messages.m` describes the block by its messages, one step each: a load presented and
decided, a store committed, a drain picked and accepted, a miss request accepted, a fill beat
with its writebacks and wakeups, and a write of R. A message that the receiving state does not
expect is an assertion failure.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - step
     - effect
   * - load presented
     - match against the older stores of the thread, L1 result and decision (DATA, REPLAY, MISS)
       in one step, and a MISS merges or allocates and writes a slot
   * - store committed
     - appended to the thread's buffer, two stores per thread
   * - drain picked
     - the oldest store of a thread enters the drain pipeline, unless its line has an entry,
       and a store passed over for an entry stays held back until it is picked
   * - drain accepted
     - the store leaves the buffer, and L1 and L2 hold its bytes from this step on. It is an
       error if L2 has already taken the miss request of the line.
   * - miss request accepted
     - the oldest request, unless a drain to its line is in flight. L2 takes the line as it
       holds it now, so every drain it accepted earlier is included.
   * - fill beat
     - the first beat closes the entry, the beat holding a load's bytes writes it back, and the
       fourth beat frees the entry
   * - register write of R
     - a lower R applies at once, a higher R once free entries cover the unused reservations

The data line carries two tracked bytes in one doubleword of one beat. Loads read byte 0 or both
bytes, and stores write byte 0 or byte 1. Because the two bytes are interchangeable, this covers
a full forward, a partial forward, two older stores and a younger store on a loaded byte. A
second line, and the untracked beat of the data line, hold loads whose bytes are not tracked.
They exist so that two entries are live at once and so that one thread can have loads of one
line in two beats.

The data check follows one load at a time. When a load is decided MISS, the model may choose to
watch it, and from then on every copy of the tracked bytes carries a colour relative to that
load: GOOD, STALE (it misses an older store of the load's thread) or YOUNG (it holds a younger
one). Memory starts STALE for every byte that an older store of the thread still enables. A
drain of an older store makes its bytes GOOD, or leaves them STALE while a later older store
still enables them. A drain of a younger store makes them YOUNG for good. Stores of other
threads leave the colour alone. L2 copies the colours when it takes the miss request, and the
writeback of the watched load must find only GOOD bytes. A load decided DATA is checked at once
against the buffer and the L1 result.

Progress is checked in two ways, both without rumur's liveness pass, which did not finish within
the time limit at these sizes.

- New work stops. From any state the environment may stop adding work (loads, stores and writes
  of R). From then on L1 misses, the drain never takes a forward read, and only steps that move
  a load, a store or a fill forward may fire. In particular a presented load may not replay.
  The forward reads can be left out because the drain takes one only when it picks the load's
  thread, so they end with that thread's stores.
  Every such step removes work, so no cycle is possible. A state in which no step can fire, or
  every step leaves the state unchanged, before every load, store and entry is idle is reported
  as a deadlock. Every schedule from every reachable state therefore ends with all work done.
  L2 takes a drain and a request in separate steps that may wait for any number of other steps,
  so this covers `miss_ready` and `drain_ready` held low for any time.
- Other threads keep storing. From a state in which a load of the data line is replaying, the
  line has no entry and no store is held back, new loads and writes of R stop, and the other
  threads keep committing and draining stores. Only the observed load is presented, and an
  assertion at its lookup checks that it never replays for a store of another thread. It may
  still replay for a drain of its own thread, and those end because its thread commits nothing
  new, so it allocates however long the other threads keep storing. This is a bounded-replay
  check whose bound is zero stores of other threads. It leaves out the stores that an existing
  entry holds back when the check starts, which are finite and covered by the first check, and
  loads of the other threads, which may allocate the line and hold back their own stores.

The pipeline model
------------------

`model/lmq_pipeline.m` runs the load pipeline cycle by cycle, one rule per clock edge, with every
table that the decision reads or writes. All logic of a cycle reads the registers as they stand
at the start of the cycle, and all registers are written at its closing edge.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - register or table
     - contents
   * - load stages 1 to 3
     - thread, line, whether the load is older than the store in the buffer and of its thread,
       cycle-1 entry match, same-line flags for the loads one and two cycles ahead, and the
       entry allocated by the load two ahead (taken in cycle 2)
   * - last allocation
     - entry allocated by the decision of the previous cycle (for the load one ahead)
   * - miss entries
     - state, owner thread, line, beats captured, valid slots, and the number of requests ahead
       of its own while it waits
   * - per-thread counts and free count
     - kept as registers and checked against the entries
   * - R and written R
     - R in force, and a written value that waits for free entries to cover it
   * - fill port and fill register
     - entry and beat on the fill port, and the beat captured in the fill port register
   * - L1 install
     - line of the last fill and the cycles left until the core installs it
   * - drain
     - one store with its thread and line, buffered, read (presented next cycle) or presented,
       whether it has been written, whether an entry has held it back, and whether its line was
       allocated while it was in flight

The decision follows the interface specification, section The miss path. A load that hits L1,
forwards or replays for a store leaves the miss path, and the model covers all of these with one
choice in cycle 3. The allocation may take any free entry, which covers every allocation order
of the RTL. Without stores, the load's thread matters only at the decision, so the entries run
chooses it there.

A committed store is written into the buffer in the next cycle, and the drain arbiter may pick
it from the cycle after that, in any cycle in which its line has no entry and the rule of the
first finding allows it. The load in cycle 1 does not restrict the pick. The arbiter leaves out
the thread of that load only while another thread can be picked (interface specification,
section Forward against drain), and the model has no store of another thread. A cycle without
a pick covers those threads, the watermark and the eight-cycle rule. The drain may thus take
the read of the load in cycle 1, which then replays if it has an older overlapping store of its
thread, and the choice in cycle 3 covers that replay.

The oldest miss request is presented unless a drain to its line is read or presented, and L2
takes it in the cycle it is presented.

The data check marks the loads that are older than the store in the buffer and of its thread.
A load so marked must not merge into, or allocate, an entry whose request will wait for that
store, because the fill would then carry it. A drain taken by L2 while the request of its line
has been taken, or while the install of its line is still due, is an error, because the L1 copy
would then miss it. The core installs a filled line two cycles after its last beat, the latest
that the interface specification allows, since an earlier install only shortens the window.

Progress is checked as in the message model. New work may stop in any state, and from then on
L2 takes every drain and request at once and starts every fill it owes, and the arbiter picks
whenever it may. Every clock edge then moves a load, a store, a request, a beat or the install
forward and none moves anything back, so a run that never ends idle must repeat a state. The
verifier reports a state whose every step leaves it unchanged as a deadlock. Before new work
stops, `drain_ready` is free in every cycle.

Results
-------

`make model` runs each model in two configurations, because no single size finishes within the
five minutes a run is allowed. Each run generates the verifier with rumur 2025.02.02 (two
threads, stuttering detection, heuristic symmetry reduction over threads, lines, loads and the
pipeline model's entries), compiles it with gcc -O2 -mcx16 and stops it after 300 s. The times
below are wall-clock seconds on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 10 12

   * - run
     - configuration
     - states
     - time
     - verdict
   * - pipeline-entries
     - 4 lines, R written at any time, no stores
     - 1,214,922
     - 114 s
     - pass
   * - pipeline-drain
     - 2 lines, one store in flight, R = 1
     - 2,225,956
     - 139 s
     - pass
   * - messages-lines
     - 1 load per thread, data line and a second line, R written at any time
     - 1,629,636
     - 74 s
     - pass
   * - messages-loads
     - 2 loads per thread, data line only, R = 1
     - 1,830,787
     - 186 s
     - pass

The figures are from one `make model` run of the models of commit 4a6f88c, which follow the
current forward-against-drain rule. The pipeline-drain run has grown from 1,918,188 states (128 s in a
run of the former model on the same machine), because the store's write cycle is now part of
the state. The other three runs explore the same states as before, because the rule change does
not reach them.

In the message model R never changes an outcome, because two lines leave at most two entries
busy. So the messages-loads run holds R at 1. The pipeline-drain run holds it at 1 to stay
within the time limit, and the pipeline-entries run covers the reservation.

To be sure that each check can fail, we removed or weakened one rule at a time and ran the
affected configuration. Every change below was reported except the last two. The pipeline rows
of the drain configuration were run again on the current model, with the same reports. The
steps of the message model have not changed since its rows were run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - reported by
   * - cycle-1 match kept when its entry is freed
     - pipeline, "merge into a free entry"
   * - no merge into the entry of the load one or two ahead
     - pipeline, "one entry per line"
   * - entry closed one cycle after its first beat is captured
     - pipeline, "slot written after its entry was read out"
   * - no slot limit
     - pipeline, slot count out of range
   * - raised R applied at once
     - pipeline, "free entries cover the unused reservations"
   * - reservation left out of the allocation rule
     - pipeline, "free entries cover the unused reservations"
   * - arbiter does not skip a line with an entry
     - pipeline, "no drain read while its line has a miss entry", and messages, "no drain picked
       while its line has a miss entry"
   * - same, with that invariant removed
     - messages, "drain taken after the miss request of its line"
   * - no replay of a load that would allocate the line of a drain of its own thread
     - pipeline, "load receives the bytes of a younger store"
   * - a load replays for a drain of any thread in flight (the former rule)
     - messages, "load kept from allocating by another thread's stores"
   * - miss request presented while a drain to its line is in flight
     - pipeline, "no drain read while its line has a miss entry", and messages, "no drain
       picked while its line has a miss entry". With those invariants removed, both report
       "drain taken after the miss request of its line".
   * - L1 install three cycles after the last beat
     - pipeline, "drain taken before its line is installed in L1"
   * - L2 takes no drain while a miss request waits, once new work stops
     - pipeline and messages, deadlock
   * - no replay when another older store enables a byte that the youngest leaves out
     - messages, "L1 byte returned over an older store"
   * - no replay of a partial forward on an L1 miss
     - messages, "L1 byte returned on an L1 miss"
   * - wakeup with the first writeback of a thread instead of its last
     - messages (loads), "wakeup before the last writeback of the thread"
   * - merge into an entry whose first beat was captured
     - messages (loads), "entry freed with a load not written back"
   * - drain of a thread held while one of its loads is replaying
     - messages, deadlock
   * - no replay on the line of a held-back store
     - not reported
   * - no replay of a load that would allocate the line of a drain of its own thread, in the
       message model
     - not reported

The replay on a held-back store keeps a thread that misses on a line again and again from
holding the store off for good. Both progress checks stop new loads, so neither can see that.
Without it the store simply waits for the next entry, which breaks no other check. In the
message model the lookup is one step, so a drain in flight is always older than the load and
still in its buffer, and the replay for the load's own drain can only be seen cycle by cycle.
Every message-model row was run on the loads configuration, and every pipeline row on the
entries or the drain configuration, whichever has the rule.

Findings
--------

The pipeline model found three holes in the plain reading of the rules, each with a case under
tests/cases. The first two were found with the earlier rule, under which any drain in flight
made an allocating load replay, and the RTL written alongside the models closes both. The third
came with the rule that lets another thread's drain through, and came back when the
forward-against-drain rule changed. The Antbird-LMQ interface specification states the rules
of the first and third, under Drain against an outstanding miss and Store drain, because they
decide when a store can be read for draining.

**A store picked for draining in the decision cycle of a load that allocates its line.** The
arbiter checks the entries as they stand at the start of its cycle, and the load checks the
drains that are read, presented or held back. A store picked in the load's cycle 3 is in none of
these. The load allocates, and the store is read in the next cycle with the entry live. The miss
request then waits for the store, so the fill carries it. When the store is the load's own
younger store, the load returns its bytes. The case is tests/cases/model_drain_pick.txt.

Rule: the arbiter forms its pick both with and without the threads whose next store is in the
line of the load in cycle 3, and when that load allocates, the pick formed without them is
taken. `lmq_drain` is built this way, so the allocation is the only late input of the pick. We
first considered leaving such a thread out whatever the load did, but a thread that polls the
line with L1 hits would then keep the store from draining, which the interface specification
rules out (a store ready to drain is picked within 15 cycles).

**A new allocation writes the merge-list word that the fourth beat reads.** An entry is gone in
the cycle after its fourth beat is on the fill port, so a load decided in that cycle can take it
again and write its slot. If every beat reads the merge list, as the pipeline table of the plan
has it, the fourth beat reads the same word in that cycle. What a 1R1W macro returns for a read
and a write of one word in one cycle is not defined by our SRAM model, and with the new word the
fourth beat writes back the wrong load while the right one never wakes. The case is
tests/cases/model_free_reuse.txt.

Rule: the merged loads of a line are read once, at its first beat, and kept in `lmq_fill` for the
other three. By then the entry is closed, so no slot of it can be written. Holding the entry one
cycle longer would also close the hole, at the cost of one cycle of every entry's life.

**A load merged into an entry whose request waits for the load's own younger store.** Rule 2 of
the miss path looks at the drains only when no entry exists, and a merge under rule 1 does not
look at them at all. Load K of thread 1 and load L of thread 0, one cycle behind K, miss on one
line, and store S of thread 0 to that line is accepted with L, so L is older. If the arbiter
picks S in L's cycle 1, S is read in K's decision cycle. K allocates the entry, because S belongs
to another thread, and its request waits for S. L then merges into K's entry, and the fill
carries S to L. The cases are tests/cases/model_merge_behind_drain.txt and
tests/cases/model_early_store_pick.txt.

Rule: a store is picked no earlier than the cycle after it is written into the buffer. A store
accepted in cycle s is written in s+1 and can be picked in s+2 at the earliest (interface
specification, section Store drain). For S that is K's decision cycle, in which K's allocation
keeps S out under the first finding, and from the next cycle the entry holds it back.

The forward-against-drain rule no longer closes this hole. The arbiter leaves out the thread of
the load in cycle 1 only while another thread can be picked, and here thread 0 alone has a
store. Under the former rule that thread was left out unless it had waited eight cycles, which
S cannot have done, so the model could let a store be picked in its write cycle and still pass.
With the current rule that model fails as in tests/cases/model_early_store_pick.txt, so the
model now picks a store from the cycle after its write. `lmq_drain` counts a store as unread
from the end of its write cycle, so the RTL agrees. A change that lets the drain pick a store in
the cycle it is written must be checked again here.

The three rules are set by the constants `ARBITER_SEES_ALLOCATION`, `SLOTS_READ_ONCE` and
`STORE_READ_AFTER_WRITE` of the pipeline model. With any of them set false, the model fails as
in its case:

.. code-block:: sh

   sh model/check.sh pick-hole model/lmq_pipeline.m LINE_COUNT=2 STORES=true REGISTER_WRITES=false ARBITER_SEES_ALLOCATION=false
   sh model/check.sh read-hole model/lmq_pipeline.m STORES=false SLOTS_READ_ONCE=false
   sh model/check.sh write-hole model/lmq_pipeline.m LINE_COUNT=2 STORES=true REGISTER_WRITES=false STORE_READ_AFTER_WRITE=false

The first reports "no drain read while its line has a miss entry", the second "merge-list word
read and written in one cycle" and the third "load receives the bytes of a younger store".

Decisions in the models
-----------------------

Where the plan and the interface specification leave a detail open, the models fix it as
follows. The RTL must match, or the models must be changed and run again.

- The drain pipeline has three stages: the pick, in which the arbiter reads the entries and
  presents the read address, the read stage ("read for draining and presented in the next
  cycle"), and the drain port, held until `drain_ready`. The skid slots of `lmq_drain`, and the
  stores it drops from them when a load allocates their line, are not modelled.
- A store is written into the buffer in the cycle after it is accepted and waits for the
  arbiter from the next cycle. It is held back from the end of a cycle in which it waited for
  the arbiter while its line had an entry, until it is presented. In the message model it is
  held back from the step in which it becomes the oldest store of its thread while the data
  line has an entry.
- A drain read before its line is allocated delays the miss request of the new entry until L2
  has taken the drain, and the requests allocated later wait behind it.
- The arbiter may pick the thread of the load in cycle 1. A load whose read the drain took
  replays if it has an older overlapping store of its thread, and its outcome is otherwise
  unchanged. In the message model the drain may take the read of any load with such a store,
  whatever the arbiter does in that step.
- Closure is seen by a load decided in the cycle in which the first beat is in the fill port
  register. The slot write of a merge or allocation lands at the end of the decision cycle.
- The first beat of a line reads its merge-list word, and samples the slot valid bits, in the
  cycle in which it is in the fill port register. A read and a write of one word in one cycle is
  an error. An entry is gone in the cycle after its fourth beat is on the fill port and may be
  allocated again in that cycle.
- A cycle-1 match is dropped when its entry is freed or allocated at the end of the load's cycle
  1 or 2. The entry allocated by the load two ahead is taken in cycle 2, that of the load one
  ahead in cycle 3.
- R in force is computed at the start of each cycle from the free and per-thread counts.
- In the pipeline model L2 takes each miss request in the cycle it is presented, and returns the
  first beat one cycle later or any time after. The beats come in the order 0 to 3. The order
  does not matter there, because no step of that model depends on which beat holds a load's
  bytes.
- In the pipeline model the core installs a filled line at the end of the second cycle after its
  last beat, and a drain that L2 takes in that cycle counts as lost.
- In the message model L2 takes requests in allocation order at any time, and the four beats
  come in any order. A beat that carries no tracked load changes nothing but the count, so the
  model folds such beats into the first and the fourth. The fill is installed in the L1 with its
  fourth beat.
- In the message model the entries are kept in allocation order and move up when one is freed.
  Nothing in that model depends on an entry's number, and the table then needs no symmetry
  reduction, which takes a third off the run time.
- The lookup is one step in the message model. Every older store is still in the buffer in the
  load's cycle 1 or already in L1, and a store younger than the load is presented on the drain
  port only after the load's cycle 3. A drain is read and presented in one step, so a held-back
  store stops making loads replay when it is picked.
- On an L1 hit the data is current, because the core writes L1 when a drain is accepted and
  installs a fill before any drain to its line. The fill carries the line as L2 held it when it
  took the request.
- A wakeup follows the last writeback of its thread from the line. A thread's written loads of
  that line complete at the wakeup.

What the models leave out
-------------------------

- ECC: the ERROR status, `drain_poison` and error injection. Thread enables (rule 1 of the
  decision) and resets.
- The register crossing. A write of R is applied in one cycle at any time.
- The writeback queue and the timing of `wb_*` and `wake_vector`. Writebacks go out in slot order
  in the step of their beat.
- Back-pressure on the miss port in the pipeline model.
- The watermark and the eight-cycle rule of the drain arbiter, and its preference for other
  threads over the thread of the load in cycle 1. In the pipeline model a cycle without a pick
  stands for all three. The message model lets the arbiter pick any thread with a store that may
  drain, so its progress check assumes that every such thread is eventually picked, which the
  eight-cycle rule provides.
- The drain rate. No check counts how often a thread is picked, so a thread that loads and
  stores in every cycle is checked for data and progress, not for the rate at which its stores
  drain.
- Sizes beyond two threads, four entries, two slots and R of 1 or 2. The block has eight threads,
  32 entries, four slots and R up to 3.
- The message model has two stores per thread, all to the data line, and one drain in flight.
  Its "lines" run has one load per thread, so slot-full replays and two loads of one thread in one
  line appear only in its "loads" run, which has one line.
- The pipeline model tracks no bytes, only which loads are older than the store in the buffer.
  It has one store in flight, and its drain run has two lines.
- L1 evictions and the tie between `l1_hit` and the lines that the L1 holds. A load may hit or
  miss at any time.
- Progress against a thread that keeps missing on the line of a held-back store, and against
  the loads of a thread that keeps storing.

Running
-------

`make model` runs the four configurations outside CI and takes about ten minutes on two
threads. It prints the state count, run time and verdict of each run and fails if any run finds
an error, cannot be generated or compiled, times out, or leaves no state count. The logs and
counterexample traces are in build/model/.
