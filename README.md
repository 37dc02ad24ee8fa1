# toe_slice

`toe_slice` is the transport offload buffer and retransmission slice of the DPU, one for each 100 Gb/s of offloaded TCP. It stages segment payload in a 32 KB buffer of sixteen 256x64 SRAM banks behind four 256-bit ports, allocates the buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells.

![toe_slice after detailed routing, the ECO round and fill (final DEF of the clean rebuild, runs/clean-rebuild.rst)](runs/routed.png)

The block is **signed off as release 1.0**. A whole `make signoff` on a clean rebuild, from an empty build folder, gave **SIGNOFF PASS** with 27 checks passed and every own check passing (runs/clean-rebuild.rst). RTL freeze is declared at commit b709ca3, and the outline is frozen with it at a core of 181.872 x 235.440 um (die 186.192 x 239.760 um). The RTL, the testbench and the reference model are held as released.

**Release 1.0** is the design, constraints and flow of commit 1358756, built by that clean rebuild, and it stays the release. `signoff run --release` on its final database, in the checkout of commit b6359b5, which adds only that run's record and a README line on CI, gave SIGNOFF PASS with 29 checks passed, the lock and the record among them. The table below is that release's. Commit 1358756 still builds it.

**Release 1.1 is not signed off.** It reworks the clock tree at the same RTL, bench and outline: the registers are balanced into a 30 ps window after the tree is built, each SRAM clock has a two-buffer feed from a tap that puts it about 45 ps ahead of its registers at FF, and the global route's slow corner takes layer values fitted to extraction (doc/plan.rst, runs/clock-tree-balance.rst, runs/rc-calibration.rst). Two attempts ran, each one `make signoff NUM_CORES=12` of one commit from a clean checkout with an empty build folder:

- Commit 8e8e174, 13,401 s: **SIGNOFF FAIL**, 27 passed, on the slew of four clock gate enables (runs/release-1.1-rebuild.rst).
- Commit 1d365fe, 14,227 s: **SIGNOFF FAIL**, 26 passed. One scan hop missed hold at FF by 0.15 ps, and the pending row for the slew, which the ECO round's new slew step had cleared, no longer matched a failure. `make clocks` failed on the final database with 78.9 ps of register skew at SS, because the ECO round's hold swaps slowed 128 clock buffers (runs/release-1.1-second-attempt.rst).

The second attempt met the SRAM lead (25.6 to 54.7 ps at FF before the ECO round) and the model check of the views. signoff/pending lists its two misses. Since then the scan replacement removes tie nets in name order, which makes the flow repeat to global route (runs/route-repeatability.rst); no rebuild of that commit has run.

| release 1.1 target | release 1.0 | first attempt (8e8e174) | second attempt (1d365fe) | met |
|---|---|---|---|---|
| register skew at most 55 ps at SS | 83.3 ps | 53.7 ps (50.0 ps before the ECO round) | 78.9 ps (51.1 ps before the ECO round) | no |
| port registers within sign-off's 55.55 ps from the tree alone | +72.5 ps before the ECO round | +28.6 ps before it | +28.8 ps before it, no clock swap for them | yes |
| every SRAM clock 20 to 100 ps ahead at SS and FF | 0.6 ps at FF | 17.5 ps at FF before the ECO round | 25.6 to 54.7 ps at FF, 35.5 to 86.4 ps at SS before it | yes in the second attempt |
| setup after extraction within 10 ps of the global route estimate | +15.1 ps against -4.8 ps | +21.6 ps against +0.5 ps (`func`) | +15.1 ps against -7.8 ps (flow constraints) | no |
| repeatable route at a fixed thread count | three marker sequences | cause not found | cause found and fixed after the second attempt; two builds at one thread gave the same databases to global route | to global route; whole route not repeated |
| hold buffers at global route, SLVT share | 304, 1.44% | 173, 1.39% | 173, 1.39% | yes |
| clock power, total power at TT | 8.68 mW, 193.06 mW | 8.86 mW, 193.17 mW | not read, 193.16 mW | no |
| hold after the ECO round, SS / TT / FF | +10.7 / +6.4 / +3.0 ps | +9.7 / +7.0 / +1.1 ps | +4.9 / +3.2 / -0.15 ps | no |

## Targets and results of release 1.0

Figures from the clean rebuild of release 1.0: its flow ran on commit e5fb6b8, and its ECO round, final stage, views, whole `signoff run --record` and own checks ran in `make signoff` on commit 1358756, in 2,976 s at 12 threads and 16,761 s for the whole rebuild (runs/clean-rebuild.rst, runs/signoff.csv), unless a row says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | met: +20.9 ps at SS in `func` after the ECO round (-4.8 ps in its own timing before it), +156.6 ps at TT, +218.2 ps at FF; `shift` and `scan` +344.8 ps at SS | `signoff run`, slack |
| hold | met at every corner | met: +10.7 ps at SS, +6.4 ps at TT and +3.0 ps at FF in all three modes after the ECO round (-10.1 ps at SS in the round's own timing before it) | `signoff run`, slack |
| clock tree | one tree; insertion at most 500 ps at SS, register skew at most 200 ps, SRAM clocks 0 to 100 ps ahead of their registers (the plan's bars at release 1.0, since tightened); port registers within 5% of the period of the mean (sign-off) | insertion 377.5 ps at SS and 237.5 ps at FF, register skew 83.3 and 61.1 ps; SRAM clocks 39.9 to 94.0 ps ahead at SS and 0.6 to 49.1 ps at FF; port registers within 41.4 ps at SS, 41.5 ps at TT and 42.0 ps at FF of their mean; clock slew 25.3 ps | `make clocks`, `signoff run` clocks |
| electrical | Liberty and SDC limits | no slew, capacitance or fanout over its limit in any mode at any corner; worst slew 0.317 ns at FF (limit 0.32) | `signoff run`, electrical |
| global route | no overflow | 0 overflow, 618,270 um | `make grt` |
| detailed route | no marker | 0 violations at iteration 7, 2:56:50 at 12 threads beside other runs (2:19:39 and iteration 6 in the closure rebuild); 515,834 um, 572,634 vias | runs/clean-rebuild.rst, runs/route-markers.rst |
| DRC, LVS | clean | drc 0 violations in 258 rules, lvs and routing pass with no open or short | `signoff run` |
| static IR drop | 3% per rail | 2.47% on VDD and 2.25% on VSS, the worst at the banks of row 2 | `signoff run`, ir; runs/ir-grid.rst |
| power | on the workload at 900 MHz | 193.1 mW at TT, an estimate on typical-only SRAM models: 166.0 mW in the macros, 8.7 mW clock and 2.9 mW leakage. A 256-word macro takes about 7.6 mW and the register file 7.0 mW. Of that, sign-off adds the full-access figure of 5 mW (2 mW for the register file) to each macro, and its Liberty model gives about 2.6 mW (5.0 mW) on the workload | `signoff run`, power |
| data port throughput | at least 950 beats per 1000 cycles, all four ports streaming | 999, smallest port | runs/signoff.csv |
| retirement | at least 450 segments per 1000 cycles | 481 with one walk engine | runs/signoff.csv |
| read latency | at most 7 cycles, every port and bank | 6 in the workload; 5 and 6 at segment starts on all four ports in one group, 7 with both writes aged (doc/floorplan.rst) | runs/signoff.csv, `test=data` |
| function | bench, coverage (90%), mutants (85% of 30, 70% of 20), gate simulation | bench 14 of 14; lines 99.4%, branches 98.0%; mutants 30 of 30 and 20 of 20; gatesim 22 of 22 on the synthesized and final netlists; equiv and rtl pass | `signoff run` |
| cells | about 48,000 | 48,278 in the synthesized netlist; 55,066 placed after the tree, repair and ECO. The limits' setting `cells` (96,000) is the size ceiling, and the size check holds the synthesized netlist to 1.5 times it; it stands at twice the estimate because synthesis settings alone move the count by half | `make vt`, runs/signoff.csv |
| SLVT share | at most 32% of cells | 1.44% of 55,066 cells | `make vt` |
| outline | 1.3 tall to 1 wide, 52% starting utilization | core 181.872 x 235.440 um, 52.12%, aspect 1.295; die 44,642 um2 | floorplan stage, `make check`, `signoff run` |
| keep-out | 30 x 30 um on the south edge, nothing below M5 | no cell, row, supply shape or M1 to M4 wire in it on the final database | `make check` |
| scan | full scan, 16 chains | 16 chains of 769 and 770 flops, ordered by clock leaf, flushed on the final netlist in 834 cycles | `make scan` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | written by `make views` from the ECO round's database; model check at slow, typical and fast and abstract check pass | `make views` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed; not applicable: lock (no locked copy beside the clone), frozen, antenna, rebuilt, levels, faults, record. The release run on the same database: SIGNOFF PASS, 29 passed, lock and record included | `signoff run`, `signoff run --release` |

## Open items

- Release 1.1 is not signed off (above). The ECO round's hold swaps take clock buffers from the hold paths' launch clocks; with clock cells left out, 29 endpoints on the second attempt's database had no cell to swap (worst -1.0 ps at FF), so they need hold buffers or more hold margin at global route. signoff/pending lists the hold miss and the final register skew.
- The global route calibration fitted its resistance factor of 1.75 on release 1.0's layout, and on release 1.1's it was 21 ps optimistic, so the margin at global route carried setup. A fit on more than one layout, or one per net class, has not been tried (runs/rc-calibration.rst).
- The balanced tree leaves less hold margin: release 1.1's ECO rounds needed 350 and 470 hold swaps, against 112 in release 1.0. Clock power grew by 0.18 mW with the 46 SRAM feed buffers.
- Routing time: 2:07:42 and 2:12:28 at 12 threads for release 1.1's attempts, 2:56:50 for release 1.0's clean rebuild beside other runs. 57% of the router's markers after its second iteration lie in the spine, on a quarter of the core (runs/route-markers.rst). A lower cell density there needs a rebuild from global placement, which has not been tried. The flow now repeats to global route at a fixed thread count (runs/route-repeatability.rst); two whole detailed routes of one database have not been compared.
- A connection must not be opened again while HOLDs for its old segments can still be presented, as the interface states under HOLD; a reuse count per descriptor would need new port bits (Design review, Weaknesses found later).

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

`make ci` is the test command. It runs the sign-off command's specification, bench, coverage and mutant checks beside the flow through global and detailed placement, each on half of the cores, then the early sign-off on the placed database, the floorplan check and its four bad copies, the four-state check after reset, the SLVT share and a flush of every scan chain, and prints each step's time. `.ci/run` installs what it needs and calls it with all the machine's cores. The early sign-off runs beside the floorplan, four-state, SLVT and scan checks, which only read the placed database or copies of it. In a fresh clone of commit cdda5e8 with this change, an empty HOME and all 15 threads of an idle machine, it ended with `8 passed, 0 failed` in 1,121 s; the flow through placement took 905 s, and the function checks 1,117 s from the start, beside it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` (GDS and final netlist), `make eco` (the ECO round on the final database, set in flow/eco.mk, with its threshold swaps in flow/eco_swaps.tcl), `make views` (the hand-off views, doc/integration.rst), `make check`, `make clocks` (insertion, register skew, port registers and SRAM clock lead at both corners, on the routed database before the ECO round and on the final one, against the plan's bars), `make model` (the Murphi models, outside CI), `make -f Makefile.bench bench` and `bench-engines` (the bench with one and four walk engines, with the counter wrap run `test=wrap`). Each own check has a target that must fail on a bad input: `check-bad`, `xcheck-bad`, `scan-bad`, `vt-bad`, `clocks-bad` and `views-bad`.

`make signoff` rebuilds the level to GDS, the ECO round and the views, runs the whole `signoff run` (`SIGNOFF_FLAGS=--record` records it), then the floorplan, four-state, SLVT, scan and clock checks on the final database and netlist, and prints its wall time. On the clean rebuild of release 1.0, after `make grt` and `make final`, it took 2,976 s at 12 threads; release 1.1's attempts ran it whole from an empty build folder in 13,401 s and 14,227 s at 12 threads.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with ORFS and OpenROAD, Yosys with its built-in slang front end, Verilator 5.046, KLayout with its Python module, rumur (Debian package) for the protocol models, and Python with NumPy for `tools/rc_fit.py`, which writes the global route's layer values in flow/layer_rc.tcl from a routed database and its extraction (runs/rc-calibration.rst).
