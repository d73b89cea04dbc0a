Eviction-queue depth
====================

The eviction-queue depth is the slice's sizing parameter, set between 8 and 24
after the first synthesis to bring the slice nearest its planned 24,000 cells.
Synthesis of the slice RTL of 2026-12-23 gave these counts.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - placed WNS at SS (ps)
     - equivalence of the placed netlist
   * - 8
     - 15,493
     - not placed
     - not run
   * - 16
     - 17,776
     - +21.4
     - equivalent, 6 s
   * - 24
     - 19,468
     - +23.4 (run e), +15.1 on a later placement
     - undecided

Depth 24 is nearest the plan, and it placed and met timing. The equivalence
check of its placed netlist against the RTL, with the job that proves depth 16
in seconds, ended without an answer after 12 minutes::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: no trace: runs made paired registers differ, but no port showed it;
    488 registers of the golden stayed unknown

The 488 registers are the tag and code bits of the eight extra queue entries
(8 x 61). Three other forms of the job (registers paired one to one, registers
allowed to settle, and a comparison from the reset) ended the same way within
15 minutes each. The likely cause is the queue pointer, which at 24 entries has
unreachable values whose out-of-range reads synthesis is free to fill.

The depth stays at 16 until that proof closes, so the slice is planned at the
measured 17,800 cells. The choice is listed as open in the README. The
throughput and latency figures of the testbench were measured at depth 16.
