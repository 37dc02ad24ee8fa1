First full pass to GDS and sign-off
===================================

``make route NUM_CORES=12`` on commit 6547dc5 (the stage inputs through routing are unchanged since), then ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``. The SRAM clock tap of commit 6150511 changed the clock tree stage's inputs, so the stages reran from the clock tree on the placed database of commit d55faa5 (bank rows 2.16 um apart, core 181.872 x 235.440 um).

Clock tree and global route
---------------------------

The figures equal those of the 3-thread build in runs/sram-clock-tap.rst, as expected at a fixed design.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair
     - 5:20
     - 6,488 hold buffers; setup -0.4 ps and hold -4.4 ps at the end of the stage (repaired at global route); SRAM clocks 7.6 to 40.8 ps ahead of their registers
   * - global route and repair
     - 17:06
     - 0 overflow, 614,070 um, clock slack +0.272 ps, 633 hold buffers, no antenna violation

Congestion per bank row after repair (flow/congestion.tcl)::

    row0   M6 over banks  51285 /  76700 =  66.9% (worst 100.0%)   M2 M4 M6 whole row 572745 / 839800 =  68.2% (worst 100.0%)
    row1   M6 over banks  55019 /  77762 =  70.8% (worst 100.0%)   M2 M4 M6 whole row 548923 / 851500 =  64.5% (worst 100.0%)
    row2   M6 over banks  53179 /  76700 =  69.3% (worst 100.0%)   M2 M4 M6 whole row 538117 / 839800 =  64.1% (worst 100.0%)
    row3   M6 over banks  52043 /  77762 =  66.9% (worst 100.0%)   M2 M4 M6 whole row 553706 / 850850 =  65.1% (worst 100.0%)

Detailed route
--------------

The router finished clean at its 6th iteration: the 12 M4 spacing markers at the bank row boundaries of the flush floorplan (runs/detailed-route.rst) did not come back with the rows 2.16 um apart. 2:08:26 in all at 12 threads, 27.8 GB at the peak; pin access 6:24.

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations
   * - 0
     - 37:00
     - 17,538
   * - 1
     - 44:12
     - 2,136
   * - 2
     - 23:14
     - 1,405
   * - 3
     - 9:15
     - 53
   * - 4, 5
     - 1:16, 0:30
     - 8, 8
   * - 6
     - 4:38
     - 0

After the first pass, mostly M2 (from the router's summary)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    841      0    143      0     61      0     10      0      7      0      0
    Metal Spacing       88    370      0   1011      0    246      0     86      0      9      0      0
    Recheck             16   3398      0   2134      0    548      0     95      0     22      0      2
    Short                0   1540     43    407     10    142     18     50      1     36      0      0
    eolKeepOut           0   5055      0    545      0    253      0     33      0     24      0      0

Routed wire 509,393 um (M2 97,755, M3 146,549, M4 105,216, M5 31,732, M6 127,155, M7 982), 572,857 vias. Antenna check after routing: 0 net and 0 pin violations. Fill placed 96,956 filler and decap cells.

A stray rebuild
---------------

``make signoff`` first started with ``SIGNOFF_FLAGS=--record`` on its command line. The stage hashes counted every command-line setting, so every hash changed and synthesis and the floorplan ran again before the run was stopped in global placement. The routed database was not touched. Commit 0ea6a76 leaves settings that build nothing out of the hashes; the stamps were then set back by hand on this build folder, and the run restarted from the final stage. The synthesized netlist that sign-off reads is the one from that rerun of synthesis, on the same inputs.

Final stage
-----------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` on commit e32ac7f (ECO round off) ran the final stage (fill 0:26, report with extraction 7:13, GDS 0:16), the ECO stage with no steps, which took the final stage's outputs as they were, the views of each corner, the whole ``signoff run`` and the own checks, in 2,877 s.

Timing of the final stage (flow/final_timing.tcl, each corner with its own parasitics). At commit e32ac7f that script read the flow SDC again on top of the stage's, which added a second set of input delays (the worst hold -12.2 ps against -10.8 ps in the stage's first run); commit 623318e takes that back::

    corner slow
    u_desc.hold[1018]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1386.6 1397.7  -11.1 (VIOLATED)
    u_buffer.u_net_tx.u_fifo.entry[4][139]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  403.6  391.4  -12.2 (VIOLATED)
    corner fast
    _79782_/SE (ICGx1_ASAP7_75t_L)       1193.2  984.3  208.9 (MET)
    u_buddy.history_word[23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  248.9  242.3   -6.6 (VIOLATED)

The views (flow/views.tcl, one session a corner) first read the constraints without the input drivers for both the report and the model, and printed hold -19.9 ps at SS and -9.9 ps at FF on port paths with ideal inputs. Since commit f667b18 each corner has one session that times the block with the SDC's drivers and one that writes the model without them. ``make views NUM_CORES=12`` on commit b589131 (which reran the final stage for its changed report script, the ECO stage with no steps, and the views) printed::

    corner slow: setup WNS -11.1 ps, TNS -344.6 ps, hold WNS -12.0 ps
    corner slow: model written
    corner fast: setup WNS 221.7 ps, TNS 0.0 ps, hold WNS -6.7 ps
    corner fast: model written

which are sign-off's figures for ``func`` at SS and FF.

ECO trial
---------

``make eco`` (flow/eco.tcl) on the final database with the final stage's parasitics, one file a corner, the flow SDC, margins of 5 ps:

- before: setup WNS -11.1 ps, TNS -344.6 ps (38 endpoints, the worst ``u_desc.hold[1018]``); hold WNS -1.0 ps, TNS -1.5 ps;
- ``repair_timing -setup``: 69 Vt swaps and 5 pin swaps, WNS +19.2 ps; ``repair_timing -hold``: 87 hold buffers, WNS +5.0 ps;
- 369 cells new or resized, 57,711 held during legalisation (largest move 19.1 um); 815 nets lost their wires;
- the router's first pass then went over the whole block: 30% after 9:30, 27 GB, 926 markers, as slow as the first route's first pass.

The round would have cost about as long as the route itself, which did not fit the session, so it was stopped and the round is off (``ECO_STEPS`` empty in flow/eco.mk). The sign-off run below is on the final stage's database without it.

The first read of the final stage's timing also showed that its SDC, written at the clock tree, keeps the port budgets' reference pins chosen there: hold on ``scan_in[6]`` read -10.8 ps with it and +6.1 ps with the constraints read again on the routed layout, as sign-off reads them. flow/final_timing.tcl now reads them again (commit 3af2751).

Sign-off
--------

Whole run, ``signoff run signoff/toe_slice.toml -j 12 --record`` inside ``make signoff``, on the final database of the route above, about 28 minutes::

    SIGNOFF FAIL toe_slice (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench (14 of 14), coverage (lines 99.4%, branches 98.0%), mutants (93.3% and 100%), gatesim (22 of 22, synthesized and final netlists), size (48,278 cells), equiv, rtl, structure, crossings, placement, macros, grid, routing (0 router violations), drc (0), lvs, power (193.2 mW; from the Liberty models each SRAM about 2.6 mW and the register file 5.0 mW, to which sign-off adds 5 mW and 2 mW of full access), corners, parasitics, clocks (latency 342 ps, skew 100 ps, port skew 47 ps, clock slew 24.5 ps), sdc, constrained, exceptions, goals. Antenna is not applicable: the kit has no antenna rules.

The failed items, each a row in signoff/pending::

    ir          drop/VSS | 6.5906 % (at most 3), 46.1 mV at u_buddy.u_map.u_macro (179.852, 223.488)
    ir          drop/VDD | 6.6063 % (at most 3), 46.2 mV at u_buddy.u_map.u_macro (179.852, 223.488)
    slack       setup/func/SS | -0.011088 ns (at least 0), u_desc.update_address[0]$_DFF_P_/QN to u_desc.hold[1018]$_SDFFE_PN0P_/D; 36 of 26464 endpoints miss, by 0.3446 ns in all
    slack       hold/func/SS | -0.012031 ns (at least 0), scan_in[6] to u_buffer.u_net_tx.u_fifo.entry[4][139]$_DFFE_PP_/SI; 2 of 26463 endpoints miss, by 0.0187 ns in all
    slack       hold/func/TT | -0.006597 ns (at least 0), scan_in[6] to u_buffer.u_net_tx.u_fifo.entry[4][139]$_DFFE_PP_/SI; 2 of 26463 endpoints miss
    slack       hold/func/FF | -0.00673 ns (at least 0), scan_in[14] to u_buddy.history_word[23]$_DFF_P_/SI; 5 of 26463 endpoints miss, by 0.01377 ns in all
    slack       hold/shift/SS, TT, FF: the same figures as func
    electrical  slew/func/SS | 2 pins over; worst scan_output_8/A 0.3385 ns (at most 0.32), _79828_/SE 0.3233 ns (at most 0.32)
    electrical  slew/func/TT | 11 pins over; worst _72160_/A1 0.3235 ns (at most 0.32), _72177_/A1 0.3234 ns (at most 0.32)
    electrical  slew/func/FF | 21 pins over; worst _72160_/A1 0.3454 ns (at most 0.32), _72177_/A1 0.3454 ns (at most 0.32)
    electrical  slew/shift/SS, TT, FF: the same figures as func

With those rows in signoff/pending (commit f3f4060), a second whole run on the same database, ``signoff run signoff/toe_slice.toml -j 12`` without ``--record``, gave::

    SIGNOFF OPEN toe_slice (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The 26th pass is record: every recorded figure within 2% of runs/signoff.csv.

Diagnosis:

- IR drop: the worst node is the buddy register file, 8.36 x 28 um in the north-east corner. Only one core M5 strap (x 180.79 to 180.91 um) crosses it, with 28 vias to its M4 supply stripes, so its whole supply comes through that strap. The next worst nodes, 3.1% on VDD and 3.5% on VSS, lie in the rows just below it at the east edge. A macro grid with denser M5 straps over the register file is the fix; it changes the floorplan stage.
- Setup: 36 endpoints of the descriptor hold registers miss by up to 11.1 ps. The flow closed setup at +0.27 ps on the global route estimate, and extraction costs these paths about 11 ps. The ECO trial repaired them with Vt swaps.
- Hold: two scan inputs. The port budgets count from the mean register clock arrival (342 ps at SS), with -min 0, and the two capturing flops sit on leaves near 390 ps. The flow repaired hold against the reference pin chosen at the clock tree, which was earlier. The ECO trial reached +5.0 ps.
- Slew: a few long nets (a scan output, the scan enable at one clock gate, two A1 pins) are 1 to 8% over 0.32 ns. No design repair runs after routing.

Own checks in the same ``make signoff``:

- ``make xcheck`` on the final netlist: XCHECK PASS.
- ``make vt`` on the final database: SLVT 695 of 57,780 counted cells (1.20%), VT PASS.
- ``make scan`` on the final database's netlist: 834 cycles, 16 chains, 0 failing.
- ``make clocks`` on the final database with its parasitics: passed. Insertion 394.2 ps at SS and 234.8 ps at FF; register skew 100.0 ps at SS and 58.7 ps at FF over 12,319 registers; every SRAM clock 17.5 to 47.8 ps ahead of its registers at FF.
- ``make check`` failed on 54 nets "routed on M1 to M4 in the keep-out". The check was wrong: it read the wire decoder's point at PATH and via opcodes, where the decoder still holds the last point of another path. Read at POINT opcodes only, and testing each whole segment, no wire of the database lies in the keep-out, and ``make check`` on the final database passes (commit 697459f). Its bad copies, including a new one with an M3 wire across the keep-out, fail as they must.

The layout picture runs/routed.png is tools/layout_png.py on the final DEF of this run.
