Global route
============

``make grt`` on the clock tree database, 12 threads, 19:40 in all, 3:09 of it routing. The router's extra iterations took the overflow from 174 gcells, over the side column pairs of bank rows 0 and 1, to none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              739536        180343           24.39%             0 /  0 /  0
    M3             1005115        245810           24.46%             0 /  0 /  0
    M4              772330        150974           19.55%             0 /  0 /  0
    M5              922887         59241            6.42%             0 /  0 /  0
    M6              787070        247455           31.44%             0 /  0 /  0
    M7              735586          2059            0.28%             0 /  0 /  0
    Total          4962524        885882           17.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 610096 um
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0009] Clock clk slack -59.163

Before repair 1,296 clock gate enables missed setup by up to 112.7 ps (TNS -35,219 ps). After repair only the ``rst_n`` path misses (-59.2 ps), and 557 more hold buffers leave hold at +5.0 ps.

Congestion per bank row, as usage over capacity in tracks, summed over the row's gcells:

.. list-table::
   :header-rows: 1

   * - row
     - M6 over the banks
     - M2, M4 and M6 over the whole row
   * - 0
     - 73.4%
     - 69.4%
   * - 1
     - 80.4%
     - 66.1%
   * - 2
     - 79.3%
     - 65.7%
   * - 3
     - 71.9%
     - 65.1%

Every row has gcells at full use and none over it. M6 over the banks carries about 80% of its tracks in the busiest rows, above the plan's estimate of 270 of 650 tracks. The M6 straps at three times the kit's spacing leave that room.

Detailed routing was started and stopped by hand at 60% of its first pass, after 14:34, with 7,510 violations and 22 GB of memory, because it would not have ended in time. A second start at 12 threads, from the same global route, spent 8 minutes on pin access and ended its first pass after about 46 minutes in all::

    Completing 100% with 12225 violations.
    [INFO DRT-0199]   Number of violations = 18353.
    [INFO DRT-0195] Start 1st optimization iteration.

It was still in its first optimization pass when the session stopped, so no DRC count of a finished route exists.
