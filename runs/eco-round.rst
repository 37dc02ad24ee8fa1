ECO round on the routed database
================================

``make eco`` runs ``flow/eco.tcl`` on the final database with the final stage's extraction, as a flow variant of its own, and the final stage then runs again on its result. Its steps and margins are set in ``flow/eco.mk``.

Changes to the round
--------------------

The trial of the first full pass (runs/full-pass.rst) stripped the wires of 815 nets and the router's first pass went over the whole block again (30% in 9.5 minutes at 27 GB). It had three faults, each mended in ``flow/eco.tcl``:

- A change of master counted as a changed net. ASAP7's threshold variants share one footprint and one set of pin shapes, so a net now keeps its wires while every pin keeps its cell, place, orientation and shapes, compared shape by shape on the masters. A swapped cell stays locked in legalisation.
- The routed database keeps the global route guides of every net, and the router takes every net with guides as work. Nets that keep their wires now lose their guides for the route, and get them back only if they must be routed again (a pin without access, DRT-1231, or a marker beside them). After the route the round checks that every kept net still has its wires, and it fails if the router leaves any marker.
- The constraints were read before the parasitics, so the port budgets' reference register and its arrival were chosen without wires. With the parasitics read first, the round's hold on the two scan inputs that sign-off missed came within 0.2 ps of sign-off's at SS and FF on the first full pass's database (-12.2 and -6.9 ps against -12.0 and -6.7 ps).

The setup step now uses threshold swaps alone, which keep every wire.

Runs
----

On a copy of the first full pass's final database, with the full round (design, setup and hold), the round reached setup +5.5 ps at a 5 ps margin and +18.2 ps at 20 ps, hold +12.0 and +39.6 ps on the two scan inputs at SS (+6.2 and +14.3 ps at FF) and no slew over the limit, with 17 design buffers, 326 hold buffers and 22 threshold swaps. These figures time the new cells without wires. With the guides of every net kept, the router's first pass reached 10% after 7:24 at 4 threads; with the guides cleared it read 6,248 guides of 720 nets, but pin access over every instance took 15:12 at 4 threads, and the run was stopped for memory beside the rebuild's route.

On the closure rebuild's final database (runs/closure-rebuild.rst), with parasitics of its final stage::

    eco before, slow: setup WNS -8.9 ps, TNS -122.5 ps, hold WNS -10.0 ps
    eco before, fast: setup WNS 209.5 ps, TNS 0.0 ps, hold WNS -7.6 ps
    eco before: 18 setup and 16 hold endpoints, 0 slew and 0 load pins over the limit
    eco after setup, slow: setup WNS 20.1 ps, TNS 0.0 ps, hold WNS -10.0 ps
    eco after hold, slow: setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 11.3 ps
    eco after hold, fast: setup WNS 209.5 ps, TNS 0.0 ps, hold WNS 5.0 ps
    eco: 127 cells added, 0 removed, 0 resized, 31 swapped in place, 55066 held
    eco: 361 nets to route again

Pin access took 5:45 at 12 threads. The first route pass then reached 10% of the die in about four minutes, so it was on course for about 40 minutes before any repair iteration, although only 359 nets had guides. The router visits every region of the die in its first pass and builds each region with all the wires in it, whether or not a net there has work. With the final stage, the views and the whole sign-off still to run, the round was stopped there, and ``ECO_STEPS`` was set to ``setup`` alone. That round swaps 31 cells to faster thresholds, routes nothing again, and leaves the hold misses (16 endpoints, -10.0 ps at SS and -7.6 ps at FF) to sign-off's pending list.

The round of setup alone took four tries to keep every wire:

- A master's implant obstructions (LVTN, SLVTN) counted in the pin comparison, so the 31 swaps marked 109 nets as changed. Only routing and cut layers count now.
- The supply nets were counted as changed. They are left out now.
- Ending the incremental global route stripped the detailed wires of the 107 nets of the swapped cells without a word, and the sign-off run on that database found them open (lvs opens, parasitics). Without the incremental global route open, the swap crashed in the router's callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``), and with it open but never ended the nets still lost their wires, which the round's own check caught.
- The round now makes its swaps again on a fresh copy of the routed database, which no router callback watches, checks that no net lost its wires, and writes that copy.

The fourth try gave ``eco done: 31 cells swapped in place on the routed database, no net routed again``, and sign-off then found setup +20.1 ps at SS, no open and no short.

Swap round for the clock, setup and hold
-----------------------------------------

The sign-off of the closure rebuild left two misses that a change of threshold can reach without a new wire. Hold failed by up to 10.8 ps on scan hops between clock leaves and on port inputs, and 20 port registers arrived up to 71 ps after the mean of all 2,156 port registers, against 55.6 ps. Those 20 registers hang on three leaves of one branch of the register tree (``clkbuf_5_16__f_clk_regs``), whose leaves lie 80 um from their parent, so the leaf buffers take 38 ps at SS against about 30 elsewhere::

    buffer clkbuf_leaf_240_clk_regs BUFx12_ASAP7_75t_L at 107784 90720, 10 loads, in 355.3 out 393.7
    buffer clkbuf_5_16__f_clk_regs BUFx12_ASAP7_75t_L at 118908 169290, 7 loads, in 308.1 out 338.6

``flow/eco_swaps.tcl`` adds two steps to the round, and both keep every wire. The step ``clock`` swaps the clock buffers of the latest port registers to SLVT, the leaf first and then its parents, and keeps a swap only if it cuts the sum of the distances beyond 48 ps by at least 1 ps. It also swaps up to two clock buffers of an SRAM whose lead over its registers is under 5 ps. The step ``hold_swap`` takes every hold endpoint under 3 ps at SS, TT or FF, and swaps the cell of its path with the most setup slack (the launching register included) one threshold slower. The setup slack through that cell must exceed the setup margin by 10 ps. A swap of a register renews every clock arrival, so the swaps of one pass are timed together, and a swap that then breaks the setup margin, or the hold margin at the register's own inputs, is taken back. The round now times SS, TT and FF, each with the final stage's extraction, and runs ``clock``, ``setup`` and ``hold_swap`` in that order.

On the rebuild's final database (``make eco`` at 3 threads, commit e5e8195), the round took about 20 minutes, most of it in the clock step's arrival reads::

    eco clock: 8 swaps, port registers within 44.4 ps of the mean (target 48.0)
    eco clock: u_buffer.g_group[3].u_group.g_bank[1].u_bank.u_macro leads its 138 registers by -2.3 ps at fast
    eco clock: u_buffer.g_group[3].u_group.g_bank[1].u_bank.u_macro still leads by 1.0 ps at fast
    eco hold: 81 swaps, 0 endpoints left under 3.0 ps
    eco after hold swaps, slow: setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 11.3 ps
    eco after hold swaps, typ: setup WNS 155.3 ps, TNS 0.0 ps, hold WNS 6.7 ps
    eco after hold swaps, fast: setup WNS 209.5 ps, TNS 0.0 ps, hold WNS 3.0 ps
    eco done: 122 cells swapped in place on the routed database, no net routed again

.. list-table:: The round on the rebuild's final database, the round's own timing with the final stage's extraction
   :header-rows: 1

   * - figure
     - before the round
     - setup swaps alone (last session)
     - clock, setup and hold swaps
   * - setup WNS at SS
     - -8.9 ps
     - +20.1 ps
     - +20.1 ps
   * - hold WNS at SS, TT, FF
     - -10.0, -4.4, -7.6 ps
     - -10.0, -4.4, -7.6 ps
     - +11.3, +6.7, +3.0 ps
   * - port registers, furthest from their mean at SS
     - 71.0 ps
     - 71.0 ps
     - 44.4 ps
   * - lead of bank 1 of group 3 at FF
     - -2.3 ps
     - -2.3 ps
     - +1.0 ps
   * - cells swapped
     - 
     - 31
     - 122 (10 clock buffers to SLVT, 31 to faster and 81 to slower thresholds)

The final stage then ran again on the round's database (``make eco`` at 3 threads), and sign-off's layout checks ran on it (``signoff run --only parasitics,slack,clocks,electrical,drc,lvs -j 3``). Every item passed, and slack and clocks failed only on their pending rows from the last run, which had nothing left under them and are now removed::

    PASS  lvs          7 of 7 items passed, 324 s
    PASS  electrical   19 of 19 items passed, 1177 s
    PASS  parasitics   3 of 3 items passed, 1179 s
    FAIL  slack        54 of 55 items passed, 1184 s
            fail pending/hold/*: nothing fails under the pending row toe_slice:slack:hold/*: remove the row
    PASS  drc          3 of 3 items passed, 4130 s
    FAIL  clocks       15 of 16 items passed, 5614 s
            fail pending/port_skew/*: nothing fails under the pending row toe_slice:clocks:port_skew/*: remove the row
    figures: period_ns=1.111 setup_slack_ns=0.020107 hold_slack_ns=0.002988

.. list-table:: Sign-off on the round's database
   :header-rows: 1

   * - corner
     - setup in ``func``
     - hold, every mode
     - port registers from their mean in ``func`` (at most 55.6 ps)
   * - SS
     - +20.1 ps
     - +11.3 ps
     - 41.4 ps
   * - TT
     - +167.9 ps
     - +6.7 ps
     - 40.7 ps
   * - FF
     - +226.7 ps
     - +3.0 ps (``dma_cmd_req_offset[10]``)
     - 41.0 ps

``make clocks`` passed at both corners on the same database: insertion 378.0 ps at SS and 236.2 ps at FF, register skew 84.0 and 59.5 ps, and bank 1 of group 3 leads its registers by 40.2 ps at SS and 1.0 ps at FF.

The round measures each register's clock arrival as the capture clock delay of its checks, the mean of its latest and earliest, and the mean over all port registers lay 3.7 ps under sign-off's on the rebuild. The bank's lead of 1.0 ps at FF is inside the plan's 0 to 100 ps but under the round's 5 ps, because the leaf and its parent were all that the step may swap.

What is not known
-----------------

The full round has not been routed to the end on this design, so its router time after the first pass, its markers and its extracted timing are not known. The marker loop was tried only on the flow's gcd example, where 17 hold buffers on its densest rows left 5 markers after 5 iterations and the round failed as it should.
