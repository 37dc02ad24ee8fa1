# toe_slice

`toe_slice` is the transport offload buffer and retransmission slice of the DPU, one for each 100 Gb/s of offloaded TCP. It stages segment payload in a 32 KB buffer of sixteen 256x64 SRAM banks behind four 256-bit ports, allocates the buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells.

![toe_slice after detailed routing, the ECO round and fill (final DEF of the closure rebuild, runs/closure-rebuild.rst)](runs/routed.png)

The block is **not signed off** yet. RTL freeze is declared at commit b709ca3, and the outline is frozen with it at a core of 181.872 x 235.440 um (die 186.192 x 239.760 um). The closure rebuild reran the flow from the floorplan with a denser grid over the two narrow macros, repair margins from placement to global route, and scan chains reordered by clock leaf after the tree, and it routed clean at iteration 6. The ECO round on its routed database now changes thresholds alone, so no wire is routed again: 10 clock buffers to SLVT for the port registers and one SRAM clock, 31 cells to faster thresholds for setup and 81 to slower ones for hold. On that database sign-off's layout checks (parasitics, slack, clocks, electrical, drc and lvs) passed every item, and `make clocks` passed. The whole `signoff run` last ran before this round (SIGNOFF FAIL on hold and port skew, runs/closure-rebuild.rst), and a whole `make signoff` from a clean checkout has not finished. signoff/pending is empty.

## Targets and results

Figures from the layout checks of `signoff run` on the database of the ECO round of commit e5e8195 (runs/eco-round.rst), and from the whole `signoff run --record` before that round (runs/closure-rebuild.rst, runs/signoff.csv) for the rows that the round does not change, unless a row says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | met: +20.1 ps at SS in `func` after the ECO round (-8.9 ps before it), +167.9 ps at TT, +226.7 ps at FF; `shift` and `scan` +344.7 ps at SS | `signoff run`, slack |
| hold | met at every corner | met: +11.3 ps at SS, +6.7 ps at TT and +3.0 ps at FF in all three modes after the ECO round (-10.8, -4.4 and -7.6 ps before it) | `signoff run`, slack |
| clock tree | one tree; insertion at most 500 ps at SS, register skew at most 200 ps, SRAM clocks 0 to 100 ps ahead of their registers (plan); port registers within 5% of the period of the mean (sign-off) | insertion 378.0 ps at SS and 236.2 ps at FF, register skew 84.0 and 59.5 ps; every SRAM clock ahead, by 1.0 ps at least (bank 1 of group 3 at FF); port registers within 41.4 ps at SS, 40.7 ps at TT and 41.0 ps at FF of their mean (67.6 ps at SS before the ECO round); clock slew 23.5 ps | `make clocks`, `signoff run` clocks |
| electrical | Liberty and SDC limits | no slew, capacitance or fanout over its limit in any mode at any corner; worst slew 0.317 ns at FF (limit 0.32) | `signoff run`, electrical |
| global route | no overflow | 0 overflow, 618,270 um, M6 over the banks 67 to 70% per bank row | runs/closure-rebuild.rst |
| detailed route | no marker | 0 violations at iteration 6, 2:19:39 at 12 threads; 515,811 um, 572,646 vias | runs/closure-rebuild.rst, runs/route-markers.rst |
| DRC, LVS | clean | drc 0 violations, lvs passes with no open or short, on the ECO round's database; routing passed before the round, which moves no wire | `signoff run` |
| static IR drop | 3% per rail | 2.47% on VDD and 2.25% on VSS, the worst at the banks of row 2; 6.6% in the first full pass, at the register file | `signoff run`, ir; runs/ir-grid.rst |
| power | on the workload at 900 MHz | 193.1 mW at TT (166.0 mW in the macros, 8.7 mW clock, 2.9 mW leakage; each SRAM about 2.6 mW, the register file 5.0 mW) | `signoff run`, power |
| data port throughput | at least 950 beats per 1000 cycles, all four ports streaming | 999, smallest port | runs/signoff.csv |
| retirement | at least 450 segments per 1000 cycles | 481 with one walk engine | runs/signoff.csv |
| read latency | at most 7 cycles, every port and bank | 6 in the workload; 5 and 6 at segment starts on all four ports in one group, 7 with both writes aged (doc/floorplan.rst) | runs/signoff.csv, `test=data` |
| function | bench, coverage (90%), mutants (85% of 30, 70% of 20), gate simulation | bench 14 of 14; lines 99.4%, branches 98.0%; mutants 30 of 30 and 20 of 20; gatesim 22 of 22 on the synthesized and final netlists; equiv and rtl pass | `signoff run` |
| cells | about 48,000 | 48,278 in the synthesized netlist; 55,066 placed after the tree, repair and ECO (57,780 in the first full pass). The limits' setting `cells` (96,000) is the size ceiling, and the size check holds the synthesized netlist to 1.5 times it; it stands at twice the estimate because synthesis settings alone move the count by half | `make vt`, runs/signoff.csv |
| SLVT share | at most 32% of cells | 1.40% of 55,066 cells on the ECO round's database (1.39% before it) | `make vt` |
| outline | 1.3 tall to 1 wide, 52% starting utilization | core 181.872 x 235.440 um, 52.12%, aspect 1.295; die 44,642 um2 | floorplan stage, `make check`, `signoff run` |
| keep-out | 30 x 30 um on the south edge, nothing below M5 | no cell, row, supply shape or M1 to M4 wire in it on the final database | `make check` |
| scan | full scan, 16 chains | 16 chains of 769 and 770 flops, ordered by clock leaf, flushed on the final netlist in 834 cycles | `make scan` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | written by `make views` from the final database; model check at slow, typical and fast and abstract check pass | `make views` |
| sign-off | SIGNOFF PASS | not reached. The layout checks pass on the ECO round's database. The whole run before the round gave SIGNOFF FAIL (24 passed, slack on hold and clocks on port skew, which the round closed) | `signoff run` |

## Open items

- A whole `make signoff` from a clean checkout, with `signoff run --record` on the ECO round's database, has not finished, so the block is not signed off and release 1.0 is not made. The figures above come from the layout checks on that database and from the whole run before the round.
- The ECO round leaves 3.0 ps of hold at FF and a lead of 1.0 ps for the clock of bank 1 of group 3 at FF. Both pass, with little room. The round's clock step may swap only the leaf buffer and its parent for an SRAM, and a larger lead needs the SRAM's clock pin on another branch, which is a change to the tree.
- The clock tree's register skew is 84 ps at SS, from branches of different depth behind the clock gates (runs/closure-rebuild.rst). The tree itself was not changed, and the port registers are brought within their bar by threshold swaps after routing.
- Routing time: 2:19:39 at 12 threads. 57% of the router's markers after its second iteration lie in the spine, on a quarter of the core (runs/route-markers.rst). A lower cell density there needs a rebuild from global placement, which has not been tried. A rebuild from the floorplan at 10 threads and a route at 12 did not repeat the route exactly (9,712 against 9,824 markers at 80% of the first pass).
- CI passed in a fresh clone of commit 1358756 with three threads beside a detailed route (function 1,695 s beside the flow steps); it has not been timed on an idle machine, and the function checks on one core set its length at about 28 minutes.
- A HOLD left waiting across a CLOSE and a new OPEN with the same initial sequence number can match the new connection's segment, as the interface states (doc/design_review.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | simulation models of the SRAM macros with the pins of their LEF views |
| `tb/`, `model/toe_model.sv` | the self-checking testbench and its reference model |
| `model/murphi/` | Murphi models of the list protocol (`make model`) |
| `constraints/` | SDC for the `func`, `shift` and `scan` modes, and the flow's own |
| `flow/` | ORFS settings and the block's own Tcl by stage, repair margins in `flow/repair.mk`, the ECO round in `flow/eco.tcl` and `flow/eco.mk` |
| `tools/` | the floorplan, clock tree, SLVT, model and abstract checks, the layout, drop and marker maps |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, floorplan note, integration notes, design review, protocol models |
| `runs/` | run table and run records |

## Use

`make ci` is the test command. It runs the sign-off command's specification, bench, coverage and mutant checks beside the flow through global and detailed placement, each on half of the cores, then the early sign-off on the placed database, the floorplan check and its three bad copies, the four-state check after reset, the SLVT share and a flush of every scan chain, and prints each step's time. `.ci/run` installs what it needs and calls it with all the machine's cores. In a fresh clone of commit 1358756 with an empty HOME and three threads, beside a 12-thread detailed route, it ended with `8 passed, 0 failed`; the function checks took 1,695 s on one core, and the flow steps 1,695 s in all on two (the flow through placement 1,071 s, the early sign-off 452 s, the scan flush 133 s). It was not timed on an idle machine.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` (GDS and final netlist), `make eco` (the ECO round on the final database, set in flow/eco.mk, with its threshold swaps in flow/eco_swaps.tcl), `make views` (the hand-off views, doc/integration.rst), `make check`, `make clocks` (insertion, skew and SRAM clock lead at both corners), `make model` (the Murphi models, outside CI), `make -f Makefile.bench bench` and `bench-engines` (the bench with one and four walk engines, with the counter wrap run `test=wrap`). Each own check has a target that must fail on a bad input: `check-bad`, `xcheck-bad`, `scan-bad`, `vt-bad`, `clocks-bad` and `views-bad`.

`make signoff` rebuilds the level to GDS, the ECO round and the views, runs the whole `signoff run` (`SIGNOFF_FLAGS=--record` records it), then the floorplan, four-state, SLVT, scan and clock checks on the final database and netlist, and prints its wall time.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with ORFS and OpenROAD, Yosys with its built-in slang front end, Verilator 5.046, KLayout with its Python module, and rumur (Debian package) for the protocol models.
