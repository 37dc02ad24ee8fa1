Integration of toe_slice
========================

``toe_slice`` is delivered as a hard block of 186.192 x 239.760 um with its pins on the west, east and north edges, its supply pins on M9 and a free area on the south edge for the chip's process and thermal monitor. The west neighbour carries the network receive, transmit and command channels, the east neighbour the host DMA write, read and command channels, and the north side the acknowledgment channel, the register port, the clock, the reset and scan. ``make views`` writes every view that the chip needs from the final database that sign-off judges, into ``build/toe_slice/views``, and checks them there.

The figures in this document come from the first full pass (run record "First full pass to GDS and sign-off") unless a figure names another run. They are replaced when a new full pass is recorded.

Outline and pins
----------------

The die is 186.192 um wide and 239.760 um tall, with the core 2.16 um inside it on every side. The origin of the abstract is the south-west die corner. Every signal pin is one rectangle of 0.024 x 0.5 um, reaching 0.5 um in from the die edge, on the layer of its edge.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - layer
     - pins
     - offsets from the die corner
   * - west
     - ``net_rx``, ``net_tx``, ``net_cmd``
     - M4
     - 709
     - 2.316 to 237.420 um from the south-west corner
   * - east
     - ``dma_wr``, ``dma_rd``, ``dma_cmd``
     - M4
     - 709
     - 2.316 to 209.484 um from the south-east corner
   * - north
     - ``ack``, ``reg``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 152
     - 64.476 to 121.692 um from the north-west corner

The data bits of slice s enter and leave at the height of bank row s, and the commands at the north end of the side edges. The data ports stand at the same heights on the west and east edges, while the east commands are packed below the register file, up to 209.484 um. ``toe_slice_west.pins``, ``toe_slice_east.pins`` and ``toe_slice_north.pins`` list every pin in order along its edge with its layer, the offset of its centre and its direction, so that a neighbour can place its own pins opposite.

Some inputs present a long wire to their driver. In the models of the first full pass's final database, fifteen inputs have more than 5 fF of pin capacitance at SS, the largest ``dma_cmd_req_seq[16]`` with 24.4 fF and ``dma_rd_req_valid`` with 12.8 fF, while most stay near 1 fF.

Layers and supply
-----------------

Signals are routed on M1 to M7 inside the block, and M8 and M9 carry its power grid. The abstract obstructs M1 to M8 over the whole die, except below M5 in the keep-out. M9 holds only the supply pins, so the chip's M9 straps can cross the block between them.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - shapes
   * - ``VDD``
     - M9
     - 17 straps 1.6 um wide from y = 2.151 to 237.609 um, the first from x = 7.96 um, 10.8 um apart
   * - ``VSS``
     - M9
     - 17 straps 1.6 um wide from y = 2.151 to 237.609 um, the first from x = 4.36 um, 10.8 um apart

The chip's grid must land on every strap of both nets.

Keep-out
--------

The monitor area is the rectangle from x = 78.096 to 108.096 um and from y = 0 to 30 um, centred on the south edge. The block has no cell, row, supply shape or wire below M5 in it, and the abstract leaves it open on M1 to M4 and on the threshold-voltage implant layers. M5 to M8 stay obstructed, because the block's M5 straps, its M6 and M7 mesh and its M8 straps cross the area, and so do its M9 supply pins. The monitor must therefore be wired to the chip on M4 or below, out through the open south edge.

Clock
-----

``clk`` is the only clock, 1.111 ns in the functional mode ``func`` and 10 ns in the shift mode ``shift``. Its pin is on M5 in the middle of the north edge, 86.844 um from the north-west corner. One tree of ``BUFx12_ASAP7_75t_L`` with its wires on M5 drives every register and the 23 macro clock pins from that pin. The ECO round after routing swaps 10 of its buffers to ``BUFx12_ASAP7_75t_SL``, which brings the registers on port paths nearer their mean and one SRAM clock ahead of its registers. The figures below were measured by ``make clocks`` on the final database of the clean rebuild with its parasitics, with the specified driver on the pin (runs/clean-rebuild.rst).

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, latest register or macro pin
     - skew between registers
     - macro clocks ahead of their registers
   * - SS, 0.63 V, 100 C
     - 377.5 ps (limit 500 ps)
     - 83.3 ps (limit 200 ps)
     - 39.9 to 94.0 ps
   * - TT
     - not measured
     - not measured
     - not measured
   * - FF
     - 237.5 ps
     - 61.1 ps
     - 0.6 to 49.1 ps

The sign-off clock check on the same database read a mean register latency of 327 ps at SS, 242 ps at TT and 195 ps at FF, the registers on port paths within 41.4 ps of their mean at SS (41.5 ps at TT, 42.0 ps at FF), and a clock pin slew of 25.3 ps at TT. The timing models carry the tree's latency on ``clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``, so the chip's tree can balance the pin against its own registers.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. Its pin is on M5, 86.460 um from the north-west corner, beside the clock. It feeds only the first stage of the two-flop synchroniser ``u_reset_sync``, whose output is distributed as a synchronous reset. The interface requires ``rst_n`` low for at least three rising edges of ``clk``.

The block bounds the path from the pin to the first stage with ``set_max_delay -ignore_clock_latency 400`` (ps) and removes its hold check. That path had 344.6 ps of slack at SS in the final stage's report. The chip must constrain its own ``rst_n`` wire in the same way. The models keep the setup arc that ``write_timing_model`` finds on ``rst_n``, not derated, and the chip must not time ``rst_n`` as a synchronous input against it.

Scan
----

Every flop is a scan flop, stitched by location into 16 chains of 769 or 770 flops. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. All scan pins are on M5 on the north edge, between ``ack`` and ``reg``. A scan flop passes its data inverted (``SDFHx1_ASAP7_75t_L`` has only ``QN``), so a chain of odd length inverts. ``make scan`` flushed every chain on the final netlist in 834 cycles.

In the shift mode ``scan_en`` is 1 and every clock gate is open. The period is then 10 ns, and the scan ports have 40% of the cycle outside the block in both modes (444 ps in ``func``, 4 ns in ``shift``). A third mode, ``scan``, leaves ``scan_en`` free at the shift period, so that its own paths to every scan flop and clock gate are timed, as when a tester switches between shift and capture. The models are written in ``func``, where ``scan_en`` is held at 0 by case analysis, so it has no arc in them.

Port budgets
------------

Every port goes straight to or from a flop. An input delay and an output delay count from the mean clock arrival at the block's registers, through the register nearest that mean as reference pin. The specification drives every input with ``BUFx4_ASAP7_75t_L`` and loads every port with 3 fF. All minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - input and output delay, maximum
   * - network
     - ``net_rx_*``, ``net_tx_*``, ``net_cmd_*``
     - west
     - 400 ps
   * - host DMA
     - ``dma_wr_*``, ``dma_rd_*``, ``dma_cmd_*``
     - east
     - 600 ps
   * - acknowledgment
     - ``ack_*``
     - north
     - 500 ps
   * - register port
     - ``reg_*``
     - north
     - 550 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 40% of the period
   * - reset
     - ``rst_n``
     - north
     - no budget, 400 ps from the pin to the synchroniser

Static drop
-----------

The block takes 3% of the supply on each rail, VDD and VSS, for its own static drop, counted from its M9 supply pins. The chip must bring the supply to those pins within the rest of its budget. The sign-off run of the clean rebuild measured 2.47% on VDD and 2.25% on VSS, the worst at the SRAM banks of row 2 (runs/ir-grid.rst). The register file and the free stack have M5 straps of their own, 1.08 um apart, over their M4 supply pins.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - for
     - made by
   * - ``toe_slice.gds``
     - layout for the chip's stream-out and DRC
     - the final stage (KLayout merge)
   * - ``toe_slice.v``
     - final netlist for gate-level simulation, LVS and flat timing
     - the final stage
   * - ``toe_slice.lef``
     - abstract for the chip's floorplan and router
     - ``write_abstract_lef``, with obstructions written again (below)
   * - ``toe_slice_west.pins``, ``toe_slice_east.pins``, ``toe_slice_north.pins``
     - pin order of each edge for the neighbours
     - ``flow/views.tcl`` from the database's pins
   * - ``toe_slice_slow.lib``, ``toe_slice_typ.lib``, ``toe_slice_fast.lib``
     - timing model at SS, TT and FF, for the chip's timing (read with ``-max``)
     - ``write_timing_model`` in a session of its own for each corner, with the setup and hold arcs derated and each output's table fitted to the block's late arrival
   * - ``toe_slice_slow_early.lib``, ``toe_slice_typ_early.lib``, ``toe_slice_fast_early.lib``
     - the same with the early output arcs (read with ``-min``)
     - the model with each output's table fitted to the block's early arrival
   * - ``toe_slice_slow.spef``, ``toe_slice_typ.spef``, ``toe_slice_fast.spef``
     - parasitics for flat timing of the chip
     - the final stage's extraction, one for all corners
   * - ``constraints/``
     - the constraints of each sign-off mode and the file they source
     - copied from the project
   * - ``toe_slice_slow.timing.rpt`` and the other corners
     - the block's own timing, as sign-off times it
     - ``flow/views.tcl``, with the specified drivers and loads
   * - ``toe_slice_slow.ports`` and the other corners
     - the block's own arc of every port, which the model check reads
     - ``flow/views.tcl``, in the same session as the report
   * - ``manifest.txt``
     - commit, state of the tree, date, database and file list
     - ``tools/views_manifest.sh``

The timing views cover the ``func`` mode. The shift mode differs in its period and in the open clock gates, and the test modes have no model of their own.

ASAP7 has one set of extraction rules, so the flow extracts once and the SPEF of each corner is a copy of that one file. The constraint files source the sign-off command's ``sdc.tcl`` for the port budgets' reference pin, and name ports and leaf pins only.

Timing models
~~~~~~~~~~~~~

Each model is written with one corner loaded, because with several corners the fast model took the slow corner's clock-to-output. The SRAM and register file macros have a typical view only, so the models at every corner rest on those typical views, derated by 10% as in sign-off. No macro lies on a port path, since every port goes straight to or from a flop.

The constraints are read without the specified driver and load, because the neighbour's driver and load come with the chip's own netlist. Each input, the clock included, is instead given the transition that the specified driver gives it in the block's own report (64 ps at ``clk`` at SS on the first full pass), since the arcs depend on it. ``VDD`` and ``VSS`` appear in the models as inputs without arcs.

``write_timing_model`` leaves out the 5% derates of the block. The chip must derate the models' delay arcs as its own cells, by 5% early and late. No derate reaches a setup or hold arc, so every input's setup and hold arc is replaced by the block's derated figure from the same session. One table gives an output's arrival for both the latest and the earliest path, while the block's early paths, with the smaller pin loads of its early analysis, come out about 20 ps sooner than 95% of the late ones. The early model therefore moves each output table to the block's early arrival, and the chip reads it for its minimum delays. Without it, a neighbour would see the block's outputs change later than they do and keep too little hold margin.

``write_timing_model`` also takes each output's load at its driver and leaves out the resistance of the wire between the driver and the pin. On the first rebuild of release 1.1 two east outputs with 14 fF of wire (``dma_rd_rsp_valid`` and ``dma_rd_req_ready``) came out 3.0 to 3.4 ps early at the specified 3 fF load. Each output table of both models is therefore fitted to the block's own arrivals with no load and with the specified load, so it is exact at those two loads and follows the table's own slope plus the wire's part elsewhere.

``make views`` checks each corner's models against the block's own report. A netlist with one instance of the model is driven and loaded as the specification says and derated by 5%, and its clock takes the block's own clock driver delay. Every input's setup and hold arc and every output's latest and earliest arrival must then agree with the block's own figure within 3 ps, and on an input within a further 0.5 ps for each fF of its pin capacitance. The model presents an input's wire as one capacitance, and the chip's driver, working into all of it, comes out slower than in the block, where the wire's resistance shields part of it. On ``dma_cmd_req_seq[16]`` the model asks 11.5 ps more setup time and 13.9 ps less hold time than the block at SS on the first full pass (7.5 ps less hold at FF), so the chip should keep that much more hold margin on the inputs with a large pin capacitance. ``make views-bad`` moves one setup arc of the slow model by 20 ps and must fail the same check.

Abstract
~~~~~~~~

``write_abstract_lef -bloat_occupied_layers`` obstructs every layer over the whole die, the keep-out and the M9 supply pins included. ``flow/views.tcl`` therefore writes the obstructions again: the whole die on M5 to M8, the die less the keep-out on M1 to M4 and the implant layers, and nothing on M9. ``make views`` checks that every pin of the database is in the abstract and the pin lists on its layer and edge, that ``VDD`` and ``VSS`` are on M9 alone, that the obstructions cover the die on M1 to M7 outside the keep-out and that none below M5 reaches into it. ``make views-bad`` adds an M3 obstruction inside the keep-out to a copy and must fail that check.
