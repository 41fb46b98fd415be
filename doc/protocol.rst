Miss and drain protocol
=======================

A load that misses L1 and has no overlapping older store either merges into the miss entry of
its line, allocates a new entry, or replays. An entry takes merges until its first fill beat is
captured, and it is freed by its fourth beat. Each thread keeps R entries in reserve, and a
thread at or above R takes a further entry only while free entries exceed the reservations not
yet used. A drain waits while its line has an entry, and a load that would allocate the line of
a drain in flight, or of a store that an entry has held back, replays. These rules are stated in
the Antbird-LMQ interface specification, sections The miss path, Allocation and reservation,
Fill return, Writeback and wakeup and Drain against an outstanding miss.

We checked the rules with two Murphi models, written alongside the RTL of `lmq_miss_table`,
`lmq_merge_list`, `lmq_fill` and `lmq_drain`. Both run at two threads, four miss entries and two
slots per entry, with R written between 1 and 2 at any time. With the two rules described under
Findings, which `lmq_drain` and `lmq_fill` follow, they hold every property below.

- Ownership: at most one entry per line, an entry belongs to one allocation from allocation to
  free, a slot is written only into an entry that is open, and the per-thread and free counts
  agree with the entries.
- Reservation: free entries always cover the unused reservations, so a thread below R is never
  refused.
- Data: a load never returns bytes of a younger store of its own thread, and never misses bytes
  of an older one.
- Order: no drain is read or presented while its line has a miss entry, and L2 takes a miss after
  every drain it accepted earlier, so a fill holds exactly the drains that came before it. Each
  thread drains in commit order by construction of the message model.
- Progress: every suspended load is written back and woken, every replayed load completes, and
  every store drains.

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
     - the store leaves the buffer, and L1 and L2 hold its bytes from this step on
   * - miss request accepted
     - L2 takes the line as it holds it now, so every drain it accepted earlier is included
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

Progress is checked without rumur's liveness pass, which did not finish within the time limit at
these sizes. From any state the environment may stop adding work (loads, stores and writes of
R). From then on L1 misses, the drain never takes a forward read, and only steps that move a
load, a store or a fill forward may fire. In particular a presented load may not replay. Every
such step removes work, so no cycle is possible, and the verifier runs with stuck detection. A
state in which no step can fire before every load, store and entry is idle is reported as a
deadlock. Every schedule from every reachable state therefore ends with all work done.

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
     - line, cycle-1 entry match, same-line flags for the loads one and two cycles ahead, and the
       entry allocated by the load two ahead (taken in cycle 2)
   * - last allocation
     - entry allocated by the decision of the previous cycle (for the load one ahead)
   * - miss entries
     - state, owner thread, line, beats captured, valid slots
   * - per-thread counts and free count
     - kept as registers and checked against the entries
   * - R and written R
     - R in force, and a written value that waits for free entries to cover it
   * - fill port and fill register
     - entry and beat on the fill port, and the beat captured in the fill port register
   * - drain
     - one store, buffered, read (presented next cycle) or presented, and whether an entry has
       held it back

The decision follows the interface specification, section The miss path. A load that hits L1,
forwards or replays for a store leaves the miss path, and the model covers all of these with one
choice in cycle 3. The load's thread matters only at the decision, so it is chosen there. The
allocation may take any free entry, which covers every allocation order of the RTL.

The drain arbiter may pick the buffered store in any cycle in which its line has no entry and
the rule of the first finding allows it. It may also leave it, which covers the watermark, the
forward-against-drain rule and other threads.

Results
-------

`make model` runs each model in two configurations, because no single size finishes within the
five minutes a run is allowed. Each run generates the verifier with rumur 2025.02.02 (four
threads, stuck detection, heuristic symmetry reduction over threads, entries, lines and loads),
compiles it with gcc -O2 -mcx16 and stops it after 300 s. The times below are wall-clock
seconds on a shared machine.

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
     - 48 s
     - pass
   * - pipeline-drain
     - 3 lines, one store in flight, R written at any time
     - 2,904,212
     - 107 s
     - pass
   * - messages-lines
     - 1 load per thread, data line and a second line, R written at any time
     - 1,290,924
     - 64 s
     - pass
   * - messages-loads
     - 2 loads per thread, data line only, R = 1
     - 1,681,281
     - 157 s
     - pass

In the message model R never changes an outcome, because two lines leave at most two entries
busy. So the messages-loads run holds R at 1, and the pipeline model covers the reservation.

To be sure that each check can fail, we removed or weakened one rule at a time and ran the
affected configuration. Every change below was reported.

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
     - pipeline and messages, "no drain in flight ..."
   * - same, with that invariant removed
     - messages, "load returned the bytes of a younger store"
   * - no replay of a load that would allocate the line of a drain in flight
     - pipeline, "no drain in flight to a line with a miss entry"
   * - no replay on the line of a held-back store
     - pipeline, "no drain in flight to a line with a miss entry"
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

In the message model the missing drain replay is reported only by the ordering invariant. Its
lookup is one step, so no store younger than the load can be picked between the load's match
and its decision. That window exists only cycle by cycle, which is where the pipeline model
found the first hole below.

Findings
--------

The pipeline model found two holes in the plain reading of the rules, each with a directed bench
case. The RTL written alongside the models closes both, and the models check the rules it
follows. The Antbird-LMQ interface specification should state the first one, under Drain against
an outstanding miss, because it decides when a drain can be presented.

**A store picked for draining in the decision cycle of a load that allocates its line.** The
arbiter checks the entries as they stand at the start of its cycle, and the load checks the
drains that are read, presented or held back. A store picked in the load's cycle 3 is in none of
these. The load allocates, the store is read in the next cycle and presented after it with the
entry live. With `miss_ready` low, L2 takes the drain first and the fill carries the store. When
the store is the load's own younger store, the load returns its bytes. The case is
tests/cases/model_drain_pick.txt.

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

Both rules are set by the constants `ARBITER_SEES_ALLOCATION` and `SLOTS_READ_ONCE` of the
pipeline model. With either set false, the model fails as in its bench case:

.. code-block:: sh

   sh model/check.sh pick-hole model/lmq_pipeline.m LINE_COUNT=3 STORES=true ARBITER_SEES_ALLOCATION=false
   sh model/check.sh read-hole model/lmq_pipeline.m STORES=false SLOTS_READ_ONCE=false

Decisions in the models
-----------------------

Where the plan and the interface specification leave a detail open, the models fix it as
follows. The RTL must match, or the models must be changed and run again.

- The drain pipeline has three stages: the pick, in which the arbiter reads the entries and
  presents the read address, the read stage ("read for draining and presented in the next
  cycle"), and the drain port, held until `drain_ready`. The skid slots of `lmq_drain`, and the
  stores it drops from them when a load allocates their line, are not modelled.
- A store is held back from the end of a cycle in which it waited for the arbiter while its
  line had an entry, until it is presented.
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
- In the message model L2 takes requests in any order, and the four beats come in any order. A
  beat that carries no tracked load changes nothing but the count, so the model folds such beats
  into the first and the fourth.
- The lookup is one step in the message model. Every older store is still in the buffer in the
  load's cycle 1 or already in L1, and a store younger than the load is presented on the drain
  port only after the load's cycle 3.
- On an L1 hit the data is current, because the core writes L1 when a drain is accepted. The fill
  carries the line as L2 held it when it took the request.
- A wakeup follows the last writeback of its thread from the line. A thread's written loads of
  that line complete at the wakeup.

What the models leave out
-------------------------

- ECC: the ERROR status, `drain_poison` and error injection. Thread enables (rule 1 of the
  decision) and resets.
- The register crossing. A write of R is applied in one cycle at any time.
- The writeback queue and the timing of `wb_*` and `wake_vector`. Writebacks go out in slot order
  in the step of their beat.
- Back-pressure on the miss port in the pipeline model, and the allocation order of requests in
  the message model.
- The watermark and the eight-cycle rules of the drain arbiter. The message model lets the
  arbiter pick any thread with a store that may drain, so its progress check assumes that every
  such thread is eventually picked, which those rules provide.
- Sizes beyond two threads, four entries, two slots and R of 1 or 2. The block has eight threads,
  32 entries, four slots and R up to 3.
- The message model has two stores per thread, all to the data line, and one drain in flight.
  Its "lines" run has one load per thread, so slot-full replays and two loads of one thread in one
  line appear only in its "loads" run, which has one line.
- The pipeline model has no data, one store in flight and no progress check. Its clock rule can
  always fire, so stuck detection finds nothing there.
- Filling L1 from a fill is the core's business and is not modelled.

Running
-------

`make model` runs the four configurations outside CI and takes about seven minutes on four
threads. It prints the state count, run time and verdict of each run and fails if any run finds
an error, cannot be generated or compiled, times out, or leaves no state count. The logs and
counterexample traces are in build/model/.
