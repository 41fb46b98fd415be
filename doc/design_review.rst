Antbird-LMQ design review
=========================

The plan was reviewed once before design work began. Three independent reads were made, each with only the requirements
and the plan, and each hunting one kind of failure across the whole design: ordinary operation, limits with errors and
mode changes, and the budgets. Each read worked concrete cases through the design step by step, recomputed the budgets
and reported only faults that it could show with a failing case. The plan was then fixed, and the Antbird-LMQ
specification carries every fix below. Later work that changes the architecture is reviewed the same way.

The last column names what covers each finding: a run of the testbench (`+test=` name, with the case it holds where the
run has several), the Murphi models of `make model`, or a flow run with its record in runs/. Where the covering run has
not been made, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Thread 0 presents a load (8 bytes at A, L1 miss) and a store of 8 bytes at A in one cycle. The load counts as
       older, does not see the store and allocates an entry. The store drains while `miss_ready` is low, L2 takes the
       write first, and the fill hands the load the bytes of a younger store.
     - serious
     - A drain is not presented while its line has an outstanding miss entry, and a load that would allocate the line of
       a drain on its way to the port replays. This replaces the earlier rule that closed an entry to merges on a drain.
     - `review_ordering` (cases `r1_load_store_same_cycle`, with `miss_ready` held low, and `drain_meets_allocation`),
       `protocol_counterexamples` (`model_drain_pick`), the Murphi message and pipeline models (`make model`)
   * - R2
     - Forward reads took the read slot of the drain. Drain capacity equals the commit rate, and each lost drain read
       leaves one more store behind for good. With a quarter of the loads forwarding, the 128 entries fill after about
       4,100 cycles and commits settle near 969 per 1,000 cycles.
     - serious
     - The drain arbiter does not pick the thread of the load in its match stage. The eight-cycle rule remains for a
       thread that is the only one with stores.
     - `workload`, whose `commits_per_kcycle` reads 1000 with forwarding loads in the mix, and `review_drain_priority`
       (`drain_single_thread`, the eight-cycle rule for a thread alone with stores)
   * - R3
     - Load L matches entry 5 (line X) in cycle 1. Entry 5 is freed, load K one cycle ahead allocates it for line Y, and
       L merges into it in cycle 3 and receives the bytes of line Y.
     - serious
     - A match taken in cycle 1 is dropped when its entry is freed or allocated before the load's cycle 3.
     - the Murphi pipeline model with entry free and reuse, `review_ordering` (`r3_reused_entry`),
       `protocol_counterexamples` (`model_free_reuse`), `miss_merging`
   * - R4
     - With the watermark at 2, thread 0 commits and drains one store per cycle and wins the drain port in every cycle.
       Thread 1 holds a single store below the watermark, and a load waiting on that store replays without end.
     - serious
     - A thread that has lost the drain port for eight cycles wins it next, whatever the watermark.
     - `review_drain_priority` (`r4_drain_starvation`, with a bound on the replay count), the progress check of the
       Murphi message model
   * - R5
     - With R = 1, thread 0 holds 25 entries and threads 1 to 7 one each, and R is written to 3. Seven threads are below
       R with no entry free, and the rule that such a thread always allocates could only be kept by taking a busy entry.
       R = 0 could be written, and the planned models (two threads, two entries) had no pool entry at all.
     - serious
     - Each allocation needs a free entry. A larger R takes effect once the free entries cover the unused reservations
       at the new value, and writes outside 1 to 3 are ignored. Both models run at two threads, four entries and two
       slots, with R moving between 1 and 2.
     - both Murphi models, `review_reservation` (`r5_reservation_raise`, R raised under full load, after which each
       thread allocates, and `reservation_full_table`), `stress` and `stress_hot_lines`
   * - R6
     - Injection flipped one bit of the next commit. ERROR, `drain_poison` and the uncorrectable count could not be
       reached from the ports, and their mutants would survive. Injection and clears also rode a handshake that delivers
       held values again.
     - serious
     - Injection takes two bit positions and an arm bit that clears when used. The handshake carries the address of the
       written register, and injection and clears act once.
     - `review_ecc` (single and double errors on forward and drain, every injection position), the mutants of the ERROR
       and poison logic in `make test`
   * - R7
     - Software writes enables 0x0F and R = 3 and then pulses `rst_n` alone. The core returns to 0xFF and R = 1 while
       register 0 still reads 0x0F, and a load of thread 6 is accepted in the first cycle.
     - serious
     - When either domain leaves reset a full transfer is forced, and `ld_ready` and `st_ready` stay low until it has
       been applied.
     - `review_resets` (`r7_core_reset_alone` and `r7_register_reset_alone`, each reset alone in mid-traffic with an
       access in the first cycle after it ends), `thread_enables`
   * - R8
     - The M2 rails repeat at 0.270 um and the reserved M6 tracks at 0.320 um. Joining the rails straight to the M8 and
       M9 mesh lands the via stacks of 80 to 94 rails on reserved tracks.
     - serious
     - M5 straps cross the whole block and meet the rails through V2 to V4 stacks. M5 to M8 stacks stand only where
       their M6 and M7 landings fall between reserved tracks.
     - the floorplan check of the grid against the reserved tracks (record Power grid against the reserved tracks, on a
       trial netlist), and on the routed block the rule check (no shape on a reserved track) and `signoff` grid
       (pass); `signoff` ir fails with 12.3% at the store-data macros, whose two-cut M5 to M8 stacks carry each
       macro's current (record Third pass of RTL 9a765f2)
   * - R9
     - A store entry is 45 scan flops, about 20 fF of clock pins. One ICGx1 driving it gives 135 to 177 ps of clock
       transition at TT against the 60 ps limit, and takes 122 to 152 ps of the 350 ps insertion at SS.
     - serious
     - The clock tree builder places buffers below every gate, and the net from a gate to its buffers routes as a trunk
       on M5 to M7.
     - the clock-tree runs of record Clock tree and global route: every flop is driven by a tree buffer, none by a
       gate. On the routed block of record Third pass of RTL 9a765f2, 13 of 9,709 clock pins exceed 60 ps at TT (worst
       69 ps) in `signoff` clocks, and the rule check finds 1,580 trunk shapes on M4 left by the unfinished route
   * - R10
     - Nothing stated when the L1 holds a drained store. A load presented in the cycle its store is accepted on the
       drain port no longer finds the store in the buffer.
     - minor
     - The interface specification states that the core writes the L1 from the drain channel in the acceptance cycle,
       and that L2 orders a miss request after each drain it accepted earlier.
     - Antbird-LMQ interface specification, section L1 and L2 contracts, the L1 and L2 models of the testbench,
       `review_ordering` (`r10_load_at_drain`)
   * - R11
     - `scan_mode` had no use. It would be an unread input, and its case analysis would match nothing.
     - minor
     - With `scan_mode` high the reset pins bypass their synchronizers.
     - `review_resets` (`r11_scan_mode_reset`), the shift-mode constraint check in CI (record Shift mode and clock gates
       held open); the scan shift simulation has not run
   * - R12
     - The corrected-error count counts reads, not stored errors. One flipped bit read by a load, its three replays and
       a drain counts five.
     - minor
     - The specification defines the counts as corrected and uncorrectable reads.
     - `review_ecc`
   * - R13
     - The estimate of cell area was low. At least 8,564 flops at 0.3645 um2 each, with the comparators, leave the other
       cells four sites on average.
     - minor
     - The plan takes about 7,000 um2 of cells and a 194 x 121 um box until RTL freeze, when the first synthesis sets
       the outline.
     - runs synth-12, synth-16, synth-20 and place-12 (record Store entries per thread), place-12-pins-inner (record
       Placement timing at twelve store entries)
   * - R14
     - The CAM region would run at 65 to 75% density while the block averages 50%.
     - minor
     - The CAM takes the whole left side, and the store-data bank moves under the notch.
     - the trial global route of place-12-pins-inner, without overflow (record Placement timing at twelve store
       entries); the density map of the CAM column is not recorded yet
   * - R15
     - The register-port budget pattern `reg_*` also matched `reg_clk` and `reg_rst_n`.
     - minor
     - The locked limits name the register-port signals one by one.
     - `signoff run --early` in CI
   * - R16
     - The locked cell limit of 100,000 is twice the planned 50,000.
     - not changed
     - The planned size is an estimate that synthesis settings alone move by half, and the locked value is a ceiling at
       twice the estimate. The project reports the placed count against 50,000 itself.
     - the placed counts of place-12 and place-12-pins-inner against 50,000 (records Store entries per thread and
       Placement timing at twelve store entries)
   * - R17
     - Skew (80 ps) and insertion delay (350 ps) are not goals in the locked limits.
     - not changed
     - The clock figures of the sign-off command count the registers of one level and leave out the macro clock pins.
       The project's clock script measures both over every sink, and both stand in the table of targets of the README.
     - `make check-clock` on the clock-tree database of RTL 9a765f2 (65.5 ps skew, 403.6 ps insertion, with placement
       parasitics); the routed figures are open

Second review
-------------

A second read of the plan against the requirements worked four more cases through it. Each was turned into a directed
testbench case and run on the design as it stood. Case S2 failed and changed the miss path, so the same cases were run
again on the changed design, and the Murphi models were brought up to the new rule.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - Store S of thread 0 is about to enter the drain port while thread 1's load of the same line is in its cycle 3.
       Neither check sees the other, both proceed, L2 holds `drain_ready` low and takes the miss first, and the fill
       misses S for good.
     - serious
     - Already handled. A load that allocates the line of the store on the port or next to it replays if the store is
       its own thread's (since S2, otherwise its miss request waits for the store), and stores further back are
       dropped and read again behind the new entry. The pipeline model has the drain stages.
     - `review_ordering` (case `drain_in_flight_allocation`, with the store on the port, next and further back and
       `drain_ready` low), the Murphi pipeline model
   * - S2
     - Thread 1 keeps storing to line X, so a drain of X is always on the port. Thread 0's load of X misses and
       replays at every reissue, although its reserved entry is free, for as long as thread 1 stores.
     - serious
     - Fixed. Only a drain of the load's own thread on the port or next makes it replay. Another thread's drain lets
       the load allocate, and the miss request waits until that drain is accepted.
     - `review_drain_priority` (case `line_store_starvation`, with `drain_ready` high and low; it failed before the
       change), the Murphi message and pipeline models
   * - S3
     - Thread 0 forwards in every cycle while thread 1 stores. The eight-cycle rule and the rule that skips the thread
       in the match stage disagree in the ninth cycle.
     - serious
     - Already handled. The eight-cycle rule wins whichever threads hold stores, and a load forwarding from that
       macro pair in that cycle replays (decision rule 2b).
     - `forwarding` (case `forward_drain_arbiter`)
   * - S4
     - The plan never says when the core installs a filled line in the L1. A drain accepted before the install writes
       a line that is not there, the install then writes the line as L2 read it, and the drained bytes are lost.
     - serious
     - Fixed in the specification. The core installs a filled line in the cycle of its last beat or in one of the two
       after it. The design presents a store held back by the entry three cycles after that beat at the earliest, so
       it needed no change. The testbench's L1 model now tracks which lines it holds.
     - `protocol_counterexamples` (case `fill_install_drain`, install at the latest allowed cycle)

Review of the as-built drain pipeline and register crossing
-----------------------------------------------------------

The drain pipeline (pick, fetch, two-slot skid, port), the held-back store, the miss request's wait for a drain in
flight and the register crossing went beyond the reviewed plan. A separate read, with only the requirements and the
specification as built at RTL 9a765f2, worked cases through them. D1 to D4 changed the RTL after freeze, all in one
change so that one synthesis serves the physical work. Each case named below was run on RTL 9a765f2 and on the changed
RTL, and the Murphi pipeline model was brought up to the new drain pick.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D1
     - Only thread 0 has traffic. Every cycle it presents a load (L1 hit, no overlap with buffered stores) and a
       store, with `drain_ready` high. The arbiter leaves out the thread of the load in its match stage whether or not
       the load needs the macro read, so thread 0 is picked once in nine cycles, its 12 entries fill, and it commits
       111 stores per 1,000 cycles against one per cycle.
     - serious
     - Fixed. The load's thread steps aside only while another thread can be picked. Alone, it is picked and the drain
       takes the read, and only a load with an older overlapping store of its thread replays. With the new pick the
       pipeline model found a load merging behind a store picked too early (case `model_early_store_pick`); a store
       is picked two cycles after its acceptance at the earliest, which closes it.
     - `review_drain_priority` (case `drain_one_thread_loads`: 111 commits per 1,000 cycles on RTL 9a765f2, 1000
       after), the Murphi pipeline model (`make model`)
   * - D2
     - A register-domain reset alone cleared the request toggle. Where it was 1, the core applied the reset values in
       the cycle in which the reset mark dropped `config_ready`, so loads of a disabled thread returned DATA, and with
       the synchronizers a cycle apart `st_ready` could rise during the reset.
     - serious
     - Fixed. The first reset edge leaves the toggle alone, the core applies nothing while the reset mark stands, and
       the reset values go over with the full transfer after the reset.
     - `review_resets` (case `r7_register_reset_toggle`, both toggle values, with `+sync_jitter`: a disabled thread's
       load got DATA on RTL 9a765f2)
   * - D3
     - An injection armed with every thread disabled survives a register-domain reset. Register 4 reads back with the
       arm bit set, and the first store after the reset is poisoned.
     - serious
     - Fixed. The first message after a register reset also acts as a write of register 4's reset value.
     - `review_resets` (case `r7_register_reset_injection`: register 4 read 0x00010000 and the store drained with
       poison on RTL 9a765f2)
   * - D4
     - A write whose request toggle crosses in the three cycles before the core enters reset could be acknowledged
       while the core was in reset, and its effect lost.
     - serious
     - Fixed. The core returns its applied toggle three cycles after the apply, so a core reset within them makes the
       register side send the write again, and it is acknowledged only after the core has left reset and applied it.
       A write applied earlier is acknowledged even if the core reset follows, its register value returns with the
       full transfer, and an injection it armed is cleared by the core reset, as the interface states.
     - `review_resets` (case `r7_core_reset_write`, a sweep of the write against the reset). The case passes on RTL
       9a765f2 too: with `reg_clk` at 10 ns a toggle is applied at least five `clk` cycles before the next `reg_clk`
       edge, and the race was reproduced only with a 5 ns `reg_clk`, outside the specification
   * - D5
     - The two documents disagreed on the held-back store, on what the miss request waits for when the store next to
       be presented is dropped, and on a `reg_req` held through a register reset.
     - minor
     - Fixed in the interface specification. The held-back store is the thread's oldest unpresented store that waits
       on a miss entry. The request waits for the store on the port and the one next behind it at the allocation,
       not for a dropped store. A request held through a register reset is served after it as a new request.
     - the interface specification, `review_resets` (case `r7_register_request_held`), `review_ordering`

Review of release 1.1
---------------------

Release 1.1 was rebuilt once from a clean clone of the commit whose flow it names, with an empty build folder, by
`make signoff`, and its grid and views were read against the technology and the hand-off. Each finding needed the
whole flow again, so all three are fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - H1
     - The rebuild gave SIGNOFF FAIL on electrical limits. Nine loads of one buffer in the CAM ended over the 320 ps
       slew limit at SS (worst 343.3 ps), eight at TT and FF. The second ECO pass had resized 41 cells and added 3
       buffers, and after its own route and extraction left 9 pins over where its input had 1, and the flow took that
       database on. The rebuild had parted from the release run by the clock tree, so the release's 319.4 ps was
       luck.
     - serious
     - Fixed. Two runs of one commit part where `optimize_mirroring` orders nets of equal wire length by their
       addresses in memory. It is gone from the flow. Slew and capacitance are repaired to 10% under the limits from
       the global route on and again after the ECO's sizing. Each ECO pass checks slew, capacitance and fanout at SS,
       TT and FF in both modes on its own route and extraction, and stops the build with the pins named. The ECO
       repairs setup to 15 ps and hold to 8 ps.
     - two whole runs of the release commit with their stage databases compared (record Release 1.2 rebuilds),
       `make electrical-test`
   * - H2
     - The M8 and M9 straps are 1.6 um wide and each VDD strap stands 0.32 um from its VSS neighbour. The technology's
       spacing table asks 1.0 um beside a wire of 1.0 um or more over a parallel run of 1.8 um. All 35 pairs break it,
       and sign-off does not judge supply-to-supply spacing.
     - serious
     - Fixed. The straps are 0.88 um wide on the same centres, 1.04 um apart. The table asks 0.5 um below a width of
       1.0 um, and the kit's DRC deck 1.0 um beside any edge of 1.0 um or more (M8.S.8, M9.S.8), which a first
       grid of 0.96 um straps 0.96 um apart still missed. The drop analysis of each layer showed that M8 and M9 take
       under 0.5 mV of the worst drop, so narrowing them costs less than moving a net's stacks (specification,
       section Power grid). The project's `check_spacing` holds every supply shape to the table, minimum width and
       MAXWIDTH, and M8 and M9 to the deck's rule.
     - `make check-spacing` (35 pairs on release 1.1 and 35 on the 0.96 um grid of closure run 11),
       `make check-spacing-test`, the drop of both rails in sign-off
   * - H3
     - The timing models carry no derate and are up to 26.1 ps optimistic against the block (SS hold of
       `ld_valid`). The model check allowed a difference either way, so an optimistic model passed.
     - serious
     - Fixed. The models are written with the block's OCV, and the model check fails a model figure that is more
       optimistic than the block's beyond the bound of the table's interpolation.
     - `make model-check`, `make model-check-test` (an optimistic copy)
