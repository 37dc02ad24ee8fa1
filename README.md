# toe_slice

`toe_slice` is the transport offload buffer and retransmission slice of the DPU, one for each 100 Gb/s of offloaded TCP. It stages segment payload in a 32 KB buffer of sixteen 256x64 SRAM banks behind four 256-bit ports, allocates the buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells.

![toe_slice after its ECO round (final DEF of the release 1.3 build, runs/release-1.3-rebuild.rst)](runs/routed.png)

**Release 1.3** is the current design and is signed off: the RTL of commit d0e9d0a, laid out by the flow of commit 6907b7d. Its retransmission unit keeps a waiting acknowledgment or register operation in its place until it has taken its connection, gives a POST that waited for a waiter's connection the next turn on it, and alternates reservations between register operations and acknowledgments, so that every wait for a connection has the bound that the interface states (doc/interface.rst, Acknowledgments and Ordering). The clock tree stage, the repair margins and the global route's layer values were reworked for the register skew, the hold buffers and the estimate at global route, and the ECO round routes the whole block again from its guides. The rest of the RTL, the outline, pins, macro placement and limits are release 1.0's. `make signoff NUM_CORES=12` ran from global route on in a clone of commit 6bc4995 that held a copy of the release 1.3 build's folder from synthesis to the clock tree, whose stage hashes matched, and again from the ECO round at 6907b7d. `signoff run` then gave SIGNOFF PASS with 28 passed (recorded in runs/signoff.csv) and `signoff run --release` SIGNOFF PASS with 29 passed, and every own check passed on the final database (runs/release-1.3-rebuild.rst). Its stage inputs from synthesis to the clock tree are those of commit 1cd862b, whose clean build made that folder; a clean build of 6907b7d from an empty folder has not been run.

**Release 1.0** (commit 1358756, RTL of b709ca3) was the first design signed off in full, with the bars of its time, among them a register skew of at most 200 ps. It carries two retransmission faults that release 1.2 repaired and the two waits that release 1.3 bounds (Design review, Weaknesses found later). Release 1.1 reworked its clock tree at the same RTL and was tried twice without a sign-off, and release 1.2 (RTL of 7d7e22d) signed off with the register skew at 125.6 ps (runs/release-1.1-rebuild.rst, runs/release-1.1-second-attempt.rst, runs/release-1.2-rebuild.rst).

| release 1.1 target | release 1.0 | release 1.2 | release 1.3 | met in release 1.3 |
|---|---|---|---|---|
| register skew at most 55 ps at SS | 83.3 ps | 125.6 ps | 53.4 ps (sign-off 53.4 ps) | yes |
| port registers within sign-off's 55.55 ps from the tree alone | +72.5 ps before the ECO round | 50.0 ps in sign-off, no clock swap | 26.5 ps at SS before the ECO round, which swapped no clock buffer for them; 33.6 ps in sign-off | yes |
| every SRAM clock 20 to 100 ps ahead at SS and FF | 0.6 ps at FF | 29.8 to 81.8 ps | 26.7 to 91.6 ps at SS, 22.3 to 62.3 ps at FF | yes |
| setup after extraction within 10 ps of the global route estimate | +15.1 ps against -4.8 ps | -24.8 ps against -25.8 ps in the flow's constraints | +15.2 ps (`u_retx.u_conn_b.u_macro/addr_in[5]`) against +10.7 ps (`_81842__tile6/SE`) in the flow's constraints, 4.5 ps apart | yes |
| repeatable route at a fixed thread count | three marker sequences | not repeated | not repeated | not shown |
| hold buffers at global route | 304 | 621 | 187 (and 202 more in the ECO round) | yes |
| SLVT share, clock power and total power at TT | 1.43%, 8.68 mW, 193.06 mW | not read, not read, 193.58 mW | 1.39%, 9.01 mW, 193.38 mW | SLVT only |
| hold after the ECO round, SS / TT / FF | +10.7 / +6.4 / +3.0 ps | +10.7 / +7.8 / +1.1 ps | +3.2 / +2.2 / +2.2 ps | no |

## Targets and results of release 1.3

Figures from `signoff run --record` on the final database of the release 1.3 build, the own checks of its `make signoff` and the flow's logs of the same run (runs/release-1.3-rebuild.rst), unless a row says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | met: +15.6 ps at SS, +177.7 ps at TT, +233.3 ps at FF; scan shift +345.9 ps at SS | `signoff run` slack |
| hold | met at every corner | met: +3.2 ps at SS, +2.2 ps at TT, +2.2 ps at FF | `signoff run` slack |
| clock tree | one tree; insertion at most 500 ps at SS, register skew at most 55 ps at SS, SRAM clocks 20 to 100 ps ahead at SS and FF (the plan's bars); port registers within 5% of the period of the mean (sign-off) | insertion 363.5 ps at SS and 220.8 ps at FF; register skew 53.4 ps at SS and 32.9 ps at FF; SRAM clocks 26.7 to 91.6 ps ahead at SS, 22.3 to 62.3 ps at FF; port registers within 27.1 ps of their mean at SS in the own check and 33.6 ps in sign-off; clock slew 28.9 ps at TT | own clock check on the final database, `signoff run` clocks |
| electrical | Liberty and SDC limits | met | `signoff run` electrical |
| Vt mix | SLVT at most 32% of cells | 1.39% (781 of 56,213) | `make vt` |
| global route | no overflow | 0 overflow, 187 hold buffers | flow log |
| detailed route | no marker | 0 violations at iteration 7, 42:08 at 12 threads; the ECO round's route of every net 42:16, clean at iteration 7 | flow log |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; DRC and LVS passed | `signoff run` drc, lvs |
| IR drop | 3% per rail | 2.47% | `signoff run` ir |
| power | reported | 193.38 mW at TT on the workload, 9.01 mW of it in the clock network | `signoff run` power |
| data port throughput | at least 950 beats per 1000 cycles, all four ports streaming | 999, smallest port | bench, `signoff run` bench |
| retirement | at least 450 segments per 1000 cycles | 481 with one walk engine | bench |
| read latency | at most 7 cycles, every port and bank | 6 in the workload; 5 and 6 at segment starts on all four ports in one group, 7 with both writes aged (doc/floorplan.rst) | bench, `test=data` |
| function | bench, coverage (90%), mutants (85% of 30, 70% of 20) | bench 14 of 14; lines 99.47%, branches 98.70%; mutants 30 of 30 and 19 of 20, the survivor shown equivalent below | `signoff run` |
| outline | 1.3 tall to 1 wide, 52% starting utilization | core 181.872 x 235.440 um, aspect 1.295; die 44,641 um2; 54.9% at the end | floorplan stage, `signoff run` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; `--release` 29 passed | `signoff run` |

The mutant check's one survivor (control mutant 92, `i < count` stuck at 1 for entry 6 in the acknowledgment queue's `marked_pending`) changes nothing that the ports can see. Entry 6 carries a mark only while the queue holds seven entries, except in the first cycle after a reset edge, when the operation that could see it has been reset too, and the mark is recomputed from the emptied queue at the next edge. `test=reset` resets the block while seven marked acknowledgments wait, and passes on the design and on that mutant. Sign-off's own proof of equivalence did not finish in its time.

## Open items

- The plan's closure bars that release 1.3 misses: hold after the ECO round is +3.2, +2.2 and +2.2 ps at SS, TT and FF against release 1.0's +10.7, +6.4 and +3.0 ps, the clock network takes 9.01 mW against 8.7 mW, and the total power is 193.38 mW against 193.1 mW at TT. The ECO round repairs hold to 5 ps in its own timing before it routes every net again, and the new wires cost the rest.
- The global route's layer values were refitted on release 1.3's layout, and their resistance factor of 1.5 was set on four routed builds (runs/rc-calibration.rst). Nets of 40 to 90 loads remain the largest error of the estimate, and RSZ's fanout repair, tried as a way to take them out, added about twelve buffers a net.
- Routing time: 42:08 at 12 threads for release 1.3, and as long again in the ECO round, which routes every net from its guides because routing only the changed nets stopped four times on pins without an access point (DRT-1231). The flow repeats to global route at a fixed thread count (runs/route-repeatability.rst); two whole detailed routes of one database have not been compared.
- Release 1.3's final database was built from global route on in a copy of its earlier build's folder, not from an empty build folder.
- The wait bounds of the interface count reservations and POST turns, not cycles, because a walk lasts as long as its list. The bench checks them in cycles on its own cases with limits derived from the interface (runs/bench-function.rst), and the protocol models check the counts at their smallest sizes (doc/protocol_models.rst).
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

`make ci` is the test command. It runs the sign-off command's specification, bench, coverage and mutant checks beside the flow through global and detailed placement, each on half of the cores, then the early sign-off on the placed database, the floorplan check and its four bad copies, the four-state check after reset, the SLVT share and a flush of every scan chain, and prints each step's time. `.ci/run` installs what it needs and calls it with all the machine's cores. The early sign-off runs beside the floorplan, four-state, SLVT and scan checks, which only read the placed database or copies of it. In a fresh clone of commit 6907b7d, an empty HOME and 3 threads, beside the ECO round at 12 threads, it ended with `8 passed, 0 failed` in about 710 s.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` (GDS and final netlist), `make eco` (the ECO round on the final database, set in flow/eco.mk, with its threshold swaps in flow/eco_swaps.tcl), `make views` (the hand-off views, doc/integration.rst), `make check`, `make clocks` (insertion, register skew, port registers and SRAM clock lead at both corners, on the routed database before the ECO round and on the final one, against the plan's bars), `make model` (the Murphi models, outside CI), `make -f Makefile.bench bench` and `bench-engines` (the bench with one and four walk engines, with the counter wrap run `test=wrap`). Each own check has a target that must fail on a bad input: `check-bad`, `xcheck-bad`, `scan-bad`, `vt-bad`, `clocks-bad` and `views-bad`.

`make signoff` rebuilds the level to GDS, the ECO round and the views, runs the whole `signoff run` (`SIGNOFF_FLAGS=--record` records it), then the floorplan, four-state, SLVT, scan and clock checks on the final database and netlist, and prints its wall time. From the ECO round on, with its route of every net, it took 4,340 s at 12 threads for release 1.3. From an empty build folder it took 7,120 s at 12 threads for the first build of release 1.3's repair, 7,245 s for release 1.2, and 13,401 s and 14,227 s for release 1.1's attempts beside other runs. After a change to the ECO round alone it reruns that round, the views, sign-off and the own checks, 1,888 s for release 1.2.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with ORFS and OpenROAD, Yosys with its built-in slang front end, Verilator 5.046, KLayout with its Python module, rumur (Debian package) for the protocol models, and Python with NumPy for `tools/rc_fit.py`, which writes the global route's layer values in flow/layer_rc.tcl from a routed database and its extraction (runs/rc-calibration.rst).
