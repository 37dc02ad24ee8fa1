Detailed route
==============

``make route NUM_CORES=12`` on commit 1ed3ab2's flow, with the corrected ``rst_n`` constraint, so the stages reran from the netlist's database through global route before the router started. The netlist and the outline were the same as in the earlier runs (core 181.872 x 235.440 um, 52.12%).

Stages before the router
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair
     - 4:55
     - clk setup +0.8 ps at SS, hold +4.5 ps at FF, ``rst_n`` +344.6 ps (was -43.8 ps), 6,927 hold buffers, setup skew 249 ps
   * - global route and repair
     - 18:52
     - 0 overflow, 609,994 um, clock slack +0.364 ps, 571 hold buffers, no antenna violation

Congestion per bank row after repair::

    row0   M6 over banks  56298 /  76700 =  73.4% (worst 100.0%)   M2 M4 M6 whole row 583261 / 839800 =  69.5% (worst 100.0%)
    row1   M6 over banks  62473 /  77762 =  80.3% (worst 100.0%)   M2 M4 M6 whole row 562492 / 850850 =  66.1% (worst 100.0%)
    row2   M6 over banks  61695 /  77762 =  79.3% (worst 100.0%)   M2 M4 M6 whole row 559232 / 851500 =  65.7% (worst 100.0%)
    row3   M6 over banks  55971 /  77762 =  72.0% (worst 100.0%)   M2 M4 M6 whole row 554588 / 851175 =  65.2% (worst 100.0%)

Router
------

Pin access took 5:13. The iterations, at 12 threads and about 25 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations
   * - 0
     - 35:50
     - 18,031
   * - 1
     - 46:24
     - 2,321
   * - 2
     - 25:19
     - 1,632
   * - 3
     - 13:01
     - 67
   * - 4, 5
     - 3:24, 2:29
     - 23
   * - 6 and later
     - 2 to 16 minutes each
     - 12

The first pass left mostly M2 end-of-line and spacing markers (5,007 eolKeepOut and 3,412 recheck on M2), which the first three optimization passes cleared. From iteration 6 on the count stayed at 12, all of them M4 spacing::

    Viol/Layer          M4
    Metal Spacing       12
    violation type: Metal Spacing
        srcs: inst:u_buffer.g_group\[0\].u_group.g_bank\[1\].u_bank.u_macro net:u_buffer.g_group\[0\].u_group.g_bank\[2\].read_data\[0\]
        bbox = (30.8640, 86.1600) - (30.8880, 86.2080) on Layer M4

Diagnosis
---------

Every marker lies on the boundary between two banks of one column, at the three row boundaries of each of the four columns (y = 44.16, 86.16 and 128.16 um). The banks are stacked flush, and the lowest M4 pin of each bank lies on its bottom edge. Its access wire therefore touches the M4 obstruction of the bank below, and no route to that pin keeps the M4 spacing rule. The router cannot remove these markers and runs its iterations out. Bank row 0 stands on the core edge and has no marker.

Fix
---

The bank rows now stand 2.16 um apart (``TOE_BANK_ROW_GAP`` in the flow settings, commit f37f864), which keeps every bank on the row and track grid and takes 6.48 um from the north band. The outline's lowest height and the floorplan check count the gaps. The outline itself is unchanged and is now set from ``TOE_CORE_SIZE``. The router also stops at its 20th iteration, so that markers it can't remove cost at most about an hour.

Second run, bank rows apart
---------------------------

``make views NUM_CORES=12`` on commit d55faa5, from the floorplan on. ``make check`` passed on the placed database of the same floorplan built at 3 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - flush rows (first run)
     - rows 2.16 um apart
   * - global placement WNS, ideal clocks
     - +3.4 ps
     - +35.5 ps (3-thread build)
   * - clock tree: clk setup, hold at FF
     - +0.8 ps, +4.5 ps
     - +0.5 ps, +1.6 ps
   * - hold buffers after the tree, at global route
     - 6,927 and 571
     - 6,868 and 620
   * - setup skew
     - 249 ps
     - 240 ps
   * - global route: overflow, wire
     - 0, 609,994 um
     - 0, 614,981 um
   * - clock slack after global route repair
     - +0.364 ps
     - +0.224 ps
   * - M6 over the banks, per bank row
     - 72.0 to 80.3%
     - 66.9 to 70.6%

The flow's own figure for the SRAM clock lead after the tree, against the 40 registers nearest on the old clock net, ranged from -8.2 ps (free stack) to 45.7 ps, short of the planned 50 ps.

The router's first pass on the new floorplan took 31:52 (pin access included in the stage's 5 minutes before it) and left 17,599 markers, against 18,031 on the flush rows::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    781      0    134      0     75      0      7      0      7      0      0
    Metal Spacing       92    357      0   1046      0    236      0    100      0      9      0      0
    Recheck             15   3470      0   2193      0    551      0    102      0     25      0      1
    Short                0   1523     50    429      8    152     15     55      1     35      0      0
    eolKeepOut           0   4968      0    517      0    300      0     39      0     24      0      0

The run was stopped in its first optimization pass when the session ended, so the bank row fix has not yet been shown clean by a finished route, and no GDS, final netlist, views or whole sign-off run exist. A finished route needs about two hours at 12 threads, and fill, the final report, the views and the whole sign-off run come on top, so the next run must start at the beginning of a session.
