Placement timing at twelve store entries
========================================

The RTL at twelve entries per thread, synthesized, floorplanned, swapped to scan flops, placed, stitched, repaired and
legalized by ``make flow-place FLOW_RTL_COMMIT=REV``, first at commit 83b4473 and then at daea541, once the RTL had
taken ``drain_ready`` off the paths found here. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and wires, 10% on the macros, 35 ps of setup uncertainty and ideal clocks. Hold is not analysed before the clock
tree.

.. figure:: placement-timing.png

   The placed block at a30e454, 205.20 x 128.52 um with the notch cut out. The CAM's flops fill the left side, the
   store-data bank sits under the notch and the merged-load list stands on the bottom edge.

Cause
-----

At 83b4473 every one of the failing endpoints starts at the input ``drain_ready``, which arrives 680 ps into the
cycle. It is used in the same cycle to accept the drain, move the drain queue's pointers, pick the next thread and
form the store-data macros' read address, and it also reaches the slot valid bits, the forwarded data and the store
entries' busy bits. The worst path has 17 gates after the port buffer::

    680.0  680.0 v input external delay
     42.9  722.9 v drain_ready (in)
     29.3  752.2 v _48984_/Y (BUFx12f_ASAP7_75t_SL)
    ...
     51.0 1295.3 v rebuffer11053/Y (BUFx6f_ASAP7_75t_SL)
      1.6 1296.9 v u_store_data.g_thread[3].u_bank_high.u_sram/raddr_in[1] (fakeregfile_32x46)
    -50.0 1165.0   library setup time
           -131.9   slack (VIOLATED)

The port leaves 1,250 - 680 - 35 - 50 ps, about 485 ps, for the logic, and the path takes 574 ps. No path that starts
at a register fails: register to register, the placed design has positive slack.

The violating paths by start and end (``reports/3_4_placed.families.rpt``):

.. list-table::
   :header-rows: 1

   * - worst (ps)
     - paths
     - start
     - end
   * - -131.9
     - 32
     - ``drain_ready``
     - store-data macros, ``raddr_in``
   * - -119.4
     - 32
     - ``drain_ready``
     - ``u_drain.read_pointer``
   * - -95.4
     - 4
     - ``drain_ready``
     - ``fetch_index``
   * - -85.9
     - 28
     - ``drain_ready``
     - ``u_drain.unread``
   * - -83.6
     - 64
     - ``drain_ready``
     - ``fwd_data``
   * - -81.2
     - 128
     - ``drain_ready``
     - ``slot_valid``
   * - -69.5
     - 93
     - ``drain_ready``
     - ``u_store_cam`` entry ``busy``

Fix in the flow
---------------

The pin of ``drain_ready`` was the last of the drain group, at the far right of the bottom edge and 136 um of wire
from the gate that takes it, so it arrived 107 ps after the pin. The valid and ready pins of the miss and drain ports
now sit at the inner ends of their groups, and every port gets a buffer. The wire delay fell to 43 ps.

.. list-table::
   :header-rows: 1

   * - run
     - placed cells
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - WNS after trial route (ps)
     - overflow
   * - ``drain_ready`` at the right end
     - 52,414
     - -194.8
     - -67.3
     - 812
     - -193.8
     - 0
   * - and port buffers
     - 53,180
     - -194.8
     - -67.4
     - 812
     - -194.1
     - 0
   * - ``drain_ready`` at the inner end
     - 53,020
     - -131.9
     - -28.4
     - 528
     - -149.5
     - 0

Fix in the RTL
--------------

The remaining 90 to 130 ps cannot come from the flow: ``drain_ready`` must stop steering the read address and the
pointers in the cycle it arrives. In ``lmq_drain`` the acceptance ``take = drain_valid && drain_ready`` feeds the next
pick. Registering ``drain_ready`` with a one-entry skid on the drain port (or picking the next drain from the state
before acceptance) takes it off these paths, as the specification asks of every port.

After the RTL fix
-----------------

Commit f2dde0a takes ``drain_ready`` off the allocation, the drain pick and the store buffer bookkeeping. At daea541
the placed design meets the clock at placement. With the wires of a trial global route, 29 endpoints miss by up to
57.4 ps, inside the -60 ps that placement may leave to the clock tree and routing stages:

.. list-table::
   :header-rows: 1

   * - run
     - placed cells
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - WNS after trial route (ps)
     - failing after trial route
     - overflow
   * - 83b4473, pins moved
     - 53,020
     - -131.9
     - -28.4
     - 528
     - -149.5
     - 690
     - 0
   * - daea541
     - 53,427
     - 7.0
     - 0
     - 0
     - -57.4
     - 29
     - 0
   * - a30e454
     - 52,511
     - 43.4
     - 0
     - 0
     - 2.6
     - 0
     - 0

The paths that fail on the trial route's wires (``reports/3_4_placed_routed.families.rpt``) are the load lookup's
match stage and the drain read:

.. list-table::
   :header-rows: 1

   * - worst (ps)
     - paths
     - start
     - end
   * - -57.4
     - 26
     - ``lookup_address``
     - store-data macros, ``raddr_in``
   * - -19.5
     - 2
     - ``drain_read_index``
     - store-data macros, ``ren_in``
   * - -8.4
     - 1
     - ``drain_read_index``
     - ``drain_read_index``

The first is the known risk of the plan. ``lookup_address`` reaches its comparators through a BUFx3 and a BUFx10 that
drives 25 loads, the XNOR of the address compare alone takes 158 ps on its 8.4 fF, and an AND4 tree, the
youngest-older select and the read address multiplexer follow before the macro's 50 ps setup::

      0.0    0.0 ^ lookup_address[11]_reg/CLK (SDFHx1_ASAP7_75t_L)
    121.0  121.0 ^ lookup_address[11]_reg/QN (SDFHx1_ASAP7_75t_L)
     35.5  212.0 ^ place7719/Y (BUFx10_ASAP7_75t_L)
    157.9  369.9 ^ _62090_/Y (XNOR2x2_ASAP7_75t_R)
    ...
      6.3 1222.4 v u_store_data.g_thread[7].u_bank_high.u_sram/raddr_in[2] (fakeregfile_32x46)
          -57.4   slack (VIOLATED)

If the clock tree and routing do not recover it, the RTL should drive the compares from several copies of the address
register, one for each group of entries, so that no single flop drives all 96 store and 32 miss comparators.

Congestion and what was not checked
-----------------------------------

The trial global route at daea541 overflows nowhere: 27.7% of the M2 to M7 resources are used, M2 most (48.2%) and M7
least (0.4%), for 699,697 um of wire. Utilization is 54.8% with taps, against 50% at the floorplan, because scan flops
and tie cells come after the outline is sized. SLVT is 10.4% of cells. ``make flow-check`` and ``signoff run
--early`` pass on these databases. The clock tree, hold, routing and the static drop are later stages and were not
run.
