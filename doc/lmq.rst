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
       youngest-older select per thread, head, tail and drain-read pointers, the store port register for address and
       byte enables
   * - `lmq_store_data`
     - SEC-DED encode and error injection at commit, the 16 store-data macro wrappers, forward and drain read
       multiplexers, SEC-DED correction on both read paths
   * - `lmq_lookup`
     - load port register, the match-stage control, the decision (DATA, MISS, REPLAY, ERROR), byte merge with the L1
       data and alignment, the `fwd_*` register
   * - `lmq_miss_table`
     - 32 line-address entries with comparators, allocation under the per-thread reservation, request queue and `miss_*`
       port, fill-ID decode, entry state
   * - `lmq_merge_list`
     - two macro wrappers, slot valid bits in flops, slot write at merge, list read at each fill beat
   * - `lmq_fill`
     - fill port register, byte extraction per slot, the eight-entry writeback queue, `wb_*` and `wake_vector`
   * - `lmq_drain`
     - per-thread in-order drain, thread arbiter with the watermark and eight-cycle rules, check against outstanding
       misses, drain queue and `drain_*` port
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

`STORE_ENTRIES` is the sizing parameter. It is planned at 16, may take any value from 12 to 20, and is set after the
first synthesis to the value that comes nearest 50,000 placed cells. `lmq_store_cam` is the densest and most critical
unit, and it is written first.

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
     - address compared with all 128 store entries under the thread mask, and the line with the 32 miss entries. Byte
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

The term for a store accepted this cycle reaches the `st_ready` registers from input pins 560 ps into the cycle. The
per-thread counts therefore sit beside the left-edge pins.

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
     - fill ID decoded to its entry and the beat counted. The first beat closes the entry to merges, and the fourth
       frees it at the end of the cycle. Merge-list read address driven, slot valid bits copied.
   * - 2
     - slots out of the list macros. For each valid slot whose bytes lie in this beat, bytes extracted, right-aligned
       and zero-extended, and the slot marked when it is its thread's last writeback from the line. Pushed into the
       writeback queue at the end of the cycle.
   * - 3
     - writeback queue. Its head moves to the `wb_*` register.
   * - 4
     - `wb_*` on the ports at the earliest. `wake_vector` follows one cycle after a marked writeback.

Drain
~~~~~

Drain cycles are counted from the pick, D1, which coincides with cycle 1 of the load then in the match stage.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - D1
     - arbiter picks a thread, read address of that thread's next unread store driven to its macro pair
   * - D2
     - macro read, drain thread multiplexer and SEC-DED correction. Address and byte enables taken from the CAM entry.
       Into the three-entry drain queue at the end of the cycle.
   * - D3
     - earliest cycle at the head of the queue. Line compared with the 32 miss entries for as long as the drain waits
       there. Without a match it moves to the port register when the port is empty or being taken, and counts in the ECC
       status. With a match it is dropped.
   * - D4
     - `drain_*` on the ports at the earliest, held until `drain_ready`. The store leaves the buffer at the end of the
       cycle in which its drain is accepted.

A store accepted in cycle s is picked in s+2 at the earliest and presented in s+5. Each thread keeps a drain-read
pointer and a count of unread stores beside its head, and several of its stores can be in flight at once.

The arbiter picks only while D2 and the queue together hold fewer than three drains. The count comes from registers and
leaves `drain_ready` out, which keeps the port off the path to the macro address. With `drain_ready` high one drain
leaves the queue and one is picked per cycle, and a low `drain_ready` stalls the arbiter without losing a read.

Hazards and how they are met
----------------------------

Load and store of one thread in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface counts the load as older. A store entry becomes valid at the end of the store's cycle 1, which is also the
load's cycle 1, and the load's compare cannot see it. Any entry valid in a load's cycle 1 is therefore older than the
load, and no age compare beyond the valid bit is needed.

Forwarding from the youngest older store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle 1 each comparator checks address bits 39:3 and the overlap of its byte mask with the load's mask, gated by the
load's thread. Among the matches of that thread a 16-way select, rotated by the thread's tail pointer, picks the
youngest (Y). The OR of the other matches' masks is kept as well. In cycle 3 the decision takes the rules of the
interface specification, section The decision, in their order. With an older store present they come down to the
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

Each beat of a line reads the merge list, and all four beats must see the same slots. An entry takes merges until its
first beat is captured. The closed bit is set at the end of the beat's cycle 1, one cycle after the capture. A load in
cycle 3 therefore also compares its entry with the ID in the fill port register and treats a hit as closed. A load that
does merge writes its slot at the end of its cycle 3, at the latest the cycle in which the first beat is on the port,
and the beat reads the list at the end of its cycle 1, one edge later. Later loads to the line replay.

Clearing a stale cycle-1 match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss-entry match travels down the pipeline as an entry ID with a valid bit. At the end of cycles 1 and 2 the valid bit
is cleared if the miss table frees or allocates that ID in the same cycle. At most one entry frees and one is allocated
per cycle, and this costs two 5-bit compares per stage. The load then goes on as if nothing had matched, allocating anew
if the rules allow, and cannot merge into a reused entry.

Drain held off an outstanding miss line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain at the head of the queue compares its line with the 32 miss entries each cycle. On a match the thread's drains
in the queue and in D2 are dropped, its read pointer returns to the dropped store, and the thread is blocked on the
matching entry until that entry is freed.

A load that would allocate in cycle 3 compares its line with the drain on the port, with the head of the queue when it
moves to the port at the end of the cycle, and with the blocked lines described below. A match replays the load
(interface specification, section The miss path, rule 2). Together the two checks close all cases:

- an entry that exists while a drain waits at the head of the queue stops that drain
- an entry allocated at the end of a cycle in which the head does not move is seen by the head's compare one cycle later
- a drain that moves to the port, or stands on it, makes the allocating load replay

A miss and a drain to one line are therefore never in flight together. Because L2 orders a miss request after the drains
it accepted earlier, an older load cannot receive a younger store's bytes through a fill.

A blocked thread also keeps the line of its dropped store, and allocating loads compare with it until that store moves
to the port. Without it, a load that allocates the line again in the two cycles between the free of the entry and the
return of the store to the head of the queue blocks the drain once more. A thread that spins on a flag in a line that
misses the L1, waiting for another thread's store to that line, would then hold the store off for good.

Forward against drain
~~~~~~~~~~~~~~~~~~~~~

A thread's macro pair has one read port, used by the forward read in a load's cycle 1 and by the drain in D1, which is
the same cycle. The arbiter skips the thread of the load in cycle 1, whose thread is already in the load port register
at the start of the cycle. While another thread has a store to drain, no drain read is lost, and the buffer sustains one
commit per cycle with forwarding loads in the mix.

When the load's thread is the only one with a store to drain, the forward wins and the drain gives up the cycle. The
thread counts the cycle as lost, and once it has lost eight the drain takes the read. The load then replays if it has an
overlapping older store (interface specification, rule 2b) and its read is not counted in the ECC status.

Drain starvation and the watermark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A thread is ready to drain when it has an unread store and is not blocked. The arbiter ranks the ready threads in three
classes and picks round robin within the highest class that has a member:

#. threads that have lost eight cycles
#. threads whose store count is at or above the watermark (register 1)
#. the other ready threads

The thread of the load in cycle 1 is skipped in the second and third classes only. A thread that has lost eight cycles
is picked even when its load is in cycle 1, because a thread that presents a load in every cycle would otherwise never
drain while other threads have stores. That load then replays under rule 2b if it has an overlapping older store. A
cycle counts as lost for a ready thread when the arbiter has a credit and picks another thread or none. A thread's count
restarts when it is picked.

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

Seven entries are the most the queue ever holds, and the eighth is spare.

Wakeup
~~~~~~

The slot list of a line is frozen from its first beat. In cycle 2 of each beat the fill unit knows each thread's slots,
the beats already received, and which slots lie in the present beat. A slot is marked as its thread's last writeback
from the line when no other slot of that thread lies in a beat still to come or later in the same beat. The mark travels
with the queue entry, and `wake_vector[t]` is raised for one cycle after the marked writeback has been on the port.
Marks of different threads may fall in one cycle and raise several bits together.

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

Values cross to `clk` as messages over a two-phase handshake. The register side toggles its request and waits until the
core's applied toggle returns through `lmq_sync`. The registers themselves are the held data of the message and change
only when a message is sent, together with the toggle, so the core samples stable data.

- A message carries registers 0 to 2 and the positions and flips of register 4, with flags taken from the written
  address: inject (register 4 written), arm, and the clears of register 3. The flags are set for one message only, and
  injection and clears act once.
- The core applies a message in one cycle when its synchronized request toggle differs from its applied toggle. Enables
  and watermark take effect at once, and `R` follows the raise rule.
- A write is acknowledged on `reg_ack` one cycle after its applied toggle returns. A write that met a core reset is sent
  again, because a core in reset follows the toggle without applying it.
- Without a write, a message is sent as a full transfer when the register side leaves reset or when the core asks for
  one after its own reset.

The ECC status and the arm bit return over a second two-phase handshake. The core copies them into a hold register and
toggles, and takes the next copy once the register side has acknowledged the last. The register side keeps the latest
copy for reads of registers 3 and 4. The loop runs without pause, and the copy is a few `reg_clk` cycles old, well
inside the 16 cycles allowed.

Each side follows the other's toggle through its own reset, so neither can take an old message or copy for a new one.
The synchronizers of the request toggle and of the status acknowledge are not reset for that reason.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The outcome at the ports of each reset alone is given in the interface specification, section Resets. The design meets
it as follows.

- A reset of the core domain alone empties the store entries, miss entries, merged loads and writebacks, clears the ECC
  counts and the armed injection, and asks for a full transfer through `lmq_sync`. `ld_ready` and `st_ready` stay low
  from the reset until the first message after it has been applied. The status copy of the register side reads zero
  while the core is in reset or waiting. The L2 interface must be reset with the core.
- A reset of the register domain alone returns registers 0 to 4 to their reset values, clears the status copy, drops a
  request in progress without `reg_ack` and marks a full transfer as due. The mark reaches the core through `lmq_sync`
  at least one `reg_clk` cycle ahead of the transfer, and its rising edge drops `ld_ready` and `st_ready` until the
  transfer has been applied. Loads and stores already in the core use the old values until then.

In both cases the core works only with values that the register port holds from the first access it accepts.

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
the read. A drain counts once, when it moves to the port register, and a read dropped against a miss entry does not
count. A read with either half uncorrectable counts as uncorrectable, and otherwise as corrected when either half was
corrected. Both counts are 12 bits, saturate, and may step by two in a cycle with a load read and a drain read together.
The flags are sticky and are cleared with their counts by a write to register 3.

Clock gating
------------

Every register group with an enable is clocked through `lmq_clock_gate`, an ICGx1 whose test enable is `scan_en`. The
gated groups are:

- each store entry (128) and each miss entry (32)
- each writeback queue entry (8), each drain queue entry (3) and the drain port register
- the lookup stage registers of cycles 2 and 3, the fill stage register of cycle 1 and the drain stage registers
- the register file on `reg_clk` and the core's copy of it

Port registers are not gated. Their enables would come straight from input pins. They capture in each cycle and a valid
bit qualifies the rest. Output registers load in each cycle as well, because their payload must read zero while the
valid is low.

The clock tree builder places buffers below every gate. A store entry is 45 scan flops, about 20 fF of clock pins, and
one ICGx1 driving it directly gives 135 to 177 ps of clock transition at TT against the 60 ps limit, and uses 122 to 152
ps of the 350 ps insertion budget at SS. The net from a gate to its buffers is then a trunk net and routes on M5 to M7
with the rest of the tree.

Scan
----

Synthesis maps to ordinary flops, and each flop is then replaced by SDFHx1 with its scan enable on `scan_en`. Chains are
stitched by placement into 16 chains, 15 on `clk` and one on `reg_clk`, from `scan_in` to `scan_out` on the right edge
of the lower band. At about 10,400 flops the `clk` chains hold about 680 flops each and the `reg_clk` chain the register
side of `lmq_regs`.

No chain ends on the first stage of a synchronizer. The last flop of a chain also drives the `scan_out` wire, and a
first stage must drive only its second stage so that it has the whole period to settle.

Until the chains are stitched the RTL carries the scan ports with `scan_out` tied low.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle with its upper-right quarter removed for the L1 data-cache tag array. It is sized at
RTL freeze for 50% starting utilization, using the cell area of the first synthesis, and joins the locked limits then.
Until then we use the first estimate below.

- Cells: about 7,000 um2 (see Size)
- Macros: 18 x 6.08 x 16.8 um = 1,840 um2
- Core area at 50%: (7,000 + 1,840) / 0.5 = 17,700 um2
- Bounding box: the L is three quarters of it, 23,600 um2, about 194 x 121 um at 1.6:1
- Notch: about 97 x 61 um

The notch holds no cell, wire, pin or power shape of the block.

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

Macros
~~~~~~

The store-data bank is four pairs wide and two high. Each thread's pair faces one pin channel, with macro 0 flipped to
FN on the left of the channel and macro 1 at N on its right. Both pin edges open into it. A pair puts about 210 signals
into its channel (46 read data, 46 write data, 10 address and 2 enable pins per macro), and taking them out vertically
on M3 and M5 at half the tracks needs a channel of about 9 um. The bank is then about 4 x (2 x 6.08 + 9) = 85 um wide
and 2 x 16.8 = 34 um high, which fits the 97 x 61 um band under the notch with room for the read multiplexers above it.

The two merge-list macros stand the same way, macro 0 at FN and macro 1 at N, their pins facing each other across one
channel.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 10 10

   * - edge
     - interfaces
     - pins
     - length (um)
     - pitch (um)
   * - left
     - load lookup, store commit, forwarded data
     - 262
     - 121
     - 0.46
   * - notch
     - L1 result
     - 65
     - 158
     - 2.4
   * - bottom
     - miss request, fill return, store drain
     - 289
     - 194
     - 0.67
   * - top
     - wakeup and writeback, register port, clocks and resets
     - 163
     - 97
     - 0.60
   * - right of the lower band
     - scan
     - 34
     - 61
     - 1.8

The scan pins use the only edge without a functional interface. The `clk` pin stands on the top edge above the centroid
of the flops.

Power grid
----------

- M1 and M2 rails along the cell rows
- M5 straps across the whole block, over the macros as well, where they join the macros' M4 rails
- V2 to V4 stacks from the rails up to the M5 straps, below the reserved layers
- an M8 and M9 mesh, joined to the M5 straps by M5 to M8 stacks

M6 and M7 carry no power. An M5 to M8 stack lands on both, and stacks are therefore placed only where their M6 and M7
landings fall between reserved tracks. The grid script places each M5 strap on a column whose M7 landing misses the
reserved M7 tracks and each M8 strap on a row whose M6 landing misses the reserved M6 tracks. Stacks go only where two
such straps cross. Joining the rails directly to the mesh is not possible. The M2 rails repeat at 0.270 um and the
reserved M6 tracks at 0.320 um, and about one rail in five would land its stack on a reserved track.

The grid is clipped to the L and leaves the notch empty.

The macros draw 2.5 mW each, 45 mW in all (71 mA at 0.63 V), and the logic adds its share at the activity of the
workload run. The static IR-drop budget is 2.5% of 0.63 V, 15.75 mV per rail at SS. The block is a single level and
takes the whole budget.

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
     - routing blockages cover the reserved tracks, and the grid avoids them. The track offset is one setting of the
       floorplan script.
     - no wire, via or power shape of the block lies on a reserved track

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
128 store comparators and 32 miss comparators, resolve the 37-bit compares, the thread mask and the byte overlap, select
the youngest of 16 and drive the read address to the macro pair under the notch. The known risk is wire, not logic. The
address spreads over the CAM column, the fill ID must reach all 32 entries, and the padding and reserved tracks take the
very room those wires need. The available time is 1,250 ps less the setup uncertainty, clock-to-output, the derated
macro setup and OCV.

Clock
~~~~~

Skew is held to 80 ps and insertion delay to 350 ps, both measured over every flop and macro clock pin by our own
script. The sign-off command's clock figures count the registers of one level and leave out the macro clock pins, which
is why we measure them ourselves. The root is at the `clk` pin on the top edge, and the macro clock pins join the
register tree.

Cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 32% of the standard cells may be SLVT, counted over all cells except fillers and tap cells by our script. We
synthesize to the regular-threshold library and let timing repair reach for LVT and then SLVT cells on failing paths.

Size
~~~~

The target is 50,000 placed cells. The locked sign-off limits allow twice that as a ceiling, and we report the placed
count against 50,000. The flops at `STORE_ENTRIES` = 16 are counted below.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - unit
     - flops
     - count
   * - `lmq_store_cam`
     - 128 entries x 45 (address 39:3, byte mask), 128 valid bits, head and tail pointers and a count per thread (8 x
       13), store port register without data (49)
     - 6,041
   * - `lmq_store_data`
     - store data port register (64), forward read register (2 x 39)
     - 142
   * - `lmq_lookup`
     - load port register (58), stage registers of cycles 2 and 3 (2 x 76), L1 result register (65), `fwd_*` register
       (82)
     - 357
   * - `lmq_miss_table`
     - 32 entries x 42 (line 34, valid, requested, closed, beat count 2, thread 3), entries in use per thread (8 x 6),
       request queue (32 x 5 and 12 pointer bits), `miss_*` register (40), `R` and its pending raise (5)
     - 1,609
   * - `lmq_merge_list`
     - slot valid bits (32 x 4)
     - 128
   * - `lmq_fill`
     - fill port register (136), cycle-1 register (136), slot valid and beat masks (8), writeback queue (8 x 80 and 10
       pointer bits), `wb_*` register (80), `wake_vector` register (8)
     - 1,018
   * - `lmq_drain`
     - drain-read pointers and unread counts (8 x 9), lost-cycle counters (8 x 4), blocks with entry and line (8 x 40),
       D2 control (8), drain queue (3 x 118), port register (114), arbiter pointer and count strobes (5)
     - 905
   * - `lmq_regs`
     - registers, status copy, port and transfer flops on `reg_clk` (about 142), the core's copy, ECC counts and
       synchronizers on `clk` (about 71)
     - 213
   * - `lmq_reset_sync`
     - two synchronizers
     - 4
   * - total
     -
     - 10,417

The entries and port registers alone need at least 8,600 flops (8,685 by this count), and the pipeline registers bring
the total to about 10,400. At 0.3645 um2 for an SDFHx1 the flops take about 3,800 um2. If the other 39,600 cells average
five to six sites (0.07 to 0.09 um2), the cells come to 6,700 to 7,200 um2, and we plan with 7,000 um2. Padding adds two
sites to each flop, clock gate and four-input cell, about 300 um2 for the flops alone.

Each step of `STORE_ENTRIES` adds or removes eight entries of 46 flops with their comparators. The range of 12 to 20
moves the block by about 1,500 flops either way. The first synthesis sets the value that comes nearest 50,000 placed
cells.

Results of the first runs
-------------------------

Nothing has been synthesized, placed or routed yet. The sections below are filled from the first runs, and the run
records in runs/ hold the reports behind them.

Synthesis
~~~~~~~~~

The cell and flop counts per unit, the value chosen for `STORE_ENTRIES`, the SLVT share and the slack of the match stage
come from the first synthesis.

Placement
~~~~~~~~~

The final outline, the utilization with and without padding, and the density and congestion of the CAM column come from
the first placement.

Clock tree
~~~~~~~~~~

Skew, insertion delay and clock transition below the gates come from the first clock-tree run.

Power and IR drop
~~~~~~~~~~~~~~~~~

The logic power, the strap pitches and the static IR drop per rail come from the first power and IR run on the placed
design.

Protocol models
---------------

The allocation and reservation rules, the race between merges and fills, and the drain ordering form the protocol of
this block. They are checked by two Murphi models before the RTL of `lmq_miss_table`, `lmq_merge_list` and `lmq_fill` is
written. One models the messages (lookup, miss, fill, drain and wakeup), and the other models the load pipeline cycle by
cycle, with entry free and reuse. Both run at two threads, four entries and two slots, which leaves pool entries beside
the reservations at R = 1, and a rule moves `R` between 1 and 2 at any time. `make model` runs them outside CI. What
they check, what had to be decided to write them and what they found is described in the chapter Antbird-LMQ protocol
models.
