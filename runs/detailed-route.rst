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

The bank rows now stand 2.16 um apart (``TOE_BANK_ROW_GAP`` in the flow settings), which keeps every bank on the row and track grid and takes 6.48 um from the north band. The outline's lowest height and the floorplan check count the gaps. The fix was placed and checked in a separate build; it was not routed in this session, so the routed database of this run keeps the 12 markers.
