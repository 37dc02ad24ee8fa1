ECO round on the routed database
================================

``make eco`` runs ``flow/eco.tcl`` on the final database with the final stage's extraction, as a flow variant of its own, and the final stage then runs again on its result. Its steps and margins are set in ``flow/eco.mk``.

Changes to the round
--------------------

The trial of the first full pass (runs/full-pass.rst) stripped the wires of 815 nets and the router's first pass went over the whole block again (30% in 9.5 minutes at 27 GB). It had three faults, each mended in ``flow/eco.tcl``:

- A change of master counted as a changed net. ASAP7's threshold variants share one footprint and one set of pin shapes, so a net now keeps its wires while every pin keeps its cell, place, orientation and shapes, compared shape by shape on the masters. A swapped cell stays locked in legalisation.
- The routed database keeps the global route guides of every net, and the router takes every net with guides as work. Nets that keep their wires now lose their guides for the route, and get them back only if they must be routed again (a pin without access, DRT-1231, or a marker beside them). After the route the round checks that every kept net still has its wires, and it fails if the router leaves any marker.
- The constraints were read before the parasitics, so the port budgets' reference register and its arrival were chosen without wires. With the parasitics read first, the round's hold on the two scan inputs that sign-off missed came within 0.2 ps of sign-off's at SS and FF on the first full pass's database (-12.2 and -6.9 ps against -12.0 and -6.7 ps).

The setup step now uses threshold swaps alone, which keep every wire.

Runs
----

On a copy of the first full pass's final database, with the full round (design, setup and hold), the round reached setup +5.5 ps at a 5 ps margin and +18.2 ps at 20 ps, hold +12.0 and +39.6 ps on the two scan inputs at SS (+6.2 and +14.3 ps at FF) and no slew over the limit, with 17 design buffers, 326 hold buffers and 22 threshold swaps. These figures time the new cells without wires. With the guides of every net kept, the router's first pass reached 10% after 7:24 at 4 threads; with the guides cleared it read 6,248 guides of 720 nets, but pin access over every instance took 15:12 at 4 threads, and the run was stopped for memory beside the rebuild's route.

On the closure rebuild's final database (runs/closure-rebuild.rst), with parasitics of its final stage::

    eco before, slow: setup WNS -8.9 ps, TNS -122.5 ps, hold WNS -10.0 ps
    eco before, fast: setup WNS 209.5 ps, TNS 0.0 ps, hold WNS -7.6 ps
    eco before: 18 setup and 16 hold endpoints, 0 slew and 0 load pins over the limit
    eco after setup, slow: setup WNS 20.1 ps, TNS 0.0 ps, hold WNS -10.0 ps
    eco after hold, slow: setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 11.3 ps
    eco after hold, fast: setup WNS 209.5 ps, TNS 0.0 ps, hold WNS 5.0 ps
    eco: 127 cells added, 0 removed, 0 resized, 31 swapped in place, 55066 held
    eco: 361 nets to route again

Pin access took 5:45 at 12 threads. The first route pass then reached 10% of the die in about four minutes, so it was on course for about 40 minutes before any repair iteration, although only 359 nets had guides. The router visits every region of the die in its first pass and builds each region with all the wires in it, whether or not a net there has work. With the final stage, the views and the whole sign-off still to run, the round was stopped there, and ``ECO_STEPS`` was set to ``setup`` alone. That round swaps 31 cells to faster thresholds, routes nothing again, and leaves the hold misses (16 endpoints, -10.0 ps at SS and -7.6 ps at FF) to sign-off's pending list.

The round of setup alone took four tries to keep every wire:

- A master's implant obstructions (LVTN, SLVTN) counted in the pin comparison, so the 31 swaps marked 109 nets as changed. Only routing and cut layers count now.
- The supply nets were counted as changed. They are left out now.
- Ending the incremental global route stripped the detailed wires of the 107 nets of the swapped cells without a word, and the sign-off run on that database found them open (lvs opens, parasitics). Without the incremental global route open, the swap crashed in the router's callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``), and with it open but never ended the nets still lost their wires, which the round's own check caught.
- The round now makes its swaps again on a fresh copy of the routed database, which no router callback watches, checks that no net lost its wires, and writes that copy.

The fourth try gave ``eco done: 31 cells swapped in place on the routed database, no net routed again``, and sign-off then found setup +20.1 ps at SS, no open and no short.

What is not known
-----------------

The full round has not been routed to the end on this design, so its router time after the first pass, its markers and its extracted timing are not known. The marker loop was tried only on the flow's gcd example, where 17 hold buffers on its densest rows left 5 markers after 5 iterations and the round failed as it should.
