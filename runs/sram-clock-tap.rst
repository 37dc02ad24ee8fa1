SRAM clock tap
==============

After the tree is built, each SRAM clock pin is hung on the branch whose arrival is about 50 ps ahead of its registers, so that the macro inputs get their hold time without buffers. Until commit 6150511 the reference was the mean early arrival of the 40 registers nearest to the macro on its old clock net. Those are not the registers that exchange data with it. On the run with the bank rows apart (commit d55faa5), the flow's own figure ranged from -8.2 ps (free stack) to 45.7 ps, and ``make clocks`` measured the lead against the registers on the data pins at 4.4 ps (free stack) to 47.3 ps at FF and 44.7 to 95.9 ps at SS.

The reference is now the mean early arrival of the registers found through the macro's timing arcs, from the fan-in of its setup-checked inputs and the fan-out of its outputs, which is also how ``make clocks`` counts them. The change was run through the clock tree and global route in a separate build at 3 threads, on the same floorplan, so its placement differs a little from the 12-thread run.

.. list-table::
   :header-rows: 1

   * - figure
     - nearest registers on the net (12 threads)
     - registers on the data pins (3 threads)
   * - taps before repair, ahead of the reference
     - not printed
     - 38 to 56 ps
   * - clock tree: setup, hold (flow timing)
     - +0.5 ps, +1.6 ps
     - -0.4 ps, -4.4 ps (a bank's ``wd_in[4]`` at FF)
   * - hold buffers at the tree
     - 6,868
     - 6,488
   * - SRAM clock lead at FF, ``make clocks``
     - 4.4 to 47.3 ps
     - 20.1 to 50.0 ps
   * - SRAM clock lead at SS, ``make clocks``
     - 44.7 to 95.9 ps
     - 43.9 to 88.9 ps
   * - register skew at SS, insertion at SS
     - 107.8 ps, 436.9 ps
     - 94.7 ps, 423.8 ps
   * - global route: clock slack, hold, hold buffers
     - +0.224 ps, +5.0 ps, 620
     - +0.272 ps, +5.0 ps, 633
   * - overflow
     - 0
     - 0

Every macro now leads its registers by at least 20 ps at FF, and the tree needs 367 fewer hold buffers in all. The hold miss left after the tree stage (-4.4 ps) was repaired at global route. The leads still fall short of 50 ps after repair, because the macro's own load and the later resizing move the tap's arrival. The change was not routed in this session.
