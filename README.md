# toe_slice

`toe_slice` is the transport offload buffer and retransmission slice of the DPU, one for each 100 Gb/s of offloaded TCP. It stages segment payload in a 32 KB buffer of sixteen 256x64 SRAM banks behind four 256-bit ports, allocates the buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells.

![toe_slice after detailed routing and fill (final DEF of the first full pass, runs/full-pass.rst)](runs/routed.png)

The block is **not signed off**. RTL freeze is declared at commit b709ca3, and the outline is frozen with it at a core of 181.872 x 235.440 um (die 186.192 x 239.760 um). The first full pass routed the whole design clean (0 router violations at iteration 6), streamed the GDS, wrote the hand-off views and ran the whole `signoff run` in both modes, `func` and `shift` (runs/full-pass.rst). The verdict was **SIGNOFF FAIL**: 25 checks passed, among them equiv, rtl, gatesim, drc, lvs, routing and clocks, and three failed: ir (6.6% at the buddy register file), slack (setup -11.1 ps on 36 endpoints, hold -12.0 ps on two scan inputs) and electrical (2 to 21 pins up to 8% over the slew limit). Each miss is a row in signoff/pending with its figure and cause, and a second whole run on the same database with those rows gave **SIGNOFF OPEN** (26 passed, the record check among them).

## Targets and results

Figures from the whole `signoff run` inside `make signoff` on the routed design of the first full pass (route on commit 6547dc5, final stage and sign-off on commit e32ac7f; runs/full-pass.rst, runs/signoff.csv) unless a row says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | **missed**: setup -11.1 ps at SS in `func` (36 of 26,464 endpoints, -344.6 ps in all, descriptor hold registers); +162.3 ps at TT, +221.7 ps at FF; `shift` +344.6 ps at SS | `signoff run`, slack |
| hold | met at every corner | **missed**: -12.0 ps at SS, -6.6 ps at TT, -6.7 ps at FF on `scan_in[6]` and `scan_in[14]` paths (2 and 5 endpoints), the same in both modes | `signoff run`, slack |
| reset input | bounded delay into the synchroniser | +344.6 ps at SS (flow report, final stage) | runs/full-pass.rst |
| clock tree | one tree; insertion at most 500 ps at SS, register skew at most 200 ps, SRAM clocks 0 to 100 ps ahead of their registers (plan) | insertion 394.2 ps at SS and 234.8 ps at FF, register skew 100.0 and 58.7 ps, SRAM clocks 17.5 to 47.8 ps ahead at FF; sign-off clocks passes (latency 342 ps, port skew 47 ps, clock slew 24.5 ps) | `make clocks`, `signoff run` |
| electrical | Liberty and SDC limits | **missed**: slew over 0.32 ns on 2 pins at SS, 11 at TT, 21 at FF, worst 0.345 ns | `signoff run`, electrical |
| global route | no overflow | 0 overflow, 614,070 um, M6 over the banks 67 to 71% per bank row | runs/full-pass.rst |
| detailed route | no marker | 0 violations at iteration 6, 2:08:26 at 12 threads; 509,393 um, 572,857 vias | runs/full-pass.rst |
| DRC, LVS | clean | drc 0 violations, lvs passes, routing passes | `signoff run` |
| static IR drop | 3% per rail | **missed**: 6.6% on VDD and VSS at the buddy register file, which one M5 strap feeds; 3.1 to 3.5% in the rows below it | `signoff run`, ir |
| power | on the workload at 900 MHz | 193.2 mW at TT (2.9 mW leakage; each SRAM about 2.6 mW, the register file 5.0 mW) | `signoff run`, power |
| data port throughput | at least 950 beats per 1000 cycles, all four ports streaming | 999, smallest port | runs/signoff.csv |
| retirement | at least 450 segments per 1000 cycles | 481 with one walk engine | runs/signoff.csv |
| read latency | at most 7 cycles, every port and bank | 6 in the workload, 7 in the contended case of `test=data` | runs/signoff.csv |
| function | bench, coverage (90%), mutants (85% of 30, 70% of 20), gate simulation | bench 14 of 14; lines 99.4%, branches 98.0%; mutants 28 of 30 and 20 of 20; gatesim 22 of 22 on the synthesized and final netlists; equiv and rtl pass | `signoff run` |
| cells | about 48,000 | 48,278 in the synthesized netlist; 57,780 placed after the tree and repair. The limits' setting `cells` (96,000) is the size ceiling, and the size check holds the synthesized netlist to 1.5 times it; it stands at twice the estimate because synthesis settings alone move the count by half | runs/signoff.csv |
| SLVT share | at most 32% of cells | 1.20% of 57,780 cells on the final database | `make vt` |
| outline | 1.3 tall to 1 wide, 52% starting utilization | core 181.872 x 235.440 um, 52.12%, aspect 1.295; 55.1% after the tree and repair | floorplan stage, `make check`, `signoff run` |
| keep-out | 30 x 30 um on the south edge, nothing below M5 | no cell, row, supply shape or M1 to M4 wire in it on the final database | `make check` (after commit 697459f) |
| scan | full scan, 16 chains | 16 chains of 769 and 770 flops, flushed on the final netlist in 834 cycles | `make scan` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed, ir, slack and electrical failed; SIGNOFF OPEN in a second run with the misses listed | `signoff run` |

## Open items

- Timing: setup -11.1 ps (36 endpoints), hold -12.0 ps (7 endpoints on two scan inputs) and slew (up to 21 pins) miss at sign-off. The ECO stage (`make eco`, flow/eco.tcl) repaired setup to +19.2 ps and hold to +5.0 ps in its trial, but the router's first pass then went over the whole block again, about as slow as the first route, and the trial was stopped. The round is off (`ECO_STEPS` empty in flow/eco.mk) until a session has the two to three hours it needs; a design step for the slews is in the script and has not run.
- IR drop: the buddy register file takes all its supply through one M5 strap. A macro grid with denser straps over it changes the floorplan stage and needs a rerun from there.
- `make signoff` has run from the routed database on (2,877 s for the final stage, views, the whole `signoff run` and the own checks). The stages before it ran in this and the earlier session: the floorplan and placement about 12 minutes, the clock tree 5:20, global route 17:06 and detailed route 2:08:26, so a rebuild from a clean checkout takes about three and a half hours at 12 threads. It has not run in one piece.
- In that `make signoff`, `make check` failed on 54 nets that it read as routed through the keep-out: the check read stale points of its wire decoder. Fixed in commit 697459f, after which it passes on the final database; the recorded `make signoff` predates the fix.
- The final stage's own timing report reads the SDC written at the clock tree, whose port budgets keep the reference pins chosen there (hold -10.8 ps on `scan_in[6]` against sign-off's -12.0 ps). The views (`make views`) time each corner afresh and give sign-off's figures: setup -11.1 ps and hold -12.0 ps at SS, +221.7 and -6.7 ps at FF.
- Two mutants survive within the bars (runs/bench-function.rst), and a HOLD left waiting across a CLOSE and a new OPEN with the same initial sequence number can match the new connection's segment (doc/design_review.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | simulation models of the SRAM macros with the pins of their LEF views |
| `tb/`, `model/toe_model.sv` | the self-checking testbench and its reference model |
| `model/murphi/` | Murphi models of the list protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the block's own Tcl by stage |
| `tools/` | the floorplan, clock tree and SLVT checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, floorplan note, design review, protocol models |
| `runs/` | run table and run records |

## Use

`make ci` is the test command. It runs the sign-off command's specification, bench, coverage and mutant checks, the flow through global and detailed placement, the early sign-off on the placed database, the floorplan check and its three bad copies, the four-state check after reset, the SLVT share and a flush of every scan chain. `.ci/run` installs what it needs and calls it. In a fresh clone with an empty HOME and three threads it took 38 minutes, beside a 12-thread `signoff run`, and ended with `8 passed, 0 failed` (commit f3f4060); the mutant check and the flow take most of it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` (GDS and final netlist), `make eco` (one ECO round on the final database, set in flow/eco.mk and off for now), `make views` (the hand-off views: GDS, netlist, SPEF, SDC, abstract LEF and a timing model and report for each corner, written in a session of its own), `make check`, `make clocks` (insertion, skew and SRAM clock lead at both corners), `make model` (the Murphi models, outside CI), `make -f Makefile.bench bench` and `bench-engines` (the bench with one and four walk engines). Each own check has a target that must fail on a bad input: `check-bad`, `xcheck-bad`, `scan-bad`, `vt-bad` and `clocks-bad`.

`make signoff` rebuilds the level to GDS, the ECO round and the views, runs the whole `signoff run` (`SIGNOFF_FLAGS=--record` records it), then the floorplan, four-state, SLVT, scan and clock checks on the final database and netlist, and prints its wall time. From the routed database on it took 2,877 s at 12 threads (runs/full-pass.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with ORFS and OpenROAD, Yosys with its built-in slang front end, Verilator 5.046, KLayout with its Python module, and rumur (Debian package) for the protocol models.
