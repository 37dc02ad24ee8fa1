# toe_slice

`toe_slice` is the transport offload buffer and retransmission slice of the DPU, one for each 100 Gb/s of offloaded TCP. It stages segment payload in a 32 KB buffer of sixteen 256x64 SRAM banks behind four 256-bit ports, allocates the buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells.

![toe_slice after detailed routing, the ECO round and fill (final DEF of the clean rebuild, runs/clean-rebuild.rst)](runs/routed.png)

The block is **signed off**. A whole `make signoff` on a clean rebuild, from an empty build folder, gave **SIGNOFF PASS** with 27 checks passed and every own check passing (runs/clean-rebuild.rst). RTL freeze is declared at commit b709ca3, and the outline is frozen with it at a core of 181.872 x 235.440 um (die 186.192 x 239.760 um). The flow reruns from the floorplan with a denser grid over the two narrow macros, repair margins from placement to global route, and scan chains reordered by clock leaf after the tree. The ECO round on the routed database changes thresholds alone, so no wire is routed again. It swaps clock buffers to SLVT for the port registers and one SRAM clock, cells to faster thresholds for setup, and cells to slower ones for hold. signoff/pending is empty.

**Release 1.0** is the design, constraints and flow of commit 1358756, built by that clean rebuild. `signoff run --release` on its final database, in the checkout of commit b6359b5, which adds only that run's record and a README line on CI, gave SIGNOFF PASS with 29 checks passed, the lock and the record among them.

## Targets and results

Figures from the clean rebuild: its flow ran on commit e5fb6b8, and its ECO round, final stage, views, whole `signoff run --record` and own checks ran in `make signoff` on commit 1358756, in 2,976 s at 12 threads and 16,761 s for the whole rebuild (runs/clean-rebuild.rst, runs/signoff.csv), unless a row says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | met: +20.9 ps at SS in `func` after the ECO round (-4.8 ps in its own timing before it), +156.6 ps at TT, +218.2 ps at FF; `shift` and `scan` +344.8 ps at SS | `signoff run`, slack |
| hold | met at every corner | met: +10.7 ps at SS, +6.4 ps at TT and +3.0 ps at FF in all three modes after the ECO round (-10.1 ps at SS in the round's own timing before it) | `signoff run`, slack |
| clock tree | one tree; insertion at most 500 ps at SS, register skew at most 200 ps, SRAM clocks 0 to 100 ps ahead of their registers (plan); port registers within 5% of the period of the mean (sign-off) | insertion 377.5 ps at SS and 237.5 ps at FF, register skew 83.3 and 61.1 ps; SRAM clocks 39.9 to 94.0 ps ahead at SS and 0.6 to 49.1 ps at FF; port registers within 41.4 ps at SS, 41.5 ps at TT and 42.0 ps at FF of their mean; clock slew 25.3 ps | `make clocks`, `signoff run` clocks |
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

- The ECO round leaves 3.0 ps of hold at FF, its own margin, and a lead of 0.6 ps for the clock of bank 1 of group 3 at FF. Both pass with little room. The tap of that SRAM lies on a leaf of the gated tree whose wire to the macro takes most of its delay at FF, and the round may swap only the leaf and its parent. A larger lead needs the clock pin on another branch, which is a change to the tree.
- The clock tree's register skew is 83 ps at SS, from branches of different depth behind the clock gates (runs/closure-rebuild.rst). The tree itself was not changed, and the port registers are brought within their bar by threshold swaps after routing.
- Routing time: 2:19:39 at 12 threads in the closure rebuild. 57% of the router's markers after its second iteration lie in the spine, on a quarter of the core (runs/route-markers.rst). A lower cell density there needs a rebuild from global placement, which has not been tried. The clean rebuild at the same thread counts did not repeat the route exactly (11,819 against 11,891 markers after the first pass).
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

`make ci` is the test command. It runs the sign-off command's specification, bench, coverage and mutant checks beside the flow through global and detailed placement, each on half of the cores, then the early sign-off on the placed database, the floorplan check and its three bad copies, the four-state check after reset, the SLVT share and a flush of every scan chain, and prints each step's time. `.ci/run` installs what it needs and calls it with all the machine's cores. The early sign-off runs beside the floorplan, four-state, SLVT and scan checks, which only read the placed database or copies of it. In a fresh clone of commit cdda5e8 with this change, an empty HOME and all 15 threads of an idle machine, it ended with `8 passed, 0 failed` in 1,121 s; the flow through placement took 905 s, and the function checks 1,117 s from the start, beside it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` (GDS and final netlist), `make eco` (the ECO round on the final database, set in flow/eco.mk, with its threshold swaps in flow/eco_swaps.tcl), `make views` (the hand-off views, doc/integration.rst), `make check`, `make clocks` (insertion, skew and SRAM clock lead at both corners), `make model` (the Murphi models, outside CI), `make -f Makefile.bench bench` and `bench-engines` (the bench with one and four walk engines, with the counter wrap run `test=wrap`). Each own check has a target that must fail on a bad input: `check-bad`, `xcheck-bad`, `scan-bad`, `vt-bad`, `clocks-bad` and `views-bad`.

`make signoff` rebuilds the level to GDS, the ECO round and the views, runs the whole `signoff run` (`SIGNOFF_FLAGS=--record` records it), then the floorplan, four-state, SLVT, scan and clock checks on the final database and netlist, and prints its wall time. On the clean rebuild, after `make grt` and `make final`, it took 2,976 s at 12 threads.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with ORFS and OpenROAD, Yosys with its built-in slang front end, Verilator 5.046, KLayout with its Python module, and rumur (Debian package) for the protocol models.
