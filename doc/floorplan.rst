toe_slice floorplan
===================

The floorplan follows the data. Every beat is 256 bits wide and split into four 64-bit slices, and every slice lands in one bank row, so each slice enters on the west or east edge at the height of its row and crosses the die along that row. The command, acknowledgment and register logic, which touches only the control macros, sits in the north band above the bank array.

Outline
-------

The core is sized from the synthesized netlist. Its cell area is counted with every flop replaced by its scan flop, the macro area is added, and the sum is divided by the starting utilization of 52%. The width is the square root of that area over 1.3, rounded to a multiple of 0.432 um, and the height is 1.3 times the width, rounded to a multiple of 2.16 um. These steps keep both core edges on the site grid, the row grid and the M4 and M5 tracks. The die adds a margin of 2.16 um on every side.

The north band must hold one bank height above the bank array, so the core is never lower than 211.68 um after rounding. Where this floor binds, the width follows from the height at the same aspect ratio and the utilization comes out below 52%. It does not bind for the present netlist. The floorplan stage prints the figures. The outline was frozen with the RTL of commit b709ca3, and its width and height are now set in ``TOE_CORE_SIZE``.

.. list-table::
   :header-rows: 1

   * - outline at RTL freeze
     - width
     - height
     - area
   * - core
     - 181.872 um
     - 235.440 um
     - 42,820 um2
   * - die
     - 186.192 um
     - 239.760 um
     - 44,641 um2

These are the figures that the formula gives for the frozen RTL at 52% and 1.3 (52.12% and 1.295 after rounding), printed by the floorplan stage of both full runs recorded in runs/detailed-route.rst.

.. list-table::
   :header-rows: 1

   * - quantity
     - first estimate
     - ``make place`` in build/toe_slice
   * - macros
     - 14,630 um2
     - 14,630 um2
   * - cells after scan
     - about 8,200 um2
     - 7,686 um2
   * - core
     - 184.032 x 239.760 um
     - 181.872 x 235.440 um
   * - die
     - 188.352 x 244.080 um
     - 186.192 x 239.760 um
   * - utilization
     - 51.1%
     - 52.1%

Bank array
----------

The 16 banks (``fakeram_256x64``, 16.72 x 42 um) form a 4 x 4 array flush with the south core edge. Row s holds slice s of every group, and column g holds group g. The rows stand 2.16 um apart, because the lowest M4 pin of a bank lies on its bottom edge, and a bank stacked flush on another leaves no legal access to that pin. Columns G0 and G1 stand back to back west of the spine, and G2 and G3 east of it, so that every column faces its pins to a channel.

.. list-table::
   :header-rows: 1

   * - column
     - orientation
     - pins face
   * - G0
     - R0
     - west channel
   * - G1
     - MY
     - spine
   * - G2
     - R0
     - spine
   * - G3
     - MY
     - east channel

The width left beside the array is split one quarter to each side channel and one half to the spine, because the spine serves two columns of pins and holds the group multiplexers and arbiters. With the present outline the side channels are 28.70 um and the spine 57.58 um wide. No gap between a macro and the core edge or another macro is narrower than 14 um, since the tap cells leave shorter row segments bare.

Macro positions are on the M4 track grid, so the left-edge pins of every copy, mirrored or not, lie on tracks. The bank height of 42 um is a whole number of M4 tracks.

North band
----------

The band above the array is the core height less 174.48 um (four banks and three gaps), 60.96 um at the present outline. Every macro in it is one bank height or less and stands flush with the north core edge.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - place
     - orientation
   * - ``descB``
     - ``u_desc.u_desc_b.u_macro``
     - above G0
     - R0, pins to the west channel
   * - ``descA``
     - ``u_desc.u_desc_a.u_macro``
     - above G1
     - MY, pins to the spine
   * - ``connA``
     - ``u_retx.u_conn_a.u_macro``
     - middle of the spine
     - R0, pins to ``descA``
   * - ``connB``
     - ``u_retx.u_conn_b.u_macro``
     - above G2
     - R0, pins to the spine
   * - free stack
     - ``u_desc.u_free_stack.u_macro``
     - above G3, east edges aligned
     - MY, pins to the east channel
   * - buddy file
     - ``u_buddy.u_map.u_macro``
     - north-east corner, in the east channel
     - R0, pins to the free stack

The free stack and the buddy file face each other across the east channel, about 20 um apart, and the allocator logic sits between their pins. The buddy file is fed by both command channels and by the release queue of the descriptor manager, and the east commands enter just below it. Its east edge is flush with the core edge. The macro placer moves each macro up by less than an M4 track to put its pins on the tracks, so the buddy file is asked for one track below the north edge and ends less than one track (48 nm) below it. The walk engines, the acknowledgment queue and the lock sit in the spine between the pins of ``descA`` and ``connA``.

Macro placement
---------------

Every macro of the final database of the first full pass is listed below with the lower-left corner of its outline in die coordinates. The table is generated by ``tools/bank_table.tcl`` (``TOE_BANK_ODB=build/toe_slice/final.odb openroad -no_init -exit tools/bank_table.tcl``) and must be generated again after a change of the floorplan stage.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - memory
     - group
     - slice
     - lower left (um)
     - orientation
   * - ``u_buffer.g_group[0].u_group.g_bank[0].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 0
     - 0
     - 30.864, 2.160
     - R0
   * - ``u_buffer.g_group[0].u_group.g_bank[1].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 0
     - 1
     - 30.864, 46.320
     - R0
   * - ``u_buffer.g_group[0].u_group.g_bank[2].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 0
     - 2
     - 30.864, 90.480
     - R0
   * - ``u_buffer.g_group[0].u_group.g_bank[3].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 0
     - 3
     - 30.864, 134.640
     - R0
   * - ``u_buffer.g_group[1].u_group.g_bank[0].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 1
     - 0
     - 47.584, 2.160
     - MY
   * - ``u_buffer.g_group[1].u_group.g_bank[1].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 1
     - 1
     - 47.584, 46.320
     - MY
   * - ``u_buffer.g_group[1].u_group.g_bank[2].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 1
     - 2
     - 47.584, 90.480
     - MY
   * - ``u_buffer.g_group[1].u_group.g_bank[3].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 1
     - 3
     - 47.584, 134.640
     - MY
   * - ``u_buffer.g_group[2].u_group.g_bank[0].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 2
     - 0
     - 121.888, 2.160
     - R0
   * - ``u_buffer.g_group[2].u_group.g_bank[1].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 2
     - 1
     - 121.888, 46.320
     - R0
   * - ``u_buffer.g_group[2].u_group.g_bank[2].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 2
     - 2
     - 121.888, 90.480
     - R0
   * - ``u_buffer.g_group[2].u_group.g_bank[3].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 2
     - 3
     - 121.888, 134.640
     - R0
   * - ``u_buffer.g_group[3].u_group.g_bank[0].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 3
     - 0
     - 138.608, 2.160
     - MY
   * - ``u_buffer.g_group[3].u_group.g_bank[1].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 3
     - 1
     - 138.608, 46.320
     - MY
   * - ``u_buffer.g_group[3].u_group.g_bank[2].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 3
     - 2
     - 138.608, 90.480
     - MY
   * - ``u_buffer.g_group[3].u_group.g_bank[3].u_bank.u_macro``
     - ``fakeram_256x64``
     - bank
     - 3
     - 3
     - 138.608, 134.640
     - MY
   * - ``u_desc.u_desc_a.u_macro``
     - ``fakeram_256x64``
     - descA
     - -
     - -
     - 47.584, 195.600
     - MY
   * - ``u_desc.u_desc_b.u_macro``
     - ``fakeram_256x64``
     - descB
     - -
     - -
     - 30.864, 195.600
     - R0
   * - ``u_retx.u_conn_a.u_macro``
     - ``fakeram_256x64``
     - connA
     - -
     - -
     - 84.736, 195.600
     - R0
   * - ``u_retx.u_conn_b.u_macro``
     - ``fakeram_256x64``
     - connB
     - -
     - -
     - 121.888, 195.600
     - R0
   * - ``u_desc.u_free_stack.u_macro``
     - ``fakeram7_256x32``
     - free stack
     - -
     - -
     - 146.968, 195.600
     - MY
   * - ``u_buddy.u_map.u_macro``
     - ``fakeregfile_64x64``
     - buddy file
     - -
     - -
     - 175.672, 209.568
     - R0

Read latency per bank
---------------------

The four banks of a group are read together, so the bench times each read by its group and the four banks of a group share one figure. The table gives the largest read latency in cycles of each read port on each bank in the bench's workload run (``+test=workload``, seed 1) on commit 95d3f2e, in which all four data ports stream for about 13,000 cycles with about 3,290 reads of each port in each group. The limit is 7 cycles for every port and bank.

.. list-table::
   :header-rows: 1

   * - bank
     - group
     - slice
     - ``net_tx``
     - ``dma_rd``
   * - 0
     - 0
     - 0
     - 6
     - 5
   * - 1
     - 0
     - 1
     - 6
     - 5
   * - 2
     - 0
     - 2
     - 6
     - 5
   * - 3
     - 0
     - 3
     - 6
     - 5
   * - 4
     - 1
     - 0
     - 5
     - 5
   * - 5
     - 1
     - 1
     - 5
     - 5
   * - 6
     - 1
     - 2
     - 5
     - 5
   * - 7
     - 1
     - 3
     - 5
     - 5
   * - 8
     - 2
     - 0
     - 5
     - 5
   * - 9
     - 2
     - 1
     - 5
     - 5
   * - 10
     - 2
     - 2
     - 5
     - 5
   * - 11
     - 2
     - 3
     - 5
     - 5
   * - 12
     - 3
     - 0
     - 5
     - 5
   * - 13
     - 3
     - 1
     - 5
     - 5
   * - 14
     - 3
     - 2
     - 5
     - 5
   * - 15
     - 3
     - 3
     - 5
     - 5

The contended cases come from ``+test=data`` (seed 1, the bench of the commit that added these notes to it). When all four ports start a segment in one group in the same cycle, reads take at most 5 cycles on the read port whose turn it is and 6 on the other, in each of the four groups. When both reads hold group 0 or group 3 while both writes age, the largest latency of either read port is 7 cycles, the limit. The bench fails any read outside 5 to 7 cycles.

Keep-out
--------

The chip's process and thermal monitor takes a 30 x 30 um square at the middle of the south edge, centred on the spine and reaching 30 um up from the die edge. It carries a hard placement blockage and routing obstructions on M1 to M4, and its rows are removed, so it holds no cell, no rail and no signal wire below M5.

Pins
----

``flow/pin_order.txt`` lists every port by edge and section, and pins are spread evenly within their section in the listed order.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - sections
   * - west
     - ``net_rx_``, ``net_tx_``, ``net_cmd_``
     - M4
     - data bits 64s to 64s+63 beside bank row s, data port control beside rows 1 and 2, commands beside the north band
   * - east
     - ``dma_wr_``, ``dma_rd_``, ``dma_cmd_``
     - M4
     - as on the west edge, but commands only in the part of the north band below the buddy file
   * - north
     - ``ack_``, ``reg_``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - above the spine, clock in the middle

Signals are routed on M1 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - role
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - straps over cells, banks and control macros, landing on the macros' M4 stripes
   * - M5
     - 0.216 um
     - 1.08 um
     - straps of the register file and the free stack, in place of the core's over them
   * - M6
     - 0.288 um
     - 16.2 um
     - sparse mesh, since M6 is the only horizontal signal layer over the banks
   * - M7
     - 0.544 um
     - 10.8 um
     - mesh
   * - M8
     - 1.6 um
     - 10.8 um
     - straps, carrying the current sideways in place of M6
   * - M9
     - 1.6 um
     - 10.8 um
     - straps and the block's supply pins

The M6 to M7 and M8 to M9 vias use cut pitches of 0.078 and 0.114 um, because the default arrays break the cut spacing of the rule deck.

The static drop is estimated from sign-off's power on the workload at the typical corner, 193.2 mW in the first full pass (runs/full-pass.rst) and 193.1 mW on the clean rebuild (runs/clean-rebuild.rst). Sign-off adds the full-access figure of the limits (``power.macro_mw``), 5 mW for each 256-word macro and 2 mW for the register file, to the power that the macro's Liberty model gives on the workload, about 2.6 mW for a 256-word macro and 5.0 mW for the register file. On the clean rebuild a 256-word macro therefore draws about 7.6 mW (11 mA) and the register file 7.0 mW (10 mA), and the 22 macros take 166.0 mW, of which 107.0 mW is the added figure. A bank or control macro is 16.72 um wide and is crossed by three core strap pairs, so each M5 strap carries about 3.6 mA over the bank's height. Between two M6 crossings 16.2 um apart, a strap of 3.9 ohm/um fed from both ends then drops about 11 mV, and M6 to M9 add about 5 mV, about 2.3% of 0.7 V in all. Sign-off's solve on the same database gives 2.47% at the banks of row 2. The register file and the free stack are 8.36 um wide, so the core grid crosses each of them once. Through that one strap the register file's 10 mA dropped 46 mV (6.6%) in the first full pass. Their own straps, seven or eight of each rail 1.08 um apart and 0.216 um wide, share that current and leave about 1.3 to 1.4 mA on each.

The grid was chosen by solving the drop on the first full pass's final database with each candidate grid and that run's instance powers (runs/ir-grid.rst): 6.58% with the core straps alone, 2.16% with the adopted straps, with the control macros next at 1.8 to 1.9%. The same solve on the closure rebuild's routed database, still with the first pass's instance powers, gave 2.16%.

Taps
----

Tap cells stand every 25 um along the rows with a halo of 2 um around each macro. The banks are flush with the south edge, abut in column pairs and leave full-width rows in the gaps between bank rows, the north band macros are flush with the north edge or, for the buddy file, less than a row below it, and the channels are wider than 14 um, so no bare row segment remains.

Clock tree
----------

One tree is built from the ``clk`` pin in the middle of the north edge, of ``BUFx12_ASAP7_75t_L`` only. Its wires are estimated on M5 (19 ohm/um) in place of the platform's 51 ohm/um.

Before the tree is built, every clock gate whose registers lie in more than one tile of 42 x 46 um is copied once for each further tile, and each copy is placed at the centre of its registers. A copy carries the gate's name with ``_tileN`` appended, and its output net the same suffix. Without the copies, a gate whose registers span four bank rows reached them about 100 ps later than a local gate, and the tree builder does not balance that.

The 23 clock pins of the 22 macros are disconnected before the tree is built, because the tree builder would give them a tree of their own. Afterwards each pin is driven by a buffer beside it, fed by a second buffer that stands at a tap of the register tree, chosen in rounds for a lead of 45 ps over the macro's registers at FF and under 92 ps at SS (Plan, Clocking and reset).

The built tree is balanced at SS before timing is repaired. A register that the tree builder hung more than 30 um from its buffer first moves to the nearest buffer of its gating, and then, in up to six rounds, every subtree whose registers fall outside a 30 ps window moves whole onto another clock net of its gating. Timing is repaired after the tree with the constraints read again, so that the port budgets count from the built tree, and with a hold margin of 5 ps.

.. list-table::
   :header-rows: 1

   * - ``make cts`` of release 1.3
     - value
   * - clock gate copies
     - 149
   * - register clock arrival after the balance, slow corner
     - 357.6 to 414.0 ps, 12,166 of 12,351 registers within 382.4 to 412.4 ps
   * - macro clocks ahead of their registers
     - 35.8 to 53.6 ps at FF, 57.0 to 90.9 ps at SS
   * - hold buffers
     - 3,703
   * - setup and hold slack in the flow's constraints
     - 14.2 ps, 4.5 ps

Global route
------------

Over the banks M6 is the only horizontal signal layer, so the bank rows are where global routing is tightest. Five of the router's extra iterations in, 174 gcells over the side column pairs of rows 0 and 1 still overflowed horizontally, and further iterations cleared them. ``flow/congestion.tcl`` sums the global router's usage against capacity per bank row.

.. list-table::
   :header-rows: 1

   * - ``make grt`` in build/toe_slice
     - M6 over the banks
     - M2, M4 and M6 over the whole row
   * - row 0
     - 73.4%
     - 69.4%
   * - row 1
     - 80.4%
     - 66.1%
   * - row 2
     - 79.3%
     - 65.7%
   * - row 3
     - 71.9%
     - 65.1%

Every row has gcells at full use and none over it.
