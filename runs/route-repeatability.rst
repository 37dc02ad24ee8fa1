Route repeatability
===================

Three detailed routes at 12 threads gave three marker sequences: the closure rebuild (18,315 markers after the first iteration, clean at the seventh), the clean rebuild of release 1.0 (18,092, clean at the seventh) and a later clean build of commit d7dd52c (18,303, clean at the seventh). The first two global route logs agree in every figure (618,270 um, 497,770 vias, 304 hold buffers), so the question was whether the router itself varies at a fixed thread count or whether its input does.

Router on one database
----------------------

The router was started on each of the two global route databases and stopped after its track assignment, which is the first step whose output differs between the two route logs::

    closure rebuild, 12 threads (its route log)   Done with 27858 vertical wires in 7 frboxes and 51133 horizontal wires in 9 frboxes.
    clean rebuild, 12 threads (its route log)     Done with 27817 vertical wires in 7 frboxes and 51110 horizontal wires in 9 frboxes.
    clean rebuild database, 4 threads, twice      Done with 27817 vertical wires in 7 frboxes and 51110 horizontal wires in 9 frboxes.
    closure rebuild database, 4 threads           Done with 27858 vertical wires in 7 frboxes and 51133 horizontal wires in 9 frboxes.

Pin access and track assignment repeat exactly on one database, even at another thread count. The detailed iterations after them were not rerun twice on one database, because each full route needs about an hour of the machine and 28 GB.

The two databases
-----------------

A dump of both global route databases (every instance with its master, place and orientation, every net with its pins and its guides, all sorted by name) is identical. Dumped in database order, six end cap instances, six clock nets of copied clock gates and the pin order of the supply nets differ. The order first differs after the tap cell step; synthesis gave the same netlist in both builds (the same ODB hash in the flow's log), and the floorplan databases hash differently (744aad2… and 33ae9e6…). The router walks nets and instances in database order, so a different order gives a different route.

The floorplan step itself does not repeat its database: two runs of ``do-2_1_floorplan`` from one synthesized database gave the hashes 60c1d95… and d9d9e0f… at 10 threads, and cb96fb3… and 3aced2d… at one thread, although instance, net and pin dumps of the two results agree. Macro placement and tap cells repeat exactly from one floorplan database (four runs each, at one and ten threads). The step runs ``initialize_floorplan``, the track and pin setup, one ``repair_timing`` pass and the scan flop replacement, and the last of these caused it.

Cause
-----

The scan replacement in the floorplan step (flow/scan_replace.tcl) collects the tie nets that held the clock gates' ``SE`` low and removes those left without a load. It sorted them with ``lsort -unique`` on their Tcl handles, and a handle carries the object's address, which changes from run to run. The tie cells and nets were therefore destroyed in a different order each time, which leaves the database's free object slots in a different order. The tap cell step fills those slots with its end caps, so their order in the database follows, and with it the router's.

The script now sorts the nets by name. Six runs of ``do-2_1_floorplan`` at one thread from release 1.1's synthesized database, three at a time beside each other::

    old script   744aad2…  744aad2…  744aad2…  729770a…  744aad2…  729770a…
    new script   910ca3b…  910ca3b…  910ca3b…  910ca3b…  910ca3b…  910ca3b…

Both builds of release 1.1 from commit 8e8e174 and 1d365fe happened to write 60c1d95… and went on to the same tap cell database (c876f77…). The tap cell step gave that hash again from the same input, twice.

Result
------

The floorplan database no longer varies, and the tap cell step repeats exactly from it. Two builds of the working tree with the new script, ``make grt NUM_CORES=1`` from an empty build folder each, ran beside each other and wrote the same database at every stage that was compared::

    2_1_floorplan      910ca3b…  910ca3b…
    3_3_place_gp       40fb397…  40fb397…
    3_5_place_dp       2335984…  2335984…
    4_1_cts            a26cd4b…  a26cd4b…
    5_1_grt            62f81bc…  62f81bc…

At 12 threads the second attempt of release 1.1 (runs/release-1.1-second-attempt.rst) started from the same floorplan database as the first by chance, and its pdn, global placement and detailed placement databases equal the first attempt's (99eb79b…, c85b1a8…, 67d34a0…). Its tree stage equals the tree trial of its own scripts on the first attempt's placement (aeb523f…). The route's input is therefore repeatable at a fixed thread count, and the router repeated its track assignment on one database (above). Two whole detailed routes of one database were not run, because each takes about two hours of the machine, so the route itself is shown repeatable only as far as track assignment. The release 1.1 build does not carry the new script: it was started from commit 1d365fe before the cause was found.
