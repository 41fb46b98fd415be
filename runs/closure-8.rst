Closure run 8
=============

Closure run 8 is one `make signoff` from an empty build folder in a fresh clone of commit 63dbb24, the commit of
the release documents. Its flow files are those of closure run 7 (commit f5e0d7a); the views gather both ECO routes'
reports as well, and signoff/pending no longer lists routing and slack. It ran beside the study of record Detailed
route from the trunk stage and the keep-away study below, so its 1 h 59 min (19:57 to 21:56) are longer than closure
run 7's.

Result: SIGNOFF PASS within the run::

    SIGNOFF PASS lmq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the own scripts, `check_rules` fails on 880 clock trunk shapes on M1 to M4, and every other script passes, so the
block is not signed off.

The run differs from closure run 7 from the global route on. The global router gave 700,881 um where closure run 7
gave 700,850 um at the same eight threads, and everything after it moved. (Correction: the two global routes did not
start from the same database. The logs of both runs agree up to the detailed placement, but their stitched
placements already differ in content, because the scan stitch removed its unused tie cells in the order of their
handles' memory addresses; from each run's stitched database the placement repair gives that run's result again at
one, two and eight threads. Record Clock trunks kept by the trunk stage.)

.. list-table::
   :header-rows: 1

   * - figure
     - closure run 7
     - closure run 8
   * - global route, wire
     - 700,850 um
     - 700,881 um
   * - WNS after the global route's repair
     - -11.0 ps
     - -0.9 ps
   * - detailed route
     - 0 violations after iteration 8
     - 0 violations after iteration 17
   * - ECO, first pass
     - 613 nets routed again, router ended at 0
     - 454 nets routed again, router ended at 2 (one M2 spacing marker against the notch, net11242 at
       (102.587, 73.746) um); the extra route of that net ended at 2 again; WNS -4.6 ps after extraction
   * - ECO, second pass
     - 15 nets routed again, router ended at 0
     - 2 buffers on 1 net, 15 cells resized, 46 nets routed again, router ended at 0
   * - setup at SS, `func`
     - +12.1 ps
     - +5.8 ps (`lookup_mask[1]_reg` into the store-data read address of thread 6)
   * - hold at FF
     - +3.7 ps
     - +5.2 ps
   * - clock insertion and skew, `make check-clock`
     - 342.0 ps, 65.9 ps
     - 341.1 ps, 65.5 ps
   * - clock-pin slew at TT
     - 31.1 ps
     - 32.6 ps
   * - static IR drop, VDD and VSS
     - 1.36%, 2.15%
     - 1.35%, 2.13%
   * - SLVT share of cells
     - 14.81%
     - 14.71%
   * - clock trunk shapes on M1 to M4
     - 753
     - 880
   * - power at SS, workload
     - 94.9 mW
     - 94.9 mW

The notch marker came back in the first ECO pass, as in closure runs 5 and 6. This time the second pass routed the
marker net's neighbourhood again with its own changes and ended clean, so the final database has no marker.

Keep-away study
---------------

The marker of this run was taken as a test case. The first ECO pass was run again on this run's routed database
and extraction (twelve threads, beside the sign-off of this run), with one change to `flow/eco.tcl`: before its
detailed routes, a temporary obstruction 0.108 um wide on M2 and M3 along the notch's inner edges, removed again
before the database is written, so that the ECO's wires keep that far from the notch. Its router went 4,921; 270;
153; 43; 37; 37; 33; 33; 13; 13; 13; 0, where the same pass without the band ended at 2 with the marker. The final
database of the study and a sign-off routing check on it were not made, and a second case was not tried, so the
change has not entered the flow.
