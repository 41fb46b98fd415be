Synthesis of the full RTL
=========================

The first synthesis of the full RTL, once the miss table, merged list and fill units were in, did not finish.
After about six minutes Yosys was still extracting one state machine, with the log at 57 MB and 694,588 transition
lines, and we stopped it::

    19.9.2. Executing FSM_EXTRACT pass (extracting FSM from design).
    Extracting FSM `\u_miss_table.allocated_id' from module `\lmq'.
      transition:    5'00000 31'0000000000010100111111001001010 ->    5'11111 5'11111

``allocated_id`` is the miss table's allocation pointer, a 5-bit register whose next value depends on 31 inputs, so
the transition table explodes. With recoding switched off (``synth -nofsm``) the next run stopped at the mapping check
instead::

    Warning: Cell lmq.$flatten\u_miss_table.$1210 is an unmapped internal cell of type $check.
    ERROR: Found 10 problems in 'check -assert'.

These are the RTL's assertions, which the slang front end turns into check cells.

Fix
---

- FSM recoding stays off. It gains nothing on this design, and without it every state register keeps its RTL name,
  which the equivalence check and the scan stitching both rely on.
- ``chformal -remove`` drops the assertions right after elaboration.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - stock ``synth``
     - stopped by hand in FSM extraction
     - over 6 minutes and growing
   * - ``-nofsm``
     - 10 unmapped check cells
     - about 8 minutes
   * - ``-nofsm`` and ``chformal -remove``
     - 53,840 cells at 16 entries
     - about 8 minutes
