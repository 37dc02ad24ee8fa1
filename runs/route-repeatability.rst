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

The floorplan step itself does not repeat its database: two runs of ``do-2_1_floorplan`` from one synthesized database gave the hashes 60c1d95… and d9d9e0f… at 10 threads, and cb96fb3… and 3aced2d… at one thread, although instance, net and pin dumps of the two results agree. Macro placement and tap cells repeat exactly from one floorplan database (four runs each, at one and ten threads). What in the floorplan database differs was not found; the step runs ``initialize_floorplan``, the track and pin setup, one ``repair_timing`` pass and the scan flop replacement.

Result
------

The route is not repeatable between two builds at a fixed thread count, because the floorplan step writes a database whose internal order varies from run to run, and the router follows that order. It is repeatable on one global route database, as far as track assignment was run. The variation was not pinned: the step that causes it runs inside the platform's floorplan script, and no setting found here fixes the order. Runs that must be compared therefore start from one saved database of the stage before the change, as the tree trials in this release did.
