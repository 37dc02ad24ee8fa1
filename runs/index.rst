Runs
====

Each row is a run of the flow on the full design at 8 threads. Slack is setup at SS (WC libraries) with 5% derates and 33 ps uncertainty, with ideal clocks before the clock tree. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, two engines
     - 450d152
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,670
     - synthesis-walk-engines.rst
   * - first placement, stacked north band
     - b709ca3
     - detailed placement
     - +40.8
     - 0
     - not run
     - not run
     - not run
     - 7,686 after scan
     - placement.rst
   * - buddy file in the north-east corner
     - b709ca3
     - detailed placement
     - -0.5
     - -1.7
     - -17.0 (ideal clocks)
     - not run
     - not run
     - 7,858 (design area 22,488 with macros)
     - placement.rst
   * - clock tree
     - b709ca3
     - clock tree
     - -43.8 (``rst_n``), clk +0.8
     - -43.8
     - +4.5
     - 
     - not run
     - 8,723
     - clock-tree.rst
   * - global route
     - b709ca3
     - global route
     - -59.2 (``rst_n``)
     - -59.2
     - +5.0
     - 0
     - not run
     - 8,783
     - global-route.rst
