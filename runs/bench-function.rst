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
