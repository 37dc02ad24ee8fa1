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
