Clean rebuild and whole sign-off
================================

The whole level was rebuilt in a fresh clone with an empty build folder, and ``make signoff`` then ran the ECO round, the final stage, the views, the whole ``signoff run --record`` and the own checks on it. The result is SIGNOFF PASS.

How it ran
----------

The clone was made at commit e5fb6b8, and its flow ran at the thread counts of the closure rebuild. The ECO round's threshold swaps were written while it routed, so the checkout was moved to commit 1358756 after the final stage. Only the ECO round's scripts and settings differ between the two commits before the final stage, so the stage hashes up to ``final`` were unchanged and ``make signoff`` started at the ECO round.

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - threads
     - wall time
   * - ``make grt``
     - e5fb6b8
     - 10
     - 2,653 s
   * - ``make final`` (detailed route 2:56:50, beside other runs)
     - e5fb6b8
     - 12
     - 11,132 s
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 1358756
     - 12
     - 2,976 s
   * - all
     - 
     - 
     - 16,761 s (4:39:21)

The route did not repeat the closure rebuild's exactly, although placement and global route did (HPWL 414,306 um after detailed placement, 618,270 um after global route in both). The first pass of the router ended with 11,819 markers against 11,891, and the route was clean at iteration 7 against 6, with 515,834 um and 572,634 vias.

ECO round
---------

The round behaved as on the closure rebuild's database (runs/eco-round.rst), with 175 swaps::

    eco before, slow: setup WNS -4.8 ps, TNS -7.5 ps, hold WNS -10.1 ps
    eco clock: 8 swaps, port registers within 45.5 ps of the mean (target 48.0)
    eco clock: u_buffer.g_group[3].u_group.g_bank[1].u_bank.u_macro still leads by 0.6 ps at fast
    eco hold: 112 swaps, 0 endpoints left under 3.0 ps
    eco after hold swaps, slow: setup WNS 20.9 ps, TNS 0.0 ps, hold WNS 10.7 ps
    eco after hold swaps, fast: setup WNS 211.2 ps, TNS 0.0 ps, hold WNS 3.0 ps
    eco done: 175 cells swapped in place on the routed database, no net routed again

That is 10 clock buffers to SLVT, 53 cells to faster thresholds for setup and 112 to slower ones for hold.

Sign-off
--------

::

    SIGNOFF PASS toe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    make signoff: 2976 s, failed: none

The lock check had no locked copy of the limits to compare beside that clone. In the project's own checkout ``signoff run --only lock`` passed on the same limits file, and so did the release run below.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup in ``func``
     - +20.9 ps
     - +156.6 ps
     - +218.2 ps
   * - hold, every mode
     - +10.7 ps
     - +6.4 ps
     - +3.0 ps
   * - port registers from their mean (at most 55.6 ps)
     - 41.4 ps
     - 41.5 ps
     - 42.0 ps
   * - insertion delay and register skew (``make clocks``)
     - 377.5 and 83.3 ps
     - not measured
     - 237.5 and 61.1 ps
   * - SRAM clocks ahead of their registers (``make clocks``)
     - 39.9 to 94.0 ps
     - not measured
     - 0.6 to 49.1 ps

The other figures are in runs/signoff.csv: ir 2.47% on VDD and 2.25% on VSS, power 193.1 mW at TT, clock slew 25.3 ps, drc 0 violations in 258 rules, no open or short, mutants 30 of 30 and 20 of 20, coverage 99.4% of lines and 98.0% of branches, gatesim 22 of 22. The own checks passed: the floorplan check, the four-state check, the SLVT share (1.44% of 55,066 cells), the scan flush (16 chains in 834 cycles) and ``make clocks`` at both corners.

Release run
-----------

``signoff run --release -j 12`` then ran in the project checkout at commit b6359b5, which adds only the record of the run above and a README line on CI to commit 1358756, with the build folder of the clean rebuild. It took 1,714 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 298 s
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  clocks       15 of 15 items passed, 1706 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS toe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those recorded above, since it judged the same database.

What is thin
------------

The clock of bank 1 of group 3 leads its registers by 0.6 ps at FF, inside the plan's 0 to 100 ps. Its tap lies on a leaf of the gated tree whose wire to the macro takes most of its delay at FF, and the round may swap only the leaf and its parent. Hold at FF is 3.0 ps, the round's margin.
