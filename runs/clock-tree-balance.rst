Clock tree balance and SRAM clock feeds
=======================================

Release 1.0 closed its port register spread and its weakest SRAM lead by threshold swaps after routing. This record covers the tree changes of release 1.1 and the trials that chose them. Every trial started from release 1.0's placed database (``3_place.odb`` of the clean rebuild) and ran the clock tree stage with the checkout's scripts at 6 threads (the balance alone at 4), so the trials differ only in the tree scripts. Figures at the tree stage use the placement estimate; ``tools/clock_check.tcl`` gives skew, port registers and insertion as the mean of the early and late arrival at one corner, and the flow's own lines give the SRAM leads (fast corner early, slow corner late) and the balance window (slow corner late arrival, so 30 ps there is about 28.5 ps in ``make clocks``).

Cause
-----

The tree as built, before any of the flow's own steps after it, spread the registers over 63.4 ps at SS (43.1 ps from the first to the ninety-ninth percentile). In release 1.0 the steps after it raised that to 101.9 ps at the tree stage::

    levels 8 gated:    7,690 registers, mean 354.4 ps
    levels 9 gated:    1,752 registers, mean 364.0 ps
    levels 10 ungated: 2,582 registers, mean 367.3 ps (behind three delay buffers the tree builder put on the register tree)
    levels 10 gated:     295 registers, mean 374.9 ps

Two things made the rest. The SRAM clock pins (25 fF each) were hung on leaves of the tree, which made the registers on those leaves late, and a few gated subtrees copied per tile sat 20 to 40 ps from the rest. The latest port registers (``u_buffer.u_dma_rd.u_fifo``) hung on three leaves 80 um from their parent.

Register balance
----------------

``flow/clock_balance.tcl`` walks the tree from the root after it is built. A subtree whose registers fall outside a 30 ps window at SS, and whose own spread fits inside it, is moved whole onto another clock net of the same gating (the same clock gate enables above it, or none) whose arrival, with the wire to it, gives the shift it needs. A register clock pin alone may move only to a leaf within 15 um. A net that would be loaded must have its own registers at least 5 ps inside the window, a net takes one move a round, and a subtree moved in a round takes no further moves in it, so no loop can form. Six rounds are timed anew. The window is the 30 ps that holds the most registers at the first round. Buffers left without a load are removed, and no cell is added.

SRAM clock feeds
----------------

Each SRAM clock pin is driven by a buffer of its own beside the pin, and that buffer by a feed buffer that stands at a tap of the ungated register tree. The tap is chosen so that the macro leads the registers that exchange data with it by 45 ps at FF, with the lead at SS under 92 ps, in five rounds timed anew before the register balance and three after it. The tree carries one buffer input at the tap, and the long feed wire one buffer input at its end.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - kept
   * - balance alone on the tree as built, reach 30 um
     - window 354.5 to 420.1 ps before, 360.3 to 414.4 ps after six rounds, 11,631 of 12,319 registers inside (10,816 before)
     - yes
   * - reach growing with the shift
     - registers moved up to 95 um away reached 530 ps: long wires on single clock pins
     - no, single pins limited to 15 um
   * - moves onto ancestor nets allowed
     - the latest register went from 420.1 to 477.7 ps, because a move onto an upper net loads every register below it
     - no
   * - SRAM pins straight on the tree, in rounds
     - leads -25.5 to 43.0 ps at FF after four rounds, registers up to 495 ps before the balance
     - no
   * - one buffer beside each SRAM pin
     - leads 2.2 to 60.7 ps at FF after three rounds; with five rounds 12.5 to 48.9 ps, and the taps' wires left the registers at 351 to 448 ps after the balance
     - no
   * - one buffer at the tap driving the wire to the macro
     - leads 4.9 to 43.8 ps at FF: the wire into the 25 fF pin takes its delay at both corners alike
     - no
   * - two buffers, one at the tap and one at the pin
     - leads 21.8 to 50.7 ps at FF and 36.8 to 91.2 ps at SS; window 358.0 to 427.0 ps before the balance and 365.8 to 418.9 ps after it
     - yes

Results at the tree stage and at global route
---------------------------------------------

The adopted scripts (commit de839d8, with the global route calibration of da7ec40) against release 1.0 on the same placement::

    release 1.0  clock_check slow: register skew 101.9 ps, port registers farthest +69.7 ps, insertion 435.2 ps
                 clock_check fast: register skew 70.1 ps, port registers farthest +48.5 ps
    release 1.1  clock_check slow: register skew 50.1 ps, port registers farthest +25.6 ps, insertion 392.1 ps
                 clock_check fast: register skew 32.2 ps, port registers farthest -16.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 trial
   * - register skew at the tree stage, SS / FF
     - 101.9 / 70.1 ps
     - 50.1 / 32.2 ps
   * - port registers from their mean, SS / FF
     - +69.7 / +48.5 ps
     - +25.6 / -16.1 ps
   * - SRAM leads at the tree stage (flow figure)
     - -5.2 to 42.3 ps
     - 21.8 to 50.7 ps at FF, 36.8 to 91.2 ps at SS
   * - hold buffers in the database after the tree stage
     - 4,073 (177 of them before macro inputs)
     - 3,666 (46)
   * - setup and hold at the tree stage (flow estimate)
     - not compared
     - +16.6 ps, +3.3 ps
   * - hold buffers added at global route
     - 304
     - 173
   * - setup at global route after repair, the flow's own figure
     - +15.1 ps (platform values)
     - +15.06 ps (slow corner calibrated to extraction)
   * - setup at SS on the global route database, ``func`` constraints, calibrated estimate
     - +3.1 ps (-4.8 ps after extraction, before the ECO round)
     - +21.6 ps
   * - setup at SS on the global route database, the flow's constraints, calibrated estimate
     - -6.6 ps
     - -16.6 ps, on the scan enable of clock gates, which the ``func`` mode holds at 0
   * - global route overflow, length
     - 0, 618,270 um
     - 0, 619,055 um
   * - M6 over the banks, per bank row
     - 67 to 70%
     - 67.6 to 70.6%

The figures on the global route databases come from one OpenROAD session each that reads the database with its routes, the slow corner's calibrated values and either the flow's constraints or those of the ``func`` mode, and reports the worst slack of ``estimate_parasitics -global_routing``. The flow's constraints leave ``scan_en`` free at the functional period, so their worst paths run into the scan enable of clock gates, which sign-off times only in the 10 ns shift mode. After the repair the flow legalizes the new cells (up to 14.5 um of displacement) and routes the changed nets again, which is why its own last figure is better than the database's.

The register window still misses 1,106 registers by up to 18 ps after the balance. The latest are the 48 registers behind two tile copies of one clock gate (``_43851_``, 414 to 419 ps), for which no ungated net within 30 um is early enough without loading registers near the top of the window. The trial was not routed; the rebuild of release 1.1 routes these scripts and is recorded with its sign-off.
