Antbird-LMQ interface specification
===================================

The LMQ sits between the load-store pipeline of one core, the core's L1 data cache and the L2. It holds each thread's
committed stores until they drain to L2, forwards store bytes to younger loads of the same thread, and tracks the core's
outstanding load misses. This document states what is seen at the ports and registers, cycle by cycle, fully enough to
verify the block from. The micro-architecture behind it is in the Antbird-LMQ specification.

Conventions
-----------

- Every port belongs to `clk` except the register port, which belongs to `reg_clk`. Inputs are sampled at the rising
  edge, and every output comes from a register.
- A valid/ready transfer happens at a rising edge where both are high. A valid output, once raised, stays high with its
  payload unchanged until it is taken.
- Cycle 0 of a request is the cycle at whose closing edge it is accepted. "Cycle n" counts rising edges from there.
- Byte i of a doubleword is bits 8i+7..8i (little-endian). Addresses are physical, 40 bits. Bits 39:3 name a doubleword
  and bits 39:6 a 64-byte line.
- Loads are naturally aligned. `ld_size` 0, 1, 2 and 3 stand for 1, 2, 4 and 8 bytes, so a load never crosses a
  doubleword. The load's byte mask is the `2^ld_size` bytes from offset `ld_addr[2:0]`.
- When a valid output is low, every payload output of that interface is zero (`fwd_*`, `wb_*`, `miss_*`, `drain_*`).
  `reg_rdata` is zero except in the acknowledge cycle of a read. `scan_out` is zero until the scan chains are stitched.
- Threads are numbered 0 to 7. `STORE_ENTRIES` is the number of store entries per thread (12, chosen at the first
  synthesis).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - edge
     - meaning
   * - `clk`
     - in
     - top
     - core clock, 800 MHz
   * - `rst_n`
     - in
     - top
     - core-domain reset, active low, asynchronous at the pin
   * - `reg_clk`
     - in
     - top
     - register-port clock, 100 MHz, asynchronous to `clk`
   * - `reg_rst_n`
     - in
     - top
     - register-domain reset, active low, asynchronous at the pin
   * - `ld_valid`, `ld_thread[2:0]`, `ld_addr[39:0]`, `ld_size[1:0]`, `ld_tag[11:0]`
     - in
     - left
     - load lookup request
   * - `ld_ready`
     - out
     - left
     - the block accepts a load in this cycle
   * - `st_valid`, `st_thread[2:0]`, `st_addr[39:3]`, `st_be[7:0]`, `st_data[63:0]`
     - in
     - left
     - store commit: doubleword address, byte enables and data
   * - `st_ready[7:0]`
     - out
     - left
     - bit t: a store of thread t is accepted in this cycle
   * - `fwd_valid`, `fwd_thread[2:0]`, `fwd_tag[11:0]`, `fwd_status[1:0]`, `fwd_data[63:0]`
     - out
     - left
     - lookup response, one per accepted load, no ready
   * - `l1_hit`, `l1_data[63:0]`
     - in
     - notch
     - L1 result of the load accepted two cycles earlier
   * - `miss_valid`, `miss_id[4:0]`, `miss_addr[39:6]`
     - out
     - bottom
     - miss request to L2
   * - `miss_ready`
     - in
     - bottom
     - L2 takes the miss request
   * - `fill_valid`, `fill_id[4:0]`, `fill_beat[1:0]`, `fill_data[127:0]`
     - in
     - bottom
     - fill beat from L2, always accepted
   * - `drain_valid`, `drain_addr[39:3]`, `drain_be[7:0]`, `drain_data[63:0]`, `drain_poison`
     - out
     - bottom
     - store drain to L2
   * - `drain_ready`
     - in
     - bottom
     - L2 takes the drain
   * - `wake_vector[7:0]`
     - out
     - top
     - bit t: thread t may reissue its suspended loads of one line
   * - `wb_valid`, `wb_thread[2:0]`, `wb_tag[11:0]`, `wb_data[63:0]`
     - out
     - top
     - writeback of a suspended load, no ready
   * - `reg_req`, `reg_write`, `reg_addr[3:0]`, `reg_wdata[31:0]`
     - in
     - top
     - register request, on `reg_clk`
   * - `reg_ack`, `reg_rdata[31:0]`
     - out
     - top
     - register acknowledge and read data, on `reg_clk`
   * - `scan_en`, `scan_mode`, `scan_in[15:0]`
     - in
     - right
     - scan controls, low in functional operation
   * - `scan_out[15:0]`
     - out
     - right
     - scan outputs

Load lookup
-----------

`ld_ready` is high whenever the core domain is out of reset and has taken its first register transfer (see Resets). The
load pipeline never stalls, so a load can be accepted in every cycle.

A load accepted in cycle 0 gets exactly one response on `fwd_*` in cycle 4, with its own `ld_thread` and `ld_tag` echoed
on `fwd_thread` and `fwd_tag`. Responses leave in the order of acceptance.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - `fwd_status`
     - name
     - meaning
   * - 0
     - DATA
     - `fwd_data` holds the load's bytes, right-aligned and zero-extended
   * - 1
     - MISS
     - the load is suspended; exactly one writeback of it follows on `wb_*`, then a wakeup
   * - 2
     - REPLAY
     - the load was not performed; the core must reissue it later
   * - 3
     - ERROR
     - the forwarded store data has an uncorrectable error

For every status other than DATA, `fwd_data` is zero.

The L1 result of a load accepted in cycle 0 is on `l1_hit` and `l1_data` in cycle 2. `l1_data` is the doubleword at
`ld_addr[39:3]` as the L1 held it in cycle 0; it is ignored when `l1_hit` is low.

Which stores a load sees
~~~~~~~~~~~~~~~~~~~~~~~~

A store of thread t accepted in cycle s is older than a load of thread t accepted in cycle l when s < l. A load and a
store of one thread accepted in the same cycle count the load as older. Every older store of the load's thread is either
still in the buffer in the load's cycle 1, or has been accepted on the drain port in cycle 0 or earlier, in which case the
L1 already holds its bytes (see L1 and L2 contracts). Stores of other threads are never forwarded.

The decision
~~~~~~~~~~~~

The decision is taken in cycle 3 and depends on the buffer as it stood in cycle 1 and on the miss entries. Let O be the
older stores of the load's thread, still in the buffer in cycle 1, whose doubleword address equals the load's and whose
byte enables overlap the load's byte mask. Let Y be the youngest of O. The first rule that applies gives the status:

1. The load's thread is disabled (register 0) in cycle 3: REPLAY.
2. O is not empty:

   a. another store of O enables a load byte that Y does not enable: REPLAY;
   b. the drain took the thread's store-data read in cycle 1 (see Forward against drain): REPLAY;
   c. Y does not enable every load byte and `l1_hit` is low: REPLAY;
   d. a 32-bit half of Y that holds a load byte enabled by Y has an uncorrectable error: ERROR;
   e. otherwise DATA. Bytes enabled by Y come from Y, and the rest from `l1_data`.

3. O is empty and `l1_hit` is high: DATA from `l1_data`.
4. O is empty and `l1_hit` is low: the miss path below.

The miss path
~~~~~~~~~~~~~

The block holds 32 miss entries, shared by all threads, each for one 64-byte line. A load on the miss path either merges
into the entry for its line, allocates a new entry, or replays.

An entry exists from the end of cycle 3 of the load that allocates it until its fourth fill beat has been captured (the
cycle after that beat is on the fill port). An entry is open to merges until its first fill beat has been captured: a load
whose cycle 3 is the cycle after the first beat is on the fill port, or later, finds the entry closed. An entry holds at
most four merged loads, the allocating load included.

For a load on the miss path, the first rule that applies gives the outcome:

1. An entry exists for the load's line in cycle 3 and existed in the load's cycle 1, or was allocated by one of the two
   loads accepted in the two cycles before this one:

   a. the entry is closed: REPLAY;
   b. the entry holds four loads: REPLAY;
   c. otherwise the load merges into the entry: MISS.

2. No entry exists for the line, and the line is the line of one of these stores: REPLAY.

   a. a store of the load's own thread on the drain port in cycle 3, whether or not it is taken in that cycle;
   b. a store of the load's own thread next behind the port in cycle 3 (see Store drain);
   c. the held-back store of any thread, unless it is on the drain port in cycle 3 (see Drain against an outstanding
      miss).

3. The allocation rule refuses an entry: REPLAY.
4. Otherwise the load allocates a new entry: MISS, and a miss request for the line follows. A drain of another thread
   to the line that is on the port in cycle 3 or read for draining does not stop the allocation. The miss request then
   waits for it as stated under Miss request.

An entry that existed in the load's cycle 1 and was freed before cycle 3 does not count for rule 1; if it was freed and
allocated again for another line, the load never merges into it.

Allocation and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each thread keeps R reserved entries, where R is register 2 (1 to 3, reset 1). Let `used[t]` be the entries allocated by
thread t that still exist, `free` the entries that do not exist, and U the reservations not yet used by all threads, the
sum over all eight threads of `max(0, R - used[t])`. A thread t may allocate in a cycle when:

- `free` > 0 and `used[t]` < R, or
- `free` > U.

A thread's entry counts against the thread that allocated it until it is freed, whoever merges into it. A write lowers
or raises R against the value in force, and replaces a raise that still waits. A write that lowers R takes effect at
once. A write that raises R takes effect in the first cycle in which `free` >= U at the new value, and until then the
old value applies. So no thread can take the last entry that another thread has reserved, and a thread refused an entry
replays until one frees.

Miss request
~~~~~~~~~~~~

Each allocated entry makes exactly one miss request: `miss_valid` with `miss_id` (the entry, 0 to 31) and `miss_addr`
(bits 39:6 of the line). Requests leave in allocation order, at most one per cycle, and `miss_valid` may stay high across
back-to-back requests. The request for an entry allocated in a load's cycle 3 is presented no earlier than its cycle 4.
It is presented no later than the latest of these cycles: cycle 5 of that load, the cycle after the request ahead of it
is accepted, the second cycle after the last drain that it waits for is accepted, and the cycle after a store that it
waits for is dropped.

A request waits for at most two drains of its line, both fixed in the allocation cycle: the store on the drain port in
that cycle, unless L2 takes it then, and the store next behind the port in that cycle. It waits for each of them until
L2 has accepted it or it has been dropped behind the port (see Drain against an outstanding miss), and the requests
behind it wait with it. A dropped store is read again, and if it is a store of the line it waits until the entry is
freed, so L2 takes it after the fill.

Fill return
~~~~~~~~~~~

L2 answers each accepted miss request with four beats on `fill_*`, beat b carrying line bytes 16b to 16b+15 with line
byte 16b+k in `fill_data[8k+7:8k]`. The four beats of one line come in four consecutive cycles, in any order of
`fill_beat`, and the beats of two lines never interleave. A fill beat may arrive in the cycle after its request is
accepted, or later. The block takes one beat in every cycle.

Writeback and wakeup
~~~~~~~~~~~~~~~~~~~~

Each load merged into an entry (MISS) gets exactly one writeback on `wb_*`: its thread, its tag and its bytes from the
fill, right-aligned and zero-extended in `wb_data`. A load's bytes lie in one beat, and its writeback leaves no earlier
than four cycles after that beat is on the fill port, and no later than ten cycles after it. Writebacks leave one per
cycle, in the order of the beats, and within a beat in the order in which the loads joined the entry. They never
overflow: at most four loads join a line, and lines do not interleave.

For each line and each thread with loads in it, `wake_vector[t]` is high for exactly one cycle, the cycle after the
writeback of that thread's last load from the line. Wakeups of different threads can share a cycle.

Store commit
------------

`st_ready[t]` is high when thread t is enabled (register 0), the core domain is out of reset and has taken its first
register transfer, and thread t has a store entry free for a store in this cycle. A store is accepted when `st_valid` and
`st_ready[st_thread]` are high. `st_ready` never depends on `st_valid` or `st_thread` in the same cycle. Any pattern of
`st_be` is allowed; a store with no byte enabled is buffered and drained like any other and overlaps no load. The block
accepts one store in every cycle while the thread has room.

A thread's stores stay in the buffer, in commit order, until each is accepted on the drain port. A store leaves the buffer
at the end of the cycle in which its drain is accepted. A store accepted in cycle s is seen by every load of its thread
accepted in cycle s+1 or later.

Store drain
-----------

Stores drain to L2 over `drain_*`, one per cycle at most: `drain_addr`, `drain_be` and `drain_data` as committed (data
corrected by SEC-DED), and `drain_poison` high when either 32-bit half of the stored data has an uncorrectable error; the
half with the uncorrectable error then carries its stored data bits uncorrected. Each thread's stores drain in commit order.

A store is ready to drain when it is its thread's next store to be read, was accepted at least two cycles earlier, and no
miss entry exists for its line. In each cycle the drain picks at most one thread with a store ready and reads that
store. Across threads the order is free, with these guarantees:

- Every thread with stores drains. A thread that has had a store ready for eight cycles without being picked has lost
  eight cycles and goes ahead of every other thread, and ahead of a load of its own thread in cycle 1 (rule 2b).
  Several such threads are picked in turn, so a thread with a store ready is picked within 15 cycles while
  `drain_ready` is high.
- Among the other threads, those whose store count is at or above the drain watermark (register 1) are picked first.
  The store count is the number of the thread's stores in the buffer. It follows a commit or a drain by up to two
  cycles, so a thread within two cycles of crossing the watermark may rank on either side of it.
- The thread of the load in cycle 1 is left out only while another thread can be picked (see Forward against drain).
- With `drain_ready` held high and stores ready, one store drains in every cycle, whether one thread stores or several,
  so the buffer sustains one commit per cycle. The exception is the few cycles after an allocation that drops stores
  behind the port (see Drain against an outstanding miss).

A store accepted in cycle s is presented on the drain port no earlier than cycle s+4. It is read for draining in s+2 at
the earliest, which is the allocation cycle of a load accepted in s-1, and a store of that load's line is not read in
that cycle. A store is therefore never in flight when a load accepted before it allocates its line.

Stores reach the port in the order in which they were read. Between the read and the port a store passes a fetch
stage, and while the port holds its store up to two more wait behind it. At most three stores are read and not yet
taken by L2, so while `drain_ready` is low no store is read once three wait. The store next behind the port in a cycle is
the oldest one read and not yet on the port. When the port is free in cycle c, or L2 takes its store in c, that store is
on the port in c+1. With `drain_ready` high in the four cycles before cycle c, nothing waits behind the fetch stage, so a
store on the port for the first time in c was read in c-2. There the order of the picks can be seen at the port.

Drain against an outstanding miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No store is read for draining while a miss entry exists for its line. That thread's drain waits until the entry is
freed, and other threads go ahead. This holds in the cycle in which a load allocates the entry, too: a store of that line
is not read for draining in that cycle.

A thread is held back from the first cycle in which its oldest store not yet on the port waits on a miss entry, that is,
it is the thread's next store to be read and an entry exists for its line. The thread stays held back until that store
is on the drain port. This store is the thread's held-back store, so each thread has at most one. A younger store that
waits on an entry while an older store of its thread is still to be presented is not a held-back store, and once the
entry is freed a load may allocate its line again. Until the held-back store is on the port, a load of any thread that
would allocate an entry for its line replays (miss path, rule 2c), so a thread that keeps missing on that line cannot
hold the store off for good. When the store becomes its thread's oldest store not yet on the port in the last two
cycles before the entry is freed, whether it is held back is left open, and so is the outcome of such a load.

A load may allocate the line of a drain that has already been read or is on the port. A store of its own thread on the
port or next behind it may be younger than the load, so the load replays (miss path, rule 2). A store of another
thread there is let through, and the miss request waits for it (see Miss request). A store of the line further back is
dropped. In the cycle after the allocation, every store of its thread behind the port is dropped and read again, and
the store of the line then waits on the entry. If the port held its store in the allocation cycle, the store next behind
it has not moved and is dropped with the others when it belongs to that thread. L2 therefore takes the drains that the
request waits for before the miss request, and no drain to the line between the request and the free of the entry, so a
fill holds every store to its line that left the buffer earlier and none that is younger than its loads. A thread that
keeps storing to a line cannot keep another thread's load of that line from allocating.

When the port holds its store in cycle 3, a store read in cycle 3 reaches the port after it just as one read earlier
does, so the ports do not show which store was next behind the port in cycle 3. For a load whose line is that of its
own thread's oldest store not yet on the port, rule 2b of the miss path is then left open: the load may replay or
allocate.

Forward against drain
~~~~~~~~~~~~~~~~~~~~~

A load reads its youngest older store in cycle 1, and the drain reads its stores through the same port of the thread's
store-data memory. The drain leaves out the thread of the load in cycle 1 while another thread can be picked in that
cycle. It picks the load's thread only when that thread has lost eight cycles, or when no other thread has a store ready,
and then it takes the read. The load replays if it has an overlapping older store (rule 2b), and any other load's outcome
is unaffected. A thread that is alone with stores to drain and presents a load in every cycle therefore drains one store
per cycle, and a thread that presents a load in every cycle beside other threads' stores still drains after eight lost
cycles.

Whether the drain took the read in a load's cycle 1 depends on its picks, which the ports show only in part. Rule 2b is
therefore left open for a load with an overlapping older store when, in its cycle 1, its thread has a store that can be
read (accepted before the load and not on the drain port by cycle 2), and either the oldest such store was accepted at
least eight cycles before the load or another thread may have had no store ready. Elsewhere rule 2b does not apply.

L1 and L2 contracts
-------------------

The block relies on the core and L2 as follows, and the testbench models them so.

- The core writes the L1 data cache from the drain channel in the cycle a drain is accepted. Every load accepted in that
  cycle or later reads the drained bytes from L1 (where it hits).
- `l1_hit` and `l1_data` belong to the load accepted two cycles earlier.
- L2 orders a miss request after every drain that it accepted earlier. The fill carries the line as L2 held it when it
  accepted the request.
- L2 never makes `drain_ready` wait for a miss request. A miss request can wait for a drain to its line, so an L2 that
  held the drain until it had taken a miss would deadlock.
- The core installs a filled line in the L1 in the cycle of its last beat on the fill port (cycle f) or in one of the
  two cycles after it, so loads accepted from f+3 on read the filled line from the L1. A drain to the line is accepted
  in f+3 at the earliest, because a store held back by the entry is read in f+1 at the earliest and presented two
  cycles later, so its L1 write finds the line installed. A core that installed later would lose the drained bytes
  from its L1. A drain to a line that the L1 does not hold writes L2 alone.
- L2 answers each miss request once, as stated under Fill return, and never sends a fill for an entry without an
  accepted request.
- The core always takes `fwd_*`, `wb_*` and `wake_vector`.
- The L2 interface is reset with the core domain: fills in flight are dropped when `rst_n` is asserted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - load and store of one thread, same cycle
     - the load is older and does not see the store
   * - store accepted in cycle s, load in s+1
     - the load sees the store
   * - drain accepted in cycle d, load accepted in d
     - the load reads the drained bytes from L1; the store has left the buffer by its cycle 1
   * - drain accepted in cycle d, load accepted in d-1
     - the store is still in the buffer in the load's cycle 1 and is forwarded
   * - two loads to one line, both missing, one or two cycles apart
     - the first allocates; the second merges into the same entry (never a second entry)
   * - load to a line whose entry has captured its first fill beat
     - REPLAY
   * - load to a line whose entry frees between its cycles 1 and 3
     - the match is dropped; the load allocates anew if the rules allow
   * - fifth load to one line
     - REPLAY
   * - forward and drain on one thread's memory, same cycle
     - the forward wins while another thread can be picked; after eight lost cycles, or with no other thread ready, the
       drain wins and the load replays if it has an overlapping older store
   * - drain to a line with an outstanding miss
     - held back until the entry is freed; other threads drain meanwhile
   * - load allocating the line of its own thread's drain on the port or next behind it
     - REPLAY
   * - load allocating the line of another thread's drain on the port or next behind it
     - MISS; the miss request waits until that drain is accepted, unless it is dropped
   * - load allocating the line of a drain further behind the port
     - the load may allocate; the stores of that thread behind the port are then dropped and read again
   * - last fill beat of a line in cycle f, held-back store to the line
     - the store is presented in f+3 at the earliest, after the core has installed the line (f+2 at the latest)
   * - register write against traffic
     - the core applies the write in one cycle between the request and its acknowledge; loads and stores in flight around
       that cycle may see either value, and the order is free
   * - thread disabled with work in flight
     - its stores already buffered drain, its outstanding misses complete and write back, its new stores are refused and
       its loads answered REPLAY
   * - core reset against traffic
     - see Resets
   * - register reset against traffic
     - see Resets
   * - register write reaching the core in the three `clk` cycles before a core reset, or during it
     - applied again and acknowledged after the reset, in force after it
   * - register write applied earlier than that
     - may be acknowledged during the reset; its value returns with the transfer, an injection it armed is cleared
   * - register request held through a register reset
     - served after the reset as a new request

Register port
-------------

The register port runs on `reg_clk`. The master raises `reg_req` with `reg_write`, `reg_addr` and `reg_wdata`, and holds
all four until `reg_ack` is high. `reg_ack` is high for exactly one cycle; in that cycle `reg_rdata` carries the read
data of a read. The master then drops `reg_req` for at least one cycle before the next request.

- A read of any address is acknowledged within three `reg_clk` cycles.
- A read of register 3 returns a copy of the core's ECC status that is at most 16 `reg_clk` cycles old.
- A write is acknowledged only after the core domain has applied it, within 16 `reg_clk` cycles while both domains are
  out of reset.
- A write whose request reaches the core in the three `clk` cycles before the core domain enters reset, or while it is
  in reset, is applied again after the reset and acknowledged only then, so its value and its action are in force after
  the reset. A write that the core applied earlier may be acknowledged before the reset or during it. Its register value
  returns with the full transfer after the reset, and the reset clears the injection it armed.
- Until the register domain enters reset, requests are served as usual and may be acknowledged, also after
  `reg_rst_n` has fallen.
- A request that the master keeps raised through a register-domain reset is served after the reset as a new request. A
  read returns the reset value, and a write is applied over the reset values and acknowledged. A request that the
  master drops during the reset gets no acknowledge, and a write dropped this way may or may not have reached the core
  before the transfer after the reset replaces it.
- Writes to addresses 5 to 15 are acknowledged and ignored, and reads of them return zero.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 12 46

   * - addr
     - register
     - access
     - reset
     - fields
   * - 0
     - thread enables
     - RW
     - 0xFF
     - [7:0] one bit per thread
   * - 1
     - drain watermark
     - RW
     - 8
     - [4:0] store count at or above which a thread drains first
   * - 2
     - reservation count R
     - RW
     - 1
     - [1:0]; a write whose 32-bit data is outside 1 to 3 is ignored and the register keeps its value
   * - 3
     - ECC status
     - RO, W1C
     - 0
     - [11:0] corrected reads, saturating; [23:12] uncorrectable reads, saturating; [24] corrected flag, sticky;
       [25] uncorrectable flag, sticky. Writing 1 to bit 24 clears the corrected count and flag, and writing 1 to bit
       25 clears the uncorrectable count and flag.
   * - 4
     - ECC error injection
     - RW
     - 0
     - [6:0] position A; [7] flip A; [14:8] position B; [15] flip B; [16] arm, cleared by the core when used

Read fields not listed read as zero. Register 0 to 2 read back as written (register 2 as held). Register 4 reads back
positions and flips as written, and its arm bit as the core last reported it.

ECC and error injection
~~~~~~~~~~~~~~~~~~~~~~~

Each 32-bit half of a store's data is kept as a (39,32) SEC-DED codeword whose bits 31:0 are the data bits and bits
38:32 the check bits. Positions 0 to 38 in register 4 address the codeword of bytes 0 to 3, and positions 39 to 77 the
codeword of bytes 4 to 7 (position 39 + i is its bit i). A position of 78 or more flips nothing.

A write that sets the arm bit applies to the first store accepted after the core has applied the write, whatever its
thread: each selected position is inverted in the stored codeword, then the arm bit clears. A core reset and the full
transfer after a register-domain reset both disarm it. Two flips in one codeword make it uncorrectable; one flip in each
codeword is corrected in both. Flips A and B at the same position cancel.

Every read of a store entry counts once in register 3: a read for a load that has an overlapping older store in cycle 1
(whatever its final status, replays included, unless the drain took the read under rule 2b) and a read for a drain. A read counts as uncorrectable when either half is
uncorrectable, and otherwise as corrected when either half was corrected.

Resets
------

Each reset pin goes through a two-flop synchronizer in its own domain. A domain enters reset within three rising edges
of its clock after its reset pin falls, and leaves it within three rising edges after the pin rises. Each reset pin must
stay low across at least three rising edges of its domain's clock. While a domain is in reset, its ports accept nothing:
`ld_ready` and `st_ready` are low for the core domain, and `reg_ack` stays low for the register domain. Every valid
output of the domain is low.

A reset of the core domain alone empties every store entry, miss entry, merged load and writeback, clears the ECC status
and the pending injection, and drops loads in flight: a load accepted in the three cycles before the domain enters reset
may get no response, and a store accepted then may be lost. When the core domain leaves reset it asks the register
domain for a full transfer, and holds `ld_ready` and `st_ready` low until that transfer has been applied. The core then
works with the values that the register port holds. The L2 and the core are reset together with it.

A reset of the register domain alone returns registers 0 to 4 to their reset values. The core keeps its ECC counts and
flags, and register 3 reads zero until a new copy arrives, within 16 `reg_clk` cycles after `reg_rst_n` rises. A request
in progress is not acknowledged from before the reset (see Register port). Nothing is sent to the core while the
register domain is in reset, so the core keeps the values it has. When the register domain leaves reset it sends a full
transfer of its registers, which the core applies in one cycle. The transfer disarms an armed injection, as a write of
register 4's reset value would.

After `reg_rst_n` falls, `ld_ready` and `st_ready` fall before the transfer is applied, and they rise again after it.
Every load and store accepted before they fall uses the old values, thread enables in the load's cycle 3 included, and
every one accepted after they rise uses the transferred values. So a load of a disabled thread accepted before the fall
is answered REPLAY, and that thread's `st_ready` stays low until the rise.

`ld_ready` and `st_ready` rise within 16 `reg_clk` cycles after the last reset pin to rise has risen. An access may be
presented in the first cycle in which `ld_ready`, `st_ready` or the register port accepts it after a reset.

Scan
----

In functional operation `scan_en` and `scan_mode` are low. With `scan_mode` high the reset pins bypass their
synchronizers, so a tester controls reset directly. `scan_en` is the test enable of every clock gate and selects the
scan input of every flop once the chains are stitched.
