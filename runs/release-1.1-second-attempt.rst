Release 1.1 rebuild, second attempt
===================================

The first attempt (runs/release-1.1-rebuild.rst) failed sign-off on the slew of four clock gate enables, and two own checks failed: one SRAM clock led its registers by 17.5 ps at FF before the ECO round, and the slow model check missed its tolerance on three output arcs. Hold after the ECO round stayed under release 1.0's at SS and FF. Commit 1d365fe carries four changes for these, each tried first on the first attempt's databases (below): the ECO round's slew step, SLVT feed buffers for an SRAM clock that its tap leaves near the bottom of the band, a hold round that runs longer and keeps its best pass, and timing models whose output tables are fitted to the block's own arrivals.

Trials on the first attempt's databases
---------------------------------------

**SRAM clock feeds.** The taps of the upper tree lie about 30 ps apart at FF. In the first attempt's tree stage the feed of bank 1 of group 3 alternated between two taps in every round, 24 ps ahead at FF (40 ps at SS) on ``clk_regs`` and 54 ps (101 ps at SS) on ``clknet_1_0_0_clk``, and it was left on the first. After the repair of the built tree, a macro under 35 ps at FF now has its pin buffer and then its feed buffer swapped to SLVT, one a round and timed anew, while its lead at SS stays 15 ps under the 92 ps limit. The tree stage on the first attempt's placed database (8 threads)::

    macro clock u_buffer.g_group\[1\].u_group.g_bank\[0\].u_bank.u_macro/clk: macro_clock_buffer_6 to BUFx4_ASAP7_75t_SL, 35.0 ps ahead at the fast corner, 64.0 ps at the slow
    macro clock u_buffer.g_group\[3\].u_group.g_bank\[0\].u_bank.u_macro/clk: macro_clock_buffer_14 to BUFx4_ASAP7_75t_SL, 34.9 ps ahead at the fast corner, 69.1 ps at the slow
    macro clock u_buffer.g_group\[3\].u_group.g_bank\[1\].u_bank.u_macro/clk: macro_clock_buffer_15 to BUFx4_ASAP7_75t_SL, 21.8 ps ahead at the fast corner, 36.8 ps at the slow
    macro clock u_buffer.g_group\[3\].u_group.g_bank\[1\].u_bank.u_macro/clk: macro_clock_feed_15 to BUFx4_ASAP7_75t_SL, 27.3 ps ahead at the fast corner, 53.9 ps at the slow
    macro clock u_buffer.g_group\[3\].u_group.g_bank\[1\].u_bank.u_macro/clk 30.1 ps ahead of its registers at the fast corner, 64.0 ps at the slow

Every macro then led by 30.1 to 50.7 ps at FF and 54.5 to 91.2 ps at SS, with four SLVT cells added. Setup (+16.6 ps), the 3,666 hold buffers of the stage and the balance figures stayed as in the first attempt, and hold on the estimate rose from +3.3 to +4.2 ps. Routing had taken 4.3 ps of lead from bank 1 of group 3 in the first attempt.

**Hold round.** The round swaps one cell of each hold path under the margin to a slower threshold, in passes timed anew. A slower register also loads its clock leaf differently and moves its neighbours' clock, so a pass can undo earlier ones. On the first attempt's final database and extraction, at 4 threads:

.. list-table::
   :header-rows: 1

   * - hold margins (SS, TT, FF) and passes
     - result in the round's timing
   * - 3, 3, 3 ps, 10 passes (first attempt)
     - the tenth pass took the worst hold from +2.9 to -1.4 ps; 350 swaps, +1.1 ps at FF left
   * - 3, 3, 3 ps, up to 20 passes
     - no endpoint under 3 ps after the twelfth pass, 351 swaps, +3.0 ps at FF
   * - 3, 3, 4 ps, up to 20 passes, best pass kept
     - 353 endpoints at the start against 304; the best state was after pass 10 at +2.1 ps, and the 54 later swaps were taken back
   * - 11, 7, 4 ps, up to 20 passes
     - 649 swaps, 44 endpoints left, -1.8 ps at FF
   * - 3, 3, 3 ps, registers only where the path has no other cell
     - 137 endpoints after pass 5 against 52; stopped

The round now runs up to 20 passes at 3 ps and keeps the pass with the best worst slack. The margin at SS was not raised to reach release 1.0's +10.7 ps, because sign-off's worst hold at SS lies on a scan input (``scan_in[10]`` to ``u_buffer.u_dma_rd.u_fifo.entry[2][251]``, +9.7 ps), which the round times with other input delays (+37.2 ps), and the round's own SS figure (+4.4 ps) lies on paths that sign-off times differently. In the runs of 20 passes the round's closing report read a setup WNS near -1,150 ps at SS while it counted no setup endpoint. A separate session on the database that such a run wrote gave +21.2 ps at SS, so the figure is stale timing in the round's session, not in the database.

**Timing models.** ``write_timing_model`` takes an output's load at its driver and leaves out the resistance of the wire to the pin. The two east outputs that failed the check have 14 fF of wire and came out 3.0 to 3.4 ps early at the 3 fF load of the specification. Each output table of the late and the early model is now fitted to the block's own arrivals at no load and at 3 fF. On the first attempt's final database, with that attempt's port figures, the model check passed at all three corners (slow: worst output arc 0.97 ps, on the north and west ports, whose clock branch differs from the reference register's; 0.01 ps on the east and DMA outputs). The fitted tables rise by about 0.9 ps per fF more than written on ``dma_rd_rsp_valid``.

Rebuild
-------

A fresh clone of 1d365fe with an empty build folder ran ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from synthesis to the own checks. It ended ``make signoff: 14227 s, failed: signoff clocks``. Short sessions at one to four threads ran beside it (the two builds of runs/route-repeatability.rst, CI at three threads, the trials above).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan to detailed placement
     - the same databases as the first attempt (floorplan 60c1d95…, detailed placement 67d34a0…)
   * - clock tree
     - the database of the trial above (aeb523f…); SRAM clocks 30.1 to 50.7 ps ahead at FF and 54.5 to 91.2 ps at SS on the estimate; setup +16.6 ps, hold +4.2 ps
   * - global route
     - 0 overflow, 619,055 um, 173 hold buffers, 14:26
   * - detailed route
     - 2:12:28, clean at iteration 7; markers 17,976, 2,377, 1,537, 57, 1, 1, 0
   * - ECO round
     - 483 swaps: 1 slew, 12 setup, 470 hold
   * - views
     - every view written; model check passed at SS, TT and FF
   * - ``signoff run --record``
     - SIGNOFF FAIL, 26 passed; failed: slack, electrical
   * - own checks
     - floorplan, xcheck, vt (1.39% SLVT) and scan pass; ``make clocks`` fails on the final database

Before the ECO round, in the round's own timing::

    eco before, slow: setup WNS -7.8 ps, TNS -15.8 ps, hold WNS 5.6 ps
    eco before, fast: setup WNS 205.6 ps, TNS 0.0 ps, hold WNS -8.4 ps
    eco before: 3 setup and 191 hold endpoints, 4 slew and 0 load pins over the limit
    eco clock: 0 swaps, port registers within 28.8 ps of the mean (target 48.0)
    eco slew: _78244_ to AND3x1_ASAP7_75t_SL

``make clocks`` on that database passed: register skew 51.1 ps at SS and 33.4 ps at FF, port registers within 28.8 ps of their mean, every SRAM clock 25.6 to 54.7 ps ahead at FF and 35.5 to 86.4 ps at SS.

The hold round::

    eco hold: 13 swaps after pass 8 taken back, its worst slack -0.2 ps being the best
    eco hold: 470 swaps, 16 endpoints left under the margins slow 3 typ 3 fast 3
    eco hold: left u_buffer.u_net_tx.skid_addr[0]$_DFFE_PP_/D at -0.2 ps on slow
    eco hold: left u_buffer.g_group[1].u_group.spine_data[175]$_DFFE_PP_/SI at -0.1 ps on fast
    eco after hold swaps, slow: setup WNS 22.4 ps, TNS 0.0 ps, hold WNS -0.2 ps
    eco after hold swaps, fast: setup WNS 202.9 ps, TNS 0.0 ps, hold WNS -0.1 ps

Sign-off::

    FAIL  electrical   19 of 20 items passed, 284 s
            fail pending/slew/*: nothing fails under the pending row toe_slice:electrical:slew/*: remove the row
    FAIL  slack        51 of 54 items passed, 297 s
            fail hold/func/FF: -0.00015 ns (at least 0), u_buffer.g_group[0].u_group.spine_data[180]$_DFFE_PP_/QN to u_buffer.g_group[1].u_group.spine_data[175]$_DFFE_PP_/SI; 1 of 26463 endpoints miss, by 0.00015 ns in all
    figures: ... cell_area_um2=8513.5 wire_length_um=5.1684e+05 power_mw=193.16 period_ns=1.111 setup_slack_ns=0.022427 hold_slack_ns=-0.00015
    SIGNOFF FAIL toe_slice (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew step cleared the four clock gate enables, so the pending row for them no longer matched a failure, and sign-off fails a row that matches none. The row was left in the commit because the step had been run only on a copy. Every other electrical item passed.

Cause of the hold miss
----------------------

The final database carries 128 clock buffers in RVT that the routed database had in LVT (``clkbuf_1_0_0_clk`` and ``clkbuf_2_0_0_clk`` among them, on the path above). The hold round takes its candidate cells from the pins of each hold path, and those pins include the launch clock's buffers, so it slowed clock buffers that feed thousands of registers. That moved other endpoints in every pass, which is why the passes did not settle, and it raised the register skew at SS from 51.1 ps before the round to 78.9 ps after it::

    clock_check slow: register skew 78.9 ps, 306.7 ps at g_channel[0].u_sequencer.request_offset[4]$_DFFE_PP_ to 385.6 ps at u_buffer.g_group[0].u_group.g_bank[2].bank_data[61]$_DFFE_PP_, 12319 registers
    clock_check failed: slow register skew 78.9 ps is above 55 ps

The port registers stayed within 34.5 ps of their mean at SS, and the SRAM clocks 30.7 to 57.5 ps ahead at FF and 52.1 to 96.1 ps at SS, inside their bars. The first attempt's round had swapped clock buffers in the same way.

A copy of the round that leaves out every cell driving a clock net was run on this attempt's routed database. It made 505 swaps and then found no cell for 29 endpoints, the worst a scan hop at -1.0 ps at FF, so it was not adopted. Those endpoints need hold buffers, which the swap-only round cannot add without routing again, or a larger hold margin at global route.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - first attempt
     - second attempt
   * - register skew at most 55 ps at SS
     - 83.3 ps
     - 53.7 ps (50.0 before the ECO round)
     - 78.9 ps after the ECO round, 51.1 ps before it: missed
   * - port registers within 55.55 ps from the tree alone
     - +72.5 ps before the ECO round
     - +28.6 ps
     - +28.8 ps before the round, no clock swap for them: met
   * - SRAM clocks 20 to 100 ps ahead at SS and FF
     - 0.6 ps at FF
     - 17.5 ps at FF before the round
     - 25.6 to 54.7 ps at FF and 35.5 to 86.4 ps at SS before the round, 30.7 to 96.1 ps after it: met
   * - setup after extraction within 10 ps of the global route estimate
     - +15.1 against -4.8 ps
     - +21.6 against +0.5 ps
     - +15.1 ps in the flow's constraints at global route (the repair's last line) against -7.8 ps in the round's timing before it: missed; the calibration was not changed
   * - repeatable route at a fixed thread count
     - three marker sequences
     - cause not found
     - cause found and fixed after this build (runs/route-repeatability.rst); this build started from the same floorplan database as the first by chance and repeated it to the tree stage
   * - hold buffers at global route, SLVT share
     - 304, 1.44%
     - 173, 1.39%
     - 173, 1.39%: met
   * - power at TT
     - 193.06 mW
     - 193.17 mW
     - 193.16 mW: missed by 0.10 mW; clock power not read
   * - hold after the ECO round, SS / TT / FF
     - +10.7 / +6.4 / +3.0 ps
     - +9.7 / +7.0 / +1.1 ps
     - +4.9 / +3.2 / -0.15 ps: missed

Setup after the ECO round was +22.4 ps at SS. Mutants, coverage, gate simulation, DRC, LVS, IR drop, the clock check of sign-off and the other items passed as listed in the run's output.

Not run
-------

``signoff run --release`` was not run, because the sign-off failed. Clock power was not read from the power report. The ECO round with clock cells left out was run only in the round's own timing and was not signed off.
