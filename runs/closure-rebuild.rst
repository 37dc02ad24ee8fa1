Closure rebuild from the floorplan
==================================

The grid change for the register file (runs/ir-grid.rst) reruns the flow from the floorplan, so every other fix that the first full pass (runs/full-pass.rst) justified went into the same rebuild. It ran as ``make grt NUM_CORES=10`` and then ``make final NUM_CORES=12`` on commit 3a35af5 and later (the route recipe of commit 4fed196, which only adds marker reports).

Scan chains by clock leaf
-------------------------

After the first full pass, 7,121 hold buffers (12% of the placed cells) stood in the design, 6,488 of them from the repair after the clock tree. A count on its final database showed where they were::

    hops 12303
    same leaf, buffered 2 of 3,483
    other leaf, buffered 2,930 of 8,820 (3,938 buffers)

A scan hop between two flops on one clock leaf has almost no skew, while a hop between leaves has the skew between them, up to about 100 ps, against a hold requirement of a few picoseconds. The chains were stitched by location at global placement, before the tree existed, so two thirds of the hops crossed leaves.

``flow/clock_repair.tcl`` now reorders each chain after the tree is built and before the timing repair. A chain keeps its flops, its head and its output buffer, and visits its flops leaf by leaf, the leaves in the order in which the chain first reached them. The two synchroniser flops stay in order, next to each other. A flop whose predecessor changes takes its scan input straight from the new predecessor's output, and buffers left without a load are removed. The chain lengths do not change, so the scan flush reads the same chain report. A trial on the first pass's clock tree database cut the hops between leaves from 8,819 to 2,029 with every chain whole. In the rebuild::

    scan chains by clock leaf: 8785 hops between leaves before, 2032 after, 8595 scan inputs moved, 24 buffers removed

The hop wires grow by about a third (about 5.7 mm in all on the first pass's placement), which is 1% of the routed length.

Margins
-------

``flow/repair.mk`` holds the repair margins from placement to global route, and the stage hashes count it. Setup came out 11.4 ps worse after extraction than at global route, so the setup margin is 15 ps. Slews came out up to 8% over the limit after extraction, so the slew margin is 20% (capacitance 10%). The hold margin stays at 5 ps, since 15 ran the repair into its buffer limit in an earlier run. The port hold paths that missed at sign-off need the extracted layout and are left to the ECO round.

The clock-tree stage reads the constraints again on top of those of the placement. This was checked on the first pass's clock tree database: after the second read, the written SDC holds one input delay per port and edge, with the reference pin, and the hold path from ``scan_in[6]`` shows the reference pin's latency of 380 ps instead of the ideal edge. The second read replaces the first, so the repair saw one set of port delays. At global route the constraints are not read again. The written SDC there already names reference pins, and the sign-off SDC helper refuses to replace an input delay that has one, because OpenSTA crashes some time after such a delay is deleted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - rebuild
   * - hold buffers after the clock tree
     - 6,488
     - 1,473
   * - hold buffers at global route
     - 633
     - 304
   * - setup at global route (SS, estimate)
     - +0.27 ps
     - +15.06 ps
   * - global route overflow
     - 0
     - 0
   * - global route length
     - 614,070 um
     - 618,270 um
   * - M6 over the banks, per bank row
     - 67 to 71%
     - 67 to 70%

Detailed route
--------------

The router finished clean at its seventh iteration (iteration 6), as in the first full pass. Markers after each iteration::

    18315, 2391, 1562, 53, 4, 4, 0

It took 2:19:39 at 12 threads (the first full pass 2:00:10 in the router itself), with 28.5 GB at its peak, beside a CI run at three threads and a sign-off check. The routed length is 515,811 um with 572,646 vias (509,393 um and 572,857 vias before). No antenna violation was found. Where the markers lie is in runs/route-markers.rst.

Clock tree
----------

The register skew at SS was 100 ps in the first full pass. Its registers' clock arrivals (placement estimate, SS) group by the depth of their branch::

    levels 8, gated:    2,445 registers, mean 1013.6 ps (arrival of the falling edge at the clock pin)
    levels 9, gated:    4,839 registers, mean 1021.3 ps
    levels 10, ungated: 2,582 registers, mean 1001.4 ps
    levels 10, gated:   1,834 registers, mean 1035.0 ps
    levels 11, gated:     618 registers, mean 1062.9 ps

The spread comes from branches of different depth: registers behind a clock gate and three more buffer levels arrive about 50 ps after the rest, and the tree builder's level balancing does not even them out. The rebuild's tree has the same structure, with most gated registers at 8 levels (7,690) and 295 at 10, and a spread between the first and ninety-ninth percentile of 80 ps against 95 ps. No change to the tree itself was made in this rebuild.

Sign-off
--------

After the ECO round of setup alone (runs/eco-round.rst), the whole ``signoff run --record`` ran on commit 4af8dff beside ``make views`` and the own checks, by hand after the ECO round that ``make signoff`` had started::

    FAIL  slack        45 of 55 items passed
          fail hold/func/SS: -0.010758 ns (at least 0), scan_in[14] to u_buddy.history_word[23]$_DFF_P_/SI; 2 of 26463 endpoints miss
          fail hold/func/FF: -0.007605 ns (at least 0), u_buffer.g_group[2].u_group.g_bank[3].bank_data[61]$_DFFE_PP_/QN to u_buddy.region_free[126]$_SDFFE_PN0P_/SI; 16 of 26463 endpoints miss
    FAIL  clocks       13 of 15 items passed
          fail port_skew/func/SS/clk: 0.067575 ns (at most 0.05555), u_buffer.u_dma_rd.u_fifo.read_index[2]$_SDFFE_PP0P_/CLK at 0.3943, mean 0.3268; 20 of 2155 port registers over
    SIGNOFF FAIL toe_slice (not signed off): 24 passed; failed: ir, slack, clocks, electrical

ir (2.47%) and electrical passed every item and failed only on their pending rows from the first full pass, which are removed. Setup passed at every corner in every mode (+20.1 ps at SS in ``func``).

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - closure rebuild
   * - setup at SS
     - -11.1 ps
     - +20.1 ps
   * - hold at SS / FF
     - -12.0 / -6.7 ps
     - -10.8 / -7.6 ps
   * - pins over the slew limit
     - 2 to 21
     - 0
   * - IR drop, VDD
     - 6.61%
     - 2.47%
   * - port skew at SS
     - 47 ps
     - 67.6 ps
   * - placed cells
     - 57,780
     - 55,066
   * - power at TT
     - 193.2 mW
     - 193.1 mW

The own checks on the final database and netlist: ``make check``, ``xcheck``, ``vt`` (SLVT 1.39%) and ``scan`` (834 cycles, 16 chains) passed; ``make clocks`` failed on one SRAM clock tap (bank 1 of group 3, 2.3 ps behind its registers at FF), listed in signoff/pending.
