# toe_slice

`toe_slice` is the transport offload buffer and retransmission slice of the DPU, one for each 100 Gb/s of offloaded TCP. It stages segment payload in a 32 KB buffer of sixteen 256x64 SRAM banks behind four 256-bit ports, allocates the buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells.

![placed toe_slice](runs/placed.png)

The block is **not signed off**. The RTL, the testbench, the protocol models and the flow through detailed placement are in place and pass their checks, and the clock tree and global route have been run. Detailed routing, the GDS and the whole sign-off run are not done yet, and RTL freeze has not been declared. `make signoff` is the target that will rebuild the level to GDS and run the sign-off command and the project's own checks.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS -0.5 ps, TNS -1.7 ps after detailed placement with ideal clocks (bar before routing: -55 ps); after global route every clk path is met and only the reset input missed (-59.2 ps), a constraint fault since corrected but not yet rerun | runs/placement.rst, runs/global-route.rst |
| hold | met at FF | +5.0 ps after the clock tree and global route repair (6,927 and 557 hold buffers) | runs/clock-tree.rst, runs/global-route.rst |
| clock tree | one tree, skew small enough for the port budgets | insertion 180 to 266 ps at FF, up to 491 ps at SS; setup skew 249 ps | runs/clock-tree.rst |
| global route | no overflow | 0 overflow, M6 over the banks at 72 to 80% per bank row | runs/global-route.rst |
| data port throughput | at least 950 beats per 1000 cycles, all four ports streaming | 999, smallest port | bench `test=workload`, runs/bench-function.rst |
| retirement | at least 450 segments per 1000 cycles | 481 with one walk engine | bench `test=workload` |
| read latency | at most 7 cycles, every port and bank | 6 in the workload, 7 in the contended case of `test=data` | bench |
| cells | about 48,000 | 48,300 after synthesis | runs/synthesis-walk-engines.rst |
| SLVT share | at most 32% of cells | 0% after placement (99.9% LVT) | `make vt` |
| outline | 1.3 tall to 1 wide, 52% starting utilization | core 181.872 x 235.440 um, 52.12% | `make check`, runs/placement.rst |
| keep-out | 30 x 30 um on the south edge, nothing below M5 | placement and M1 to M4 blockages checked on the placed database | `make check` |
| scan | full scan, 16 chains | 16 chains of 769 and 770 flops, flushed in simulation | `make scan` |
| static IR drop | 3% per rail | not run (hand estimate 1.4% in doc/floorplan.rst) | |
| detailed routing, DRC, LVS, sign-off | SIGNOFF PASS | not reached: detailed routing was not finished in the session, and no whole sign-off run exists | |

## Open items

- The locked limits give a planned size of 96,000 cells, twice the requirements' "about 48,000". The row `limits_cells` in signoff/pending keeps that open. The design follows the requirements.
- Detailed routing, fill, GDS, the final views and a whole `signoff run` have not been run. The figures of the clock tree and global route stages were made before the reset input's constraint was corrected.
- The SRAM clock pins lead their registers by 26 ps on average after the tree, short of the planned 50 ps, and the tree's skew (249 ps for setup) is high.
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
| `tools/` | the floorplan check and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, floorplan note, design review, protocol models |
| `runs/` | run table and run records |

## Use

`make ci` is the test command. It runs the sign-off command's specification, bench, coverage and mutant checks, the flow through global and detailed placement, the early sign-off on the placed database, the floorplan check and its two bad copies, the four-state check after reset, the SLVT share and a flush of every scan chain. `.ci/run` installs what it needs and calls it. In a fresh clone with an empty HOME and three threads it took about 36 minutes and ended with `8 passed, 0 failed` (commit 8aebef6); the mutant check and the flow take most of it.

Other targets: `make synth`, `make floorplan`, `make place`, `make check`, `make model` (the Murphi models, outside CI), `make -f Makefile.bench bench` and `bench-engines` (the bench with one and four walk engines).

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with ORFS and OpenROAD, Yosys with its built-in slang front end, Verilator 5.046, KLayout with its Python module, and rumur (Debian package) for the protocol models.
