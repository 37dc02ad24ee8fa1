Placement of the full design
============================

``make place`` on the RTL with one walk engine, 8 threads. Setup slack is at SS with the WC libraries, ideal clocks, placement parasitics, 5% derates and 33 ps of uncertainty. Hold is at FF with the BC libraries.

First placement: the outline held too tall
------------------------------------------

The north band carried the free stack (42 um) stacked on the buddy file (28 um). With 7,686 um2 of cells after scan and 14,630 um2 of macros, 52% utilization at 1.3 height to width gives a core about 236 um tall, while the bank array and that stack need 239.76 um. The flow held the core at 239.76 um and the floorplan check failed::

    floorplan: core 184.464 x 239.760 um, utilization 50.46%
    check failed: utilization 50.46% outside 52 +/- 1

Detailed placement ended at +40.8 ps of setup slack in the ``func`` mode.

Fix: the buddy file moved to the north-east corner
--------------------------------------------------

The buddy file now stands in the east channel against the north edge, facing the free stack across the allocator logic, and the east command pins keep below it. The north band needs one bank height, and the outline follows the formula (commit 80f43bb)::

    outline from synthesized netlist
      cells after scan     7686.0 um2
      macros              14630.0 um2
      core                181.872 x 235.440 um, utilization 52.12%, aspect 1.295
    floorplan: side channels 28.70 um, spine 57.58 um, bank array top at 170.16 um
    check_floorplan: all targets met

Placement then repaired at both corners. From the timing of ``3_place.odb``::

    corner slow
    u_desc.hold[19]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1049.1 1049.6   -0.5 (VIOLATED)
    corner fast
    u_buddy.u_map.u_macro/wmask_in[27] (fakeregfile_64x64)   60.0   43.0  -17.0 (VIOLATED)
    worst slack max -0.5
    worst slack min -17.0
    tns max -1.7
    Design area 22488 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - placement
     - core (um)
     - utilization
     - setup WNS
     - setup TNS
     - hold WNS (FF, ideal clocks)
   * - first, stacked north band
     - 184.464 x 239.760
     - 50.46%
     - +40.8 ps
     - 0
     - not run
   * - buddy file in the north-east corner
     - 181.872 x 235.440
     - 52.12%
     - -0.5 ps
     - -1.7 ps
     - -17.0 ps

The setup slack lies well within the 55 ps allowed before routing. The worst setup paths end on the hold counts of the descriptor manager, which the RELEASE and retirement decisions update. The hold misses are on the macro inputs with ideal clocks, where the plan expects the SRAM clock pins to be tapped ahead of their registers after the clock tree. The cells are 99.9% LVT and no SLVT cell was placed (``make vt``). The SLVT share, the chains and the floorplan targets were checked on this database by ``make vt``, ``make scan`` and ``make check``.

.. image:: placed.png
