Shift mode and clock gates held open
====================================

The CI gate runs ``check_setup`` with each mode's SDC on the placed database. In shift mode it failed at once, on a
trial netlist of the same structure::

    FAIL shift: Warning: There are 5760 unconstrained endpoints.
      scan_out[10]
      ...
      u_store_cam.g_entry[72].entry_addr[6]_reg/SI

Cause
-----

In shift mode ``scan_en`` is 1, and with it the SE pin of every clock gate. The ICG's falling arc from CLK to GCLK has
the condition ``(ENA) + (!ENA * SE)``. OpenSTA evaluates it under case analysis and also disables the arc's default,
so a gate held open passes no edge at all, and every flop behind a gate (5,749 of 8,052) had no clock. The functional
mode, with SE held at 0, was not affected. The sign-off timer reads the library with that condition removed.

Fix
---

The flow and the CI gate now read a run-time copy of each sequential library without that condition
(``flow/timer.tcl``, written under the build folder and never committed). The same check then passes in both modes,
and the scan chains behind the gates are timed in the flow as well.

.. list-table::
   :header-rows: 1

   * - run
     - unconstrained endpoints, func
     - unconstrained endpoints, shift
   * - kit's Liberty
     - 0
     - 5,760
   * - copy without the gate condition
     - 0
     - 0
