# toe_slice

`toe_slice` is the transport offload buffer and retransmission slice of the DPU, one for each 100 Gb/s of offloaded TCP. It stages segment payload in a 32 KB buffer of sixteen 256x64 SRAM banks behind four 256-bit ports, allocates the buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells.

![toe_slice after detailed routing, the ECO round and fill (final DEF of release 1.2, runs/release-1.2-rebuild.rst)](runs/routed.png)

**Release 1.2** is the current design. Its RTL is that of commit 7d7e22d, in which the retransmission unit lets a CONN_CTRL operation act only after the acknowledgments of its connection queued before it, and reserves a connection that an acknowledgment or register operation waits for against further POSTs (doc/interface.rst, Acknowledgments and Ordering). The rest of the RTL, the outline, pins, macro placement and limits are release 1.0's, and the clock tree is release 1.1's. A fresh clone of commit ac761d1 with an empty build folder ran `make signoff NUM_CORES=12` (7,245 s). In that build folder the clone was then moved to commit cdf3d16, which changes the ECO round's hold step, the testbench, the documents and the pending list but no input of an earlier stage, and `make signoff` rebuilt the ECO round, the views, sign-off and the own checks (1,888 s). That run gave **SIGNOFF PASS** with 28 checks passed, and `signoff run --release` on the same database gave SIGNOFF PASS with 29 checks passed, the lock and the record among them. Every own check passed except the clock check: the register skew at SS is 125.6 ps against the plan's 55 ps. **Release 1.2 is therefore not signed off in full**, and signoff/pending lists the miss (runs/release-1.2-rebuild.rst).

**Release 1.0** (commit 1358756, RTL of b709ca3) is the last design signed off in full, with the bars of its time, among them a register skew of at most 200 ps. It carries the two retransmission faults that release 1.2 repairs (Design review, Weaknesses found later). Commit 1358756 still builds it (runs/clean-rebuild.rst). Release 1.1 reworked its clock tree at the same RTL and was tried twice without a sign-off (runs/release-1.1-rebuild.rst, runs/release-1.1-second-attempt.rst).

| release 1.1 target | release 1.0 | release 1.1, second attempt (1d365fe) | release 1.2 | met in release 1.2 |
|---|---|---|---|---|
| register skew at most 55 ps at SS | 83.3 ps | 78.9 ps (51.1 ps before the ECO round) | 125.6 ps, the same before the ECO round | no |
| port registers within sign-off's 55.55 ps from the tree alone | +72.5 ps before the ECO round | +28.8 ps before it | 50.0 ps in sign-off, no clock swap in the ECO round | yes |
| every SRAM clock 20 to 100 ps ahead at SS and FF | 0.6 ps at FF | 25.6 to 54.7 ps at FF, 35.5 to 86.4 ps at SS | 29.8 to 81.8 ps | yes |
| setup after extraction within 10 ps of the global route estimate | +15.1 ps against -4.8 ps | +15.1 ps against -7.8 ps | -24.8 ps against -25.8 ps in the flow's constraints, on different endpoints | by the figure |
| repeatable route at a fixed thread count | three marker sequences | cause fixed after this attempt | not repeated | not shown |
| hold buffers at global route, SLVT share | 304, 1.44% | 173, 1.39% | 621 at the 8 ps margin, 1.31% | SLVT only |
| clock power, total power at TT | 8.68 mW, 193.06 mW | not read, 193.16 mW | not read, 193.58 mW | no |
| hold after the ECO round, SS / TT / FF | +10.7 / +6.4 / +3.0 ps | +4.9 / +3.2 / -0.15 ps | +10.7 / +7.8 / +1.1 ps | no, at FF |

## Targets and results of release 1.2

Figures from sign-off and the own checks of the second `make signoff` of release 1.2, and from the flow's logs of the first (runs/release-1.2-rebuild.rst, runs/signoff.csv), unless a row says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | met: +19.1 ps at SS in `func` after the ECO round (-25.8 ps in the flow's constraints before it), +154.3 ps at TT, +211.9 ps at FF; `shift` and `scan` +346.4 ps at SS | `signoff run`, slack |
| hold | met at every corner | met: +10.7 ps at SS, +7.8 ps at TT and +1.1 ps at FF in all three modes after the ECO round (-5.4 ps at FF in its own timing before it) | `signoff run`, slack |
| clock tree | one tree; insertion at most 500 ps at SS, register skew at most 55 ps at SS, SRAM clocks 20 to 100 ps ahead of their registers at SS and FF (the plan's bars); port registers within 5% of the period of the mean (sign-off) | insertion 412.2 ps at SS and 249.8 ps at FF; register skew 125.6 ps at SS (missed) and 71.5 ps at FF; SRAM clocks 29.8 to 81.8 ps ahead; port registers within 50.0 ps at SS, 33.9 ps at TT and 25.0 ps at FF of their mean; clock slew 55.2 ps at TT | `make clocks`, `signoff run` clocks |
| electrical | Liberty and SDC limits | no slew or capacitance over its limit in any mode at any corner; worst slew 0.312 ns at SS (limit 0.32) | `signoff run`, electrical |
| global route | no overflow | 0 overflow, 639,758 um | first run, global route |
| detailed route | no marker | 0 violations at iteration 7, 59:00 at 12 threads; 585,451 vias | first run, detailed route |
| DRC, LVS | clean | drc passes its 258 rules, lvs and routing pass with no open or short | `signoff run` |
| static IR drop | 3% per rail | 2.48% on VDD and 2.25% on VSS, the worst at bank 2 of group 2 | `signoff run`, ir |
| power | on the workload at 900 MHz | 193.6 mW at TT, an estimate on typical-only SRAM models; its split was not read for this release | `signoff run`, power |
| data port throughput | at least 950 beats per 1000 cycles, all four ports streaming | 999, smallest port | runs/signoff.csv |
| retirement | at least 450 segments per 1000 cycles | 481 with one walk engine | runs/signoff.csv |
| read latency | at most 7 cycles, every port and bank | 6 in the workload; 5 and 6 at segment starts on all four ports in one group, 7 with both writes aged (doc/floorplan.rst) | runs/signoff.csv, `test=data` |
| function | bench, coverage (90%), mutants (85% of 30, 70% of 20), gate simulation | bench 14 of 14; lines 99.45%, branches 98.65%; mutants 30 of 30 and 19 of 20, the survivor shown equivalent below; gatesim 22 of 22 on the synthesized and final netlists; equiv and rtl pass | `signoff run` |
| cells | about 48,000 | 47,937 in the synthesized netlist; 55,833 placed after the tree, repair and ECO. The limits' setting `cells` (96,000) is the size ceiling, and the size check holds the synthesized netlist to 1.5 times it | `make vt`, runs/signoff.csv |
| SLVT share | at most 32% of cells | 1.31% of 55,833 cells | `make vt` |
| outline | 1.3 tall to 1 wide, 52% starting utilization | core 181.872 x 235.440 um, 52.09%, aspect 1.295; die 44,641 um2 | floorplan stage, `make check`, `signoff run` |
| keep-out | 30 x 30 um on the south edge, nothing below M5 | no cell, row, supply shape or M1 to M4 wire in it on the final database | `make check` |
| scan | full scan, 16 chains | 16 chains of 771 and 772 flops, ordered by clock leaf, flushed on the final netlist in 836 cycles | `make scan` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | written by `make views` from the ECO round's database; model check at slow, typical and fast and abstract check pass | `make views` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record. The release run on the same database: SIGNOFF PASS, 29 passed, lock and record included | `signoff run`, `signoff run --release` |

The mutant check's one survivor (control mutant 92, `i < count` stuck at 1 for entry 6 in the acknowledgment queue's `marked_pending`) changes nothing that the ports can see. Entry 6 carries a mark only while the queue holds seven entries, except in the first cycle after a reset edge, when the operation that could see it has been reset too, and the mark is recomputed from the emptied queue at the next edge. `test=reset` resets the block while seven marked acknowledgments wait, and passes on the design and on that mutant. Sign-off's own proof of equivalence did not finish in its time.

## Open items

- Register skew (signoff/pending). The tree stage's balance moved the leaf buffers below one gate's root net onto each other's leaf nets within one round, so that up to four leaf buffers ended in series, and later rounds did not undo the last of them (412.2 ps at SS on the final database). A move should be refused for a cell whose own net has received a load in the same round. The earliest registers sit on their gates' root nets with no net within the balance's reach to move them by their shift, which needs a net farther out or a delay cell. Either change needs the tree stage and everything after it again. A trial rebuild with the first change and a new RTL placement reached 68.8 ps, with one SRAM clock at 119.4 ps ahead and one register clock pin over the slew bar (runs/release-1.2-rebuild.rst).
- Hold at global route now keeps 8 ps, which put 621 hold buffers there against release 1.0's 304, and hold at FF after the ECO round is +1.1 ps against release 1.0's +3.0 ps. The ECO round's hold swaps leave the clock network alone, and a path with no cell that has the full setup margin to spare takes one down to 10 ps of setup.
- The global route calibration fitted its resistance factor of 1.75 on release 1.0's layout. A fit on more than one layout, or one per net class, has not been tried (runs/rc-calibration.rst). The flow times `scan_en` to the SE pins at the functional period, and those paths were the worst at global route (-26.6 ps), while the functional mode had +3.1 ps.
- Routing time: 59:00 at 12 threads for release 1.2 on a machine loaded only by short runs, 2:07:42 and 2:12:28 for release 1.1's attempts beside other runs. 57% of the router's markers after its second iteration lie in the spine (runs/route-markers.rst). The flow repeats to global route at a fixed thread count (runs/route-repeatability.rst); two whole detailed routes of one database have not been compared.
- An acknowledgment counts as waiting for the reservation only while its connection is locked, so in a cycle in which the lock passes between the two channels' POSTs a reservation that ends can go to another connection's waiter; the wait bound holds only while no other connection's waiter competes (Interface, Acknowledgments; Design review, Weaknesses found later). A flag per queue entry closes it in the bench; its trial rebuild failed sign-off on one scan output slew and one register clock slew, so it is not in this release (runs/release-1.2-rebuild.rst).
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

`make signoff` rebuilds the level to GDS, the ECO round and the views, runs the whole `signoff run` (`SIGNOFF_FLAGS=--record` records it), then the floorplan, four-state, SLVT, scan and clock checks on the final database and netlist, and prints its wall time. From an empty build folder it took 7,245 s at 12 threads for release 1.2, and 13,401 s and 14,227 s for release 1.1's attempts beside other runs. After a change to the ECO round alone it reruns that round, the views, sign-off and the own checks, 1,888 s for release 1.2.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with ORFS and OpenROAD, Yosys with its built-in slang front end, Verilator 5.046, KLayout with its Python module, rumur (Debian package) for the protocol models, and Python with NumPy for `tools/rc_fit.py`, which writes the global route's layer values in flow/layer_rc.tcl from a routed database and its extraction (runs/rc-calibration.rst).
