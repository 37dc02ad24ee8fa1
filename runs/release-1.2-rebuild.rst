Release 1.2 rebuild
===================

Release 1.2 is the RTL with the retransmission unit's two repairs (commit 7d7e22d: a CONN_CTRL operation waits for the acknowledgments of its connection queued before it, and a waiting acknowledgment or register operation reserves its connection against further POSTs) on release 1.1's flow, with two hold changes taken from the second attempt of release 1.1 (runs/release-1.1-second-attempt.rst): the ECO round's hold swaps leave the clock network alone, and the repair at global route keeps 8 ps of hold instead of 5. The outline, pins, macro placement and limits are release 1.0's.

First run
---------

A fresh clone of ac761d1 with an empty build folder ran ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``. The machine was otherwise loaded only by short bench and model runs at up to three threads each. It ended ``make signoff: 7245 s, failed: clocks``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 47,937 cells
   * - placement
     - setup +14.7 ps at SS in the flow's constraints
   * - clock tree
     - 6:17; 3,646 hold buffers; balance round 6 left 11,796 of 12,337 registers in the 380.2 to 410.2 ps window, the rest from 347.7 to 482.3 ps
   * - global route
     - 14:17; 0 overflow, 639,758 um; 621 hold buffers at the 8 ps margin
   * - detailed route
     - 59:00, clean at iteration 7; markers 19,624, 2,508, 1,596, 58, 4, 4, 0
   * - ECO round
     - 362 swaps; hold -0.9 ps at FF left on one scan hop
   * - ``signoff run --record``
     - SIGNOFF OPEN, 27 passed; open: slack (the FF hold row)
   * - own checks
     - floorplan, xcheck, vt and scan pass; ``make clocks`` fails on register skew

The repair at global route ended at -4.5 ps of setup in the flow's constraints before its hold pass, and at -24.8 ps after it (the flow's clock slack line). A separate timing of that database gave -26.6 ps in the flow's constraints, on ``scan_en`` to the SE pins of the DMA read FIFO and the capture registers, which the flow times at the functional period, and +3.1 ps in the functional mode, on ``descB``'s write data. The 621 hold buffers are twice release 1.0's 304.

In the ECO round's own timing, on the final stage's extraction::

    eco before, slow: setup WNS -25.8 ps, TNS -103.0 ps, hold WNS -2.7 ps
    eco before, fast: setup WNS 171.5 ps, TNS 0.0 ps, hold WNS -5.4 ps
    eco before: 11 setup and 123 hold endpoints, 0 slew and 0 load pins over the limit
    eco clock: 0 swaps, port registers within 46.3 ps of the mean (target 48.0)
    eco after setup, slow: setup WNS 20.6 ps, TNS 0.0 ps, hold WNS -2.7 ps
    eco hold: pass 3, 5 endpoints under the margins (worst -0.9 ps at u_desc.read_b_valid$_SDFF_PN0_/SI on fast), 3 swaps, 0 taken back, 2 without a cell, 3 s

With the clock network left out, the round settled in three passes instead of running through its twenty, and no clock buffer changed threshold. Sign-off's hold on the one hop it left matched the round's to the picosecond::

    fail hold/func/FF: -0.000857 ns (at least 0), net_cmd_rsp_seq[8]$_SDFFCE_PN0P_/QN to u_desc.read_b_valid$_SDFF_PN0_/SI; 1 of 26523 endpoints miss, by 0.000857 ns in all

Every other item passed, among them setup (+20.6 ps at SS), electrical, DRC, LVS, IR drop (2.04% on VDD, 1.99% on VSS), gate simulation, mutants and the bench with its new ordering cases.

Hold on the last hop
--------------------

The hop runs from the net command port register ``net_cmd_rsp_seq[8]`` through one RVT hold buffer to the scan input of ``u_desc.read_b_valid``, whose clock arrives 40.5 ps later at FF. The buffer was already at the slowest threshold, and the port register had 26.7 ps of setup at its D pin, under the 30 ps that the round asks of a cell before it swaps one. On a copy of the routed database, the port register in RVT met this hop by 8.6 ps, with 19.1 ps of setup at its D pin and 550 ps at its output. A path with no cell that has the full margin to spare now takes its best cell down to a floor of 10 ps of setup (``ECO_HOLD_SETUP_FLOOR`` in flow/eco.mk, commit a45e822). With the wires kept, the round's setup is the extracted layout's, and this run shows its hold within a picosecond of sign-off's.

The round on the copy::

    eco hold: 341 swaps, 4 endpoints left under the margins slow 3 typ 3 fast 3
    eco hold: left desc_b_word[55]$_DFFE_PP_/SI at 1.1 ps on fast

The scan input ``scan_in[15]`` to ``desc_b_word[55]`` runs through two RVT buffers and has no cell to swap. It meets hold at 1.1 ps.

Register skew
-------------

``make clocks`` on the final database::

    clock_check slow: register skew 125.6 ps, 286.5 ps at dma_wr_ready$_SDFF_PN0_ to 412.2 ps at u_buffer.g_group[1].u_group.spine_data[162]$_DFFE_PP_, 12337 registers
    clock_check failed: slow register skew 125.6 ps is above 55 ps
    clock_check fast: register skew 71.5 ps, 178.2 ps at dma_wr_ready$_SDFF_PN0_ to 249.8 ps at u_buffer.g_group[1].u_group.spine_data[162]$_DFFE_PP_, 12337 registers

The middle 98% of the registers lie between 312.6 and 358.7 ps at SS. 64 registers lie below 310 ps, on one leaf of the register tree and on gated leaves of the command sequencers, and 28 above 380 ps, on three gated leaves. The port registers (46.3 ps from their mean at SS, 24.6 ps at FF) and every SRAM clock (29.8 to 81.8 ps ahead) met their bars.

The late leaves come from the balance's first round. It moved the buffers below one gate's root net onto each other's leaf nets in turn, so that four leaf buffers of gate ``_43534_`` (tile 6) ended in series, each estimated against its target's arrival from before the move::

    clock balance move clkbuf_3_7__f__43534__tile6/A from clknet_0__43534__tile6 to clknet_3_6__leaf__43534__tile6: 342.9 wanted 364.8 estimated 373.6 got 483.8
    clock balance move clkbuf_3_6__f__43534__tile6/A from clknet_0__43534__tile6 to clknet_3_3__leaf__43534__tile6: 342.5 wanted 364.8 estimated 373.3 got 454.5
    clock balance move clkbuf_3_3__f__43534__tile6/A from clknet_0__43534__tile6 to clknet_3_2__leaf__43534__tile6: 342.4 wanted 364.8 estimated 373.3 got 425.5

A move freezes the nets below the moved cell, but the balance does not stop a later move in the same round from taking a cell whose own net has just received one. Later rounds moved the last buffer back, and the 482.3 ps leaf stayed. The gate ``_43528_`` shows the same chain at 452 ps. The early registers sit on their gates' root nets, where the balance found no net within reach that moved them by more than half the shift. The second attempt of release 1.1, on another placement, ended at 51.1 ps. No fix was run: a move could be refused for a cell whose output net has received a load in the same round, and the early leaves need a net farther out or a delay cell, both of which need the tree stage again.

Second run
----------

The clone was moved to commit cdf3d16, which changes the ECO round (setup floor), the testbench, the documents and the pending list, but no input of the stages before the ECO round. ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` rebuilt the ECO round, the final stage and the views, and ran sign-off and the own checks again.
It ended ``make signoff: 1888 s, failed: clocks``. The ECO round repeated the copy's result (363 swaps, hold +1.1 ps at FF in its timing), and sign-off passed::

    PASS  slack        54 of 54 items passed, 121 s
    PASS  mutants      2 of 2 items passed, 743 s
            note: survivor 92 (control): rtl/toe_ack_queue.sv:106: 'i < count' stuck at 1, in the logic of u_retx.u_ack_queue.marked_pending
    figures: ... cell_area_um2=8656.3 wire_length_um=5.3625e+05 power_mw=193.58 period_ns=1.111 setup_slack_ns=0.019135 hold_slack_ns=0.001061 ...
    SIGNOFF PASS toe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup at SS (sign-off)
     - +20.6 ps
     - +19.1 ps, at the port register's D pin
   * - hold at SS / TT / FF (sign-off)
     - -0.857 ps at FF; the SS and TT figures were not kept
     - +10.7 / +7.8 / +1.06 ps
   * - ECO swaps
     - 362
     - 363
   * - register skew at SS / FF
     - 125.6 / 71.5 ps
     - 125.6 / 71.5 ps
   * - power at TT
     - 193.58 mW
     - 193.58 mW

The floorplan, four-state, SLVT (1.31% of 55,833 cells) and scan checks (16 chains flushed in 836 cycles) passed, and the views' model check passed at all three corners. ``make clocks`` failed on the register skew alone, with the figures above.

The mutant check's survivor 92 forces ``i < count`` to 1 for entry 6 in the sum that holds a register operation back. Outside reset a mark on entry 6 comes only with seven or more entries, because every cycle the marks are recomputed with ``i < count``. In the first cycle after a reset edge the count is 0 while the marks are still set, and the operation's own first-cycle flag has been reset too, so no operation can go in that cycle either way; the next edge clears the marks. ``test=reset`` resets the block while seven marked acknowledgments wait behind a walk and a READ waits for them, and passes on the design and on a build of that mutant. The mutant is equivalent at the ports; sign-off's proof did not finish in its minute.

``signoff run --release -j 12`` on the same database and checkout, with the record that the second run wrote, took 939 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS toe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

Clock power was not read from the power report. Two whole detailed routes of one database were not compared. No change to the tree stage was run for the register skew.

Trial rebuild with a waiting flag and the balance fix
-----------------------------------------------------

Two changes were tried in a clean clone and an empty build folder, ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``, and are not in this release.

- **Waiting flag.** An acknowledgment queue entry keeps a flag once it has found its connection locked, so that a reservation ending in the cycle in which the lock passes between the two channels' POSTs still goes to the oldest waiter (Design review, Weaknesses found later). The first version hung every POST of one channel in ``test=race`` and ``test=wrap`` with four engines: an entry taken in the cycle in which it was reserved left its connection reserved with no waiter. With the reservation refused for an entry taken in that cycle, every bench run passed with one, two and four engines, and ``signoff run --only lock,design,bench,coverage,mutants`` passed (the same survivor 92).
- **Balance.** A cell whose own net has taken a moved load in the same round is not moved. On release 1.2's placed database the tree stage alone then ended at 347.7 to 427.7 ps (11,961 registers in the window), against 347.7 to 482.3 ps (11,796).

The rebuild's placement differs with the RTL. Its tree stage ended at 359.0 to 443.4 ps, the late end now a whole gated subtree (gate ``_44634_``, 8 leaves at 441.8 to 443.4 ps) that no net within the balance's reach could move. Global route added 505 hold buffers with +9.7 ps of setup in the flow's constraints, the detailed route was clean at iteration 7 after 48:00 (18,397, 2,568, 1,566, 57, 2, 2, 0 markers), and the ECO round met hold at +1.4 ps at FF in its timing with 491 hold swaps. Sign-off failed::

    FAIL  electrical   16 of 19 items passed, 114 s
            fail slew/func/SS: 1 pins over; worst scan_output_8/A 0.3266 ns (at most 0.32)
    FAIL  clocks       12 of 15 items passed, 715 s
            fail slew/func/TT: 83.936 ps (at most 60), u_buffer.g_group[0].u_group.array_read$_SDFF_PP0_/CLK; 1 of 12345 pins over
    SIGNOFF FAIL toe_slice (not signed off): 26 passed; failed: clocks, electrical

The scan output's driver, the last flop of chain 8, was already swapped to SLVT by the ECO round's slew step, and its long wire to the north edge leaves no swap that helps. The clock pin of ``array_read`` sits on a leaf whose slew exceeds the bar, which the balance's move of a register clock pin to a leaf up to 15 um away does not check. Setup (+20.2 ps at SS in the round's timing), hold and every other item passed. ``make clocks`` on its final database gave a register skew of 68.8 ps at SS (40.7 ps at FF), against 125.6 ps for this release, and one SRAM clock 119.4 ps ahead at SS (bank 1 of group 1), over the 100 ps bar; the whole make signoff took 5,984 s. Neither change was adopted: each needs the tree stage or a routed repair again, and the release keeps the RTL of 7d7e22d and the flow that signed it off.
