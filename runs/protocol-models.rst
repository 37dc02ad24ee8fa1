Protocol models
===============

Models of commit 181a220
------------------------

``make model`` ran the two Murphi models with rumur on four threads, compiled with ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - messages
     - 3,568,747
     - 18,915,931
     - 224 s
   * - walk
     - 3,664,808
     - 10,609,091
     - 117 s

The walk model first failed with only the stalls and bypasses that the plan stated. A POST on each command channel, for two different connections, in one cycle took both connection locks, and both POSTs popped the free stack in the next cycle, so one descriptor went to two connections. The plan gained the rule that one POST lock is granted a cycle, the net channel first, and the model then passed. The message model found no fault.

``make -C model faults`` builds six variants with a planted fault (a covered descriptor freed while held, in both models, a newer acknowledgment replacing a queued one, a RELEASE without a ``descA`` slot, connection words written after the lock is dropped, and two POST locks in one cycle). Each fails on the check named in the protocol model document. The counterexamples are replayed by the bench's ``test=model`` run.

About two thirds of each run is rumur's liveness check on one thread. The message model took 197 to 224 s over several runs on a loaded machine, close to the five-minute limit.

Register order and lock wait, RTL of commit 7d7e22d
---------------------------------------------------

The retransmission unit of commit 7d7e22d orders a ``CONN_CTRL`` operation after the acknowledgments of its connection accepted up to the first cycle of its request, and reserves a locked connection for a waiting acknowledgment or register operation so that POSTs cannot keep it out. The models of commit 181a220 checked neither rule. Their register operations acted without waiting, and no POST held a lock across steps, so the starvation of the defect report could not arise in them.

The message model gained OPEN and CLOSE requests that mark the queued acknowledgments of their connection, a second channel whose POSTs hold the lock and are refused, and the reservation. The walk model gained a READ with the register unit's two-cycle latency, the marking in the first ``operation_valid`` cycle, the reservation register and the sequencer's idle cycle between two POSTs of one channel. To stay under five minutes, the message model's segments have length 1 and the walk model does not run a READ together with a HOLD or RELEASE. The protocol model document gives the checks and what each model leaves out.

``make -C model out=... model`` at 3 threads, on the project machine:

.. code-block:: text

   before (models of commit 181a220)
     messages: 3568747 states, 18915931 rules fired in 159s.   No error found.
     walk: 3664808 states, 10609091 rules fired in 91s.   No error found.
   after
     messages: 3181543 states, 19489476 rules fired in 169s.   No error found.
     walk: 7303501 states, 18659391 rules fired in 239s.   No error found.

.. list-table::
   :header-rows: 1

   * - model
     - states before
     - states after
     - time before
     - time after
   * - messages
     - 3,568,747
     - 3,181,543
     - 159 s
     - 169 s
   * - walk
     - 3,664,808
     - 7,303,501
     - 91 s
     - 239 s

A second run of the committed files gave the same counts in 175 s and 239 s.

The old rules are kept as fault variants, and each fails on the new check (``make -C model faults``, all eleven variants caught in 104 s):

.. code-block:: text

   fault_messages_3  924 states, 2545 rules fired in 0s.
     Assertion failed: acknowledgment queued before an open acts on the opened connection
   fault_messages_4  5443 states, 19315 rules fired in 0s.
     Assertion failed: acknowledgment queued before an open acts on the opened connection
   fault_messages_5  1691 states, 5299 rules fired in 0s.
     invariant "POSTs pass a waiting acknowledgment or register operation at most once" failed
   fault_walk_5  3787 states, 7357 rules fired in 0s.
     Assertion failed: register operation passed an acknowledgment accepted before its request
   fault_walk_6  9209 states, 21340 rules fired in 0s.
     invariant "POSTs pass a waiting acknowledgment or register operation at most once" failed

The shortest traces, from one-thread runs of the same variants, are the following. In ``messages_3`` an acknowledgment of the closed C1 is queued, OPEN of C1 is requested and carried out, and the engine then takes the acknowledgment on the open connection. In ``messages_4`` C1 is opened, an acknowledgment equal to ``una`` is queued, CLOSE and OPEN of C1 both run ahead of it, and it then acts on the reopened connection. In ``messages_5`` an acknowledgment of C1 is queued and two POSTs of one channel take C1 one after the other. In ``walk_5`` an acknowledgment of C1 accepted in the READ's first request cycle waits for C1's lock, and the READ takes the lock in its first ``operation_valid`` cycle ahead of it. In ``walk_6`` both channels present POST (C1) in one cycle with an acknowledgment of C1 queued, the net POST takes the lock ahead of it, and three cycles later the dma POST takes the lock again after the acknowledgment has found C1 locked for two cycles.

Not run: the bench does not replay traces 6 to 8 of the protocol model document, and no RTL simulation was part of this run. The models use two engines, so the one-engine build is not checked. In the RTL an acknowledgment counts as waiting only in a cycle in which its connection is locked. If the reservation falls free in the cycle in which two POSTs hand that connection's lock on, a younger waiter of another connection takes the reservation. Neither model checks that case, because the walk model has one queue entry and the message model counts no passes while another connection is reserved.

Waiters and POST turns, RTL of commit 053b693
---------------------------------------------

The retransmission unit of commit 053b693 keeps a waiter waiting until it has taken its connection, does not reserve an entry in the cycle in which it is taken, and gives a POST that asked for a reserved connection the next turn on it once the waiter has taken it. The models of commit aa0da72 followed release 1.2, in which a waiter counted only while its connection was locked. Their one lock wait check counted POSTs that took a waiter's connection while nothing was reserved, so a waiter passed by reservations of other connections, and a POST passed by waiters, went unchecked. The walk model also had a single queue entry, so neither the race for the reservation at a lock hand-over nor two waiters of one connection could arise in it.

Both models gained the waiting flags, the rule against reserving an entry in its take cycle, and the POST turns. The walk model now grants one connection lock a cycle in all, as the RTL's connection word port does, and runs a second time with two queue entries (``queue``). The checks of the old count were replaced by four bounded counts: reservations before a waiting acknowledgment's own (3 at a depth of 2, the interface's ``2 * QUEUE - 1``), reservations before a waiting register operation's own (1), POSTs that take the connection of the waiter due the next reservation while nothing is reserved (2), and waiters and other-channel POSTs that take a POST's connection while it asks (1 each). To stay under five minutes, the message model's run leaves out HOLD and RELEASE, and the ``queue`` run leaves out HOLD, RELEASE and segments of length 2.

With the turn as the RTL sets it, the walk model failed the POST wait check. The turn holds reservations off but does not order the two channels, and the lock arbiter takes the net channel first. A dma POST that was waiting when a waiter took its connection lost the connection to a net POST presented after that waiter's walk, so it waited for the walk that held the connection, a net POST, the waiter and a second net POST. The interface allows one POST of the other channel, and the rule says the waiting POST takes the connection next. The model now grants a channel without a turn no connection on which the other channel has one, and passes. The RTL's order is kept as fault variant ``walk_10`` (trace 12 of the protocol model document). The RTL has not been changed.

``make -C model out=... model`` at 3 threads, on the project machine:

.. code-block:: text

   before (models of commit aa0da72)
     messages: 3181543 states, 19489476 rules fired in 173s.   No error found.
     walk: 7303501 states, 18659391 rules fired in 231s.   No error found.
   after
     messages: 2576679 states, 11594909 rules fired in 136s.   No error found.
     walk: 7771483 states, 19564612 rules fired in 282s.   No error found.
     queue: 3174756 states, 7601930 rules fired in 129s.   No error found.

.. list-table::
   :header-rows: 1

   * - model
     - states before
     - states after
     - time before
     - time after
   * - messages
     - 3,181,543
     - 2,576,679
     - 173 s
     - 136 s
   * - walk
     - 7,303,501
     - 7,771,483
     - 231 s
     - 282 s
   * - queue
     - none
     - 3,174,756
     - none
     - 129 s

A second run of the committed files gave the same counts in 144 s, 283 s and 117 s. The ``walk`` run is 17 to 18 s short of the five-minute limit. ``make -C model faults`` caught nineteen of the twenty variants at the first run. ``queue_7`` tripped the POST count, which the old waiter rule also fails, before the reservation count, so its setting now lifts the POST count, and a second run of that variant alone tripped the reservation count. The lines of the new ones:

.. code-block:: text

   fault_messages_5  2164 states, 7546 rules fired in 1s.
     invariant "POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation" failed
   fault_messages_6  54411 states, 207376 rules fired in 1s.
     invariant "waiting register operation passed by at most one reservation" failed
   fault_messages_7  2832 states, 11166 rules fired in 0s.
     invariant "POST waits for at most TAKE_LIMIT waiters" failed
   fault_messages_8  33429 states, 129719 rules fired in 1s.
     invariant "POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation" failed
   fault_walk_7  658576 states, 1345845 rules fired in 6s.
     invariant "waiting register operation passed by at most one reservation" failed
   fault_walk_8  227780 states, 443193 rules fired in 2s.
     invariant "reserved connection has a waiter" failed
   fault_walk_9  52166 states, 105580 rules fired in 0s.
     invariant "POST waits for at most one waiter and one POST of the other channel" failed
   fault_walk_10  946976 states, 1977492 rules fired in 7s.
     invariant "POST waits for at most one waiter and one POST of the other channel" failed
   fault_queue_6  195559 states, 421690 rules fired in 1s.
     invariant "POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation" failed
   fault_queue_7  609990 states, 1361612 rules fired in 7s.
     invariant "waiting acknowledgment passed by at most RESERVE_LIMIT reservations" failed
   fault_queue_9  7551 states, 14277 rules fired in 0s.
     invariant "POST waits for at most one waiter and one POST of the other channel" failed

Under release 1.2's waiter rule, ``walk_7`` ends with a READ of C0 ready while POSTs of both channels hand C0's lock on and duplicates of C1 follow each other. In two hand-over cycles C0 is free, so the READ is no waiter, and the reservation that ends goes to the next duplicate of C1, which found C1 locked by the walk of the one before. ``queue_7`` ends the same way for an acknowledgment of C1 queued ahead of duplicates of C0, while POSTs of both channels hand C1's lock on every two cycles, and the acknowledgment is passed by four reservations of C0. ``messages_6`` shows it for an OPEN. Without the turn, ``walk_9`` ends with the dma POST asking for C1 while the acknowledgment that was reserved takes C1 and a READ of C1 then reserves it during that walk, so a second waiter takes C1 ahead of the POST. In ``walk_8`` the entry taken in the cycle after a READ's reservation ends is reserved in that same cycle, and C1 stays reserved with nothing queued. ``messages_8`` is the message-model form of ``walk_10``: after an OPEN takes C1 with both POSTs asking, the first channel's POST and then a second one of the same channel take C1 before the refused POST that holds the turn, so the acknowledgment that waits for C1 is passed by three POSTs.

Not run: no RTL simulation or bench replay of traces 9 to 12. The message model counts no reservation made while a turn is pending on a waiter's own connection, because it has no time in which to bound the register operations that fit into a walk. In the RTL a waiting register operation is reserved even while a turn holds the reservation of the oldest waiting acknowledgment off, so register operations on other connections can be reserved one after another during a long walk, and the 15 of the interface does not count them. The walk model, whose walks last at most six cycles and whose READ takes five, found no such case. The models use two engines, so the one-engine build is not checked.

Reservation owner and alternation, RTL of commit c643852
--------------------------------------------------------

The retransmission unit of commit c643852 grants a dma POST that holds the turn ahead of a net POST without one, keeps a reservation until its own waiter takes the connection, and alternates the reservation between register operations and acknowledgments. The models followed commit 053b693. Both now record which kind of waiter holds the reservation and which kind held the last one, and the walk model's lock arbiter is the RTL's. The reservation bound became the interface's ``2 * QUEUE`` and counts a reservation already held when a waiter starts to wait. A new check fails when a POST takes the connection of a waiter that has held its reservation. The POST count of a turn round starts again when a reservation of that connection is taken, because the interface lets the POSTs that waited take the connection before its next reservation.

``make -k -C model out=... model`` at 3 threads, on the project machine:

.. code-block:: text

   running messages
   	75102 states, 292101 rules fired in 2s.
   messages: FAILED
   running walk
   	4820378 states, 11231356 rules fired in 50s.
   walk: FAILED
   running queue
   	2477445 states, 5740949 rules fired in 28s.
   queue: FAILED

All three fail the POST wait check (``invariant "POST waits for at most TAKE_LIMIT waiters" failed`` in the message model, ``invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel" failed`` in the other two) on one case, trace 13 of the protocol model document. A register operation takes a free connection ahead of the acknowledgment queue even when the connection is reserved for an acknowledgment accepted after the operation's first request cycle. With the reservation now kept for that acknowledgment, the acknowledgment takes the connection right after the operation, so a POST that asked while the walk held the connection waits for two waiters. The interface allows one walk or register operation that has reserved the connection. The alternation makes the case easy to reach, because the acknowledgment takes the reservation whenever the last one was a register operation's. The models keep the RTL's order, so ``make model`` fails until the RTL or the interface changes.

.. list-table::
   :header-rows: 1

   * - model
     - states before (053b693 rules)
     - states now
     - time before
     - time now
     - result now
   * - messages
     - 2,576,679
     - 75,102
     - 136 s
     - 2 s
     - POST wait check fails
   * - walk
     - 7,771,483
     - 4,820,378
     - 282 s
     - 50 s
     - POST wait check fails
   * - queue
     - 3,174,756
     - 2,477,445
     - 129 s
     - 28 s
     - POST wait check fails

With ``TAKE_LIMIT`` set to 2, the count that trace 13 reaches, the models were run again on copies to see whether anything else fails:

.. code-block:: text

   messages  4419850 states, 19083493 rules fired in 248s.   No error found.
   queue     4092581 states, 9991549 rules fired in 188s.   No error found.
   walk      12710000 states explored in 458s (one thread), safety search done, stopped in the liveness check

The message model first failed this run on its count of POSTs that take a waiter's connection while it is due the next reservation (3 against 2, after 3,748,685 states in 243 s). An acknowledgment of C1 that a CLOSE passed was counted for a POST that took C1 before the CLOSE's reservation and then for the two POSTs that held the turns of that reservation. The interface lets those POSTs in, so the count now starts again when a reservation of the waiter's connection is taken, and the second run above passed. The ``queue`` run gave the same count before and after that change, and the ``walk`` run was made before it and only on one thread, because its 12.7 million states (7.8 million under the rules of commit 053b693) need more than five minutes. The ``walk`` model's safety search at TAKE_LIMIT 2 is the only check of the reservation and POST bounds with one queue entry, HOLD and RELEASE, and its liveness check was not finished.

``make -k -C model out=... faults`` at 3 threads took 624 s, and all 23 variants now in the list were caught. Two more variants were in that run and have been taken out of the list, because neither was caught: ``walk_12`` and ``queue_12``, the walk model without the alternation. ``queue_12`` ended with ``No error found.`` after 3,742,586 states in 152 s, and ``walk_12`` was stopped after 1.65 million states, since the same setting had already passed the safety search at 12.4 million states on one thread. The lines of the new and changed variants:

.. code-block:: text

   fault_messages_9  56104 states, 217119 rules fired in 1s.
     Assertion failed: POST takes the connection of a waiter that has held its reservation
   fault_messages_10  1046623 states, 4028513 rules fired in 22s.
     invariant "waiting acknowledgment passed by at most RESERVE_LIMIT reservations" failed
   fault_walk_11  6468835 states, 15537262 rules fired in 73s.
     Assertion failed: POST takes the connection of a waiter that has held its reservation
   fault_walk_9  25144 states, 57873 rules fired in 0s.
     invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel" failed
   fault_walk_10  1329941 states, 2809745 rules fired in 12s.
     invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel" failed
   fault_queue_7  555382 states, 1229457 rules fired in 6s.
     invariant "waiting acknowledgment passed by at most RESERVE_LIMIT reservations" failed
   fault_queue_9  6893 states, 12902 rules fired in 0s.
     invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel" failed

``walk_10`` ends on a second net POST (the other-channel count reaches 2), not on trace 13, and ``walk_9``, ``queue_9`` and ``messages_7`` end on a second waiter that the missing turn lets in, found after far fewer states than trace 13. ``queue_7`` still trips the reservation count with the limit raised from 3 to 4. ``messages_10`` is the case that the alternation mends: register operations on C0 are reserved one after another while a turn holds the acknowledgment of C1 off.

A trial of one possible repair was run on copies of the models, outside the committed files: a register operation that does not take a connection reserved for an acknowledgment (the acknowledgment going first, which the Ordering table of the Interface of toe_slice allows for one accepted after the operation's first request cycle). The walk model then passed its safety search at TAKE_LIMIT 1 (12.6 million states on one thread, liveness not finished, made before the POST count reset). With the committed message model and that change, the message model passed at TAKE_LIMIT 1:

.. code-block:: text

   messages  4210983 states, 18243523 rules fired in 229s.   No error found.

The same trial on the message model without the POST count reset had failed ``invariant "POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation" failed`` after 459,486 states.

Not run: no RTL simulation or bench replay of traces 13 to 15, no complete ``walk`` run with its liveness check, and no one-engine build. Only the message model reaches the case that the alternation mends.

Reservation left to the acknowledgment, RTL of commit d0e9d0a
-------------------------------------------------------------

The retransmission unit of commit 2595211 grants, of two POSTs that both hold the turn on a connection, the one that began to ask first (``dma_older``), and commit d0e9d0a keeps a register operation off a connection reserved for an acknowledgment (``operation_held``). The walk model now keeps the ``dma_older`` flag and applies both rules cycle by cycle, and the message model keeps a register operation off a connection reserved for an acknowledgment, which an engine may then take. The message model leaves the order of two turns free, as before. Trace 13 no longer occurs, so every variant runs at ``TAKE_LIMIT`` 1.

The walk model with both rules grew to 22,064,722 states (846 s at 3 threads, no error) with segments of length 1 and 2, so its segments now have length 1, as in the other two models. The reservation, the waiting flags and the turns do not depend on the length, and a partly acknowledged head segment is left out of every model.

``make -C model out=... model`` at 3 threads, on the project machine:

.. code-block:: text

   running messages
   messages: 4210983 states, 18243523 rules fired in 226s.
   running walk
   walk: 3834032 states, 10139043 rules fired in 133s.
   running queue
   queue: 5442272 states, 13732378 rules fired in 231s.

.. list-table::
   :header-rows: 1

   * - model
     - states before (c643852 rules)
     - states now
     - time before
     - time now
     - result now
   * - messages
     - 75,102
     - 4,210,983
     - 2 s
     - 226 s
     - no error
   * - walk
     - 4,820,378
     - 3,834,032
     - 50 s
     - 133 s
     - no error
   * - queue
     - 2,477,445
     - 5,442,272
     - 28 s
     - 231 s
     - no error

A second ``make model`` of the committed files gave the same counts in 231 s (messages), 130 s (walk) and 227 s (queue).

``make -k -C model out=... faults`` at 3 threads caught every variant in the list. The operation that takes a connection reserved for an acknowledgment is kept as ``messages_11``, ``walk_14`` and ``queue_14``, and ``messages_9`` and ``walk_11`` (the operation also ends that reservation) now include that pass, because the repair had left them without effect. The first run of ``messages_9``, made before that change, found no error in its safety search and was stopped. The lines of each variant:

.. code-block:: text

   fault_messages_1  31642 states, 127393 rules fired in 0s.   allocated descriptor freed
   fault_messages_2  6 states, 15 rules fired in 0s.   invariant "every accepted acknowledgment is queued or walking" failed
   fault_messages_3  946 states, 2642 rules fired in 0s.   acknowledgment queued before an open acts on the opened connection
   fault_messages_4  1985 states, 6416 rules fired in 0s.   acknowledgment queued before an open acts on the opened connection
   fault_messages_5  4487 states, 19159 rules fired in 0s.   invariant "POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation" failed
   fault_messages_6  4097 states, 15066 rules fired in 0s.   invariant "waiting register operation passed by at most one reservation" failed
   fault_messages_7  1812 states, 6562 rules fired in 0s.   invariant "POST waits for at most TAKE_LIMIT waiters" failed
   fault_messages_8  31497 states, 122581 rules fired in 1s.   invariant "POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation" failed
   fault_messages_9  58788 states, 225211 rules fired in 1s.   POST takes the connection of a waiter that has held its reservation
   fault_messages_10  1588383 states, 6224981 rules fired in 33s.   invariant "waiting acknowledgment passed by at most RESERVE_LIMIT reservations" failed
   fault_messages_11  53446 states, 204798 rules fired in 1s.   invariant "POST waits for at most TAKE_LIMIT waiters" failed
   fault_walk_1  63494 states, 130484 rules fired in 1s.   invariant "descriptor is exactly one of free, listed, held, being posted" failed
   fault_walk_2  8491 states, 17797 rules fired in 0s.   invariant "connection words agree with the list" failed
   fault_walk_3  54942 states, 109643 rules fired in 0s.   allocated descriptor freed
   fault_walk_4  998 states, 1826 rules fired in 0s.   free stack used twice in a cycle
   fault_walk_5  11350 states, 26228 rules fired in 0s.   register operation passed an acknowledgment accepted before its request
   fault_walk_7  210169 states, 452402 rules fired in 1s.   invariant "waiting register operation passed by at most one reservation" failed
   fault_walk_8  37122 states, 75012 rules fired in 0s.   invariant "reserved connection has a waiter" failed
   fault_walk_9  12902 states, 27474 rules fired in 1s.   invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel" failed
   fault_walk_10  553693 states, 1269537 rules fired in 5s.   invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel" failed
   fault_walk_11  1304329 states, 3194033 rules fired in 12s.   POST takes the connection of a waiter that has held its reservation
   fault_walk_14  1175598 states, 2853136 rules fired in 11s.   invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel" failed
   fault_queue_6  272453 states, 592711 rules fired in 2s.   invariant "POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation" failed
   fault_queue_7  957566 states, 2252234 rules fired in 10s.   invariant "waiting acknowledgment passed by at most RESERVE_LIMIT reservations" failed
   fault_queue_9  49939 states, 101472 rules fired in 0s.   invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel" failed
   fault_queue_14  2477437 states, 5672812 rules fired in 23s.   invariant "POST waits for at most TAKE_LIMIT waiters and one POST of the other channel" failed

The arbiter of commit c643852, which takes the net channel first when both channels hold the turn, is not caught. As variant 13 of the walk model it gave ``No error found.`` with 3,828,524 states in 128 s in the ``walk`` setting, the ``queue`` setting finished its safety search with no error at about 5.38 million states and was stopped in the liveness check, and trials with one engine gave ``No error found.`` with 889,109 states (``walk``) and 1,465,266 states (``queue``). The models do not reach a dma POST that asked while a walk held its connection, a net POST that took the connection after it, and a reserved acknowledgment held off until the net channel's next POST asks, so ``walk_13`` and ``queue_13`` are left out of the list. ``walk_12`` and ``queue_12`` stay out for the same reason as before.

Not run: no RTL simulation or bench replay of trace 13, no walk run with segments of length 2 beyond the one above, and no model of the order of two turns that fails without ``dma_older``.
