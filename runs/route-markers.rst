Where the router's markers lie
==============================

The detailed route of the first full pass took 2:08:26 at 12 threads, and most of it went into the first three iterations (37, 44 and 23 minutes, with 17,538, 2,136 and 1,405 markers after them). The route of the closure rebuild (runs/closure-rebuild.rst) writes its markers after every iteration (``-drc_report_iter_step 1`` in the route recipe), so they can be mapped. The first iteration's report is written only once that iteration has ended, so the map below is of the 2,391 markers left after the second (iteration 1), which the router works on for the rest of the run. ``tools/marker_map.tcl`` reads the report and the rebuild's global route database and counts each marker by the region of its centre.

.. list-table::
   :header-rows: 1

   * - region
     - markers
     - M2
     - M3
     - M4
     - share of the core area
   * - spine (between the middle bank columns, below the north band)
     - 1,367
     - 802
     - 356
     - 98
     - about 24%
   * - north band (above the bank array)
     - 776
     - 451
     - 254
     - 37
     - about 25%
   * - side channels and gaps between bank rows
     - 177
     - 78
     - 72
     - 8
     - about 23%
   * - within 3 um of a macro
     - 71
     - 30
     - 22
     - 2
     - the banks take the remaining 26%

By type: 904 Lef58EolKeepOut, 559 Recheck, 484 Metal Spacing, 180 Short, 177 Lef58SpacingEndOfLine and 86 Lef58CutSpacingTable; by layer 1,361 on M2, 704 on M3 and 145 on M4.

Cause
-----

Macro pins are not the problem: only 3% of the markers lie near a macro. The spine holds the group multiplexers, the arbiters and the bank input registers of all four groups on 256-bit paths, and it carries 57% of the markers on 24% of the core, against 7% in the side channels on a similar area. The markers there are mostly M2 end-of-line and spacing markers between neighbouring cells' pins, which points at cell density rather than at wires passing through. The spine's own utilization was not measured in this run.

What follows
------------

The fix is a lower cell density in the spine, either by a partial placement blockage over it or by padding the cells placed there, judged at global placement by the spine's utilization and at the first detailed route iteration by its marker count. It changes placement, so it needs a rebuild from global placement, which did not fit this session after the closure rebuild. No change was made.
