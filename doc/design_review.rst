Antbird-LMQ design review
=========================

The plan was reviewed once before design work began. Three independent reads were made, each with only the requirements
and the plan, and each hunting one kind of failure across the whole design: ordinary operation, limits with errors and
mode changes, and the budgets. Each read worked concrete cases through the design step by step, recomputed the budgets
and reported only faults that it could show with a failing case. The plan was then fixed, and the Antbird-LMQ
specification carries every fix below. Later work that changes the architecture is reviewed the same way.

The last column names the testbench run, model or flow run that covers each finding, as they are named today. None of
them has run yet, and the table gains each result as its test lands.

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
     - `review_r1_drain_miss` (this sequence with `miss_ready` held low), the Murphi message model (`make model`)
   * - R2
     - Forward reads took the read slot of the drain. Drain capacity equals the commit rate, and each lost drain read
       leaves one more store behind for good. With a quarter of the loads forwarding, the 128 entries fill after about
       4,100 cycles and commits settle near 969 per 1,000 cycles.
     - serious
     - The drain arbiter does not pick the thread of the load in its match stage. The eight-cycle rule remains for a
       thread that is the only one with stores.
     - `workload`, whose `bench_commits_per_kcycle` must reach 1000 with forwarding loads in the mix, and `forwarding`
   * - R3
     - Load L matches entry 5 (line X) in cycle 1. Entry 5 is freed, load K one cycle ahead allocates it for line Y, and
       L merges into it in cycle 3 and receives the bytes of line Y.
     - serious
     - A match taken in cycle 1 is dropped when its entry is freed or allocated before the load's cycle 3.
     - the Murphi pipeline model with entry free and reuse, `review_r3_entry_reuse`, `miss_merge`
   * - R4
     - With the watermark at 2, thread 0 commits and drains one store per cycle and wins the drain port in every cycle.
       Thread 1 holds a single store below the watermark, and a load waiting on that store replays without end.
     - serious
     - A thread that has lost the drain port for eight cycles wins it next, whatever the watermark.
     - `review_r4_drain_starvation` (this traffic, with a bound on the replay count), the deadlock check of the Murphi
       message model
   * - R5
     - With R = 1, thread 0 holds 25 entries and threads 1 to 7 one each, and R is written to 3. Seven threads are below
       R with no entry free, and the rule that such a thread always allocates could only be kept by taking a busy entry.
       R = 0 could be written, and the planned models (two threads, two entries) had no pool entry at all.
     - serious
     - Each allocation needs a free entry. A larger R takes effect once the free entries cover the unused reservations
       at the new value, and writes outside 1 to 3 are ignored. Both models run at two threads, four entries and two
       slots, with R moving between 1 and 2.
     - both Murphi models, `review_r5_reservation` (R raised under full load, after which each thread allocates),
       `stress`
   * - R6
     - Injection flipped one bit of the next commit. ERROR, `drain_poison` and the uncorrectable count could not be
       reached from the ports, and their mutants would survive. Injection and clears also rode a handshake that delivers
       held values again.
     - serious
     - Injection takes two bit positions and an arm bit that clears when used. The handshake carries the address of the
       written register, and injection and clears act once.
     - `ecc` (single and double errors on forward and drain), mutants on the ERROR and poison logic in CI
   * - R7
     - Software writes enables 0x0F and R = 3 and then pulses `rst_n` alone. The core returns to 0xFF and R = 1 while
       register 0 still reads 0x0F, and a load of thread 6 is accepted in the first cycle.
     - serious
     - When either domain leaves reset a full transfer is forced, and `ld_ready` and `st_ready` stay low until it has
       been applied.
     - `resets` (each reset alone in mid-traffic, with an access in the first cycle after each reset ends),
       `thread_enables`
   * - R8
     - The M2 rails repeat at 0.270 um and the reserved M6 tracks at 0.320 um. Joining the rails straight to the M8 and
       M9 mesh lands the via stacks of 80 to 94 rails on reserved tracks.
     - serious
     - M5 straps cross the whole block and meet the rails through V2 to V4 stacks. M5 to M8 stacks stand only where
       their M6 and M7 landings fall between reserved tracks.
     - the grid check (the manufacturability check run on the grid before routing), `signoff` grid and ir
   * - R9
     - A store entry is 45 scan flops, about 20 fF of clock pins. One ICGx1 driving it gives 135 to 177 ps of clock
       transition at TT against the 60 ps limit, and takes 122 to 152 ps of the 350 ps insertion at SS.
     - serious
     - The clock tree builder places buffers below every gate, and the net from a gate to its buffers routes as a trunk
       on M5 to M7.
     - the first clock-tree run (clock slew in `signoff` timing, skew and insertion from the project's clock script)
   * - R10
     - Nothing stated when the L1 holds a drained store. A load presented in the cycle its store is accepted on the
       drain port no longer finds the store in the buffer.
     - minor
     - The interface specification states that the core writes the L1 from the drain channel in the acceptance cycle,
       and that L2 orders a miss request after each drain it accepted earlier.
     - Antbird-LMQ interface specification, section L1 and L2 contracts, the L1 and L2 models of the testbench,
       `forwarding`
   * - R11
     - `scan_mode` had no use. It would be an unread input, and its case analysis would match nothing.
     - minor
     - With `scan_mode` high the reset pins bypass their synchronizers.
     - shift-mode timing in `signoff run --early`, the scan shift simulation
   * - R12
     - The corrected-error count counts reads, not stored errors. One flipped bit read by a load, its three replays and
       a drain counts five.
     - minor
     - The specification defines the counts as corrected and uncorrectable reads.
     - `ecc`
   * - R13
     - The estimate of cell area was low. At least 8,564 flops at 0.3645 um2 each, with the comparators, leave the other
       cells four sites on average.
     - minor
     - The plan takes about 7,000 um2 of cells and a 194 x 121 um box until RTL freeze, when the first synthesis sets
       the outline.
     - the first synthesis and placement record in runs/
   * - R14
     - The CAM region would run at 65 to 75% density while the block averages 50%.
     - minor
     - The CAM takes the whole left side, and the store-data bank moves under the notch.
     - the density and congestion maps of the first placement record in runs/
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
     - the first synthesis and placement record in runs/
   * - R17
     - Skew (80 ps) and insertion delay (350 ps) are not goals in the locked limits.
     - not changed
     - The clock figures of the sign-off command count the registers of one level and leave out the macro clock pins.
       The project's clock script measures both over every sink, and both stand in the table of targets of the README.
     - the first clock-tree run, measured by the project's clock script
