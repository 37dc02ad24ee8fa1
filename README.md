# toe_slice

`toe_slice` is the transport offload buffer and retransmission slice of the DPU, one for each 100 Gb/s of offloaded TCP. It stages segment payload in a 32 KB buffer of sixteen 256x64 SRAM banks behind four 256-bit ports, allocates the buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells.

![toe_slice after detailed routing and fill, before the ECO round (final DEF of the release 1.3 build before its ECO round, runs/release-1.3-rebuild.rst)](runs/routed.png)

**Release 1.3** is the current design, with the RTL of commit d0e9d0a. Its retransmission unit keeps a waiting acknowledgment or register operation in its place until it has taken its connection, gives a POST that waited for a waiter's connection the next turn on it, and alternates reservations between register operations and acknowledgments, so that every wait for a connection has the bound that the interface states (doc/interface.rst, Acknowledgments and Ordering). The clock tree stage and the repair margins were reworked for the register skew and the hold buffers. The rest of the RTL, the outline, pins, macro placement and limits are release 1.0's. A clean clone of commit 1cd862b with an empty build folder ran `make signoff NUM_CORES=12` through the tree, routing and an ECO round of threshold swaps. Its sign-off failed on two items: hold at FF on one port input (-9.15 ps) and slew on the 20 loads of one net (0.3355 ns against 0.32 at SS). The own clock check on the routed database before the ECO round passed every bar, with a register skew of 53.4 ps at SS. The ECO round now adds slew and hold buffers and routes the nets that changed (commits 162e621, 5347d72, 4a79e78), and its rerun from that build folder had not finished its detailed route when this commit was made, so neither its sign-off nor the own checks on its database have run. **Release 1.3 is therefore not signed off**, and signoff/pending lists the misses (runs/release-1.3-rebuild.rst). A first build of the repair with the RTL of 053b693, which the protocol models and the bench then showed to exceed the POST wait bound in three cases, gave SIGNOFF PASS with every own check passing.

**Release 1.0** (commit 1358756, RTL of b709ca3) was the first design signed off in full, with the bars of its time, among them a register skew of at most 200 ps. It carries two retransmission faults that release 1.2 repaired and the two waits that release 1.3 bounds (Design review, Weaknesses found later). Release 1.1 reworked its clock tree at the same RTL and was tried twice without a sign-off, and release 1.2 (RTL of 7d7e22d) signed off with the register skew at 125.6 ps (runs/release-1.1-rebuild.rst, runs/release-1.1-second-attempt.rst, runs/release-1.2-rebuild.rst).

| release 1.1 target | release 1.0 | release 1.2 | release 1.3 | met in release 1.3 |
|---|---|---|---|---|
| register skew at most 55 ps at SS | 83.3 ps | 125.6 ps | 53.4 ps before the ECO round; not measured after it | before the ECO round |
| port registers within sign-off's 55.55 ps from the tree alone | +72.5 ps before the ECO round | 50.0 ps in sign-off, no clock swap | 27.2 ps at SS in the own check before the ECO round; the round swapped no clock buffer for them | yes |
| every SRAM clock 20 to 100 ps ahead at SS and FF | 0.6 ps at FF | 29.8 to 81.8 ps | 26.8 to 90.9 ps at SS, 22.4 to 62.5 ps at FF before the ECO round | before the ECO round |
| setup after extraction within 10 ps of the global route estimate | +15.1 ps against -4.8 ps | -24.8 ps against -25.8 ps in the flow's constraints | -41.2 ps against -2.8 ps in the flow's constraints, on different endpoints | no |
| repeatable route at a fixed thread count | three marker sequences | not repeated | not repeated | not shown |
| hold buffers at global route | 304 | 621 | 187 (and 217 more in the ECO round) | at global route |
| clock power, total power at TT | 8.68 mW, 193.06 mW | not read, 193.58 mW | not measured; 8.93 mW and 193.26 mW on the first build | not shown |
| hold after the ECO round, SS / TT / FF | +10.7 / +6.4 / +3.0 ps | +10.7 / +7.8 / +1.1 ps | -9.15 ps at FF after the swaps; +8.9 / +9.3 / +5.0 ps in the round's own timing with hold buffers, before routing | no |

## Targets and results of release 1.3

Figures from the first `make signoff` of the release 1.3 build, its sign-off having stopped after its slack and electrical failures, from the own clock check on its routed database before the ECO round, and from the flow's logs of the same run (runs/release-1.3-rebuild.rst), unless a row says otherwise. runs/signoff.csv still holds release 1.2's record.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | met: sign-off's setup items passed on the first make signoff; +20.3 ps at SS in the ECO round's timing after its setup swaps (-41.2 ps before them, in the flow's constraints) | ECO round, `signoff run` slack |
| hold | met at every corner | missed: -9.15 ps at FF on `ack_conn[6]` to `u_retx.u_ack_queue.in_conn[6]`, every other endpoint met; the round with hold buffers reached +5.0 ps at FF in its own timing before routing | `signoff run` slack, ECO round |
| clock tree | one tree; insertion at most 500 ps at SS, register skew at most 55 ps at SS, SRAM clocks 20 to 100 ps ahead at SS and FF (the plan's bars); port registers within 5% of the period of the mean (sign-off) | before the ECO round: insertion 364.2 ps at SS and 222.6 ps at FF; register skew 53.4 ps at SS and 33.9 ps at FF; SRAM clocks 26.8 to 90.9 ps ahead at SS, 22.4 to 62.5 ps at FF; port registers within 27.2 ps of their mean at SS | own clock check on the routed database |
| electrical | Liberty and SDC limits | missed: 20 pins over the slew limit at SS, worst 0.3355 ns against 0.32, all on net9575; the ECO round's slew buffer split it | `signoff run` electrical, ECO round |
| global route | no overflow | 0 overflow, 627,075 um, 187 hold buffers | flow log |
| detailed route | no marker | 0 violations at iteration 7, 53:06 at 12 threads | flow log |
| DRC, LVS, IR drop, power | clean, 3% per rail | not run on release 1.3's final database; LVS passed on the first make signoff, whose sign-off was stopped after its slack and electrical failures | `signoff run` |
| data port throughput | at least 950 beats per 1000 cycles, all four ports streaming | 999, smallest port | bench, `signoff run --only bench` |
| retirement | at least 450 segments per 1000 cycles | 481 with one walk engine | bench |
| read latency | at most 7 cycles, every port and bank | 6 in the workload; 5 and 6 at segment starts on all four ports in one group, 7 with both writes aged (doc/floorplan.rst) | bench, `test=data` |
| function | bench, coverage (90%), mutants (85% of 30, 70% of 20) | bench 14 of 14; lines 99.47%, branches 98.70%; mutants 30 of 30 and 19 of 20, the survivor shown equivalent below | `signoff run --only lock,design,bench,coverage,mutants` on the final bench |
| outline | 1.3 tall to 1 wide, 52% starting utilization | core 181.872 x 235.440 um, aspect 1.295; die 44,641 um2 | floorplan stage |
| sign-off | SIGNOFF PASS | not reached; SIGNOFF FAIL on the first make signoff (slack, electrical) | `signoff run` |

The mutant check's one survivor (control mutant 92, `i < count` stuck at 1 for entry 6 in the acknowledgment queue's `marked_pending`) changes nothing that the ports can see. Entry 6 carries a mark only while the queue holds seven entries, except in the first cycle after a reset edge, when the operation that could see it has been reset too, and the mark is recomputed from the emptied queue at the next edge. `test=reset` resets the block while seven marked acknowledgments wait, and passes on the design and on that mutant. Sign-off's own proof of equivalence did not finish in its time.

## Open items

- Sign-off of release 1.3 (signoff/pending). The ECO round with slew and hold buffers must finish its detailed route, and sign-off and the own checks must run on its database.
- The hold buffers of the ECO round (217, at 5 ps) come on top of the 187 at global route, and the round's setup estimate in the flow's constraints lies 38 ps under the global route's, on the `scan_en` paths that the flow times at the functional period.
- The global route calibration fitted its resistance factor of 1.75 on release 1.0's layout. A fit on more than one layout, or one per net class, has not been tried (runs/rc-calibration.rst). The flow times `scan_en` to the SE pins at the functional period, and those paths are the worst at global route, while the functional mode has more slack.
- Routing time: 53:06 at 12 threads for release 1.3, with the CI beside it at 4 threads. 57% of the router's markers after its second iteration lay in the spine on release 1.1 (runs/route-markers.rst). The flow repeats to global route at a fixed thread count (runs/route-repeatability.rst); two whole detailed routes of one database have not been compared.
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

`make ci` is the test command. It runs the sign-off command's specification, bench, coverage and mutant checks beside the flow through global and detailed placement, each on half of the cores, then the early sign-off on the placed database, the floorplan check and its four bad copies, the four-state check after reset, the SLVT share and a flush of every scan chain, and prints each step's time. `.ci/run` installs what it needs and calls it with all the machine's cores. The early sign-off runs beside the floorplan, four-state, SLVT and scan checks, which only read the placed database or copies of it. In a fresh clone of commit 2d82249, an empty HOME and 4 threads, beside a detailed route at 12 threads, it ended with `8 passed, 0 failed` in 720 s.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` (GDS and final netlist), `make eco` (the ECO round on the final database, set in flow/eco.mk, with its threshold swaps in flow/eco_swaps.tcl), `make views` (the hand-off views, doc/integration.rst), `make check`, `make clocks` (insertion, register skew, port registers and SRAM clock lead at both corners, on the routed database before the ECO round and on the final one, against the plan's bars), `make model` (the Murphi models, outside CI), `make -f Makefile.bench bench` and `bench-engines` (the bench with one and four walk engines, with the counter wrap run `test=wrap`). Each own check has a target that must fail on a bad input: `check-bad`, `xcheck-bad`, `scan-bad`, `vt-bad`, `clocks-bad` and `views-bad`.

`make signoff` rebuilds the level to GDS, the ECO round and the views, runs the whole `signoff run` (`SIGNOFF_FLAGS=--record` records it), then the floorplan, four-state, SLVT, scan and clock checks on the final database and netlist, and prints its wall time. From an empty build folder it took 7,120 s at 12 threads for the first build of release 1.3's repair, 7,245 s for release 1.2, and 13,401 s and 14,227 s for release 1.1's attempts beside other runs. After a change to the ECO round alone it reruns that round, the views, sign-off and the own checks, 1,888 s for release 1.2.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with ORFS and OpenROAD, Yosys with its built-in slang front end, Verilator 5.046, KLayout with its Python module, rumur (Debian package) for the protocol models, and Python with NumPy for `tools/rc_fit.py`, which writes the global route's layer values in flow/layer_rc.tcl from a routed database and its extraction (runs/rc-calibration.rst).
