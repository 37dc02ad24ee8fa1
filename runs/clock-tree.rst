Clock tree
==========

``make cts`` on the placement of commit 80f43bb, 8 threads. The SRAM clock pins are held off the tree, the tree is built on the registers with M5 clock wires, the pins are reconnected to a nearby branch, the constraints are read again with the tree built, and timing is repaired at both corners.

Trial trees
-----------

Four trial trees were built on the earlier placement in a scratch folder, 4 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - stock tree, SRAM clocks tapped 50 ps early
     - setup skew 347 ps, hold skew 228 ps. The latency balancer put 5 delay buffers (135 ps) ahead of the ungated registers, which sat at 489 ps against 326 ps behind the clock gates. Hold WNS -121 ps at 11,992 endpoints, repair stopped by hand after 4,500 buffers
   * - b
     - ``-delay_buffer_derate 0``
     - no effect, 49 delay buffers again
   * - c
     - the 49 delay buffers removed after the tree
     - setup skew 300 ps, hold WNS -137 ps. A gate whose registers span four bank rows took 165 ps against 60 ps for a local one
   * - d
     - each clock gate copied once per 42 x 46 um tile of its registers (143 copies)
     - hold WNS -80 ps, setup -218 ps on the gate enables before repair. Kept

The cause of the skew was the clock gates: one gate per enable drove registers across several bank rows, and the builder balanced the free registers up to the slowest gated subtree with delay buffers. Copying the gates by tile keeps each gated subtree local.

Stage runs
----------

The first full run failed in hold repair::

    [ERROR RSZ-0060] Max buffer count reached.

after 11,581 hold buffers, with hold WNS stuck at -63.6 ps on ``u_buddy.history_word[12]$_DFF_P_/SI``. A hold margin of 15 ps on top of the 10 ps uncertainty needed a buffer on most direct QN-to-SI scan hops, so the margin was set to 5 ps. A second run failed in the flow's own figure report after a good repair and was rerun once the report was fixed. The third passed in 5:37::

    clock tree: 23 macro clock pins held off the tree
    clock tree: 156 clock gate copies
    [INFO CTS-0036]  inserted 43 delay buffers
    [INFO RSZ-0046] Found 4568 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6927 hold buffers.
     249.04 setup skew
    -196.31 hold skew
    corner slow
    u_reset_sync.meta_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  376.5  420.3  -43.8 (VIOLATED)
    _79806__tile5/SE (ICGx1_ASAP7_75t_L) 1265.6 1264.8    0.8 (MET)
    corner fast
    u_buffer.g_group[1].u_group.g_bank[2].bank_data[34]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  250.3  254.8    4.5 (MET)
    Design area 23566 um^2 55% utilization.

Register clock pins are reached at 180 to 266 ps at FF (mean 206 ps) and up to 491 ps at SS. The skew is still high. The SRAM clock pins lead their registers by -9 to 45 ps, 26 ps on average, short of the planned 50 ps, and two of them (bank g0 s0 and the buddy file's ``rclk``) are slightly late. The hold buffers, 6,927, are the price of that.

The only setup miss is ``rst_n`` into the synchroniser's first stage. Its input delay is counted from the mean register clock arrival (about 404 ps at SS), while ``set_max_delay -ignore_clock_latency 400`` bounds the path. This is a fault of the constraint, not of the tree. Commit after 610cffd takes the arrival on the ideal clock edge instead. Timed again on the clock tree database with that constraint (not a new flow run)::

    u_reset_sync.meta_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  376.5   26.6  349.9 (MET)

The flow has not been rerun with it, so the stage figures above still carry the old miss.
