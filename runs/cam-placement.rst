Designed placement of the store CAM
===================================

The third pass left the detailed router 30,141 violations, nearly all over the CAM in the middle of the upper-left
quarter (record Third pass of RTL 9a765f2). This run places the CAM as a designed array of entries and judges it at
placement and at global route. RTL and synthesis are those of 9a765f2, and the flow starts again at global placement
from the third pass's scan database. Runs ``cam-placement-place``, ``-cts`` and ``-grt`` are commit 3b63032
(``make flow-place`` and then ``make flow-grt``, four threads, ``build/flow/main``), and the table headed
cam-placement gives their figures.

.. figure:: cam-placement.png

   Run cam-placement-place after detailed placement, drawn by ``flow/unit_image.tcl`` at 0.3 um a pixel. Each
   colour band on the left is one thread's twelve entry columns, thread 0 at the bottom. The shared CAM logic (read
   multiplexer, thread and youngest-older select) stands right of the CAM, and the bank is under the notch.

.. figure:: cam-placement-before.png

   The third pass after the clock tree (run third-pass-cts), drawn the same way. The entries of all threads are mixed
   over the upper-left quarter.

Cause
-----

The placer arranged the CAM by address bit, so the flops of one entry spread over 73 x 44 um, and every entry's clock
tree, comparator tree and line-match registers met in the middle of the CAM. Global placement cannot keep the entries
together with regions, because a region acts as a fence for every other cell (GPL-0301).

Arrangement
-----------

``flow/lmq/cam_place.tcl`` finds each entry by the names of its two clock gates and takes the flops on the entry
gate's clock and the flops named after the entry, 54 in all. Each entry is a column of these flops in bit order, one a
row, with its gates beside them. A thread's twelve columns stand side by side in a band of 57 rows, and the eight
bands fill the 460 rows of the left side, so each address bit runs across a band in one row from the left-edge pins.
The cells are held FIRM during global placement and released afterwards. The script writes its derived sizes
(``reports/cam_place.txt``)::

    flops_per_entry 54
    entry_area_um2 33.42
    shared_area_per_entry_um2 5.90
    row_utilization_pct 56.6
    band_rows 57 height_um 15.39
    tile_sites 84 width_um 4.536
    cam_x_um 4.320 58.752

The tile is (33.42 + 5.90) / (15.39 x 0.566) = 4.51 um wide, rounded up to 84 sites. The entry's 33.42 um2 are its
flops with padding (21.3), its gates (0.6) and the cells that read only this entry (the comparator, byte overlap and
hold compare, 11.5). The 5.90 um2 are its share of the cells that read several entries. The CAM spans x 4.32 to
58.75 um, with a 2.16 um strip at the core edge for the port buffers and registers.

Three earlier runs of the same arrangement failed, and each changed the script:

.. list-table::
   :header-rows: 1

   * - run
     - tiles, column, target density
     - result
   * - cam-placement-a
     - 77 sites at the target density, straight column, 0.62
     - largest tile 76.7% at the core edge, WNS +17.8 ps
   * - cam-placement-b
     - 84 sites, straight column, 0.62
     - global placement diverged (HPWL 588 to 1,277 mm in its last 114 iterations), WNS -908 ps after repair
   * - cam-placement-c
     - 84 sites, flops alternating between two places, 0.62
     - largest tile 75.9% in the two lowest bands, WNS -0.9 ps

In b, a straight column filled every density bin of the global placer over it. The placer counts held cells against
its target but cannot move them, so its overflow stalled above the goal of 10%, and the growing density penalty threw
weakly tied cells across the die. One path from a macro's read data to the drain register crossed the block several
times. The flops of a column now alternate row by row between two places 1.458 um apart, and no bin is more than 56%
held.

In c, the lower bands filled to the held share plus the target times the rest: about 0.30 + 0.647 x 0.70 = 75%, with
0.647 the target after the timing-driven passes. The miss table and the fill unit's port register press into these
bands. ``PLACE_DENSITY`` is therefore 0.53, which the placer raises to 0.561, and the same tiles came to 69%.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - third pass
     - cam-placement
   * - detailed placement
     - largest 10 um tile, cell area
     - 70.1% (x 160, y 40, between macros), CAM 65.7%
     - 69.2% (x 40, y 0, in the CAM)
   * - detailed placement
     - cells, utilization
     - 52,009, 55.4%
     - 54,022, 57.3%
   * - detailed placement
     - WNS, SS
     - +1.9 ps
     - +2.7 ps
   * - trial global route at placement
     - WNS, TNS
     - -46.6 ps, -636.9 ps
     - -20.3 ps, -477.3 ps
   * - clock tree and repair
     - largest 10 um tile
     - 75.9% (x 40, y 80)
     - 80.5% (x 40, y 0)
   * - clock tree and repair
     - WNS; cells, utilization
     - +3.1 ps; 54,870, 58.1%
     - -3.1 ps; 57,000, 60.1%
   * - clock tree and repair
     - insertion, skew (placement wires)
     - 348.7 ps, 66.1 ps
     - 360.2 ps, 97.7 ps
   * - global route
     - extra iterations to clear overflow
     - 12 (run c)
     - 10
   * - global route
     - wirelength
     - 796,212 um
     - 956,027 um
   * - global route and repair
     - WNS, TNS; worst hold
     - -38.6 ps, -352.5 ps; -0.5 ps
     - +0.3 ps, 0; +2.1 ps

The tile map is ``reports/3_4_placed.tiles.rpt``, which every stage now writes. Its highest tiles after detailed
placement all lie in the CAM::

    max_tile_pct 69.2 at x 40 y 0 um
    max_tile_padded_pct 73.8
    highest tiles (pct x y):
       69.2   40    0
       69.1   50    0
       68.8   20   20

The worst path after detailed placement is the drain's read index into a macro's read address (+2.7 ps). The match
stage into the read address, the worst path of the third pass, has +13.6 ps there and -12.9 ps on the trial route.
After the global route and its repair no endpoint fails. An entry's clock tree now spans its own column: the sink
region of entry 3.5 is 2.6 x 11.9 um, with 6.1 um of wire to a sink on average. The tree stage took 6 minutes, where
the third pass took 52.

The global route (``5_1_grt.log``) cleared overflow after 10 extra iterations, with a quarter of M2 to M5 held back
as before. Every layer carries more than in the third pass:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              444098        267252           60.18%             0 /  0 /  0
    M3              616809        351780           57.03%             0 /  0 /  0
    M4              477794        252194           52.78%             0 /  0 /  0
    M5              475220        197778           41.62%             0 /  0 /  0
    M6              431520        242203           56.13%             0 /  0 /  0
    M7              430079        118372           27.52%             0 /  0 /  0
    Total          2875520       1429579           49.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 956027 um

Against 56.3, 48.6, 48.7, 23.8, 47.2 and 12.5% in the third pass (40.1% in all), the route is 20% longer. The
half-perimeter wire after the clock tree shows where it comes from (third pass against this run):

.. list-table::
   :header-rows: 1

   * - nets
     - third pass, mm
     - cam-placement, mm
   * - clock
     - 44.4
     - 23.9
   * - outputs of entry address and byte-enable flops
     - 76.6
     - 121.1
   * - other nets longer than 30 um, fanout up to 16
     - 209.5
     - 340.3
   * - all
     - 574.4
     - 726.6

The clock wire halves. The flops' outputs grow, because synthesis built the drain read multiplexer from AND-OR cells
that each join two entries picked with no regard to place (entry 3.5's bit 39 meets entry 0.7, its bit 5 entry
0.10), so with entries kept together every such cell spans the CAM. The longer nets of the shared CAM logic, the
miss table, the lookup and the drain unit make up the rest: the CAM now fills the left side of both quarters, and the
other units sit farther from it and from their pins.

Not run and open
----------------

- Detailed routing was not run, so it is not known whether the spread-out wiring routes with fewer violations than
  the third pass's crowded middle. The integrator starts it from ``5_1_grt.odb``.
- A wire-density estimate (the GUI's RUDY map, averaged over 10 um tiles, on both clock-tree databases) peaks at 93%
  in the CAM at x 40, y 60 um, against 78% at x 50, y 90 um in the third pass. The read multiplexer's long nets now
  cross the middle of the CAM's height. RUDY takes each net as its bounding box, and the global route put much of
  that wire on M5 and M7, so the estimate overstates them, but the detailed route may meet a crowded middle again.
- After the clock tree and hold repair the two lowest bands reach 80.5%. The fill and miss pins start at x 31.6 um on
  the bottom edge, under the CAM, and pull the fill port register and miss comparators into these bands, where the
  tree adds its buffers.
- Clock skew on placement wires rose from 66.1 to 97.7 ps and insertion from 348.7 to 360.2 ps (``make check-clock``
  with ``CHECK_PARASITICS=placement`` on both clock-tree databases). The latest sinks are
  the clock pins of the thread 7 macros (360 ps), the earliest the writeback-queue flops of the fill unit (263 ps).
- The script orders each column by register name and checks that every column has the same number of flops, not
  that each row holds the same bit. It was seen to stop on a database with one hold gate removed
  (``store entry 5.3 lacks a clock gate or its own flops``).
- The timing ECO, final database and sign-off were not run on this placement.
