Release 1.3 rebuild
===================

Release 1.3 repairs two waits of the retransmission unit that release 1.2 left without a bound, and brings the clock tree back under the plan's bars. The outline, pins, macro placement and limits are release 1.0's.

Retransmission unit
-------------------

Release 1.2 counted an acknowledgment as waiting only in a cycle in which its connection was locked, so a reservation that ended in the cycle in which the lock passed between the two channels' POSTs went to a waiter of another connection, and each queued acknowledgment of one connection reserved it during the walk of the one before, which kept a POST of that connection out as long as acknowledgments followed each other. The repair went through four versions. Each was run on the bench with one, two and four walk engines and in the three protocol models, and each of the last three mends a case that the one before it failed:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - found against it
   * - 053b693
     - a waiter stays one until it takes its connection; no entry is reserved in the cycle in which it is taken; a POST that asked for a connection while a waiter took it has the next turn on it
     - walk model: a dma POST with the turn waited for a walk, a net POST, the waiter and a second net POST (fault variant ``walk_10``)
   * - c643852
     - a dma POST with the turn goes ahead of a net POST without one; a reservation stays with its waiter; register operations and acknowledgments take reservations in turn
     - bench, ``test=order`` with every engine busy: both channels got the turn and the second net POST went first (4 mismatches with one, two and four engines)
   * - 2595211
     - of two POSTs with the turn, the one that began to ask first goes first
     - message, walk and queue models: a register operation took a connection past its reservation, so a POST waited for the operation and the reserved acknowledgment (trace 13)
   * - d0e9d0a
     - a register operation does not take a connection reserved for an acknowledgment
     - none; every bench run and ``test=order`` pass with one, two and four engines

On release 1.2's RTL (61c99e4) the cases of the defect report fail in ``test=order`` with 28 mismatches with one, two and four engines::

    BENCH FAIL at 18988.234 ns (cycle 17076): READ of 40 behind duplicates of 41 from cycle 62: acknowledged 154 cycles after the request, limit 58; 37 NOSPACE on net_cmd and 37 on dma_cmd, 61 acknowledgments accepted
    BENCH FAIL at 24711.698 ns (cycle 22223): net_cmd POST to 44 presented 40 cycles into its duplicates: answered 83 cycles after acceptance, limit 28, 16 duplicates of 44 accepted meanwhile and the rest stopped 48 cycles after acceptance

The retirement rate (481 per 1000 cycles), the port rate (999) and the read latency (6 in the workload) did not change.

Clock tree and hold
-------------------

Release 1.2 ended at 125.6 ps of register skew at SS and 621 hold buffers at global route. Its trial rebuild had shown three more faults of the tree stage (runs/release-1.2-rebuild.rst). The causes and the changes:

- The balance moved the leaf buffers below one gate's root net onto each other's leaf nets within one round, so that four ended in series (gate ``_43534_``, 483.8 ps). A cell whose own net has taken a moved load in the same round now stays (7f0cb4c).
- The tree builder hung ``array_read`` of group 0 on a buffer 95 um away, and its clock slew at TT was 83.9 ps against 60. A register clock pin more than 30 um from its driver now moves to the nearest driver of its gating that clocks registers (7f0cb4c). On that placement the step moved three pins, the one at 95.1 um to a driver 3.7 um away.
- The SRAM taps' last round moved the feed of bank 1 of group 1 without timing it again, which left the macro 136.2 ps ahead at SS. The last round's moves are now timed, and a macro that came out of the band and worse than at a tap measured before goes back to it (7f0cb4c, 82fb703).
- The scan chains' reordering by clock leaf gave chain 8 a last flop 110 um from its output buffer, unbuffered, at 0.3266 ns of slew at SS. A chain now keeps its last flop (7f0cb4c).
- The first build of the repair moved the root buffer of a gate copy onto the gate's own output net, whose weak drive made both subtrees 17 ps late (gates ``_44401_`` and ``_44403_``, 448 ps against a window edge of 408 ps)::

      clock balance move clkbuf_0__44403__tile1/A from _44403__tile1 to _44403_: 362.8 wanted 336.1 estimated 346.3 got 372.3

  A clock gate's output net now takes no moved load, and tree cells may move to nets up to 45 um away instead of 30, so that a gated subtree that is early as a whole finds a later net (36af622). On the same placement the stage then ended at 357.3 to 410.5 ps, with 12,240 of 12,348 registers in the window.
- Global route keeps 6 ps of hold instead of 8 (7f0cb4c).

First build
-----------

A clean clone with an empty build folder ran ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` with the RTL of 053b693 and the flow of 36af622. From the end of its detailed route on it ran at a lower priority beside the next build. It ended ``make signoff: 7120 s, failed: none``:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 8:04; balance 357.3 to 410.5 ps, 12,240 of 12,348 registers in the window; 3,721 hold buffers; SRAM clocks 35.4 to 88.4 ps ahead at SS
   * - global route
     - 10:10; 0 overflow, 621,219 um; 283 hold buffers; clock slack +5.4 ps in the flow's constraints
   * - detailed route
     - 52:41, clean at iteration 7; markers 19,194, 2,581, 1,678, 46, 3, 3, 0
   * - ECO round
     - 351 hold swaps; 10 endpoints left under 3 ps, the worst ``wd_in[12]`` of bank 3 of group 0 at 0.0 ps at FF
   * - sign-off
     - SIGNOFF PASS, 28 passed; setup +20.2 ps at SS, hold +9.7 / +7.6 / +0.04 ps at SS / TT / FF; IR drop 2.47%; power 193.26 mW; clock slew 22.1 ps at TT
   * - own checks
     - all pass; register skew 54.7 ps at SS and 35.4 ps at FF, SRAM clocks 39.1 to 79.6 ps ahead at SS

Its RTL is not the release's, because the models and the bench then found the three cases in the table above.

The FF hold of +0.04 ps lay on an SRAM data input whose path had no cell to swap. The ECO round now gives such a macro its clock one threshold faster, leaf buffer first and then its parent, each kept if the pin's hold grows by 0.5 ps while the macro's lead at SS stays under 95 ps and its input setup keeps the 10 ps floor (1cd862b). On a copy of this build's routed database the round then ended at +0.8 ps at FF in its own timing::

    eco macro hold: macro_clock_buffer_5 to BUFx4_ASAP7_75t_SL, u_buffer.g_group[0].u_group.g_bank[3].u_bank.u_macro/wd_in[12] 0.0 to 5.7 ps on fast, lead 56.1 ps and input setup 698.6 ps at slow
    eco after macro hold swaps, fast: setup WNS 227.0 ps, TNS 0.0 ps, hold WNS 0.8 ps
    eco done: 375 cells swapped in place on the routed database, no net routed again

The first version of the step was not among the round's swap-only steps, so the round opened the incremental global route and stopped with ``eco: nets lost their wires although none was to be routed again``.

Release build
-------------

A clean clone of commit 1cd862b (RTL of d0e9d0a) with an empty build folder ran ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``. During its detailed route the CI run of commit 2d82249 shared the machine at 4 threads. Before the sign-off step the clone was moved to commit 2d82249, which changes the testbench, the protocol models and documents but no input of a stage.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 7:39; one register clock pin moved off a long wire; balance 357.6 to 414.0 ps, 12,166 of 12,351 registers in the 382.4 to 412.4 ps window; 3,703 hold buffers; SRAM clocks 35.8 to 53.6 ps ahead at FF and 57.0 to 90.9 ps at SS
   * - global route
     - 6:43; 0 overflow, 627,075 um; 187 hold buffers; clock slack -2.8 ps in the flow's constraints
   * - detailed route
     - 53:06, clean at iteration 7; markers 18,691, 2,280, 1,446, 51, 13, 13, 0
   * - ECO round (swaps only)
     - 264 swaps; three SRAM clock buffers to SLVT by the new step; the hold round took back 69 swaps that had repaired 68 endpoints, because the worst endpoint had no cell and stayed at -8.9 ps
   * - sign-off
     - stopped after these results::

           FAIL  electrical   10 of 19 items passed, 109 s
                   fail slew/func/SS: 20 pins over; worst _45371_/A 0.3355 ns (at most 0.32), _45368_/A 0.3355 ns (at most 0.32)
           FAIL  slack        51 of 54 items passed, 114 s
                   fail hold/func/FF: -0.00915 ns (at least 0), ack_conn[6] to u_retx.u_ack_queue.in_conn[6]$_DFFE_PP_/D; 1 of 26534 endpoints miss, by 0.00915 ns in all

The slew misses are the loads of one net, ``net9575``, a placement buffer (BUFx10, already SLVT after the round's slew swap) driving 91 AND2 inputs. The hold miss is the acknowledgment queue's input register ``in_conn[6]``: its clock comes through a copy of clock gate ``_81804_`` and two buffers below it, 237.6 ps at FF against the 193.3 ps mean arrival that the port budget counts from, and its path from ``ack_conn[6]`` already holds an input buffer and two RVT hold buffers::

    193.32  193.32   clock network delay (propagated)
      0.00  193.32 v input external delay
     17.88  239.41 v hold12773/Y (BUFx2_ASAP7_75t_R)
    237.62  237.62   clock network delay (propagated)
      2.87  250.50   library hold time
                     -8.87   slack (VIOLATED)

Neither can be mended by a threshold swap. A step that swaps the register's clock drivers one threshold faster was tried on a copy of the routed database and met its conditions on none of them, so it was dropped. The ECO round now buffers nets over the slew limit (``slew_buffer``), keeps a hold pass that repairs other endpoints while the worst stays, and ends with the flow's hold repair (``hold``, 5 ps), whose cells and the nets that changed are routed again (5347d72). The clone was moved to 5347d72, and ``make signoff`` reran from the ECO round::

    eco slew buffer: net9575
    [INFO RSZ-0055] Inserted 1 buffers in 1 nets.
    eco hold: 256 swaps, 4 endpoints left under the margins slow 3 typ 3 fast 3
    [INFO RSZ-0032] Inserted 217 hold buffers.
    eco after hold, fast: setup WNS 235.3 ps, TNS 0.0 ps, hold WNS 5.0 ps
    eco: 218 cells added, 0 removed, 0 resized, 327 swapped in place, 55931 held
    eco: 432 nets to route again

A first version of the change (162e621, slew buffer and a port hold step) was stopped in its detailed route once the port hold step had been seen to swap nothing on the copy. The round of 5347d72 routed for 23 minutes, from 3,252 markers after its first iteration to 1,621 after its second, and then stopped::

    [ERROR DRT-1231] Pin g_channel\[1\].u_sequencer.count\[3\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 446 eco: no net to strip in: DRT-1231

The router's error names no pin, so the round's handler, which strips the nets of the pins named and routes again, found none. It now reads the pins from the round's log (4a79e78), and ``make signoff`` was started again from the ECO round. That round reached the same two pins after 30 minutes of routing, stripped their nets and began the route again::

    eco: 2 nets stripped after DRT-1231, route 1 again

It had not finished that route when this record was written, so the release's sign-off, its views and the own checks on its final database have not run.

Before the ECO round the own clock check passed on the routed database::

    clock_check slow: register skew 53.4 ps, 310.7 ps at u_buffer.g_group[0].u_group.g_bank[2].bank_data[15]$_DFFE_PP_ to 364.2 ps at g_channel[1].u_sequencer.nxt[7]$_DFFE_PP_, 12351 registers
    clock_check slow: 2156 port registers, mean 338.2 ps, farthest -27.2 ps at u_buffer.u_dma_rd.credits[2]$_DFF_P_
    clock_check fast: register skew 33.9 ps, 188.7 ps at u_buffer.u_dma_rd.credits[2]$_DFF_P_ to 222.6 ps at u_retx.u_ack_queue.in_conn[6]$_DFFE_PP_, 12351 registers

The SRAM clocks led their registers by 26.8 to 90.9 ps at SS and 22.4 to 62.5 ps at FF. The layout picture runs/routed.png is tools/layout_png.py on the final DEF before the ECO round.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 first build (RTL 053b693)
     - release 1.3 (RTL d0e9d0a), before the ECO round
   * - register skew at SS / FF
     - 125.6 / 71.5 ps
     - 54.7 / 35.4 ps
     - 53.4 / 33.9 ps
   * - balance range at the tree stage
     - 347.7 to 482.3 ps
     - 357.3 to 410.5 ps
     - 357.6 to 414.0 ps
   * - hold buffers at global route
     - 621
     - 283
     - 187
   * - detailed route
     - 59:00, clean at iteration 7
     - 52:41, clean at iteration 7
     - 53:06, clean at iteration 7
   * - sign-off
     - PASS
     - PASS
     - FAIL on the swap round (hold -9.15 ps at FF, one net's slew); the round with buffers not finished

Release build with the refitted estimate
----------------------------------------

The release build's flow reports lay 38.4 ps apart in setup at SS, -2.8 ps at global route and -41.2 ps in the final report, both on the enable of clock gate ``_81813_``. Its cause, the capacitance of the global route's layer table, and the refit (commit 6bc4995) are in runs/rc-calibration.rst, section *Refit on release 1.3*. The refit changes only inputs of the global route stage, so a clone of commit 6bc4995 took a copy of the release build's folder with the results from synthesis to the clock tree, whose stage hashes matched those of the clone, and ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` rebuilt from global route on. A clean build of the same commit runs the same stages to the same clock tree database at 12 threads.

Its ECO round routed only the changed nets and stopped on DRT-1231 in the router's third iteration three times, on scan pins beside kept nets (``u_retx.reserve_conn[4]``, ``u_buffer.g_group[1].u_group.spine_data[157]`` and ``conn_write_a[15]``), each about 15 to 20 minutes into a route whose markers grew from 2,385 to 3,992 and 5,572 after the first pass. The round now routes every net again from its guides (commit 6907b7d), and ``make signoff`` was started again from the ECO round in the same folder.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - 6:08; 0 overflow; 187 hold buffers; 460 setup endpoints repaired; clock slack +10.7 ps in the flow's constraints, at ``_81842__tile6/SE``
   * - detailed route
     - 42:08, clean at iteration 7; markers 12,416, 1,792, 1,387, 53, 3, 3, 0
   * - final report before the ECO round
     - setup +15.2 ps at SS at ``u_retx.u_conn_b.u_macro/addr_in[5]``; hold -5.5 ps at FF
   * - ECO round
     - 289 swaps; ``net10125`` split by 2 slew buffers; 202 hold buffers, the worst endpoint left by the swaps ``u_retx.u_ack_queue.in_conn[6]`` at -7.6 ps at FF; the round's own timing +22.2 ps setup at SS and +5.0 ps hold at FF before routing; every net routed again in 42:16, clean at iteration 7 (markers 12,428, 1,762, 1,301, 23, 6, 6, 0)
   * - final report after the ECO round
     - setup +15.6 ps at SS, hold +2.2 ps at FF, both in the flow's constraints

The flow's two reports before the ECO round now lie 4.5 ps apart, on different endpoints. ``tools/rc_fit.py timing`` on the two databases::

    corner slow, worst setup slack in ps
      extracted 15.2
      platform 6.8, estimate minus extraction -8.5
      layer_rc 10.7, estimate minus extraction -4.5
    _81813_/ENA                                         28.4 | platform   -6.4  -13.1   +6.7 | layer_rc   -6.9   -7.6   +0.7
    RC PASS: worst setup estimate -4.5 ps from extraction at slow, limit 10.0 ps

.. list-table::
   :header-rows: 1

   * - flow report, setup at SS
     - release build (old table)
     - release build with the refitted table
   * - global route
     - -2.8 ps, ``_81813_/ENA``
     - +10.7 ps, ``_81842__tile6/SE``
   * - final report before the ECO round
     - -41.2 ps, ``_81813_/ENA``
     - +15.2 ps, ``u_retx.u_conn_b.u_macro/addr_in[5]``
   * - apart
     - 38.4 ps
     - 4.5 ps
   * - setup swaps in the ECO round
     - setup from -41.2 to +20.3 ps (264 swaps in all)
     - 20 swaps, from +15.2 to +22.2 ps, for the round's 20 ps margin (289 swaps in all)

The ECO round's final report read +15.6 ps of setup at SS and +2.2 ps of hold at FF. ``make signoff`` then ran the views, ``signoff run`` and the own checks, and ended ``make signoff: 4340 s, failed: signoff``: every check passed except that the pending rows of hold at FF and of slew now had nothing under them::

    FAIL  electrical   19 of 20 items passed, 123 s
            fail pending/slew/*/*: nothing fails under the pending row toe_slice:electrical:slew/*/*: remove the row
    FAIL  slack        54 of 55 items passed, 127 s
            fail pending/hold/*/FF: nothing fails under the pending row toe_slice:slack:hold/*/FF: remove the row

With signoff/pending emptied, ``signoff run signoff/toe_slice.toml -j 12 --record`` and then ``--release`` on the same database gave::

    SIGNOFF PASS toe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 build of 1cd862b, before its ECO round
     - release 1.3 final database
   * - setup at SS / TT / FF (sign-off)
     - not signed off
     - +15.6 / +177.7 / +233.3 ps
   * - hold at SS / TT / FF (sign-off)
     - -9.15 ps at FF after the swap round
     - +3.2 / +2.2 / +2.2 ps
   * - register skew at SS / FF (own check)
     - 53.4 / 33.9 ps
     - 53.4 / 32.9 ps (54.5 / 33.0 ps before the ECO round)
   * - SRAM clocks ahead at SS / FF
     - 26.8 to 90.9 / 22.4 to 62.5 ps
     - 26.7 to 91.6 / 22.3 to 62.3 ps
   * - hold buffers at global route, in the ECO round
     - 187, 217 (round not routed)
     - 187, 202
   * - SLVT share
     - not measured
     - 1.39%
   * - clock power, total power at TT
     - not measured
     - 9.01 mW, 193.38 mW
   * - IR drop
     - not measured
     - 2.47%

The plan's bars for hold after the ECO round (+10.7, +6.4 and +3.0 ps at SS, TT and FF), clock power (8.7 mW) and total power (193.1 mW) are missed. The layout picture runs/routed.png is tools/layout_png.py on the final DEF after the ECO round.

Not run
-------

A clean build of commit 6907b7d from an empty build folder has not been run; the final database was built from global route on in a copy of the earlier build's folder. Two whole detailed routes of one database were not compared. The ECO round's route of only the changed nets was not tried again after commit 6907b7d.
