Bench, coverage and mutants
===========================

The mutant check on the bench of commit ccc78a4 left two survivors within the bars, and no run drove the counters across their wrap at 2^16. The bench now catches both survivors and has a run that wraps every counter. The RTL is unchanged and runs with one walk engine, the released setting (``WALK_ENGINES`` is 1 at the top level).

Survivors
---------

Mutant 17 inverts the reset value of the bank enable of group 3, slice 1. Outside reset the enable follows the spine register, so the mutant acts only while the group is in reset. A write that sits in the spine register at the edge where the group enters reset is loaded into the bank registers, and with the enable high it reaches that one bank alone. The beat then reads back with slice 1 new and the other three old. ``test=reset`` now streams writes on both write ports through all four groups, resets the block at eight offsets into the streams and reads the 128 beats back. Each beat must hold its last settled data or one of the writes that the reset cut off, as a whole beat, which the interface now states under reset. The check uses the data ports alone, so it runs unchanged on the netlists and keeps the rule that the bench does not reach inside the design. An enable held high outside reset only repeats the bank's last access and stays invisible at the ports.

Mutant 19 removes the queue's lock test of entry 6 against holder 2, which is the dma channel's POST lock and not an engine's lock, as the earlier record read it. With one engine the entry can be chosen only while the engine is idle and entries 0 to 5 wait as well, which needs the net channel's lock on their connection. ``test=race`` now builds that queue in 16 rounds. A walk of 8 to 23 descriptors on connection 66 keeps the engine busy, while six duplicates for connection 64 and an acknowledgment of the head of 65 queue behind it, the net channel POSTs to 64 and the dma channel POSTs to 65. When the walk ends, the mutant starts a walk of 65 under that POST's lock, and one of the two write-backs of the connection words is lost. A probe in a scratch copy of the RTL found the case, entry 6 waiting for the dma lock alone with the engine idle and the connection port free, in 11 of the 16 rounds. The mutant is observable at the released setting, so no proof of equivalence is needed. These POSTs race with the walk's frees, so each is checked to take a free descriptor, and the model removes exactly that index from its stack and keeps the stack order.

Counter wrap
------------

``test=wrap`` runs 265 rounds of 248 acknowledgments that each retire one segment, 256 duplicates and 256 drops. It compares every count with the model after each round and, at the end, reads each counter against its event count modulo 2^16. 65,720 accepted and retired events read 184, and 67,840 duplicates and drops read 2,304. The run takes 1,320,184 cycles and 15.9 to 17.0 s, because one engine needs three cycles for a duplicate or a drop and about seven for an acknowledgment that retires a segment. It is the twelfth run of ``make -f Makefile.bench bench`` and ``bench-engines``. It is left out of the sign-off run list, which must keep all its runs within 40 s and repeats them on both netlists and for every mutant.

Runs
----

.. list-table::
   :header-rows: 1

   * - check
     - before (ccc78a4 and the full pass)
     - after
   * - design
     - 14 of 14 items
     - 14 of 14 items
   * - bench
     - 14 of 14 items, eleven runs
     - 14 of 14 items, eleven runs, 2.9 s of simulation
   * - coverage
     - 99.43% of lines, 98.03% of branches
     - 99.43% of lines, 98.03% of branches
   * - mutants
     - 28 of 30 (17 and 19 survive), 20 of 20 in control logic
     - 30 of 30, 20 of 20 in control logic, no survivor
   * - gatesim
     - 22 of 22
     - 22 of 22
   * - figures
     - 999 beats, 481 retirements, latency 6
     - 999 beats, 481 retirements, latency 6

The after column comes from these runs on the working tree over commit 1d2c2bf, at three threads:

- ``signoff run signoff/toe_slice.toml --only design,bench,mutants --out build/signoff_tb3 -j 3``: 245 s (bench 87 s with its build, mutants 244 s), SIGNOFF PARTIAL with 3 passed. Mutant 17 is caught by ``test=reset`` and 19 by ``test=race``.
- ``signoff run signoff/toe_slice.toml --only gatesim,coverage --out build/signoff_tb3_gates -j 3``: 372 s, gatesim 22 of 22 on the synthesized and final netlists of the current build (365 s), coverage 3 of 3 items.
- ``make -f Makefile.bench bench BENCH_DIR=build/tb3_dev``: 12 of 12 runs pass in 20 s, 15.9 s of it in ``test=wrap``. ``test=reset`` grew from 16,025 to 18,950 cycles and ``test=race`` from 25,569 to 35,542.
- ``make -f Makefile.bench bench-engines BENCH_DIR=build/tb3_dev``: 12 of 12 runs pass with one engine and 12 of 12 with four.

Each new round was seen to fail on a bad input, a copy of the RTL under build/tb3_dev with the mutant applied by hand. With the group 3, slice 1 enable high in reset, ``test=reset`` failed with 4 mismatches, the first on beat 983 read with slice 1 new. With entry 6 blind to holder 2 and the RTL's assertions left out, as the mutant check reads the RTL, ``test=race`` failed with 50 mismatches, the first a POST to 65 answered ERROR, then ``nxt`` of 65 read 0x65000028 against 0x65000030. With the assertions in, the retransmission unit's lock clash assertion stops the same run.

The wrap run is not repeated on the netlists or for the mutants. The HOLD that waits across a CLOSE and a new OPEN with the same initial sequence number stays open as a listed weakness, with no run.

Waits of the retransmission unit
--------------------------------

``test=order``, which also runs at the end of ``test=race``, now keeps the acknowledgment queue full of duplicates while a POST, a READ or an acknowledgment waits for its connection, and checks each wait against a limit taken from the bounds in Interface of toe_slice, Acknowledgments. A duplicate is presented in the cycle after the previous one is accepted, so once eight are queued the port takes one each time an entry leaves the queue. The interface does not state how long a walk that retires nothing holds its connection. The limits count it as one engine step of 2 cycles, and a POST that holds a connection as the 24-cycle command bound.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - limit
   * - POST behind duplicates of its own connection
     - Connection 44 at ISN 0x4400 lists one 10-byte segment. Duplicates of 0x4400 start in cycle 0, and a POST of 6 bytes at ``nxt`` is presented in cycle 40 to 51, on ``net_cmd`` and on ``dma_cmd`` (24 rounds).
     - 28 cycles from acceptance to response, for the duplicate walk that holds 44 and one that has reserved it (2 cycles each) and then 24 as on a free connection
   * - READ behind duplicates of another connection
     - Connection 40 lists 256 segments of 4 bytes from 0x2000, so every descriptor is listed. Both channels POST to 40 from cycle 0, and each POST answered NOSPACE is presented again in the next cycle. Duplicates of 41 (open at 0x9000, empty list) start in cycle 62 to 67 (six rounds), and a READ of 40 is requested once the twelfth has been accepted.
     - 52 cycles plus a READ of an idle connection (6 cycles) from the first request cycle to ``reg_ack``, for one reservation before its own and its own, each ended by a POST (24) and an engine step (2)
   * - acknowledgment behind duplicates of another connection
     - As for the READ, with an acknowledgment of the first 16 segments of 40 as the thirteenth item in place of the READ (six rounds).
     - 288 cycles from its acceptance to the first POST answered OK, for eight reservations of 24 + 2 cycles (the seven duplicates queued before it and its own), 32 for the walk of 16 descriptors and two POST turns of 24 for a retry refused in the walk's last cycle

Every POST answered OK must carry a descriptor that the model's stack may hand out. In the first case a duplicate must be held at the port at least once while the POST waits, so the POST is shown to get past waiters of its own connection that keep arriving. The READ's three words must match the model. After each acknowledgment round both channels must have had a POST answered OK, and the counters, ``FREE_DESC`` and ``FREE_UNITS`` must match the model, so the 16 descriptors were freed exactly once. Connection 40 is then filled to 256 segments again for the next round. The READ and acknowledgment rounds run on the list that the NOSPACE case leaves, so they need no setup of their own. ``test=order`` grows from 37,267 to 43,592 cycles with one engine and takes 0.24 s.

The reference model is unchanged. It applies every acknowledgment and register write in the order in which the bench issues them, which is all these cases need.

Release 1.2
~~~~~~~~~~~

With the retransmission unit and acknowledgment queue of commit 61c99e4 (release 1.2's RTL) in place of the current ones, ``test=order`` fails with 28 mismatches with one, two and four engines. All 24 POST rounds fail. The READ and the acknowledgment fail in the rounds that start in cycles 62 and 65, in which the duplicates reach the cycle in which the lock of 40 passes from one channel's POST to the other's. The bench stops the duplicates once a limit has passed, and the release then finishes the wait, so the times below are the bench's cut-off and not the release's own wait. The first lines with one engine::

  BENCH FAIL at 18988.234 ns (cycle 17076): READ of 40 behind duplicates of 41 from cycle 62: acknowledged 154 cycles after the request, limit 58; 37 NOSPACE on net_cmd and 37 on dma_cmd, 61 acknowledgments accepted
  BENCH FAIL at 20372.674 ns (cycle 18321): acknowledgment of 40 behind duplicates of 41 from cycle 62: 376 cycles after its acceptance net_cmd still refused and dma_cmd still refused, with 62 and 63 NOSPACE answers since and 138 acknowledgments accepted
  BENCH FAIL at 24711.698 ns (cycle 22223): net_cmd POST to 44 presented 40 cycles into its duplicates: answered 83 cycles after acceptance, limit 28, 16 duplicates of 44 accepted meanwhile and the rest stopped 48 cycles after acceptance
  BENCH FAIL 28 mismatches in test order

With two and four engines the lines are the same but for the cycle numbers and the READ's 152 cycles.

Current RTL
~~~~~~~~~~~

On the RTL of commit 053b693 every case passes. The worst waits are these.

.. list-table::
   :header-rows: 1

   * - engines
     - POST to 44
     - READ of 40
     - acknowledgment of 40
     - ``test=order``
   * - 1 (default build and ``TB_WALK_ENGINES=1``)
     - 14 of 28 cycles
     - 13 of 58 cycles
     - 69 of 288 cycles
     - BENCH PASS, 43,592 cycles
   * - 2
     - 14 of 28 cycles
     - 11 of 58 cycles
     - 82 of 288 cycles
     - BENCH PASS, 42,701 cycles
   * - 4
     - 14 of 28 cycles
     - 11 of 58 cycles
     - 82 of 288 cycles
     - BENCH PASS, 42,549 cycles

At most 2 duplicates of 44 were accepted while a POST to 44 waited, against 16 on release 1.2. ``make -f Makefile.bench bench`` and ``bench-engines`` pass 12 of 12 runs with the default build and with one and four engines, and the same 12 runs pass with two engines. ``test=race`` now takes 79,551 cycles with one engine. ``make -f Makefile.bench bench-life`` lists no read in the new cases. The new cases were not run on the gate netlists, and the sign-off command was not run.

Turn of a waiting dma POST
--------------------------

``test=order`` now ends with rounds on connection 120, open at 0x78000000 with an empty list. In each round an acknowledgment beyond ``nxt`` is presented, and 0 to 3 cycles later (the lead) a POST of one byte at ``nxt`` on ``net_cmd`` and a POST of one byte at ``nxt`` + 1 on ``dma_cmd``. A duplicate of 120 follows the POSTs after 0 to 2 cycles. A second ``net_cmd`` POST at ``nxt`` + 1 is queued behind the first, or pushed 6 to 11 cycles after the POSTs. Both channels accept their POSTs in the same cycle, so the two ask for the lock together and the ``net_cmd`` POST goes first. Whichever acknowledgment of 120 is still queued then finds the connection locked and waits. Once it has taken the connection, the ``dma_cmd`` POST has waited, besides whatever held the connection when it asked, for one POST of the other channel and one reservation, which is all that the bound in Interface of toe_slice, Acknowledgments allows. It must therefore go ahead of the second ``net_cmd`` POST, and that POST is then refused ERROR for its number. A round fails when the ``dma_cmd`` POST is answered after the first ``net_cmd`` POST with ERROR and the second ``net_cmd`` POST is answered OK. The round also fails if the two POSTs were not accepted together.

Four more rounds (second POST pushed 0 to 3 cycles after the others) add a walk of eight one-byte segments on every engine, acknowledged with the first acknowledgment. No engine is then free when the first ``net_cmd`` POST ends, and the waiting acknowledgment takes the connection only after the second ``net_cmd`` POST has asked for it as well. After each round the list of 120 is acknowledged in full. At the end of each group of rounds the counters, ``FREE_DESC``, ``FREE_UNITS`` and the connection words must match the model. The 22 rounds add about 2,750 cycles to ``test=order``, which takes 46,345 cycles with one engine.

.. list-table::
   :header-rows: 1

   * - RTL
     - engines
     - rounds failed, of 18
     - rounds failed with busy engines, of 4
     - ``test=order``
   * - 053b693
     - 1, 2 and 4
     - 13
     - 4
     - BENCH FAIL 17 mismatches
   * - current (c643852)
     - 1 (default build and ``TB_WALK_ENGINES=1``)
     - 0
     - 4
     - BENCH FAIL 4 mismatches, 46,345 cycles
   * - current (c643852)
     - 2
     - 0
     - 4
     - BENCH FAIL 4 mismatches, 46,089 cycles
   * - current (c643852)
     - 4
     - 0
     - 4
     - BENCH FAIL 4 mismatches, 47,237 cycles

On 053b693 the rounds with a lead of 1 and a duplicate at 0 or 1 cycles, with a lead of 2 and a duplicate at 0, and with the second POST pushed 10 or 11 cycles late pass. The rest fail, with the same rounds for one, two and four engines. The first line with one engine::

  BENCH FAIL at 48825.418 ns (cycle 43908): dma_cmd POST of 120 with the turn, lead 0, duplicate at 0, second net_cmd POST at 0: refused ERROR after the second net_cmd POST took 0x78000001, so it waited for two net_cmd POSTs (accepted in cycle 43886 with the first, answered in cycle 43907, second net_cmd POST accepted in cycle 43895 and answered in cycle 43904)

The current RTL passes the 18 rounds with free engines and fails all four rounds with busy engines, with one, two and four engines. The first line with one engine::

  BENCH FAIL at 51102.794 ns (cycle 45956): dma_cmd POST of 120 with the turn, lead 0, duplicate at 0, second net_cmd POST at 0, engines busy: refused ERROR after the second net_cmd POST took 0x78000025, so it waited for two net_cmd POSTs (accepted in cycle 45919 with the first, answered in cycle 45955, second net_cmd POST accepted in cycle 45928 and answered in cycle 45952)

A probe of the lock signals in a scratch copy of the bench shows the cause with one engine. The ``dma_cmd`` and first ``net_cmd`` POSTs ask in one cycle and ``net_cmd`` takes the lock. The acknowledgment beyond ``nxt`` reserves 120 while the other walk holds the engine. The second ``net_cmd`` POST asks 3 cycles after the first one has ended, and the waiter takes 120 12 cycles later, when the engine is free. Both channels are asking in that cycle, so both get the turn. The lock arbiter puts a ``dma_cmd`` POST first only when it alone has the turn, so the lock goes to ``net_cmd`` again. These four rounds stay in ``test=order`` as a listed miss of the current RTL. Because ``test=race`` ends with ``test=order``, it fails with the same four lines.

Runs on the working tree over c643852, at three threads:

- ``make -f Makefile.bench bench BENCH_DIR=build/tb_h4``: 11 of 12 runs pass. ``test=race`` fails with the four busy-engine rounds (82,304 cycles).
- ``make -f Makefile.bench bench-engines BENCH_DIR=build/tb_h4``: 11 of 12 runs with one engine and 11 of 12 with four. The same 12 runs with two engines give 11 of 12. Each time ``test=race`` is the failing run, with the same four rounds.
- ``+test=order`` with the default build and one, two and four engines on the current RTL, and with one, two and four engines on the retransmission unit and acknowledgment queue of 053b693, as in the table.
- ``make -f Makefile.bench bench-life`` lists no read in the new rounds. The one read that it lists was already there before.

There is no round for the other two changes of c643852, which were read against the RTL of 053b693 and not simulated. On 053b693 a register operation that goes first on a connection ends the reservation of a waiting acknowledgment accepted after its request began, and the acknowledgment then loses one POST turn. Register operations on other connections can take reservations one after another while a POST turn holds the oldest waiting acknowledgment off, and once the turn has passed the acknowledgment waits for the last of them at most. Neither shows at the ports as a wait beyond a limit that the interface's bounds give in cycles, so no check was found that fails on 053b693 and passes on the current RTL. The new rounds were not run on the gate netlists, and the sign-off command was not run.

Register operation against a reserved acknowledgment
----------------------------------------------------

``test=order`` now ends with 16 rounds on connection 140, open at 0x8C000000. Each round lists 27 segments of 4 bytes on 140, six on connection 141 and six on each of connections 142 onwards, one connection per engine. An acknowledgment of all of 141 is presented first, and a READ of 141 follows once it has been accepted, so the READ waits for the walk and the last reservation before the round is a register operation's. Then the lists of 142 onwards are acknowledged in full, which takes every engine, and an acknowledgment of the first 24 segments of 140 is queued behind them. A READ of 140 is raised 0 or 1 cycles after that acknowledgment is accepted, so the acknowledgment is walked first. An acknowledgment of the next two segments is pushed 1 or 2 cycles after the READ's first request cycle, so the order between the two is free. A POST of 4 bytes at ``nxt`` is pushed 14, 22, 30 or 38 cycles after the second acknowledgment was accepted, on ``net_cmd`` and ``dma_cmd`` in turn. When an engine is free, the walk of 24 segments takes 140, and the READ and the second acknowledgment then both wait for it, the acknowledgment holding the reservation.

The round reads ``CONN_UNA``, ``CONN_NXT`` and ``CONN_LIST`` after the READ's ``reg_ack``. ``una`` tells whether the second acknowledgment came before the READ, and ``nxt`` whether the POST did. The POST came after that acknowledgment exactly when it took the last descriptor of that acknowledgment's walk, which is the top of the free stack once that walk has ended. A POST asks for the lock within the 24 cycles in which it is answered on a free connection. A READ ends no later after taking its connection than the READ of the idle connection (6 cycles) takes in all. A POST accepted at least 24 + 6 cycles before the READ's ``reg_ack`` has therefore asked while the walk held 140. A round fails when such a POST comes after both the READ and the second acknowledgment. It has then waited for the walk and for two waiters, against the bound in Interface of toe_slice, Acknowledgments. A round also fails when the READ's words match none of the four orders, when the POST is not answered OK with a descriptor that the model holds free, or when the first acknowledgment was not accepted by the READ's first request cycle. The rounds fail as a group when the second acknowledgment never went ahead of a POST that asked during the walk. After each round 140 is acknowledged in full and the counters, ``FREE_DESC``, ``FREE_UNITS`` and ``ERROR`` must match the model.

.. list-table::
   :header-rows: 1

   * - RTL
     - engines
     - rounds checked, of 16
     - acknowledgment ahead of the POST
     - passed by two waiters
     - ``test=order``
   * - 2595211
     - 1
     - 13
     - 13
     - 13
     - BENCH FAIL 13 mismatches
   * - 2595211
     - 2
     - 13
     - 13
     - 13
     - BENCH FAIL 13 mismatches
   * - 2595211
     - 4
     - 16
     - 12
     - 12
     - BENCH FAIL 12 mismatches
   * - current (d0e9d0a)
     - 1 (default build and ``TB_WALK_ENGINES=1``)
     - 16
     - 16
     - 0
     - BENCH PASS, 60,996 cycles
   * - current (d0e9d0a)
     - 2
     - 16
     - 16
     - 0
     - BENCH PASS, 62,575 cycles
   * - current (d0e9d0a)
     - 4
     - 16
     - 12
     - 0
     - BENCH PASS, 67,498 cycles

On 2595211 the READ goes first as soon as the walk ends, because its start does not look at the reservation. The reserved acknowledgment follows it and the POST comes last. With one and two engines three of the four rounds with the POST 38 cycles late are not checked, because on this RTL the READ ends too soon after the POST's acceptance. With four engines the walk starts later, and in the four rounds with the POST 14 cycles late the POST goes ahead of the READ and of the second acknowledgment on both RTLs. The first line with one engine::

  BENCH FAIL at 52818.610 ns (cycle 47499): POST of 140 on net_cmd behind a walk, READ 0 cycles after the walk's acknowledgment, acknowledgment 1 cycles after the READ, POST 14 cycles after it: waited for two waiters, the READ (acknowledged in cycle 47483) and the acknowledgment (whose walk freed descriptor 25, which the POST took); POST accepted in cycle 47429 and answered in cycle 47498

On the current RTL every checked round in which the acknowledgment went ahead of the POST has the READ last, after the POST. The 16 rounds add about 14,700 cycles to ``test=order``, and the busy-engine rounds of connection 120 now pass as well, so ``test=order`` has no listed miss.

Runs on the working tree over d0e9d0a, at three threads:

- ``make -f Makefile.bench bench BENCH_DIR=build/tb_h6``: 12 of 12 runs pass. ``test=race`` takes 96,955 cycles.
- ``make -f Makefile.bench bench-engines BENCH_DIR=build/tb_h6``: 12 of 12 runs with one engine and 12 of 12 with four. The same 12 runs with two engines give 12 of 12.
- ``+test=order`` with the default build and one, two and four engines on the current RTL, and with one, two and four engines on the retransmission unit and acknowledgment queue of 2595211, as in the table. ``test=race`` on 2595211 fails with the same 13, 13 and 12 lines.
- ``make -f Makefile.bench bench-life`` lists no read in the new rounds. The one read that it lists was already there before.
- ``signoff run signoff/toe_slice.toml -j 3 --only lock,design,bench,coverage,mutants --out build/so_h6``: lock, design, bench, coverage and mutants pass (SIGNOFF PARTIAL, 5 passed). Lines 99.473 % and branches 98.704 %. All mutants 30 of 30 caught (2 proved equivalent). Control mutants 19 of 20 caught (1 proved equivalent), and the one survivor is the equivalent mutant 92 (``i < count`` stuck at 1 in ``marked_pending`` of the acknowledgment queue). Mutant 20 (``sync_n`` inverted in the reset synchroniser) hung in ``test=model`` and is counted as caught.

The new rounds were not run on the gate netlists or on 053b693 and c643852.
