Global route parasitics against extraction
==========================================

The repairs from placement to global route time the block on the global route's parasitic estimate, which takes its values per layer and via from the platform's ``set_layer_rc`` table. The sign-off timing reads the OpenRCX extraction of the routed database instead. On the released build (the run record *Clean rebuild and whole sign-off*) the two disagreed at SS: the global route database gave +15.1 ps of setup slack and the extracted final database, before the ECO round, -4.8 ps. flow/layer_rc.tcl replaces the platform's table with values fitted to that extraction. It is written by ``tools/rc_fit.py fit``.

Both runs below read the released build's results (``5_1_grt.odb`` with its global routes and SDC, ``6_final.odb``, ``6_final.spef`` and ``6_final.sdc``) and built nothing. Every OpenROAD session ran at 4 threads.

Cause
-----

Summed over the nets, the platform's values do not underestimate the wiring. On the global route's lengths they give 99.8 pF and 22.6 kohm for the signal nets, against 80.0 pF and 19.5 kohm extracted. The global route overstates short nets (routed length over global length has a median of 0.65 per net), while nets over 50 um come within 4% of their routed length.

The loss sits in the wire delay to the far loads of buffered high-fanout nets. On the worst path at SS (``u_desc.update_address[0]`` to ``u_desc.hold[651]``) the wire from ``place7036/Y`` (87 loads) to ``_77708_/A2`` takes 84.3 ps with a slew of 253.6 ps when extracted, and 69.5 ps with 210.6 ps on the estimate, although the estimate gives that net 43.7 fF of wire against 32.0 fF extracted and 13.7 against 12.5 kohm. The routed tree reaches those loads over a longer resistive path than the global route's tree. The data side carries about 36 ps of the loss on this endpoint and the clock side about -2 ps. The clock is later on the estimate by 50 ps on average at every register, but launch and capture move together.

Fit
---

``tools/rc_fit.py fit`` reads each net's routed and global route length per layer and via count (``report_wire_length -verbose -file``) and its extracted total capacitance and summed resistance from the SPEF. Coupling capacitance is added to ground capacitance, as ``read_spef`` does by default in the flow's timing. Capacitance is fitted by least squares over 48,569 signal and 2,036 clock nets against the global route's lengths, and resistance against those lengths and one value per via.

.. list-table::
   :header-rows: 1

   * - layer
     - platform C (fF/um)
     - fit on routed length
     - fit on global length
     - platform R (kohm/um)
     - fit on routed length
     - fit on global length
     - written R (1.75 times)
   * - M2
     - 0.1845
     - 0.1695
     - 0.1345
     - 0.0462
     - 0.0298
     - 0.0333
     - 0.0582
   * - M3
     - 0.1540
     - 0.1516
     - 0.1156
     - 0.0363
     - 0.0314
     - 0.0360
     - 0.0630
   * - M4
     - 0.1894
     - 0.1832
     - 0.1824
     - 0.0203
     - 0.0179
     - 0.0190
     - 0.0333
   * - M5
     - 0.1716
     - 0.1406
     - 0.1292
     - 0.0193
     - 0.0180
     - 0.0185
     - 0.0323
   * - M6
     - 0.1761
     - 0.1721
     - 0.1691
     - 0.0119
     - 0.0115
     - 0.0116
     - 0.0202
   * - M7
     - 0.1470
     - 0.1837
     - 0.1866
     - 0.0125
     - 0.0109
     - 0.0116
     - 0.0202
   * - via
     - 
     - 
     - 
     - 0.0172
     - 0.0176
     - 0.0155
     - 0.0155

The fitted capacitance is written as it is. The fitted resistance alone moved the estimate the wrong way (+55.2 ps at SS, 60 ps above extraction), because it lowers the wire delay that the estimate already gives too short. Wire resistance is therefore raised by one factor for all layers, set on the end-to-end comparison at SS. A sweep over that factor on the fitted values gave these worst slacks at SS on the estimate (extracted -4.8 ps):

.. list-table::
   :header-rows: 1

   * - factor
     - 1.0
     - 1.5
     - 1.6
     - 1.7
     - 1.8
     - 1.9
     - 2.0
   * - worst setup (ps)
     - +55.2
     - +23.4
     - +11.6
     - 0.0
     - -13.5
     - -27.4
     - -41.4

The worst slack moves by about 13 ps for a tenth of the factor, so the result holds for this layout and should be checked again after a change that moves the critical nets. Via resistance takes the fitted value on V1 to V3 and the platform's ratios above it. M1 carries no routed wire in either database and keeps the platform's values, and M7 rests on 1,100 um of wire. The placement estimate (``set_wire_rc``) keeps the platform's values.

Result
------

``tools/rc_fit.py timing`` loads the libraries of one corner, the database and its SDC as the flow's stages do, then times the extraction, the estimate with the platform's values and the estimate with flow/layer_rc.tcl. It reports the 500 worst endpoints of the extraction and splits each endpoint's difference into the clock part (required time less launch clock) and the data part. It fails when the worst setup slack of the estimate is more than 10 ps from extraction.

.. list-table::
   :header-rows: 1

   * - figure (estimate minus extraction)
     - SS, platform
     - SS, layer_rc.tcl
     - FF, platform
     - FF, layer_rc.tcl
   * - worst setup slack
     - +19.9 ps (+15.1 against -4.8)
     - -1.8 ps (-6.6)
     - -13.4 ps (198.9 against 212.4)
     - -64.4 ps (147.9)
   * - 20 worst endpoints of the extraction
     - +7.8 to +35.0 ps
     - -3.3 to +29.9 ps, +4.5 to +6.6 on 18 of them
     - -28.5 to -1.1 ps
     - -82.0 to -6.1 ps
   * - 500 worst endpoints, mean and rms
     - -2.0 and 10.4 ps
     - +10.2 and 15.1 ps
     - -15.5 and 19.9 ps
     - -53.9 and 57.0 ps
   * - clock arrival at 12,341 register clock pins
     - +34.1 to +65.1 ps, mean +50.1
     - +22.7 to +85.9 ps, mean +48.3
     - +16.6 to +44.1 ps, mean +30.0
     - +21.8 to +78.1 ps, mean +40.5

From the SS run (clock part and data part of the difference)::

    corner slow, worst setup slack in ps
      extracted -4.8
      platform 15.1, estimate minus extraction +19.9
      layer_rc -6.6, estimate minus extraction -1.8
    _79797_/ENA                 -4.8 | platform  +23.1  +10.2  +12.9 | layer_rc  +29.9  +16.2  +13.7
    u_desc.hold[651]$_SDFFE_PN0P_/D  -0.5 | platform  +34.3   -2.0  +36.3 | layer_rc   +5.3   +0.5   +4.8
    u_desc.hold[630]$_SDFFE_PN0P_/D   7.4 | platform   +7.8   -2.7  +10.5 | layer_rc   -3.3   +0.1   -3.4
    RC PASS: worst setup estimate -1.8 ps from extraction at slow, limit 10.0 ps

and from the FF run::

    _79801_/SE                 230.7 | platform  -27.2   -0.4  -26.8 | layer_rc  -82.0   -1.2  -80.8
    buddy_block[9]$_DFFE_PP_/SE  233.2 | platform   -1.6   -1.7   +0.1 | layer_rc  -36.8   +0.5  -37.3
    RC FAIL: worst setup estimate -64.4 ps from extraction at fast, limit 10.0 ps

At SS the estimate now lies within 2 ps of extraction in worst setup, and the ``u_desc.hold`` endpoints within 7 ps, where 36 ps of data delay was missing. What is left is on the clock side. The clock gate ``_79797_`` keeps +29.9 ps, 16 ps of it in its clock, and the register clocks still arrive 23 to 86 ps later on the estimate than extracted, because the estimate gives the clock nets 55% more capacitance than extraction (7.5 against 4.8 pF) and one table serves clock and data nets. Over the 500 worst endpoints the calibrated estimate is 10 ps optimistic on average, against 2 ps pessimistic with the platform's values, so paths away from the worst ones lost correlation.

At FF the calibrated estimate is 64 ps pessimistic in worst setup, on the scan enable pins (``SE``) of clock gates and registers. These nets are long and buffered, and the raised resistance adds 37 to 81 ps of data delay to them. FF setup has over 140 ps of margin on either estimate, but the same error makes hold at FF optimistic on those wires, and the repair at global route could leave hold violations that show only after extraction.

The check fails on a bad input: ``tools/rc_fit.py timing`` at SS with the platform's table given as ``--layer-rc`` prints ``RC FAIL`` with +19.9 ps.

Commands and times
------------------

.. list-table::
   :header-rows: 1

   * - command
     - time
   * - ``tools/rc_fit.py fit <results> <work>`` (two OpenROAD sessions and the SPEF)
     - 35 s
   * - ``tools/rc_fit.py timing <results> <work> --corner slow``
     - 138 s
   * - ``tools/rc_fit.py timing <results> <work> --corner fast``
     - 141 s
   * - sweep of the resistance factor at SS, four sessions beside the above
     - about 1 to 1.5 min a session

Use in the flow
---------------

The flow applies the table to the slow corner only, in a hook before global route (flow/global_route_rc.tcl), so that the fast corner's hold keeps the platform's values, as the FF result above asks. Placement and the clock tree keep the platform's values. On the first rebuild of release 1.1 (runs/release-1.1-rebuild.rst) the global route database had +21.6 ps of setup at SS in the ``func`` mode on this estimate, and its extraction +0.5 ps before the ECO round, 21.1 ps apart against the target of 10 ps. The factor of 1.75 was set on release 1.0's layout alone, and the new clock tree moved the worst paths to clock gate enables, whose clock side the one table does not fit. The 15 ps repair margin at global route, not the calibration, kept setup at zero there.

Refit on release 1.3
--------------------

On the clean build of release 1.3 (commit 1cd862b, RTL of d0e9d0a, runs/release-1.3-rebuild.rst) the flow's reports in its own constraints gave -2.8 ps of setup at SS at global route and -41.2 ps in the final report, 38.4 ps apart. Both worst endpoints are the enable of clock gate ``_81813_``, on the same path from ``u_retx.g_engine[0].u_engine.comparing``. A session on each database (``5_1_grt.odb`` with the stage's estimate and SDC, ``6_final.odb`` with ``6_final.spef`` and its SDC) reported that path stage by stage::

    global route   406.1 launch clock   916.7 data   284.4 capture clock   -42.4 setup   -2.8 slack
    extracted      370.2 launch clock   955.0 data   250.2 capture clock   -44.2 setup  -41.2 slack

The clock moved launch and capture by 36 and 34 ps together, so 38.3 of the 38.4 ps lay in the data path. 17 ps of it sat on one net, ``place9576/Y`` (BUFx10, 91 loads within 26 um), whose wire to ``_45298_/A`` took 97.4 ps on the estimate and 109.4 ps extracted, with 293 against 329 ps of slew at that load. The other 21 ps were spread over the path's short nets, each with 0.5 to 1 fF more capacitance extracted than estimated (``_48899_/Y`` 2.7 against 3.5 fF, ``_45849_/Y`` 5.1 against 6.1 fF), which slowed each cell by 1 to 5 ps. Over the 125 worst paths whose stages matched, the extracted data side was 25 ps slower on average, 21 ps of it in cell delays and 4 ps in wires.

The cause is the capacitance of the table. It had been fitted on global route lengths, which overstate short nets (routed over global length 0.61 on M2 and 0.77 on M3 on this build), so the fit put M2 and M3 at 0.131 and 0.120 fF/um, where the routed wire has 0.167 and 0.153. The error in total capacitance is small, because short nets carry little wire, but the nets of a critical path in dense logic are routed at least as long as the global route says, and there the table was 20 to 45% low. The resistance factor of 1.75 made up for part of this on release 1.0's worst path and overshot on the short nets (their wires came out 6 ps per path too slow on this build).

``tools/rc_fit.py fit`` now writes the capacitance of the fit on routed length and the resistance of the fit on global length, and the resistance factor is 1.5. The factor was set on four routed builds kept in the build cache (release 1.2, the trial rebuild with a queue waiting flag that was not adopted, the first build of release 1.3's repair and the release 1.3 build above), by timing each one's global route database on candidate tables against its own extraction: the same capacitance with factors from 1.0 to 2.0, the old table and the platform's. With factor 1.25 the worst gap was +32.6 ps, with 1.75 it was -25.8 ps, and 1.5 was the only factor that kept all four under 20 ps. ``tools/rc_fit.py timing`` on the same builds, each at 4 threads:

.. list-table::
   :header-rows: 1

   * - build
     - extracted worst setup at SS
     - old table: estimate minus extraction
     - new table: estimate minus extraction
     - new table, 500 worst endpoints, mean and rms
   * - release 1.2
     - -25.8 ps
     - +1.0 ps
     - +10.8 ps
     - -16.1 and 28.3 ps
   * - trial rebuild with a queue waiting flag
     - -12.4 ps
     - +22.1 ps
     - +5.5 ps
     - -11.0 and 20.7 ps
   * - first build of the repair (RTL 053b693)
     - -12.1 ps
     - +17.6 ps
     - -7.5 ps
     - -5.6 and 9.4 ps
   * - release 1.3 build of 1cd862b
     - -41.2 ps
     - +38.4 ps
     - +18.5 ps
     - +5.4 and 9.8 ps

The new table is pessimistic on average over the worst 500 endpoints of three builds, so the repair at global route now works on paths that extraction would pass, and it leaves the nets of 40 to 90 loads as the largest error. RSZ's fanout repair was tried on the global route database of the release 1.3 build as a way to take those nets out: at a limit of 24 loads it put 4,450 buffers on 697 nets, and at 64 loads 831 buffers on 71 nets, about twelve for each net, which would cost more power than the plan allows. It is not used.

The new table was then used on a global route and detailed route from the clock tree database of the same build (runs/release-1.3-rebuild.rst, release build). The flow's reports in its own constraints::

    global route    +10.7 ps  _81842__tile6/SE (scan enable of a clock gate copy)
    final report    +15.2 ps  u_retx.u_conn_b.u_macro/addr_in[5]

4.5 ps apart, within the plan's 10 ps. ``tools/rc_fit.py timing`` on that build's databases printed ``RC PASS: worst setup estimate -4.5 ps from extraction at slow, limit 10.0 ps``; over the 500 worst endpoints the estimate was 13.6 ps pessimistic on average (16.6 ps rms), and the clock arrived 38.7 ps later on the estimate than extracted, on average over the register clock pins. The repair at global route met 10.7 ps of its 15 ps margin on the estimate, and the clock gate ``_81813_``, worst before, ended at +28.4 ps extracted.

Not checked
-----------

- Hold was not compared at either corner, which is why the fast corner keeps the platform's values.
- ORFS's stage scripts source the table named by ``LAYER_PARASITICS_FILE`` (or the platform's setRC.tcl without it), and detailed placement sources the platform's file directly, so the table reaches the flow only through the global route hook.
- The extraction leaves 1,158 drivers without parasitics (``report_parasitic_annotation``). They were not listed or examined.
- The fit comes from one layout and the factor from four. Typical corner, the ``shift`` and ``scan`` modes and the ECO round's database were not compared.
- The worst setup at SS is -4.8 ps extracted on this build. The -7.8 to -8.9 ps in the run table (*Runs*) are from the closure rebuild, whose databases were not read.
