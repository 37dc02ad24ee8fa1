Runs
====

Each row is a run of the flow on the full design. Its thread count is the one that its run record or its stage logs give (``NUM_CORES`` of the flow, ``-j`` of the sign-off command), and not recorded where neither gives one. Slack is setup at SS (WC libraries) with 5% derates and 33 ps uncertainty, with ideal clocks before the clock tree. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, two engines
     - not recorded
     - 450d152
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,670
     - synthesis-walk-engines.rst
   * - first placement, stacked north band
     - 8
     - b709ca3
     - detailed placement
     - +40.8
     - 0
     - not run
     - not run
     - not run
     - 7,686 after scan
     - placement.rst
   * - buddy file in the north-east corner
     - 8
     - b709ca3
     - detailed placement
     - -0.5
     - -1.7
     - -17.0 (ideal clocks)
     - not run
     - not run
     - 7,858 (design area 22,488 with macros)
     - placement.rst
   * - clock tree
     - 8
     - b709ca3
     - clock tree
     - -43.8 (``rst_n``), clk +0.8
     - -43.8
     - +4.5
     - 
     - not run
     - 8,723
     - clock-tree.rst
   * - global route
     - 12
     - b709ca3
     - global route
     - -59.2 (``rst_n``)
     - -59.2
     - +5.0
     - 0
     - not run
     - 8,783
     - global-route.rst
   * - clock tree, ``rst_n`` arrival on the ideal edge
     - 12
     - b709ca3
     - clock tree
     - +0.8
     - 0
     - +4.5
     - 
     - not run
     - 8,723
     - detailed-route.rst
   * - global route, same run
     - 12
     - b709ca3
     - global route
     - +0.4
     - 0
     - +5.0
     - 0
     - not run
     - not recorded
     - detailed-route.rst
   * - detailed route, bank rows stacked flush
     - 12
     - b709ca3
     - detailed route, stopped at iteration 23
     - not read
     - not read
     - not read
     - 0
     - 12 (M4 spacing at the bank row boundaries)
     - 
     - detailed-route.rst
   * - clock tree, bank rows 2.16 um apart
     - 12
     - b709ca3
     - clock tree
     - +0.5
     - 0
     - +1.6
     - 
     - not run
     - 8,930 (design area 23,560 with macros)
     - detailed-route.rst
   * - global route, same run
     - 12
     - b709ca3
     - global route
     - +0.2
     - 0
     - +5.0
     - 0
     - not run
     - not recorded
     - detailed-route.rst
   * - SRAM tap on the data-pin registers
     - 3
     - b709ca3
     - global route
     - +0.3
     - 0
     - +5.0
     - 0
     - not run
     - not recorded
     - sram-clock-tap.rst
   * - first full pass: route, final stage and whole sign-off
     - 12
     - b709ca3
     - detailed route clean at iteration 6, GDS, whole ``signoff run`` (FAIL: ir, slack, electrical)
     - -11.1 (sign-off, SS, extracted)
     - -344.6
     - -12.0 (sign-off, SS; -6.7 at FF)
     - 0
     - 0 (router and sign-off deck)
     - 8,742.5 (utilization 55.1% with macros)
     - full-pass.rst
   * - ECO trial on that final database
     - not recorded
     - b709ca3
     - repair done, reroute stopped at 30% of its first pass
     - +19.2 (flow estimate)
     - 0
     - +5.0 (flow estimate)
     - 
     - not reached
     - not recorded
     - full-pass.rst
   * - closure rebuild: clock tree with chains by clock leaf, own grid over the narrow macros, repair margins
     - 10
     - b709ca3
     - clock tree
     - +15.0
     - 0
     - +3.2
     - 
     - not run
     - design area 23,350 with macros (55%)
     - closure-rebuild.rst
   * - global route, same run
     - 10
     - b709ca3
     - global route
     - +15.1
     - 0
     - +5.0
     - 0
     - not run
     - not recorded
     - closure-rebuild.rst
   * - closure rebuild: detailed route and final stage
     - 12
     - b709ca3
     - detailed route clean at iteration 6, GDS
     - -8.9 (ECO session, SS, extracted, flow SDC)
     - -122.5
     - -10.0 (same; -7.6 at FF)
     - 0
     - 0 (router)
     - not recorded
     - closure-rebuild.rst
   * - ECO round on that database, setup alone
     - not recorded
     - b709ca3
     - 31 threshold swaps, no wire changed, final stage
     - +22.3 (views, SS, extracted)
     - 0
     - -7.8 (views, SS)
     - 
     - not rerouted
     - not recorded
     - eco-round.rst
   * - whole sign-off of the closure rebuild after the ECO round
     - 12
     - b709ca3
     - whole ``signoff run --record`` (FAIL: slack on hold, clocks on port skew; ir and electrical only on stale pending rows)
     - +20.1 (sign-off, SS, extracted)
     - 0
     - -10.8 (sign-off, SS; -7.6 at FF)
     - 0
     - 0 (router and sign-off deck)
     - 8,547.7 (utilization 54.6% with macros)
     - closure-rebuild.rst
   * - ECO round of clock, setup and hold swaps on that database
     - 3
     - b709ca3
     - 122 threshold swaps, no wire changed, final stage, then ``signoff run --only parasitics,slack,clocks,electrical,drc,lvs`` (all items pass)
     - +20.1 (sign-off, SS, extracted)
     - 0
     - +3.0 (sign-off, FF; +11.3 at SS)
     - 
     - 0 (sign-off deck)
     - not recorded
     - eco-round.rst
   * - clean rebuild from an empty build folder and ``make signoff``
     - 10 to global route, 12 after
     - b709ca3
     - GDS, ECO round of 175 swaps, views, whole ``signoff run --record`` (PASS, 27 passed) and own checks
     - +20.9 (sign-off, SS, extracted)
     - 0
     - +3.0 (sign-off, FF; +10.7 at SS)
     - 0
     - 0 (router and sign-off deck)
     - 8,547.7 (utilization 54.6% with macros)
     - clean-rebuild.rst
   * - release run on the clean rebuild's database
     - 12
     - b709ca3
     - ``signoff run --release`` (PASS, 29 passed)
     - +20.9 (sign-off, SS, extracted)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 (router and sign-off deck)
     - 8,547.7
     - clean-rebuild.rst
   * - global route estimate calibrated to the clean rebuild's extraction (no stage built)
     - 4
     - b709ca3
     - timing sessions on the clean rebuild's global route and final databases
     - -6.6 (estimate, flow constraints; +15.1 with the platform values, -4.8 extracted)
     - 
     - 
     - 
     - 
     - 
     - rc-calibration.rst
   * - clock tree trial of release 1.1's scripts on the clean rebuild's placement
     - 6
     - b709ca3
     - global route
     - +21.6 (``func`` constraints, calibrated estimate, SS); -16.6 with the flow's constraints, on clock gate scan enables
     - 0 (``func``)
     - +4.6 (estimate); 173 hold buffers at global route
     - 0
     - 
     - not recorded (54,551 cells)
     - clock-tree-balance.rst
   * - release 1.1 first attempt, clean checkout of 8e8e174 and ``make signoff``
     - 12
     - b709ca3
     - GDS, ECO round of 370 swaps, views, whole ``signoff run --record`` (FAIL: electrical, 4 pins over the slew limit; 27 passed) and own checks (views and clocks fail)
     - +21.2 (sign-off, SS, extracted; +0.5 before the ECO round)
     - 0
     - +1.1 (sign-off, FF; +9.7 at SS)
     - 0
     - 0 (router and sign-off deck)
     - 8,513.5
     - release-1.1-rebuild.rst
   * - ECO round with the slew step on a copy of that routed database
     - 2 (round), 4 (sign-off)
     - b709ca3
     - 371 swaps, then ``signoff run --only parasitics,slack,electrical`` (all pass)
     - +21.2 (sign-off, SS)
     - 0
     - +1.1 (sign-off, FF)
     - 
     - 
     - 
     - release-1.1-rebuild.rst
   * - tree stage of commit 1d365fe on the first attempt's placement
     - 8
     - b709ca3
     - clock tree
     - +16.6 (estimate)
     - 0
     - +4.2 (estimate); SRAM clocks 30.1 to 50.7 ps ahead at FF
     - 
     - 
     - 
     - release-1.1-second-attempt.rst
   * - hold round variants on the first attempt's final database
     - 4
     - b709ca3
     - ECO round timing only
     - +21.2 to +21.3 (round, SS)
     - 0
     - +3.0 (round, FF) at best, 12 passes
     - 
     - 
     - 
     - release-1.1-second-attempt.rst
   * - two builds to global route with the name-ordered scan replacement
     - 1
     - b709ca3
     - global route, identical databases at every stage
     - 
     - 
     - 
     - 
     - 
     - 
     - route-repeatability.rst
   * - release 1.1 second attempt, clean checkout of 1d365fe and ``make signoff``
     - 12
     - b709ca3
     - GDS, ECO round of 483 swaps, views, whole ``signoff run --record`` (FAIL: slack, hold -0.15 ps at FF; electrical, stale pending row; 26 passed) and own checks (clocks fails, skew 78.9 ps)
     - +22.4 (sign-off, SS, extracted; -7.8 before the ECO round)
     - 0
     - -0.15 (sign-off, FF; +4.9 at SS)
     - 0
     - 0 (router and sign-off deck)
     - 8,513.5
     - release-1.1-second-attempt.rst
   * - release 1.2 first run, clean checkout of ac761d1 and ``make signoff``
     - 12
     - 7d7e22d
     - GDS, ECO round of 362 swaps, views, whole ``signoff run --record`` (OPEN: hold -0.857 ps at FF under the pending row; 27 passed) and own checks (clocks fails, skew 125.6 ps)
     - +20.6 (sign-off, SS, extracted; -25.8 before the ECO round, flow constraints)
     - 0
     - -0.857 (sign-off, FF)
     - 0
     - 0 (router and sign-off deck)
     - 8,656.3
     - release-1.2-rebuild.rst
   * - release 1.2 second run, same build folder at cdf3d16, ``make signoff`` from the ECO round
     - 12
     - 7d7e22d
     - ECO round of 363 swaps with the setup floor, views, whole ``signoff run --record`` (PASS, 28 passed) and own checks (clocks fails, skew 125.6 ps)
     - +19.1 (sign-off, SS, extracted)
     - 0
     - +1.06 (sign-off, FF; +10.7 at SS)
     - 0
     - 0 (router and sign-off deck)
     - 8,656.3
     - release-1.2-rebuild.rst
   * - trial rebuild with a queue waiting flag and the balance fix (not adopted), clean clone and ``make signoff``
     - 12
     - trial RTL on 7d7e22d
     - GDS, ECO round of 524 swaps, views, whole ``signoff run`` (FAIL: electrical, one scan output slew; clocks, one register clock slew; 26 passed) and own checks (clocks fails, skew 68.8 ps, one SRAM lead 119.4 ps)
     - +20.2 (ECO round, SS)
     - 0
     - +1.4 (ECO round, FF)
     - 0
     - 0 (router)
     - 
     - release-1.2-rebuild.rst
   * - release 1.3 first build (RTL 053b693, flow of 36af622), clean clone and ``make signoff``
     - 12
     - 053b693
     - GDS, ECO round of 351 hold swaps, views, whole ``signoff run --record`` (PASS, 28 passed) and own checks (all pass, register skew 54.7 ps)
     - +20.2 (sign-off, SS, extracted; +5.4 at global route, flow constraints)
     - 0
     - +0.04 (sign-off, FF; +9.7 at SS)
     - 0
     - 0 (router and sign-off deck)
     - 8,585.2
     - release-1.3-rebuild.rst
   * - release 1.3 build (RTL d0e9d0a), clean clone of 1cd862b and ``make signoff``, sign-off at 2d82249
     - 12
     - d0e9d0a
     - GDS, ECO round of 264 swaps, ``signoff run`` stopped after FAIL on slack (hold -9.15 ps at FF) and electrical (20 pins of one net at SS); own clock check before the ECO round passes (skew 53.4 ps)
     - +20.3 (ECO round, SS; -41.2 before it, flow constraints; -2.8 at global route)
     - 0
     - -9.15 (sign-off, FF)
     - 0
     - 0 (router)
     - 
     - release-1.3-rebuild.rst
   * - release 1.3 with the refitted global route estimate (commit 6bc4995, ECO round of 6907b7d), ``make signoff`` from global route on in a copy of the release build's folder, then ``signoff run --record`` and ``--release``
     - 12
     - d0e9d0a
     - GDS, ECO round of 289 swaps and 204 buffers with every net routed again, views, ``signoff run --record`` (PASS, 28 passed), ``--release`` (PASS, 29 passed) and own checks (all pass, register skew 53.4 ps)
     - +15.6 (sign-off, SS, extracted; +15.2 before the ECO round and +10.7 at global route, flow constraints)
     - 0
     - +2.2 (sign-off, FF; +3.2 at SS)
     - 0
     - 0 (router and sign-off deck)
     - 8,666.1
     - release-1.3-rebuild.rst, rc-calibration.rst
