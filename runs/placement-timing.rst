Placement timing at twelve store entries
========================================

The RTL of commit 83b4473 at twelve entries per thread, synthesized, floorplanned, swapped to scan flops, placed,
stitched, repaired and legalized by ``make flow-place FLOW_RTL_COMMIT=83b4473``. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates on cells and wires, 10% on the macros, 35 ps of setup uncertainty and ideal clocks.
Hold is not analysed before the clock tree.

.. figure:: placement-timing.png

   The placed block, 204.12 x 127.44 um with the notch cut out. The CAM's flops fill the left side, the store-data bank sits
   under the notch and the merged-load list stands on the bottom edge.

Cause
-----

Every one of the failing endpoints starts at the input ``drain_ready``, which arrives 680 ps into the cycle. It is
used in the same cycle to accept the drain, move the drain queue's pointers, pick the next thread and form the
store-data macros' read address, and it also reaches the slot valid bits, the forwarded data and the store entries'
busy bits. The worst path has 17 gates after the port buffer::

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

Congestion and what was not checked
-----------------------------------

The trial global route overflows nowhere: 28.9% of the M2 to M7 resources are used, M2 most (48.4%) and M7 least
(0.3%), for 703,170 um of wire. With its parasitics the worst slack is 18 ps worse (-149.5 ps) and 20 nets exceed the
slew limit. Utilization is 57.1% with taps, against 50% at the floorplan, because scan flops and tie cells come after
the outline is sized. SLVT is 9.3% of cells. The clock tree, hold, routing and the static drop are later stages and
were not run.
