# toe_slice

`toe_slice` is the transport offload buffer and retransmission slice of the DPU, one for each 100 Gb/s of offloaded TCP. It stages segment payload in a 32 KB buffer of sixteen 256x64 SRAM banks behind four 256-bit ports, allocates the buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells.

![toe_slice after detailed placement, bank rows 2.16 um apart (commit d55faa5)](runs/placed-row-gap.png)

The block is **not signed off**. RTL freeze is declared at commit b709ca3, and the outline is frozen with it at a core of 181.872 x 235.440 um (die 186.192 x 239.760 um). The RTL, the testbench, the protocol models and the flow through global route pass their checks. The first detailed route ended on 12 M4 spacing markers that no route could remove, because the banks of a column were stacked flush (runs/detailed-route.rst). The bank rows now stand 2.16 um apart. The run with that floorplan passed the clock tree and global route and was in its second routing pass when the session ended, so no GDS, no hand-off views and no whole `signoff run` exist yet.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | setup +0.5 ps after the clock tree, +0.2 ps after global route (flow timing, estimated parasitics, commit d55faa5); not yet timed on extracted parasitics | runs/detailed-route.rst |
| hold | met at FF | +1.6 ps after the clock tree, +5.0 ps after global route (6,868 and 620 hold buffers) | runs/detailed-route.rst |
| reset input | bounded delay into the synchroniser | +343.7 ps at SS after the clock tree | runs/detailed-route.rst |
| clock tree | one tree; insertion at most 500 ps at SS, register skew at most 200 ps, SRAM clocks 0 to 100 ps ahead of their registers (plan) | insertion 436.9 ps and register skew 107.8 ps at SS, 271.9 and 76.7 ps at FF, SRAM clock lead 4.4 to 95.9 ps; passes (placement estimate on the clock tree database of commit d55faa5) | `make clocks` |
| global route | no overflow | 0 overflow, 614,981 um, M6 over the banks 67 to 71% per bank row | runs/detailed-route.rst |
| detailed route | no marker | flush bank rows: 12 M4 spacing markers at the bank row boundaries, stopped at iteration 23. Rows apart: 17,599 after the first pass, stopped in the second | runs/detailed-route.rst |
| data port throughput | at least 950 beats per 1000 cycles, all four ports streaming | 999, smallest port | runs/signoff.csv, runs/bench-function.rst |
| retirement | at least 450 segments per 1000 cycles | 481 with one walk engine | runs/signoff.csv |
| read latency | at most 7 cycles, every port and bank | 6 in the workload, 7 in the contended case of `test=data` | runs/signoff.csv |
| function | bench, coverage (90%), mutants (26 of 30, 14 of 20) | bench 14 of 14, coverage passes, mutants 28 of 30 and 20 of 20; gate simulation of the synthesized netlist passes all 11 runs | `signoff --only lock,design,bench,coverage,mutants,size`, `--only gatesim` |
| cells | about 48,000 | 48,278 in the synthesized netlist | runs/signoff.csv |
| SLVT share | at most 32% of cells | 0% after placement (99.9% LVT) | `make vt` |
| outline | 1.3 tall to 1 wide, 52% starting utilization | core 181.872 x 235.440 um, 52.12%, aspect 1.295 | floorplan stage, `make check` |
| keep-out | 30 x 30 um on the south edge, nothing below M5 | placement and M1 to M4 blockages checked on the placed database | `make check` |
| scan | full scan, 16 chains | 16 chains of 769 and 770 flops, flushed in simulation | `make scan` |
| static IR drop | 3% per rail | not run (hand estimate 1.4% in doc/floorplan.rst) | |
| DRC, LVS, sign-off | SIGNOFF PASS | not reached | |

## Open items

- No routed database, GDS, hand-off views or whole `signoff run` exist yet. The first detailed route was stopped at its 23rd iteration with 12 markers that came from the floorplan, and the run with the corrected floorplan was stopped in its second pass when the session ended. `make final`, `make views`, `make clocks` on extracted parasitics and `make signoff` have therefore not run.
- On the run of commit d55faa5 the SRAM clock pins lead their registers by 4.4 ps (free stack, FF) to 95.9 ps, short of the planned 50 ps at FF for some, and on the earlier floorplan two macros were up to 9.3 ps late at FF. Since commit 6150511 the tap is chosen against the registers on the macro's data pins, which gave 20.1 to 50.0 ps at FF and 367 fewer hold buffers through global route in a 3-thread build (runs/sram-clock-tap.rst). It has not been routed.
- The locked limits give a planned size of 96,000 cells, twice the requirements' "about 48,000". The row `limits_cells` in signoff/pending keeps that open. The design follows the requirements.
- Two mutants survive within the bars (runs/bench-function.rst), and a HOLD left waiting across a CLOSE and a new OPEN with the same initial sequence number can match the new connection's segment (doc/design_review.rst).
- Detailed routing takes about two hours at 12 threads, most of it in the first two passes on M2.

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

`make ci` is the test command. It runs the sign-off command's specification, bench, coverage and mutant checks, the flow through global and detailed placement, the early sign-off on the placed database, the floorplan check and its two bad copies, the four-state check after reset, the SLVT share and a flush of every scan chain. `.ci/run` installs what it needs and calls it. In a fresh clone with an empty HOME and three threads it took 27 minutes and ended with `8 passed, 0 failed` (commit c93c311); the mutant check and the flow take most of it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` (GDS and final netlist), `make views` (the hand-off views: GDS, netlist, SPEF, SDC, abstract LEF and a timing model and report for each corner, written in a session of its own), `make check`, `make clocks` (insertion, skew and SRAM clock lead at both corners), `make model` (the Murphi models, outside CI), `make -f Makefile.bench bench` and `bench-engines` (the bench with one and four walk engines). Each own check has a target that must fail on a bad input: `check-bad`, `xcheck-bad`, `scan-bad`, `vt-bad` and `clocks-bad`.

`make signoff` rebuilds the level to GDS and the views, runs the whole `signoff run`, then the floorplan, four-state, SLVT, scan and clock checks on the final database and netlist, and prints its wall time. It has not been run to the end.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with ORFS and OpenROAD, Yosys with its built-in slang front end, Verilator 5.046, KLayout with its Python module, and rumur (Debian package) for the protocol models.
