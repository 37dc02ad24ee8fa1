First full synthesis and the number of walk engines
===================================================

The whole RTL was synthesised at SS with the flow's own script (``make synth``: Yosys with the slang front end, ``-noabc``, inferred clock gates, LVT mapping) once with two walk engines and once with one. Only ``WALK_ENGINES`` differed between the two runs, on the RTL of commit 450d152.

.. list-table::
   :header-rows: 1

   * - ``WALK_ENGINES``
     - cells
     - flops
     - clock gates
     - area with macros (um2)
   * - 2
     - 50,120
     - not kept
     - not kept
     - 21,300
   * - 1
     - 48,300
     - 12,319
     - 82
     - 21,121

From the report of the one-engine run::

       48300 2.11E+04 cells
       12319  3592.22   DFFHQNx1_ASAP7_75t_L
          82    21.52   ICGx1_ASAP7_75t_L
      Chip area for module '\toe_slice': 21120.681280

One engine gives the count nearest the planned 48,000 cells, so ``WALK_ENGINES`` was set to 1 (commit b709ca3). The bench's retirement figure fell from 944 to 481 segments per 1000 cycles, which still meets the bar of 450. With one engine a burst retires at most one segment every two cycles, so the margin over the bar is small and fixed by the walk's two-cycle loop. The two-engine count of the report was read before the build folder was reused, and only its cell count and area were kept.
