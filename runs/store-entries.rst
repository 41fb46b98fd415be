Store entries per thread
========================

``STORE_ENTRIES`` sets the store buffer depth of each thread, and with it most of the CAM's flops and comparators. The
specification plans 16 and accepts 12 to 20, and the value is the one whose placed cell count comes nearest 50,000. We
synthesized the RTL as it stood at commit 30f8bbf (taken from the working tree, before the flow could name a commit)
at 12, 16 and 20 with the flow's settings (``make flow-synth STORE_ENTRIES=N``), and carried 12 and 16 through
detailed placement.

.. list-table::
   :header-rows: 1

   * - entries
     - synthesized cells
     - without buffers and ties
     - flops
     - placed cells
     - placed WNS (ps)
   * - 12
     - 48,568
     - 44,657
     - 8,958
     - 49,658
     - -143.1
   * - 16
     - 53,840
     - 49,593
     - 10,446
     - 55,818
     - -153.4
   * - 20
     - 60,260
     - 55,363
     - 11,946
     - not placed
     -

Each entry added to every thread (eight in all) costs about 1,300 synthesized cells and 375 flops. Placement adds
the tie cells that repair splits out (one for each macro mask and spare data bit) and the repair buffers, about 2% in
both runs, and taps are not counted.

Decision
--------

Twelve entries per thread come nearest 50,000 placed cells, so ``flow/lmq/config.mk`` sets ``STORE_ENTRIES`` to 12 and
passes it to synthesis. The RTL's default and the interface specification still say 16 and must follow.

The placed slack barely depends on the depth (-143 against -153 ps), because the worst paths lie outside the CAM.
Later RTL grew the count at twelve entries to 53,427 placed cells (commit daea541, see the placement record), still
nearer 50,000 than any other depth. The run at 16 used an outline rounded up to 2.16 um, 48.4% starting utilization
instead of 50%. Timing in both runs is at the slow corner with ideal clocks, and hold was not analysed.
