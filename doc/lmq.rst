Antbird-LMQ specification
=========================

The LMQ is the load miss and store buffer unit of one core, and each of the chip's 64 cores has one. It holds the
committed stores of each thread until they drain to L2, forwards store bytes to younger loads of the same thread, and
tracks the core's outstanding load misses. The load-store pipeline is on its left, the L1 data-cache tag array fills the
notch of its L-shaped outline, and the L2 interface leaves through its bottom edge.

We harden it on ASAP7 at 800 MHz as one flat block, `lmq`, of about 50,000 standard cells and 18 SRAM macros. What is
seen at the ports and registers, and the outcome wherever requests meet, is specified in the Antbird-LMQ interface
specification. This document describes how the block is built, floorplanned and clocked, and how it meets each rule of
that specification.

Each cycle the block takes one load lookup, one store commit and one fill beat. A load accepted in cycle 0 has its
response on `fwd_*` in cycle 4, which brings a request to forwarded data at the port within five cycles.

Level, clocks, modes and resets
-------------------------------

We build a single level, `lmq`, with no hierarchy. About 50,000 cells and 18 small macros fit one flat run, and a
hierarchy would only add views, a check between levels and a split of the IR-drop budget.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - name
     - kind
     - value
   * - `clk`
     - core clock
     - 1.25 ns (800 MHz)
   * - `reg_clk`
     - register-port clock, asynchronous to `clk`
     - 10 ns (100 MHz)
   * - `func`
     - functional mode, `scan_en` and `scan_mode` low
     - both clocks as above
   * - `shift`
     - scan shift mode, `scan_en` and `scan_mode` high
     - both clocks at 10 ns
   * - `rst_n`
     - core-domain reset, active low
     - asynchronous at the pin
   * - `reg_rst_n`
     - register-domain reset, active low
     - asynchronous at the pin

Each clock carries 35 ps of setup and 8 ps of hold uncertainty in both modes. Timing is signed off at SS (0.63 V, 100 C)
with 5% OCV, and hold also at FF.

Each reset pin goes through a two-flop synchronizer (`lmq_reset_sync`) in its domain, and the flops after it are reset
synchronously. We avoid asynchronous clears because the ASAP7 scan flops have none. With `scan_mode` high the
synchronizer is bypassed and the pin drives the domain reset directly, which gives the tester control of reset. While a
domain is in reset its ports accept nothing.

Two handshakes cross between the domains, messages to the core and status copies back, each a toggle with a held data
word. Two marks ask for a full transfer after a reset, one from each side. Toggles and marks pass through `lmq_sync`.
The data words are constrained with a maximum delay of 1.25 ns rather than cut. A word is stable from before its toggle
changes until the other side answers, and the other side samples it at least two of its own cycles after the toggle. The
bound of one core period keeps all bits well inside that window. The reset pins into the first synchronizer stage take
the same bound.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - `lmq`
     - top level, unit instances and wiring
   * - `lmq_store_cam`
     - 8 x `STORE_ENTRIES` entries of address bits 39:3 and byte mask in flops with a comparator each, byte overlap,
       youngest-older select per thread, head and tail per thread, `st_ready`, and for each entry whether a miss entry
       holds it back from draining
   * - `lmq_store_data`
     - the store port register, SEC-DED encode and error injection at commit, the 16 store-data macro wrappers,
       forward and drain read multiplexers, SEC-DED correction on both read paths
   * - `lmq_lookup`
     - load port register, the match-stage control, the decision (DATA, MISS, REPLAY, ERROR), byte merge with the L1
       data and alignment, the `fwd_*` register
   * - `lmq_miss_table`
     - 32 line-address entries with comparators, allocation under the per-thread reservation, request queue and `miss_*`
       port, fill-ID decode, entry state
   * - `lmq_merge_list`
     - two macro wrappers, slot valid bits in flops, slot write at merge, list read at the first fill beat of a line
   * - `lmq_fill`
     - fill port register, the slots of the line kept from its first beat, byte extraction per slot, the eight-entry
       writeback queue, `wb_*` and `wake_vector`
   * - `lmq_drain`
     - per-thread in-order drain, thread arbiter with the watermark and eight-cycle rules, fetch stage, two-slot skid
       and `drain_*` port, and the marks that keep a miss request behind a drain of its line
   * - `lmq_regs`
     - register port and registers on `reg_clk`, the transfer to `clk` and the status return, the core's copy of the
       registers, the ECC counts
   * - `lmq_sram_32x46`
     - wrapper of one `fakeregfile_32x46` macro, with our simulation model
   * - `lmq_clock_gate`
     - wrapper of one ICGx1, test enable from `scan_en`
   * - `lmq_sync`
     - two-flop synchronizer for a level or a strobe
   * - `lmq_reset_sync`
     - two-flop reset synchronizer with the `scan_mode` bypass
   * - `lmq_secded_enc`
     - (39,32) SEC-DED encoder for one 32-bit half
   * - `lmq_secded_dec`
     - (39,32) syndrome, correction and error flags for one half

`STORE_ENTRIES` is the sizing parameter. The plan put it at 16 and accepted any value from 12 to 20, to be set by the
first synthesis to the value that comes nearest 50,000 placed cells. That synthesis chose 12 (see Size), and 12 is the
default of the RTL and the value of the flow. `lmq_store_cam` is the densest and most critical unit.

Memories
--------

All 18 macros are `fakeregfile_32x46`: one read and one write port, 32 words of 46 bits, 6.08 x 16.8 um, with all pins
on the left edge on M4. Both macro clocks are on `clk`. Read data comes from a register in the macro. An address
presented in one cycle gives its data in the next.

The kit ships one typical timing view and a simulation model that ORs each write into the old word. We simulate with our
model in `lmq_sram_32x46` instead, which writes the bits selected by `wmask_in` and returns unknown data when a word is
read and written at the same edge. The design does not do that, and an unknown in simulation points at a fault. The
timer derates the macros by 10%, and every figure that rests on them (macro paths, power and IR drop) is an estimate.

Store data
~~~~~~~~~~

Each thread has a pair of macros, 16 in all. Macro 0 holds bytes 0 to 3 and macro 1 bytes 4 to 7 of each store. An entry
is one read of the pair. The word address is the entry index, and words 0 to `STORE_ENTRIES` - 1 are used. `wmask_in` is
tied high.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - bits
     - macro 0
     - macro 1
   * - 31:0
     - data bytes 0 to 3
     - data bytes 4 to 7
   * - 38:32
     - check bits of bytes 0 to 3
     - check bits of bytes 4 to 7
   * - 45:39
     - unused, written 0
     - unused, written 0

Merged-load list
~~~~~~~~~~~~~~~~

Two macros serve the whole block and are addressed by miss-entry ID. Macro 0 holds slots 0 and 1, macro 1 slots 2 and 3.
A merge writes one slot, using `wmask_in` to leave the other slot of the word untouched. The slot valid bits (32 x 4)
are kept in flops and cleared when the entry is freed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits
     - content
   * - 22:0
     - slot 0 (macro 0) or slot 2 (macro 1)
   * - 45:23
     - slot 1 (macro 0) or slot 3 (macro 1)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - slot bits
     - field
   * - 22:20
     - thread
   * - 19:8
     - tag
   * - 7:2
     - byte offset in the line (address bits 5:0)
   * - 1:0
     - size

Pipelines
---------

Cycle 0 is the cycle in which a request is on the ports and is accepted at its closing edge, as in the interface
specification.

Load lookup
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - `ld_*` on the ports, captured in the load port register
   * - 1
     - address compared with all 96 store entries under the thread mask, and the line with the 32 miss entries. Byte
       overlap, youngest older store, and the OR of the other older stores' masks. Line compared with the two loads in
       cycles 2 and 3. Read address of the youngest older store driven to the thread's macro pair.
   * - 2
     - macro read and forward thread multiplexer. `l1_hit` and `l1_data` on the ports and captured.
   * - 3
     - SEC-DED correction, the decision, byte merge with the L1 data and right alignment. On the miss path, merge with
       its slot write, allocation, or replay. ECC count.
   * - 4
     - `fwd_*` on the ports

Store commit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - `st_*` on the ports, captured in the store port register. `st_ready` for the next cycle counts this store.
   * - 1
     - SEC-DED encode of both halves, with an armed injection applied. CAM entry and macro word written at the end of
       the cycle.
   * - 2
     - entry valid. Loads accepted from cycle 1 on match it in their cycle 1. Earliest drain pick.

The term for a store accepted this cycle reaches the `st_ready` registers from input pins 560 ps into the cycle, and the
release of a drain from `drain_ready` at 680 ps. Both only select among counts formed from registers, and the
per-thread counts sit beside the left-edge pins.

Fill beat
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - `fill_*` on the ports, captured in the fill port register
   * - 1
     - fill ID decoded to its entry and the beat counted. The first beat closes the entry to merges at the end of the
       cycle and drives the merge-list read address, and the slot valid bits are copied. The entry of the fourth beat
       no longer exists in this cycle and can be allocated again.
   * - 2
     - slots out of the list macros at the first beat, and out of the copy in `lmq_fill` at the other three. For each
       valid slot whose bytes lie in this beat, bytes extracted, right-aligned and zero-extended, and the slot marked
       when it is its thread's last writeback from the line. Pushed into the writeback queue at the end of the cycle.
   * - 3
     - writeback queue. Its head moves to the `wb_*` register.
   * - 4
     - `wb_*` on the ports at the earliest. `wake_vector` follows one cycle after a marked writeback.

Drain
~~~~~

The drain path is a pick, one fetch stage, a skid of two slots and the port register. Drain cycles are counted from the
pick, D1, which coincides with cycle 1 of the load then in the match stage.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - D1
     - arbiter picks a thread, read address of that thread's next unread store driven to its macro pair
   * - D2
     - fetch stage. Macro read, drain thread multiplexer and SEC-DED correction, address and byte enables taken from
       the CAM entry. At the end of the cycle the store moves to the port register if the port is free or being taken,
       and otherwise parks in a skid slot.
   * - D3
     - `drain_*` on the ports at the earliest, held until `drain_ready`. The store leaves the buffer at the end of the
       cycle in which its drain is accepted.

A store accepted in cycle s is written at the end of s+1, picked in s+2 at the earliest and presented in s+4. Each
thread keeps a drain-read pointer and a count of unread stores, and several of its stores can be in flight at once.
Stores behind the port leave in the order they were picked, the older skid slot first and the fetch stage last.

The arbiter picks only while the port, the skid and the fetch stage together hold at most two stores, counted from
registers alone. A pick then still has room if nothing is accepted until it lands. With `drain_ready` held high one
store leaves and one is picked in every cycle, and a low `drain_ready` stalls the picks without losing a read.

`drain_ready` arrives 680 ps into the cycle, and it only enables registers: the port register, the skid slots, and the
`st_ready` of the released thread. The port keeps its thread one-hot, so the release is a single AND. The CAM masks the
released entry out of the match at once and updates its valid bit, head and count one cycle later. The drain's ECC
count is taken from the port register one cycle after the store reaches it.

Hazards and how they are met
----------------------------

Load and store of one thread in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface counts the load as older. A store entry becomes valid at the end of the store's cycle 1, which is also the
load's cycle 1, and the load's compare cannot see it. Any entry valid in a load's cycle 1 is therefore older than the
load, and no age compare beyond the valid bit is needed.

Forwarding from the youngest older store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle 1 each comparator checks address bits 39:3 and the overlap of its byte mask with the load's mask. Every entry
of every thread has its own comparator, and the load's thread is selected from the results, which keeps the thread
select off the address compare. Among the matches of that thread a 12-way select, rotated by the thread's tail pointer,
picks the youngest (Y). The OR of the other matches' masks is kept as well. In cycle 3 the decision takes the rules of
the interface specification, section The decision, in their order. With an older store present they come down to the
following:

- the load's thread is disabled: REPLAY
- another older store enables a load byte that Y leaves out: REPLAY
- the drain took the thread's read in cycle 1 (see Forward against drain): REPLAY
- Y leaves out a load byte and `l1_hit` is low: REPLAY
- a half of Y that holds a load byte enabled by Y is uncorrectable: ERROR
- otherwise DATA, with Y's bytes over the L1 data

A drained store leaves the buffer at the end of its acceptance cycle, in which the core also writes it into the L1. A
load accepted in that cycle no longer finds the store in its cycle 1 and reads its bytes from the L1 instead.

Loads to a line being allocated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle-1 compare sees only entries that already exist. The two loads ahead, in cycles 2 and 3, may still allocate an
entry at the end of their cycle 3. Cycle 1 therefore also compares the load's line with the lines of those two loads,
and in cycle 3 a load that matched one of them merges into the entry it allocated, whose ID is known by then. A line
never holds two entries.

Merge closure at the first fill beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry takes merges until its first beat is captured, and all four beats must serve the same slots. The closed bit is
set at the end of the first beat's cycle 1, and a load deciding in that same cycle already treats the entry as closed.
A load that does merge writes its slot at the end of its cycle 3, at the latest the cycle in which the first beat is on
the port, and the beat reads the list at the end of its cycle 1, one edge later. Later loads to the line replay.

The list is read once per line, at the first beat, and `lmq_fill` keeps the four slots and their valid bits for the
other three beats. We do not read it at every beat because the entry of the fourth beat is gone in that beat's cycle 1,
and a load deciding in that cycle may allocate the entry again and write slot 0 of the word that the beat would read.
The macro model does not define a read and a write of one word at one edge, and the fourth beat would then write back
the new load while the old one never wakes. The protocol model found this case (see Protocol models), and
`lmq_merge_list` asserts that no slot write meets its read.

Clearing a stale cycle-1 match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss-entry match travels down the pipeline as a one-hot vector of the 32 entries. The miss table gives the entry that
is gone in the present cycle and the entry allocated at the end of the previous one, both one-hot, so clearing a match
is an AND per stage and no ID is decoded. In cycles 2 and 3 the bit of a freed entry is masked off. An entry can only be
allocated once it is gone, so a match on a reused entry is cleared at its free. The load then goes on as if nothing had
matched, allocating anew if the rules allow, and cannot merge into a reused entry. The entry allocated by the load two
ahead joins the match in cycle 2, and that of the load one ahead in cycle 3.

Drain held off an outstanding miss line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A store whose line has a miss entry is held back at the pick, so it is not read until the entry is gone. Each CAM
entry keeps a busy bit and the ID of the miss entry that holds it (its blocker). The bit is set at commit when an
entry exists for the store's line, or when a load allocates that line, and it is cleared when the blocker is freed. The
third beat of a line announces the free one cycle ahead, which keeps the blocker compares off the arbiter. The arbiter
does not pick a thread whose next store is busy.

A store picked in the cycle in which a load allocates its line would be in none of these checks, because the arbiter
sees the entries as they stand at the start of the cycle. The arbiter therefore forms two picks, one with every ready
thread and one without the threads whose next store shares its line with the load in cycle 3, and the allocation selects
between them at the end of the cycle. Each CAM entry keeps its line match with the loads in cycles 2 and 3 from the
cycle-1 compare, so these bits come from registers. The protocol model found this case.

A load that would allocate in cycle 3 replays (interface specification, section The miss path, rule 2) when its line is
the line of:

- a drain of its own thread on the port, whether or not it is taken in this cycle
- a store of its own thread presented after it, which is the oldest store in the skid or, with the skid empty, the one
  in the fetch stage
- a held-back store of any thread that is not yet on the port

A store of the load's own thread in those two places may be younger than the load, which must not allocate ahead of it.
The line compares of the stores in flight are taken a cycle early against the load in cycle 2 and follow each store
into the skid or the port. The thread compare is made in cycle 3, between the load's thread and the threads of the port
store and the next store, all of them registers.

A drain of another thread on the port or next to go there does not stop the allocation. It goes on to the port, and the
miss request of the new entry waits until L2 has taken it (see Miss request behind a drain). A load may also allocate
the line of a store further back, in the second skid slot or the fetch stage, whatever its thread. All stores of that
thread behind the port are then dropped in the next cycle and read again, and the first of them is by then busy on the
new entry. Each store of the line that is in flight at the allocation is thus either taken by L2 before the miss request
or dropped and held back until the entry is gone, and none is read while the entry exists. Because L2 orders a miss
request after the drains it accepted earlier, a fill holds every store to its line that L2 took before the request, and
an older load cannot receive a younger store's bytes through a fill.

A thread is held back from the first cycle in which its oldest unpresented store waits on a miss entry until that store
is on the port, and allocating loads compare with that store's line until then. Without it, a load that allocates the
line again between the free of the entry and the pick blocks the store once more. A thread that spins on a flag in a
line that misses the L1, waiting for another thread's store to that line, would then hold the store off for good. From
its first cycle on the port the store counts as a drain of its thread, so a load of another thread may allocate its
line and wait for it.

Miss request behind a drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a load allocates, each store in flight whose line matches the load (the port, a skid slot or the fetch stage,
from the line compares above) is marked with the ID of the new entry. The mark travels with the store into the skid and
onto the port. The request queue gives the drain its head entry, and the head does not move to the `miss_*` register
while a live store on the port or in a skid slot carries its mark. The requests behind it wait with it, because the
queue keeps allocation order.

- Marks are set only in the allocation cycle. From then on no store of the line is picked (the busy bit, and the second
  pick in the allocation cycle), so the marks cover every drain of the line in flight.
- A store in the fetch stage was picked in the previous cycle and has no mark at the start of a cycle. Only the port and
  the two skid slots keep one, a valid bit and the entry ID.
- A marked store further back is dropped by the discard in the next cycle. It stops counting because it is no longer
  live, and when it is read again it is busy on the entry and held back until the entry is gone.
- A marked store on the port counts until the cycle after L2 takes it. This keeps `drain_ready` off the miss port, at
  the cost of one cycle of latency for such a request.
- A store carries at most one mark. A second entry for its line cannot be allocated before the first is freed, and the
  first cannot be freed before its request has left.

The wait cannot deadlock. A marked store that is not dropped is on the port or next behind it, and L2 never makes
`drain_ready` wait for a miss request, so the store is taken once the drain ahead of it, if any, has been taken. A
request waits only for the marks of its own entry, which are set once, so a thread that keeps storing to the line cannot
hold it off. The head is compared with three 5-bit entry IDs. A compare of its 34-bit line with the lines in flight
would put the entry multiplexer and three line compares in front of the miss port.

Forward against drain
~~~~~~~~~~~~~~~~~~~~~

A thread's macro pair has one read port, used by the forward read in a load's cycle 1 and by the drain in D1, which is
the same cycle. The arbiter sees the load of cycle 1 in the load port register (its valid bit and thread) at the start
of the cycle, before the match stage has found out whether the load needs the read. It therefore decides from the
other threads alone:

- While another thread can be picked in the cycle, the load's thread is left out, unless it has lost eight cycles. No
  drain read is lost, and the forward keeps its read.
- When no other thread can be picked, the load's thread is picked as usual and the drain takes the read.

A thread can be picked when the port, skid and fetch stage hold at most two stores, its next unread store is not busy,
its stores are not being discarded and, in a cycle in which a load allocates, its next store's line is not the line of
that load. These are the inputs of the pick itself, so the rule adds no logic after the match result.

A load whose read the drain took replays only if it has an overlapping older store of its thread (interface
specification, rule 2b), and that read is not counted in the ECC status. Any other load goes on as if the drain had not
read, because it does not use the macro data. A thread that loads and stores in every cycle with no other thread active
thus drains one store per cycle, where leaving it out until it had lost eight cycles drained one store in nine.

Drain starvation and the watermark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A thread is ready to drain when its next unread store is not busy. The arbiter ranks the ready threads in three
classes and picks round robin within the highest class that has a member:

#. threads that have lost eight cycles
#. threads whose store count is at or above the watermark (register 1)
#. the other ready threads

The thread of the load in cycle 1 is left out of the second and third classes while another thread can be picked (see
Forward against drain). A thread that has lost eight cycles is picked even when its load is in cycle 1, because a
thread that presents a load in every cycle would otherwise never drain while other threads have stores. That load then
replays under rule 2b if it has an overlapping older store.

A cycle counts as lost for a thread that has a store that could drain (its next unread store is not busy) and is not
picked, whatever the reason: another thread won, its load was in cycle 1, the skid had no room, or its next
store shares its line with the allocating load. The count restarts when the thread is picked or has no such store.

With `drain_ready` high, a thread waits at most 15 cycles for a pick. It loses at most eight, and by then at most seven
other threads can stand ahead of it in the first class. A load that replays on an older store of its thread (rules 2a
and 2c) therefore sees that store leave after a bounded number of drains, whatever the watermark and the traffic of
other threads.

Writeback queue depth
~~~~~~~~~~~~~~~~~~~~~

The queue is written in a beat's cycle 2, up to four entries at once, and its head leaves through `wb_*` one per cycle,
from the cycle after the push. The core always takes `wb_*`. Eight entries cannot overflow:

- a line pushes at most four entries, because an entry holds at most four loads
- a line's pushes fall within the four consecutive cycles of its beats, and the beats of two lines do not interleave
- the worst case is a line whose four loads all lie in its last beat, followed at once by a line whose four loads lie in
  its first beat. Eight entries are pushed in two consecutive cycles with one pop between them, which leaves seven held.
- a longer window adds at most four pushes per four cycles and takes out four pops, and seven remains the maximum

Seven entries are the most the queue ever holds, and the eighth is spare. `lmq_fill` asserts the bound in simulation
from the first cycle after its reset has acted. Before that the count holds whatever the flops started with, and an
all-ones start would break it.

Wakeup
~~~~~~

The slot list of a line is frozen from its first beat. In cycle 2 of each beat the fill unit knows each thread's slots,
the beats already received, and which slots lie in the present beat. A slot is marked as its thread's last writeback
from the line when no other slot of that thread lies in a beat still to come or later in the same beat. The mark travels
with the queue entry, and `wake_vector[t]` is raised for one cycle after the marked writeback has been on the port.
Writebacks leave one per cycle, so in this design wakeups of two threads never share a cycle, although the interface
allows it and the testbench must accept it.

Allocation and replay
---------------------

Each thread keeps `R` reserved miss entries (register 2, reset 1, writes outside 1 to 3 ignored) and the other 32 - 8R
entries form a common pool, 24 entries at R = 1 and 8 at R = 3. The allocation rule is stated in the interface
specification, section Allocation and reservation. In short, a thread below `R` entries in use allocates whenever an
entry is free, and a thread at or above `R` allocates only while the free entries exceed U, the reservations still
unused by all eight threads. A disabled thread keeps its reservation.

The rule keeps free >= U at all times:

- an allocation by a thread below `R` lowers both free and U by one
- an allocation by a thread at or above `R` needs free > U and leaves free >= U
- a freed entry raises free by one and U by at most one
- lowering `R` lowers U
- raising `R` waits until free >= U holds at the new value

A thread below `R` contributes at least one to U and always finds a free entry. A thread that is refused already holds
at least `R` entries, and those are freed once their fills return, because L2 answers every request. No thread can take
the entries that another thread has reserved, and none can starve another. A refused load replays and the core presents
it again later. Nothing inside the block waits for an entry.

The reservation follows the flow arbitration protocol of "RapidIO Traffic Management and Flow Arbitration Protocol"
(Shah, Khanvilkar and Khokhar). There a receiver grants reassembly memory to a flow before its data moves and refuses a
request that it cannot serve, asking the sender to retry later, because memory handed out piecemeal can end with each
flow holding part of what it needs. In the LMQ a load is granted a whole entry at allocation or replays, and the
per-thread reservation keeps one thread with many misses from holding all entries.

Writing out U gives free - U = 32 - 8R - sum over t of max(0, used[t] - R). A raise to R' therefore takes effect once
the entries held above R' fit in the new pool, that is once the sum of max(0, used[t] - R') is at most 32 - 8R'. In
finding R5 of the Antbird-LMQ design review (R written from 1 to 3 while thread 0 holds 25 entries and the others one
each) that is when thread 0 is down to 11 entries.

Until then the old value applies. A thread at or above the old value may keep taking pool entries as they free, and can
hold the raise off for as long as it keeps missing. Software that needs the new value promptly can disable the threads
that hold many entries for a time, and their entries free as their fills return.

An entry takes at most four loads, and a fifth load to its line replays. A load that finds its entry closed replays too
and allocates anew once the entry is freed.

Miss table
~~~~~~~~~~

An entry holds its line, its owner thread, a valid bit and an open bit. It has no requested bit. The IDs of allocated
entries wait in a 32-deep queue in allocation order until the miss port takes them, which gives the order of the
requests. The head stays in the queue while a drain of its line is in flight (see Miss request behind a drain). An entry
is gone in the cycle after its fourth beat is on the fill port, so it no longer counts as used in that cycle, a load to
its line finds no entry, and a new allocation may take it.

The allocation decision comes late in cycle 3, so nothing that depends on it may pass through an adder. The permission
of each thread is therefore registered a cycle ahead, formed both with and without the allocation of the present cycle,
and the decision only selects between the two. U is not summed over the threads every cycle. It is kept in registers for
each value of `R` from 1 to 3 and stepped by one at each allocation and free, and an assertion holds the kept values to
the sum. The free of the next cycle is already known from the third beat, and the owner of the line being filled is
registered at its first beat, which keeps the entry multiplexer off the path to the permission registers. The
miss-request count is formed the same way, so `miss_ready` and the allocation only select among values from registers.
The entry IDs that fan out from the table (allocated, freed, the load's target) are kept one-hot.

Registers
---------

Register map
~~~~~~~~~~~~

The registers are listed with their fields, reset values and access rules in the Antbird-LMQ interface specification,
section Register port:

- 0, thread enables
- 1, drain watermark
- 2, reservation count `R`
- 3, ECC status (corrected and uncorrectable read counts, sticky flags)
- 4, ECC error injection (two bit positions and an arm bit)

`lmq_regs` keeps registers 0 to 4 on `reg_clk`, with a copy of the ECC status. The core keeps a copy of registers 0 to 2
and of the injection positions, the pending raise of `R`, the armed injection and the ECC counts.

Register crossing
~~~~~~~~~~~~~~~~~

Two toggle handshakes cross between the domains, one carrying messages to the core and one returning the status. For
the first, the register side toggles its request and waits until the core's applied toggle returns through `lmq_sync`.
The registers themselves are the held data of the message and change only when a message is sent, together with the
toggle, so the core samples stable data.

- A message carries the whole configuration (registers 0 to 2 and the positions and flips of register 4) with the
  action of the write that sent it: inject (register 4 written), arm, and the clears of register 3. The action is set
  for one message only, so injection and clears act once, and any message can serve as a full transfer.
- The core takes every change of its synchronized request toggle. It applies the message in that cycle unless it is
  in reset or the reset mark of the register side is up, and otherwise lets it pass. Enables and watermark take effect
  at once, and `R` follows the raise rule.
- The applied toggle goes back three `clk` cycles after the apply, and a write is acknowledged on `reg_ack` one
  `reg_clk` cycle after it has returned. A write that met a core reset is sent again, because a core in reset takes the
  toggle without applying it. The delay covers a core reset that enters within three cycles after the apply, as it
  does when the reset pin fell just before the apply. Its `transfer_wanted` then changes no later than the applied
  toggle, so such a write is also sent again, and it is acknowledged only once the core has left reset and applied
  it. The resent write is the full transfer after the core reset and carries its value. A write applied before the
  pin fell may still be acknowledged while the core is in reset, and its value returns with the full transfer.
- Without a write, a message is sent as a full transfer when either domain leaves reset. After a core reset the core
  asks for it through `lmq_sync`.

The ECC status and the arm bit return over a second two-phase handshake. The core copies them into a hold register and
toggles, and takes the next copy once the register side has acknowledged the last. The register side keeps the latest
copy for reads of registers 3 and 4. The loop runs without pause, and the copy is a few `reg_clk` cycles old, well
inside the 16 cycles allowed.

Each side follows the other's toggle through its own reset, so neither can take an old message or copy for a new one.
The synchronizers of the request toggle and of the status acknowledge are not reset for that reason, and neither is
the one that brings the register side's reset mark to the core, which must see the mark as soon as it leaves its own
reset.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The outcome at the ports of each reset alone is given in the interface specification, section Resets. The design meets
it as follows.

- A reset of the core domain alone empties the store entries, miss entries, merged loads and writebacks, clears the ECC
  counts and the armed injection, and asks for a full transfer through `lmq_sync`. `config_ready` stays low from the
  reset until the first message after it has been applied, and `ld_ready` and `st_ready` with it. The status copy of the
  register side reads zero while the core is in reset or waiting. The exception is a read taken in the first five
  `reg_clk` cycles after the core domain enters reset, before `transfer_wanted` has crossed and cleared the copy, which
  can still return the copy from before the reset or one that the core sent in its last cycles before it. The five
  cycles are one edge for the `clk` cycle that sets `transfer_wanted`, three for its synchronizer with one lost to
  metastability, and one for the clear. The L2 interface must be reset with the core.
- A reset of the register domain alone returns registers 0 to 4 to their reset values, clears the status copy, drops a
  request in progress without `reg_ack` and raises the reset mark (`transfer_due`). Its first edge leaves the request
  toggle as it is, so the reset itself sends the core nothing, and the reset values go over with the full transfer
  that follows it.

In both cases the core works only with values that the register port holds from the first access it accepts.

A register reset proceeds as follows:

#. At the first `reg_clk` edge of the reset the mark rises. It reaches the core through `lmq_sync` two or three `clk`
   cycles later, and its rising edge drops `config_ready`, with `ld_ready` and `st_ready` one cycle behind. From then
   on the core lets every message pass without applying it, and loads and stores already in the core keep the old
   values. A load of a disabled thread still replays and its `st_ready` stays low.
#. From the second edge of the reset the request toggle is cleared. This gives the toggle a known value after the
   first reset. The core takes any change this causes without applying it, because the mark is already up there.
#. After the reset the mark drops in the first `reg_clk` cycle in which no message is in flight, and the full transfer
   is sent one cycle later, so that the core sees the mark low before the transfer's toggle. A write presented after
   the reset waits for that cycle and then serves as the transfer.
#. The core applies the transfer in one cycle and `config_ready` rises. Besides registers 0 to 2, the transfer acts as
   a write of register 4 with its reset value, which disarms an injection that the core still holds, unless it is a
   write of register 4 itself.

ECC
---

Each 32-bit half of a store is kept as a (39,32) SEC-DED codeword, data in bits 31:0 and check bits in 38:32. We use an
odd-weight-column (Hsiao) code, whose syndrome trees stay balanced. `lmq_secded_enc` forms the check bits in the store's
cycle 1, and `lmq_secded_dec` corrects a single error and flags a double one, in cycle 3 on the forward path and in D2
on the drain path.

An injection is armed through register 4. It applies to the first store accepted after the core has applied the arming
write, whatever its thread. Each selected position is inverted in the codeword as it is written, positions 0 to 38 in
the half of bytes 0 to 3 and 39 to 77 in the half of bytes 4 to 7, and the arm bit clears. The cleared arm bit returns
to the register side with the next status word.

An uncorrectable half gives ERROR on the forward path when it holds a load byte enabled by Y. On the drain path it
raises `drain_poison` and the half is sent with its stored data bits uncorrected.

The counts record reads, not stored errors. One flipped bit read several times counts several times. A load read counts
in its cycle 3 when the load had an overlapping older store in cycle 1, whatever its status, except when the drain took
the read. A drain counts once, in the cycle after it reaches the port register, and the read of a store dropped behind
the port does not count. A read with either half uncorrectable counts as uncorrectable, and otherwise as corrected when
either half was corrected. Both counts are 12 bits, saturate, and may step by two in a cycle with a load read and a
drain read together. The flags are sticky and are cleared with their counts by a write to register 3.

Clock gating
------------

Every register group with an enable is clocked through `lmq_clock_gate`, an ICGx1 whose test enable is `scan_en`. The
gated groups are:

- each store entry (96) and each miss entry (32), and the hold state of each store entry
- each request queue slot (32), each writeback queue entry (8)
- the load, store and fill port registers, enabled by the transfer, with their valid bits on the free clock
- the lookup stage registers of cycles 2 and 3, the fill stage register of cycle 1, the drain fetch stage and skid slots
- the `drain_*` and `wb_*` registers, enabled when a new payload or zero must be loaded
- the register file on `reg_clk` and the core's copy of it

The enable of a port register's gate comes from the input pins (`ld_valid` at 500 ps, `st_valid` at 560 ps and
`fill_valid` at 680 ps) and is timed as an input path to the gate.

The clock tree builder places buffers below every gate. A store entry is 45 scan flops, about 20 fF of clock pins, and
one ICGx1 driving it directly gives 135 to 177 ps of clock transition at TT against the 60 ps limit, and uses 122 to 152
ps of the 350 ps insertion budget at SS. The net from a gate to its buffers is then a trunk net and routes on M5 to M7
with the rest of the tree.

Scan
----

Synthesis maps to ordinary flops, and each flop is then replaced by SDFHx1 with its scan enable on `scan_en`. Chains are
stitched by placement into 16 chains, 15 on `clk` and one on `reg_clk`, from `scan_in` to `scan_out` on the right edge
of the lower band. At the 9,409 flops of run place-12-pins-inner the `clk` chains hold about 620 flops each and the
`reg_clk` chain the register side of `lmq_regs`.

Within a chain the flops behind one clock gate follow one another. The groups and the ungated flops are taken in a
serpentine by their centre, and within a group each link goes to the nearest flop not yet taken. The tree clocks
different gated branches up to 60 ps apart, so a scan link between two branches usually needs hold buffers. On RTL
97bbe72 the three orders compare as follows (runs cts-97bbe72, gate-order-97bbe72 and nn-order-97bbe72):

.. list-table::
   :header-rows: 1

   * - order
     - scan links, mm
     - hold endpoints after the tree
     - hold buffers
     - global route wire, mm
   * - placement alone
     - 27.7
     - 3,753
     - 3,572
     - 762
   * - by gate, serpentine in a group
     - 74.2
     - 806
     - 618
     - 819
   * - by gate, nearest flop in a group
     - 51.3
     - 842
     - 652
     - 791

No chain ends on the first stage of a synchronizer. The last flop of a chain also drives the `scan_out` wire, and a
first stage must drive only its second stage so that it has the whole period to settle.

Until the chains are stitched the RTL carries the scan ports with `scan_out` tied low.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle with its upper-right quarter removed for the L1 data-cache tag array. The floorplan
script sized it from the synthesized netlist for 50% starting utilization of cells and macros, with a 2.16 um margin
between outline and core, keeping width and height to a 1.08 um grid so that the notch corner falls on the row and
site grids.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9a765f2 (the RTL files are unchanged since), with `STORE_ENTRIES` = 12. Its synthesis
gives 7,369 um2 of cells and 1,839 um2 of macros, and 50% starting utilization then fixes the outline below. The flow
configuration sets `OUTLINE_HEIGHT` = 128.52 from here on, so the outline no longer follows the synthesized area.
A later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - bounding box
     - 205.20 x 128.52 um
   * - die area of the bounding box
     - 26,372 um2
   * - notch (upper-right quarter)
     - 102.60 x 64.26 um
   * - area of the L
     - 19,779 um2
   * - core area inside the margin
     - 18,356 um2
   * - macros, 18 x 6.08 x 16.8 um
     - 1,839 um2

The first estimate was a 194 x 121 um box for about 7,000 um2 of cells. The box is larger because the margin comes
out of the L and the synthesized cell area lies somewhat above the estimate.

The notch holds no cell, wire, pin or power shape of the block. The die is the L-shaped polygon, so no row is made in
the notch, and an obstruction over the notch on every routing layer keeps the router and the power grid out of it.

Placement runs at 50% at the floorplan and reaches 57.1% with tap cells (run place-12-pins-inner), because the scan
flops, tie cells and repair buffers come after the outline is sized.

Unit placement
~~~~~~~~~~~~~~

- `lmq_store_cam` takes the whole left side, in both quarters, against the load and store pins. It is the densest logic,
  and the load address must reach all of its comparators in cycle 1. By the estimate it holds about 3,000 um2 of cells,
  which at the average density is a column about 50 um wide over the full height.
- The store-data bank stands in the right part of the lower band, under the notch. Its reads meet the L1 data at the
  notch and its drains leave through the bottom edge.
- The two merge-list macros stand on the bottom edge between the CAM and the bank, beside the fill and miss pins.
  `lmq_miss_table` and `lmq_fill` sit above them, near the centre of the L.
- The byte merge of `lmq_lookup` sits at the notch corner, where the store data and the L1 data meet.
- `lmq_regs` and the writeback queue sit under the top edge, right of the CAM.

CAM arrangement
~~~~~~~~~~~~~~~

We place the store CAM as an array rather than leave it to the placer, which arranged it by address bit and so
spread each entry's flops, clock tree and comparator tree over the whole CAM. Each of the 96 entries is a column of
its own 54 flops with its two clock gates beside them, and the placer gathers the comparator around the column. A
thread's twelve entries stand side by side in a band, thread 0 at the bottom, and the eight bands fill the height of
the left side. In a column the flops stand one a row in the same order (blocker, hold and line-match flops, address
bits 3 to 39, byte enables 0 to 7), so each address bit lies in one row of every column of a band. The load and
store addresses then run across each band as bit buses from the pins on the left edge, and the entries' match
outputs leave the CAM on its right side toward the thread and youngest-older select.

The sizes come from the synthesized netlist and the rows of the left side:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - rows that start at the left edge of the core
     - 460 of 0.27 um (124.2 um)
   * - band of one thread
     - 57 rows, 15.39 um
   * - flops of one entry
     - 54 SDFHx1, 1.458 um each with one site of padding a side
   * - cells of one entry with padding
     - 35.8 um2 (flops 21.3, gates 0.6, comparator, byte overlap, hold compare and the first cells of the drain read)
   * - shared cells (drain read groups, thread select) per entry
     - 5.1 um2
   * - utilization of the rows at global placement
     - 57.3%
   * - tile of one entry
     - (35.8 + 5.1) / (15.39 x 0.573) = 4.64 um, rounded up to 86 sites (4.644 um)
   * - CAM
     - 12 x 4.644 = 55.7 um, from x = 4.32 um to 60.05 um
   * - strip between the core edge and the CAM
     - 2.16 um, for the buffers and port registers of the left-edge pins

The drain read follows the same arrangement. Each thread reads its entries in three groups of four adjacent
columns, and each group ORs its selected entry onto the result of the group to its left, so only one 45-bit result
crosses each group boundary on its way to the drain logic on the right. Synthesis maps every group on its own
(``SYNTH_KEEP_MODULES``). Mapped as one 96-way AND-OR, the read's cells paired entries from anywhere in the CAM, and
mapped as one read per thread, from anywhere in the band, and in both cases their wires crossed the CAM (records
Closure run 1 and Closure run 2).

The flops of a column alternate row by row between two places 1.458 um apart, and the clock gates take the free
place beside a flop in the middle of their flops. A straight column of flops filled every density bin of the
global placer over it, and the placer then never reached its overflow goal. The flops and gates are held FIRM
through global placement only, and repair and detailed placement may move them.

The global placer counts the held flops at its target density, so a tile whose area is 30% held flops fills to
30% plus the target times the other 70%. At a target of 0.62 the lower bands, where the miss table and the fill
unit press in, reached 75.9% of cell area in a 10 um tile (run cam-placement-c). The target is therefore 0.53, which
the timing-driven passes raise to 0.56, and the largest tile comes to 69.2% (run cam-placement-place, record
Designed placement of the store CAM).

Macros
~~~~~~

The macros are found by instance name and placed FIRM on a grid of sites horizontally and of 2.16 um rows vertically,
so that their M4 pins meet the tracks. Each keeps a 1.08 um halo.

The store-data bank is four pairs wide and two high. Each thread's pair faces one 8.64 um pin channel, with macro 0
mirrored (MY, or FN) on the left of the channel and macro 1 at R0 (N) on its right. A pair puts about 210 signals into
its channel (46 read data, 46 write data, 10 address and 2 enable pins per macro). With 2.16 um between pairs and
between the two rows, the bank is 4 x (2 x 6.08 + 8.64) + 3 x 2.16 = 89.7 um wide and 2 x 16.8 + 2.16 = 35.8 um high. It
stands 4.32 um from the right end of the lower band, under the notch, and 6.48 um below the middle of the band's
height. Over a macro only M6 runs horizontally, so the wires from the upper-left quarter to the right part of the
lower band pass the notch corner above the bank. With the bank centred that band was 9.7 um high and its global route
the fullest on M4 around the corner (record Closure run 3). It is now 16.1 um, and 5.4 um remain below the bank for the
drain pins' registers. The drop is a whole number of rows that keeps the single row between the bank's rows in the same
place against the M8 straps, which the power grid needs there. Cells keep 4.32 um beyond the halo from the bank's left edge
(a placement blockage over the height of both rows, made after the tap cells so that it does not cut the rows). The
read data of the threads on the right cross the bank on M6 to the forwarding logic on its left, and with cells against
the halo they all came down from M6 at the edge of the leftmost macros, where the router left its last violations
(records Closure run 3 and Closure run 4).

The two merge-list macros stand the same way on the bottom edge of the core, left of the bank with one pair's width and
a channel between them and the bank, their pins facing each other across one channel.

Pins
~~~~

Pins sit on M4 on the vertical edges and on M5 on the horizontal ones, in bus order, spread evenly over the stretch of
edge given below on a multiple of the 0.048 um track pitch.

.. list-table::
   :header-rows: 1
   :widths: 22 44 10 14 10

   * - edge
     - interfaces
     - pins
     - stretch (um)
     - pitch (um)
   * - left
     - load lookup at the top, store commit, forwarded data at the bottom
     - 262
     - 123.1
     - 0.432
   * - notch, both edges
     - L1 result, half on each edge within 12 um of the inner corner
     - 65
     - 2 x 12
     - 0.336
   * - bottom, left of the bank
     - fill return and miss request, beside the merge-list macros
     - 177
     - 75.3
     - 0.384
   * - bottom, under the bank
     - store drain
     - 112
     - 94.0
     - 0.816
   * - top
     - wakeup and writeback, clocks and resets in the middle, register port
     - 163
     - 97.7
     - 0.576
   * - right of the lower band
     - scan
     - 34
     - 59.4
     - 1.728

The scan pins use the only edge without a functional interface. The `clk` pin stands at the right end of the top edge,
above the middle of the clock tree's first split, which feeds the CAM on the left and the bank under the notch. At
mid-edge, above the centroid of the flops, the root wire reached 145 um to the bank's side and its stage took 65 ps
of the insertion delay at SS (closure run 4). The valid and ready pins of the miss and drain ports sit at the inner ends of their groups, nearest the
logic that answers them, because `drain_ready` at the far end of its group arrived 107 ps after the pin (see Results of
the first runs). Every port has a buffer.

Power grid
----------

- M1 and M2 rails along the cell rows
- M5 straps across the logic, and over each macro a grid of M5 straps of its own that joins the macro's M4 rails
- V2 to V4 stacks from the rails up to the M5 straps, below the reserved layers
- an M8 and M9 mesh, joined to the M5 straps by M5 to M8 stacks

M6 and M7 carry no power. An M5 to M8 stack lands on both, and stacks are therefore placed only where their M6 and M7
landings fall between reserved tracks. Joining the rails directly to the mesh is not possible. The M2 rails repeat at
0.270 um and the reserved M6 tracks at 0.320 um, and about one rail in five would land its stack on a reserved track.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - layer
     - width (um)
     - pitch (um)
     - placement
   * - M1, M2
     - 0.018
     - 0.54 per net
     - rails along the rows
   * - M5, logic
     - 0.12
     - 5.12
     - strap centres at 0.176 um modulo 0.32 um, mid-way between two reserved M7 tracks, cut back at each macro's
       1.08 um halo
   * - M5, macros
     - 0.216
     - 1.28, four pairs per macro
     - strap centres at 0.176 um modulo 0.32 um, at least 0.32 um inside the macro's edges
   * - M8
     - 0.96
     - 6.4
     - strap centres at 0.176 um modulo 0.32 um, mid-way between two reserved M6 tracks, 0.96 um between the nets
   * - M9
     - 0.96
     - 12.8
     - mesh, and the block's supply pins, 0.96 um between the nets

The VDD and VSS straps of a pair stand a whole number of 0.32 um periods apart. A stack in the logic is one column by
two rows of cuts at a 0.08 um pitch, so its landings are about 0.05 by 0.13 um. A stack over a macro has two columns
and two rows, and its landings of about 0.13 by 0.13 um also stay inside one gap between reserved tracks. The
reserved tracks are then taken out of the routing grid of M6 and M7, as the table of rules below says.

Each macro has a grid of its own. pdngen places a macro grid's straps relative to the macro, and the macros' x
positions differ modulo 0.32 um, so one grid for all macros would put some stacks on reserved tracks. Each grid takes
its strap offset from its own macro instead, and the macros stay where the floorplan puts them.

The grid is clipped to the L and leaves the notch empty.

Stacks per macro
~~~~~~~~~~~~~~~~

The specification takes 2.5 mW for each macro, 45 mW in all (71 mA at 0.63 V), and the logic adds its share at the
activity of the workload run. Sign-off takes the power of the kit's view of `fakeregfile_32x46` instead, about
4.4 mW a macro at the workload's clock, and the grid is sized for that figure: 7.0 mA per rail for each macro.

That current leaves the macro through its eleven M4 rails of each net, V4 cuts into the M5 straps above it, and the
M5 to M8 stacks. Sign-off takes 11.8 ohm for a V5 cut and 8.2 ohm for a V6 or V7 cut, so a stack with n cuts on each
level measures 28.2/n ohm: 14.1 ohm with two cuts and 7.05 ohm with four. We give the stacks at most 7 mV of the
15.75 mV, a little under half, and leave the rest to the macro's rails and V4 cuts, the M5 straps, the M8 and M9 mesh
and the logic's own drop. A macro then needs at least 7.05 ohm x 7.0 mA / 7 mV = 7.1, so eight four-cut stacks per
rail.

Four pairs of macro straps under M8 straps at 6.4 um per net give eight to twelve, as two or three M8 straps of a
net cross the 15.5 um between a macro's first and last rail of that net. In the floorplan of the RTL freeze every
macro gets twelve, 0.59 ohm, or 4.1 mV at 7.0 mA. The first grid gave each macro one or two two-cut stacks per rail
through the logic's M5 straps, 7 to 14 ohm, which alone would drop 50 to 100 mV.

The static IR-drop budget is 2.5% of 0.63 V, 15.75 mV per rail at SS. The block is a single level and takes the
whole budget.

Width of the M8 and M9 straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The technology's spacing table for M8 and M9 asks 1.0 um between two wires when one is 1.0 um wide or more and they
run side by side for 1.8 um or more, 0.5 um from a width of 0.5 um, and 0.04 um below that. The straps of a pair run
side by side over the whole block, so the pair either narrows below 1.0 um and keeps 0.5 um, or keeps its width and
opens to 1.0 um. The kit's DRC deck adds 1.0 um between any two M8 or M9 edges when one of them is 1.0 um long or more
(M8.S.8, M9.S.8), whatever the width, so a narrowed pair must also open its gap to 1.0 um. Keeping the width moves one
net's straps by at least 0.96 um (three reserved-track periods), and with them that net's M5 to M8 stacks and their
landings on M6 and M7. Narrowing raises the straps' resistance and keeps every stack.

The choice follows from the drop that each layer takes. We solved the static drop of closure run 10's block with the
sign-off power per instance and the sign-off sheet and cut resistances, once as built and once with the resistance of
each group of layers set near zero. The fall of the worst drop is that group's share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layers
     - VSS share (mV)
     - VDD share (mV)
   * - M1, V1 and M2 rails
     - 5.79
     - 0.69
   * - V2 to V4 stacks, M3, M4
     - 1.30
     - 1.76
   * - M5 straps
     - 2.07
     - 0.95
   * - V5 to V7 stacks, M6, M7
     - 2.29
     - 1.80
   * - M8 straps
     - 0.32
     - 0.01
   * - V8 and M9
     - 0.09
     - 0.03
   * - worst drop as built
     - 13.34 (2.12%)
     - 8.48 (1.35%)

M8 and M9 take under 0.5 mV of either rail's worst drop, because the supply reaches the M9 straps over their whole
length and no point of an M8 strap is more than 6.4 um from an M9 crossing. The drop sits in the rails and stacks of
the cell row between the bank's two macro rows (VSS) and over the bank's macros (VDD). Straps of 0.88 um have 1.82
times the resistance of 1.6 um straps (0.46 against 0.25 ohm/um at 0.401 ohm a square), which adds about 0.4 mV. Laid
on the same block, a first grid of 0.96 um straps 0.96 um apart measured 13.61 mV on VSS (2.16%) and 8.69 mV on VDD
(1.38%). It met the LEF's table, but the deck marked its pairs in closure run 11. The 0.88 um straps, 1.04 um apart,
measured 13.7 mV on VSS (2.17%) and 8.87 mV on VDD (1.41%) on the same block and pass the project's spacing check with
the deck's rule. Moving one net's straps instead keeps the 0.4 mV but shifts the M8 straps against the bank's middle
row, and pdngen then no longer finds a strap to repair that row's VDD channel (PDN-0179). The straps are therefore
0.88 um wide, 1.04 um apart, on the centres of the earlier 1.6 um straps.

Manufacturability rules
-----------------------

Three rules are applied by script at build time and checked by our own script on the routed database. The check also
runs on the grid before routing.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - rule
     - applied
     - checked
   * - clock nets from the root to the last stage before the flops route on M5 to M7
     - the clock script gives those nets, gate-to-buffer trunks included, a layer range of M5 to M7 before global and
       detailed routing
     - each wire of such a net lies on M5 to M7, apart from the via stacks down to its pins
   * - one site of padding on each side of every flop, clock gate and cell with four or more inputs
     - padding is set by cell master after synthesis and the scan swap, and cells added by repair or clock tree
       synthesis get it too
     - no cell other than a filler occupies the site on either side of such a cell
   * - one track in five on M6 and M7 is reserved across the block
     - every fifth track of the kit's M6 and M7 grid, from the first, is taken out of the block's routing grid, so
       the routers plan and route on the other four, and the power grid avoids them
     - no wire, via, pin or power shape of the block comes nearer a reserved track than half a wire width plus the
       layer spacing, and the routing grid offers none of them

We first covered the reserved tracks with routing obstructions one wire wide. The layers' end-of-line rule reaches
0.04 um while the gap to the next track is 0.032 um, so the detailed router could end no wire on either neighbouring
track, and the global router counted the covered tracks as free. The tracks are now left out of the grid, so both
routers see four tracks in five, and the integrator's router finds the fifth free.

Budgets
-------

Port timing
~~~~~~~~~~~

Port budgets are external delays against the mean clock arrival at the port registers. What is left inside is the period
less the external delay and the 35 ps setup uncertainty. OCV derates (5% of up to 350 ps of clock insertion, about 18
ps), clock-to-output and setup come out of that figure.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - interface
     - external (ps)
     - left inside (ps)
   * - load lookup in, L1 result in
     - 500
     - 715
   * - store commit in
     - 560
     - 655
   * - fill return in, `miss_ready`, `drain_ready`
     - 680
     - 535
   * - forwarded data, `ld_ready`, `st_ready`, wakeup and writeback out
     - 560
     - 655
   * - miss request and store drain out
     - 680
     - 535
   * - register port, in and out, on `reg_clk`
     - 4,000
     - 5,965
   * - scan, in shift mode
     - 4,000
     - 5,965

A load input at 500 ps thus leaves 1,250 - 500 - 35 = 715 ps, less derates and setup, for the wire from its pin to the
port register. Each port register stands beside its pins.

Match stage
~~~~~~~~~~~

Cycle 1 of a load holds the critical path of the block. In one cycle it must drive the address from the port register to
96 store comparators and 32 miss comparators, resolve the 37-bit compares, the thread mask and the byte overlap, select
the youngest of 12 and drive the read address to the macro pair under the notch. The known risk is wire, not logic. The
address spreads over the CAM column, the fill ID must reach all 32 entries, and the padding and reserved tracks take the
very room those wires need. The available time is 1,250 ps less the setup uncertainty, clock-to-output, the derated
macro setup and OCV.

Clock
~~~~~

Skew is held to 80 ps and insertion delay to 350 ps, both measured over every flop and macro clock pin by our own
script. The sign-off command's clock figures count the registers of one level and leave out the macro clock pins, which
is why we measure them ourselves. The root is at the `clk` pin on the top edge, and the macro clock pins join the
register tree.

The tree builder works from SLVT buffers (BUFx4 to BUFx12), with BUFx12 at the root of each tree and BUFx8 at its
level points, and clusters up to 20 sinks within 25 um under one leaf buffer. Larger clusters (30 within 80 um) left
leaf nets long enough to give 87 clock pins more than 60 ps of slew at TT. It builds a tree below every clock gate, so
no gate drives flops itself. The flops of one store entry are placed by address bit across the whole CAM, so the
level points of the 96 entry trees coincide. Each leaf buffer that drives only register clock pins is therefore moved
to the centre of those pins before legalization, and no tree level uses BUFx24. With BUFx24 at every level and the
leaf buffers on the level points, clock cells took up to 19% of a 10 um tile in the CAM column under the top edge, and
the global router overflowed there. The buffers that the port drives stand under the clock pin, so that they and not
the outside driver charge the wire to the centre of the block.

A clock gate with more than 48 flops is copied once for every further 45 before the tree is built, and each copy
clocks one group of neighbouring flops (k-means on the clock pin positions). The copies share the gate's clock, enable
and test enable. Without them the trees below the largest gates (the load match stage, 117 flops, and the forward read
register, 256) were three and four levels deep, and the tree builder delayed every other branch to match them, which
put the insertion delay at 384 to 429 ps. A gate whose flops stretch over more than 50 um is copied as well, once for
every further 50 um. A miss entry's gate clocks its line flops beside the comparators in the upper-left quarter and
its owner flops near the drain, up to 100 um apart, and that one leaf net set the latest arrival of the tree and a
clock-pin slew of 104 ps at SS.

The tree builder balances the gated branches against the ungated ones with delay buffers, by its own delay model and
before the leaf buffers, root buffers and macro buffers move. On the placed tree the padded branches then come out
latest. Once the tree stands, the delay buffer nearest the sink on the latest path is taken out, one at a time, and
put back if that sink's arrival does not fall, the latest arrival rises, or the spread of arrivals grows once it is
under 65 ps, which leaves the routed wires 15 ps of the skew limit. In closure run 3 the padded branches reached
377.7 ps and the unpadded ones at most 329.2 ps (placement estimate at SS, record Closure run 3).

The macros' clock pins leave the clock net before the tree is built, because the builder would otherwise clock them
from a tree of their own well ahead of the flops. Each macro then gets a BUFx12 beside its pins, hung one level above
the nearest ungated leaf buffer of flops, since at the leaf buffer's own level the macro pins were the latest of the
tree (record Closure run 4). The macro's two clock pins load 50 fF, as much as 80 flops, and on a
shared leaf they made that leaf's flops 100 ps late. The clock nets above the leaves route on M5 to M7 without a
non-default rule, because the double spacing of the gated trees' root nets could not be met in the CAM column.

Cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 32% of the standard cells may be SLVT, counted over all cells except fillers and tap cells by our script. We
synthesize with the LVT, RVT and SLVT libraries, with flops and tie cells on LVT, and timing repair may use any of them
on failing paths. The clock tree buffers are SLVT (see Clock).

Size
~~~~

The target is 50,000 placed cells. The locked sign-off limits allow twice that as a ceiling, and we report the placed
count against 50,000. The flops at `STORE_ENTRIES` = 12 are counted below from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - unit
     - flops
     - count
   * - `lmq_store_cam`
     - 96 entries x 55 (address 39:3, byte mask, valid, busy, blocker 5, its free one cycle ahead, line matches with the
       loads in cycles 2 and 3), per thread a one-hot head, tail, two counts and `st_ready` (8 x 25)
     - 5,480
   * - `lmq_store_data`
     - store port register (113), forward read register (2 x 39)
     - about 190
   * - `lmq_lookup`
     - load port register (66), stage registers of cycles 2 and 3 with one-hot entry matches (about 2 x 110), L1
       result register (65), `fwd_*` register (82)
     - about 430
   * - `lmq_miss_table`
     - 32 entries x 39 (line 34, owner 3, valid, open), counts, permissions and U per `R` (79), freed and allocated
       entries one-hot (2 x 32), request queue (32 x 5 and 16 pointer bits), `miss_*` register (40), owner of the line
       being filled (3)
     - about 1,610
   * - `lmq_merge_list`
     - slot valid bits (32 x 4)
     - about 130
   * - `lmq_fill`
     - fill port register (136), beat stage (about 136), slots kept from the first beat (4 x 24), beat count (6),
       writeback queue (8 x 80 and 10 pointer bits), `wb_*` register (81), `wake_vector` register (8)
     - about 1,110
   * - `lmq_drain`
     - per thread unread count, read pointer, held store, lost-cycle count and discard (8 x 17), fetch stage (9), skid
       (2 x 125), port register (135), arbiter and count strobes (about 20)
     - about 550
   * - `lmq_regs`
     - registers, status copy, port and transfer flops on `reg_clk` (about 142), the core's copy, ECC counts and
       synchronizers on `clk` (about 71)
     - 213
   * - `lmq_reset_sync`
     - two synchronizers
     - 4
   * - total
     -
     - about 9,700

The count lies 3% above the 9,409 flops of the netlist of commit 83b4473 (run place-12-pins-inner). At 0.3645 um2 for an
SDFHx1 those flops take about 3,430 um2, which is 41% of the 8,348 um2 of placed cells. Padding adds two sites to each
flop, clock gate and four-input cell, about 270 um2 for the flops alone.

Each step of `STORE_ENTRIES` adds or removes eight CAM entries with their comparators. At commit 30f8bbf the first
synthesis measured about 1,400 cells and 375 flops per step, so the range of 12 to 20 spans about 11,700 cells:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - `STORE_ENTRIES`
     - synthesized cells
     - flops
     - placed cells
   * - 12
     - 48,568
     - 8,958
     - 49,658
   * - 16
     - 53,840
     - 10,446
     - 55,818
   * - 20
     - 60,260
     - 11,946
     - not placed

Twelve came nearest 50,000 placed cells and was chosen. The later RTL (commit 83b4473) places 53,020 cells at 12, which
is still nearer 50,000 than any other depth. A smaller value than 12 is outside the accepted range, so the count above
50,000 is reported rather than met by a shallower buffer.

Results of the first runs
-------------------------

The block has been carried to GDS and through the whole sign-off run once (run record Third pass of RTL 9a765f2), with a
detailed route that stops after two router iterations and leaves violations over the CAM entries. Each figure below
names its run (runs/runs.csv) and the RTL commit it was built from, and the run records in runs/ hold the reports
behind them. Timing rests on the typical-only macro view with a 10% derate, so every slack here is an estimate.

Testbench
~~~~~~~~~

The workload run of the sign-off bench, on commit 7f76b56 or later, measures the throughput and latency with
forwarding loads in the mix:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure
     - target
     - measured
   * - lookups per 1,000 cycles
     - 1000
     - 1000
   * - commits per 1,000 cycles
     - 1000
     - 1000
   * - fill beats per 1,000 cycles
     - 1000
     - 1000
   * - load request to forwarded data (cycles)
     - at most 5
     - 4

Synthesis
~~~~~~~~~

The first synthesis of the full RTL (commit 30f8bbf) did not finish until FSM recoding was switched off and the RTL's
assertions were removed after elaboration. The miss table's allocation pointer had a 31-input next state that the FSM
extraction could not enumerate. Recoding stays off, so every state register keeps its RTL name for the equivalence check
and the scan stitching.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 18 12 14 14

   * - run
     - RTL
     - entries
     - cells
     - without buffers and ties
     - flops
     - cell area (um2)
   * - synth-12
     - 30f8bbf
     - 12
     - 48,568
     - 44,657
     - 8,958
     - 6,588
   * - synth-16
     - 30f8bbf
     - 16
     - 53,840
     - 49,593
     - 10,446
     - 7,511
   * - synth-20
     - 30f8bbf
     - 20
     - 60,260
     - 55,363
     - 11,946
     - 8,519

Placement
~~~~~~~~~

All runs are at the slow corner with 5% OCV and ideal clocks, through detailed placement.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 11 11 10 12 14

   * - run
     - RTL
     - entries
     - placed cells
     - utilization (%)
     - WNS (ps)
     - TNS (ns)
     - overflow
   * - place-16
     - 30f8bbf
     - 16
     - 55,818
     - 55.4
     - -153.4
     - -74.5
     - 0
   * - place-12
     - 30f8bbf
     - 12
     - 49,658
     - 54.4
     - -143.1
     - -51.2
     - 0
   * - place-12-pins-right
     - 83b4473
     - 12
     - 52,414
     - 56.9
     - -194.8
     - -67.3
     - 0
   * - place-12-port-buffers
     - 83b4473
     - 12
     - 53,180
     - 57.2
     - -194.8
     - -67.4
     - 0
   * - place-12-pins-inner
     - 83b4473
     - 12
     - 53,020
     - 57.1
     - -131.9
     - -28.4
     - 0

In place-12-pins-inner every failing endpoint starts at `drain_ready`, which arrives at 680 ps and then steered the
store-data read address, the drain pointers, the slot valid bits and `fwd_data`. Register-to-register paths have
positive slack, the match stage included. Moving the valid and ready pins to the inner ends of their groups cut the wire
from the pin from 107 to 43 ps. The RTL change that leaves `drain_ready` only enabling registers (see Drain) came after
commit 83b4473 and has not been placed in a recorded run.

The trial global route of place-12-pins-inner overflows nowhere. It uses 28.9% of the M2 to M7 resources (M2 48.4%, M7
0.3%), its parasitics make the worst slack -149.5 ps, and 20 nets exceed the slew limit. SLVT cells are 9.3% of the
total against the 32% limit. The density and congestion of the CAM column were not recorded apart from the overflow.

The constraint check of shift mode first found 5,760 unconstrained endpoints on a trial netlist, because the kit's ICG
arc condition disables the gated clock while `scan_en` holds the gates open. The flow now reads a copy of the
sequential libraries without that condition, and both modes have no unconstrained endpoint.

Clock tree
~~~~~~~~~~

The tree settings were chosen on the placement of RTL a30e454 (run record Clock tree and global route). There, the
arrivals over every sink of `clk`, macro pins included, spread over 63 ps (327 to 390 ps at SS with placement
parasitics), inside the 80 ps skew, while the latest sink is 40 ps over the 350 ps insertion delay. The figures of the
routed block are in the README's table of targets.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grid was built on a trial netlist of the same outline and macros, before the RTL was complete. With the strap
offsets and stack shape described under Power grid it has 34 M5 straps per net and no M6 or M7 landing on a reserved
track, where the first attempt built no M5 to M8 stack at all.

On the routed block of the third pass the workload drew 139.5 mW at SS, with each macro at 6.9 mW, because the
sign-off limits of that pass added 2.5 mW to the 4.4 mW that the kit's view of each macro already gives. The limits now
take each macro at the view's own power, which is above the 2.5 mW of the budget. At that power the drop on the same
database reaches 77.3 mV (12.3%) on VDD and 79.8 mV (12.7%) on VSS at the store-data macros, against 15.75 mV. Each
macro meets the grid only through the one or two 0.12 um M5 straps of each net that cross it, so the macro grid needs more
straps over the bank and more M5 to M8 stacks beside it.

Protocol models
---------------

The miss, merge and drain rules are checked by two Murphi models, described in the chapter Miss and drain protocol and
run by `make model` outside CI. The models were written alongside the RTL rather than before it, and they found two
holes (a store picked in the cycle a load allocates its line, and a slot write meeting the fourth beat's list read),
both of which the RTL closes as described under Drain held off an outstanding miss line and Merge closure at the first
fill beat.
