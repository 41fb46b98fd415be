Closure run 3
=============

RTL 87dc19a, the netlist of closure run 2. Closure-2 left its last router violations in the pin channel of thread 4
in the upper bank row, and its global route had put the most M4 wire of the lower band into the 9.7 um band above the
bank, where the wires from the upper-left quarter pass the notch corner on their way to the right. This run drops the
bank 6.48 um (``bank_drop`` in ``flow/lmq/floorplan.tcl``), so that band is 16.1 um high and 5.4 um remain below the
bank. Of the drops on the 2.16 um row grid, 4.32 um stopped the grid (``PDN-0179 Unable to repair all channels``,
the core grid's M5 in the row between the bank's rows found no M8 strap) and 2.16 um put 143 M6 power shapes within
a spacing of reserved tracks (floorplan check). 6.48 um passes both.

Runs: closure-3 (``make flow-grt``, eight threads, then ``make flow-route`` at twelve), stopped in iteration 6 of the
detailed route.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - closure-2
     - closure-3
   * - placed WNS at SS
     - +9.2 ps
     - -1.0 ps
   * - largest 10 um tile
     - 67.7%
     - 69.3% (x 50, y 0 um)
   * - extra global-route iterations to 0 overflow
     - 9
     - 6
   * - global-route wire
     - 715 mm
     - 698 mm
   * - usage M4 / M5 / M6 / M7
     - 43.0 / 22.7 / 39.3 / 5.3%
     - 41.4 / 21.0 / 36.1 / 4.9%
   * - WNS after the global route's repair
     - -17.5 ps
     - -2.8 ps (3 endpoints)

Counting the global route's guides per 4.32 um bin, the M4 wire above the bank beside the notch corner (x 99 to
116 um) fell from 103 to 106 wires a bin in closure-2 to 84 to 94, and M6 over the upper macros of thread 4 from 54
to 79 to 45 to 68.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - closure-2
     - closure-3
     - minutes (closure-3)
   * - 0
     - 25,340
     - 18,363
     - 13
   * - 1
     - 4,748
     - 3,429
     - 13
   * - 2
     - 3,659
     - 3,048
     - 10
   * - 3
     - 528
     - 200
     - 5
   * - 4
     - 393
     - 65
     - 2
   * - 5
     - 328
     - 55
     - 23
   * - 6
     - 299
     - stopped at 40% after 17 minutes
     -

The count falls faster than in closure-2, but the 55 that remain after iteration 5 sit where closure-2's did, over
the low macro of thread 4, now at x 108.6 to 115.1 um and y 35.6 to 43.3 um: 24 M6 shorts, 10 M6 spacings (most to
the VDD and VSS stack landings of the macro grid at y 37.04 and 41.38 um) and some M4 at the macro's edge::

    Short                  M6    108.949   37.056  net:_36531_ net:_36570_
    Metal Spacing          M6    110.189   37.043  net:_36570_ net:VDD
    Short                  M4    109.126   37.536  net:_20406_ inst:u_store_data.g_thread\[4\].u_bank_low.u_sram

The nets there run across the upper bank row. ``_36531_`` goes from a cell in the pin channel of thread 6
(166.6, 40.4 um) to one left of the bank (107.6, 40.4 um), and ``_36570_`` and ``_36604_`` are alike: read data of the
threads to the right on its way to the forwarding logic, which the placer put against the halo of the bank's leftmost
macros. Over a macro only M6 runs horizontally, so these wires all come down from M6 at the macro's left edge, beside
its M5 straps. The router took 23 minutes for iteration 5 and did not finish iteration 6 on that tile, so the route was
stopped. The next run keeps cells 4.32 um further from the bank's left edge (record Closure run 4).

Timing ECO on the routed database
---------------------------------

The ECO stage was tried on closure-2's routed database (its 89 violations in place, three threads, study runs only).
With the wires extracted in the ECO's own session, its detailed route reported 1,105,066 violations at 30% of
iteration 0; extraction drops the router's patches from the loaded block (the final stage already writes its
database before it extracts for that reason). Reading the SPEF of the same wires instead, the count at 30% of
iteration 0 was 663. The ECO now takes its SPEF from ``flow/extract.tcl`` in a session of its own and extracts only
after it has written its database.

On the extracted wires the repair itself read the sign-off's slack and closed it::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -102.921 |    -1126.2 |    -1114.9 |     58 |
     108* |       0 |      49 |        0 |      0 |     1 |    +0.0% |    0.705 |        0.0 |        0.0 |     58 |
            0 |       0 |       0 |            0 |    +0.0% |  -6.951 | -18.595 | (hold)
        final |       0 |      33 |            0 |    +0.0% |   5.017 |   0.000 |

49 resized cells (42 of them to a faster threshold voltage) and 33 hold buffers. Run end to end with the separate
extraction (study run eco-c2c, three threads, two router iterations), the ECO routed 201 nets again and its router
left 175 and then 135 violations, the 89 of closure-2's route among them. Extracted after the ECO, setup read -2.1 ps
on two read-address paths whose nets had been routed again, and hold +5.1 ps. The ECO therefore repairs setup to
10 ps (``ECO_SETUP_MARGIN``).

Clock tree
----------

Estimated on the placed wires at SS, closure-3's tree reached 377.7 ps of insertion delay and 91.4 ps of skew
(closure-2: 334.1 and 63.7 ps, 351.4 and 75.6 ps once routed). The tree builder had put 57 delay buffers into the
``clk`` tree to balance the gated branches by its own delay model, and on the placed tree the padded branches came
out latest: the 111 flops with no delay buffer on their path took 284.6 to 329.2 ps, those behind three or four
delay buffers up to 373.9 ps. One branch was late without padding: the gate of miss entry 31 clocks its line flops
beside the comparators (x 79 to 93 um, y 97 to 99 um) and its owner flops at x 174 to 178 um, y 56 um, from one leaf
buffer, which gave the owner flops 74.5 ps in the last stage and a clock-pin slew of 104 ps at SS. These are the miss
table's owner flops whose clock-pin slew closure-2's sign-off found over 60 ps at TT.

Two changes to ``flow/cts.tcl`` follow:

- A clock gate whose flops stretch over more than 50 um (it was 100 um) is copied for every further 50 um, each copy
  beside its group of flops. 67 gate copies in all.
- After the tree stands, delay buffers are taken out one at a time, the one nearest the sink on the latest path first,
  and put back when that sink's arrival does not fall, the latest arrival rises, or the spread of arrivals grows once
  it is under 65 ps.

On the same placement the tree then reached 319.2 ps before and 310.0 ps after three delay buffers came out, with the
earliest flop at 257.8 ps (placement estimate at SS, ``4_1_tree.log``). On the closure-3 tree alone, the second change
took out 29 delay buffers and brought the latest arrival from 377.7 to 350.2 ps.

What was not run
----------------

The route was not finished, so no final database, sign-off or check of this run exists. The ECO's detailed route and
its timing after the ECO were not run to the end.
