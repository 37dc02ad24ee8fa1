Release 1.1 rebuild, first attempt
==================================

Commit 8e8e174 carries the balanced clock tree, the two-buffer SRAM clock feeds, the global route calibration and the new bars of ``make clocks`` (runs/clock-tree-balance.rst, runs/rc-calibration.rst). It was cloned into a fresh checkout with an empty build folder, and ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran from synthesis to the own checks on that one commit, on an otherwise idle machine apart from short timing sessions at 1 to 2 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis, floorplan, placement
     - 1:34, 0:26 (floorplan), 3:28 (global placement), and the rest
     - the same placement as release 1.0 (the tree stage below repeats the trial on release 1.0's placed database figure for figure)
   * - clock tree
     - 10:15
     - balance window 365.8 to 418.9 ps at SS, 11,213 of 12,319 registers inside; 3,666 hold buffers; +16.6 ps setup and +3.3 ps hold on the estimate
   * - global route
     - 14:17
     - 0 overflow, 619,055 um, 173 hold buffers
   * - detailed route
     - 2:07:42
     - clean at iteration 8; markers 18,217, 2,431, 1,663, 49, 3, 2, 2, 0
   * - final report, ECO round, its final report
     - 5:54, about 3 min, 5:41
     - see below
   * - views, ``signoff run --record``, own checks
     - the rest of 13,401 s (3:43:21) for the whole ``make signoff``
     - see below

Before the ECO round
--------------------

The final stage's extraction, timed by the ECO round::

    eco before, slow: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 4.4 ps
    eco before, typ: setup WNS 171.8 ps, TNS 0.0 ps, hold WNS 1.9 ps
    eco before, fast: setup WNS 215.5 ps, TNS 0.0 ps, hold WNS -9.3 ps
    eco before: 0 setup and 197 hold endpoints, 4 slew and 0 load pins over the limit
    eco clock: 2156 port registers, worst 28.6 ps from the mean at slow on reg_rdata[30]$_SDFF_PN0_, 0.0 ps beyond 48.0 in all
    eco clock: u_buffer.g_group[3].u_group.g_bank[1].u_bank.u_macro leads its 138 registers by 17.5 ps at fast

A timing session on the same database with the ``func`` constraints gave the same +0.5 ps at SS, on the enable of the clock gate ``_79788_``. The global route database had +21.6 ps in that mode on its calibrated estimate, so extraction took 21.1 ps; on release 1.0's layout the same calibration had been 7.9 ps off (+3.1 ps against -4.8 ps). The resistance factor of the calibration was set on that one layout and does not carry over to the new tree.

ECO round
---------

::

    eco clock: 0 swaps, port registers within 28.6 ps of the mean (target 48.0)
    eco clock: macro_clock_buffer_15 to BUFx4_ASAP7_75t_SL, lead 23.3 ps at fast
    eco hold: 350 swaps, 1 endpoints left under 3.0 ps
    eco hold: left u_buffer.g_group[0].u_group.write_data[191]$_DFFE_PP_/SI at 1.1 ps on fast
    eco after hold swaps, slow: setup WNS 21.2 ps, TNS 0.0 ps, hold WNS 4.6 ps
    eco after hold swaps, typ: setup WNS 176.7 ps, TNS 0.0 ps, hold WNS 5.2 ps
    eco after hold swaps, fast: setup WNS 216.7 ps, TNS 0.0 ps, hold WNS 1.1 ps
    eco after hold swaps: 0 setup and 0 hold endpoints, 4 slew and 0 load pins over the limit
    eco done: 370 cells swapped in place on the routed database, no net routed again

The port registers met sign-off's bar from the tree alone, and the clock step had only the SRAM of bank 1 of group 3 to mend. Hold needed 350 swaps against 112 in release 1.0, most of them on the inputs of the banks of group 3 and on scan hops, and the round's ten passes ended with one endpoint at 1.1 ps at FF.

Sign-off
--------

::

    FAIL  electrical   16 of 19 items passed, 240 s
          fail slew/func/SS: 4 pins over; worst _79756__tile1/ENA 0.3346 ns (at most 0.32), _79756__tile2/ENA 0.3322 ns (at most 0.32)
    PASS  slack        54 of 54 items passed, 256 s
    PASS  clocks       15 of 15 items passed, 1668 s
    SIGNOFF FAIL toe_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    model check failed: dma_rd_req_ready fall output_max: model 537.47 ps, block 540.59 ps, allowed 3.00 ps
    model check failed: dma_rd_rsp_valid fall output_max: model 554.76 ps, block 558.11 ps, allowed 3.00 ps
    model check failed: dma_rd_rsp_valid fall output_min: model 478.30 ps, block 481.33 ps, allowed 3.00 ps
    clock_check failed: slow macro clock pin u_buffer.g_group[3].u_group.g_bank[1].u_bank.u_macro/clk leads its registers by 20.0 ps, outside 20 to 100 ps
    clock_check failed: fast macro clock pin u_buffer.g_group[3].u_group.g_bank[1].u_bank.u_macro/clk leads its registers by 17.5 ps, outside 20 to 100 ps
    make signoff: 13401 s, failed: flow signoff clocks

Three things failed. Sign-off failed on the slew of four pins. ``make views`` wrote every view, but its model check found three output arcs of the slow model 3.03 to 3.35 ps from the block's own figure, against the check's 3.0 ps. ``make clocks`` passed on the final database and failed on the routed database before the ECO round, where the SRAM of bank 1 of group 3 led its registers by 17.5 ps at FF and just under 20 ps at SS; the round's clock step brought it to 23.3 ps at FF. The other own checks (floorplan, four-state, SLVT share, scan flush) passed. The sign-off figures of this run were written to the clone's runs/signoff.csv and are quoted here; the project's runs/signoff.csv keeps release 1.0's.

The four pins over the slew limit are the enables of the four copies of clock gate ``_79756_``, which one ``AND3x1_ASAP7_75t_L`` drives over 120 um (from y = 26.7 to 146.9 um). The repair at global route left the net within its estimate, and the swap-only ECO round had no step for slew. The round now has one (``slew_swap``): the driver of each net with a pin over the limit goes one threshold faster, which keeps every wire. On this attempt's routed database the round with that step swapped ``_78244_`` to ``AND3x1_ASAP7_75t_SL`` and left no pin over the limit, with the same setup and hold as above::

    eco slew: _78244_ to AND3x1_ASAP7_75t_SL
    eco after slew swaps: 0 setup and 175 hold endpoints, 0 slew and 0 load pins over the limit
    eco done: 371 cells swapped in place on the routed database, no net routed again

The same round's database then passed sign-off's timing checks in a run of their own (``signoff run --only parasitics,slack,electrical -j 4``)::

    PASS  electrical   19 of 19 items passed, 437 s
    PASS  parasitics   3 of 3 items passed, 439 s
    PASS  slack        54 of 54 items passed, 442 s
    figures: period_ns=1.111 setup_slack_ns=0.021224 hold_slack_ns=0.001145

That trial ran outside ``make signoff`` on a copy, so it is no sign-off of release 1.1. The next rebuild of one commit carries the step.

Targets
-------

Release 1.0's figures come from its clean rebuild (runs/clean-rebuild.rst); this attempt's from its ``make signoff`` unless a row names another source.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - this attempt
     - met
   * - register skew at most 55 ps at SS (``make clocks``, final database)
     - 83.3 ps (100.8 ps before the ECO round)
     - 53.7 ps (50.0 ps before the ECO round); 32.3 ps at FF
     - yes
   * - port registers within sign-off's bar before any swap
     - +72.5 ps before the ECO round (``make clocks``), 41.4 ps after it (sign-off)
     - +28.6 ps before the ECO round, 25.6 / 17.1 / 14.6 ps at SS / TT / FF after it (sign-off); no clock swap for them
     - yes
   * - every SRAM clock 20 to 100 ps ahead at SS and FF
     - 39.9 to 94.0 ps at SS, 0.6 to 49.1 ps at FF (final)
     - 20.0 to 86.5 ps at SS and 17.5 to 54.8 ps at FF before the ECO round; on the final database 47.5 to 82.7 ps at SS and 27.5 to 53.3 ps at FF, after one swap by the round's clock step
     - no, by 2.5 ps before the ECO round
   * - setup after extraction within 10 ps of the global route estimate
     - +15.1 ps estimate (platform values) against -4.8 ps
     - +21.6 ps estimate (``func``, calibrated) against +0.5 ps
     - no, 21.1 ps
   * - repeatable route at a fixed thread count
     - three routes, three marker sequences
     - cause found, not pinned (runs/route-repeatability.rst)
     - no
   * - hold buffers at global route
     - 304
     - 173
     - yes
   * - SLVT share
     - 1.44% of 55,066 cells (``make vt``)
     - 1.39%, 759 of 54,551 cells (``make vt``)
     - yes
   * - clock power at TT
     - 8.68 mW
     - 8.86 mW
     - no, +0.18 mW (the 46 SRAM feed buffers)
   * - total power at TT
     - 193.06 mW
     - 193.17 mW
     - no, +0.11 mW
   * - hold after the ECO round, SS / TT / FF
     - +10.7 / +6.4 / +3.0 ps
     - +9.7 / +7.0 / +1.1 ps
     - no at SS and FF
   * - setup after the ECO round at SS
     - +20.9 ps
     - +21.2 ps
     - 
   * - ECO swaps
     - 175
     - 370 (1 clock, 19 setup, 350 hold)
     - 

Other figures of this attempt: 54,551 placed cells (55,066), cell area 8,513.5 um2 (8,547.7), 516,865 um of wire and 569,298 vias (515,834 and 572,634), IR drop 2.47%, clock slew 25.8 ps (25.3), DRC 0, LVS clean, mutants 100% and 100%, coverage 99.4% and 98.0%, gatesim 22 of 22.

What failed or was not checked
------------------------------

The attempt is not signed off and is no release. Release 1.0 stays the release. ``signoff run --release`` was not run on this database, because its sign-off failed. The slew step was tried on a copy of the routed database and checked by sign-off's timing checks only; a new rebuild of one commit with it has not run. Hold lost margin at SS and FF because the balanced tree removed skew that had helped hold on many short paths, and the ECO round needed 350 hold swaps; the round's ten passes left one scan hop at 1.1 ps at FF. The calibration's resistance factor of 1.75 was fitted on release 1.0's layout and gave an estimate 21 ps optimistic on this one, so the margin at global route, not the calibration, carried setup here. The model check of the views missed its tolerance by 0.35 ps on three output arcs of the east DMA read port.
