Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from the requirements and the plan. A second set of cases was found later by reading the plan and the requirements. Each row gives the failing case, its severity, the change that answers it and the bench run or flow run that covers it. Bench runs are named by their plusargs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - failing case
     - severity
     - fix
     - covered by
   * - Two engines take acknowledgments 1100 and 1200 of one connection and both read the same head and ``una``, so the head is freed twice. Back-to-back POSTs read a stale ``nxt`` and tail. A close is undone by a walk's write-back.
     - serious
     - A connection lock covers every read-modify-write of the connection words. The acknowledgment queue keeps the order within a connection and lets others pass.
     - ``make bench-engines`` (two walks need two engines), ``test=race``, ``test=model``, the message model
   * - Two engines deliver a covered descriptor every cycle, but a ``descB`` count update and a buddy free with one read per merge drain only about 500 per 1000 cycles.
     - serious
     - Flags and hold counts in flops, block and order in ``descA``, free-map organisation so that a free costs one read and one write.
     - ``FIGURE retire_per_kcycle`` in ``test=workload``
   * - The pipeline was six cycles, and four ports starting segments in group 0 left the last one three cycles behind: 9 against 7.
     - serious
     - Return row register removed, reads before writes, read ports alternate, aged writes go first: at most two cycles of wait.
     - ``FIGURE read_latency_max_cycles`` and the latency table in ``test=workload``
   * - One count served the list and the holds, so HOLD, RELEASE, RELEASE on a listed descriptor freed it while still linked. Counts in ``descB`` were random after power-up.
     - serious
     - Listed flag and hold count kept apart in flops cleared by reset. RELEASE removes a hold only. HOLD of an unallocated descriptor returns ERROR.
     - ``test=desc``
   * - A repeated FREE of a merged half sets the unit free twice and two ALLOCs return the same block.
     - serious
     - FREE checks the block, its ancestors and its parts, and returns ERROR with nothing changed.
     - ``test=alloc``
   * - A zero-length POST is never covered, and a FIN's sequence number was not counted, so the last segment was never freed.
     - serious
     - POST rejects length 0 without FIN and lengths beyond the block. FIN adds one to the end and to ``nxt``.
     - ``test=desc``
   * - Two descriptors naming one block free it twice.
     - serious
     - A block carries exactly one segment. The interface states it and the case that cannot be detected.
     - ``test=desc`` (over-long POST returns ERROR)
   * - A late HOLD for a freed and reused descriptor takes a hold on another connection's segment.
     - medium
     - HOLD carries connection and start sequence number and returns STALE on a mismatch.
     - ``test=desc``
   * - ALLOCs on both channels in one cycle read the same map word before either write lands.
     - medium
     - One allocator pipeline for both channels and for releases, with forwarding.
     - ``test=alloc``
   * - With both engines walking, a POST or HOLD waits for the whole burst.
     - medium
     - A waiting POST or HOLD takes the next ``descA`` slot before the engines. The interface bounds its answer to 24 cycles.
     - ``test=desc``, ``test=model``
   * - Acknowledgments of one or two segments give 250 to 400 retirements per 1000 cycles.
     - medium
     - A walk stops without a further read when the covered end equals the acknowledgment or the list ends. The figure's workload is stated in the plan.
     - ``FIGURE retire_per_kcycle``; ``test=ack`` prints 165 and 247 per 1000 cycles for one and two segments an acknowledgment with one engine, with no bar
   * - Closing a connection with listed descriptors leaks them.
     - medium
     - Close frees the whole list as an acknowledgment of ``nxt`` under the lock, then closes.
     - ``test=ack``, ``test=race``
   * - POST with an empty free stack has no status.
     - minor
     - POST returns NOSPACE.
     - ``test=desc``
   * - With four engines on fixed read slots, one connection's burst retires a segment every four cycles.
     - minor
     - The read slot goes to a ready engine in turn.
     - ``make bench-engines`` (``WALK_ENGINES`` 1 and 4)
   * - An open just after reset is undone by the initialisation of the connection words.
     - minor
     - Command, acknowledgment and register ports hold off until initialisation ends. Data ports accept from the first cycle after reset.
     - ``test=reset``
   * - Only M6 runs horizontally over the banks, and read multiplexers at the ports need about 394 of 420 usable tracks a row.
     - minor
     - Group multiplexers and arbiters in the spine, sparse M6 straps over the array.
     - global-route congestion per bank row, in runs/
   * - Outcomes were left open where requests meet.
     - minor
     - The interface gives each outcome, or says the order is free, with the write visibility bound.
     - ``test=race``, ``test=data``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - failing case
     - severity
     - fix
     - covered by
   * - A queued acknowledgment of 5000 for a locked connection is replaced by a later 3000 or 9000, and an accepted, valid acknowledgment is lost.
     - serious
     - No queued acknowledgment is replaced or merged. Entries of one connection are processed in arrival order, and ``ack_ready`` falls when the queue is full.
     - ``test=ack``
   * - POST cannot rewrite the old tail's ``descA`` word, because the tail's block and order are not at hand.
     - serious
     - The tail's block and order are kept in ``connB`` and updated at every POST.
     - ``test=ack``, ``test=desc``
   * - Two aged writes in a row make a read wait three cycles, a latency of 8.
     - serious
     - After an aged write, waiting reads take the group's next two grants before another aged write.
     - ``test=data``, ``test=workload``
   * - The sixteenth HOLD overflows the 4-bit count and a block in use is freed.
     - serious
     - HOLD at 15 holds returns ERROR and changes nothing.
     - ``test=desc``
   * - Two engines evict each other's cached free-map words and halve the retirement rate.
     - medium
     - All low-order bits of a 32-unit region share one word, and the high orders are flops, so a free costs one read and one write.
     - ``make bench-engines`` with four engines (one engine cannot interleave two walks)

Weaknesses found later
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - case
     - severity
     - state
     - covered by
   * - A HOLD still waiting across a CLOSE and a new OPEN of its connection can match a new segment of that connection with the same descriptor and start sequence number, because STALE compares only connection and start sequence number. The new initial sequence number need not equal the old one. With old segments at 1000 (descriptor 0) and 1030 (descriptor 1), a close and an OPEN at 1030 let the next POST take descriptor 1 at 1030, and a late HOLD of descriptor 1 at 1030 is answered OK with the new segment. Found by reasoning about the message model, which uses the same identity.
     - minor
     - No fix. A functional ECO was considered and dropped. A HOLD is compared 4 to 6 cycles after its acceptance, and the reused descriptor can be matched no earlier than 14 cycles after the CLOSE is acknowledged, so the matching HOLD is always one accepted after the reuse and cannot be told apart from a HOLD for the new segment. A full fix needs a reuse count per descriptor carried by POST and HOLD, which adds port bits and belongs to a derivative. The interface states it as a rule for the initiator under HOLD.
     - ``test=desc`` covers a late HOLD after its descriptor is posted again on another connection (STALE). The reuse with the same start sequence number has no run, because the block takes the hold as stated and no check could fail on it.
   * - A bank enable that stays high while its group is in reset lets the write caught in that bank's registers reach one slice alone, so the beat reads back partly new. Outside reset, an enable held high repeats the bank's last access and changes only power. Found as a surviving mutant.
     - minor
     - the interface states that a write cut off by a reset is kept or dropped as a whole beat
     - ``test=reset`` (whole beats across a reset in two write streams)
   * - An acknowledgment queue entry that ignores the dma channel's POST lock on its connection starts a walk beside that POST, and one of the two write-backs of the connection words is lost. With one engine this shows only when the six older entries wait for the net channel's lock. Found as a surviving mutant at entry 6, recorded earlier as one that ignores an engine's lock.
     - minor
     - tested
     - ``test=race`` (acknowledgments queued behind a walk while both channels hold locks)
   * - A CONN_CTRL operation went ahead of the acknowledgment queue after checking only the lock, so an acknowledgment accepted before a CLOSE was walked on the connection opened again after it. With one engine busy on a 60-segment walk and two long acknowledgments queued, (200, 0x101c) waited behind them while CLOSE 200 and OPEN 200 at 0xfb8 passed, and it then retired the new segment ending at 0x101c, whose descriptor and block were freed although the peer had not acknowledged it. An OPEN that passed acknowledgments accepted while the connection was closed did the same. Found by a directed run on the released RTL.
     - serious
     - Fixed. A register operation marks the queued acknowledgments of its connection when it reaches the retransmission unit and waits until they have left the queue, so they are walked on the old list or dropped as for a closed connection (Ordering).
     - ``test=order`` and ``test=race`` (CLOSE and OPEN behind queued acknowledgments, READ and CLOSE in every cycle of a walk), failing on the released RTL; the message model
   * - POSTs of both channels for one connection handed its lock to each other in consecutive cycles, because a POST took the lock before the acknowledgment queue and the register unit. With every descriptor listed on connection 40 and both channels presenting NOSPACE POSTs again at once, the acknowledgment that would free 16 descriptors never ran, and a READ during a POST stream from both channels was acknowledged only after 1,152 cycles, when the stream ended.
     - serious
     - Fixed. A waiting acknowledgment or register operation reserves its connection, one at a time, and no POST takes a reserved connection until the waiter has it (Acknowledgments).
     - ``test=order`` (NOSPACE retries on both channels against the freeing acknowledgment, READ against two POST streams, an acknowledgment behind other waiters), failing on the released RTL; the message and walk models
   * - An acknowledgment counted as waiting only in a cycle in which its connection was locked. A POST answered NOSPACE or ERROR drops its lock in its check cycle, so with POSTs for connection 40 on both channels the connection was free for one cycle at each hand-over, and a reservation that ended then went to a duplicate acknowledgment of connection 41 waiting on the walk just started. With every descriptor listed on 40, NOSPACE retries on both channels and duplicates of 41 back to back, the acknowledgment for 40 that would free 16 descriptors was not walked for 5,000 cycles, and a READ of 40 in its place was acknowledged 5,033 cycles later. A register operation was passed the same way.
     - serious
     - Fixed. A waiter stays one until it has taken its connection, and no entry is reserved in the cycle in which it is taken (Acknowledgments).
     - ``test=order`` (the acknowledgment and the READ of 40 against duplicates of 41, the start swept over the hand-over cycles), failing on release 1.2's RTL; the message and walk models
   * - With duplicate acknowledgments of connection 44 back to back, each queued acknowledgment found 44 locked by the walk of the one before it and reserved it, so a POST for 44 presented on either channel was answered only when the duplicates stopped, 5,033 to 5,035 cycles later, where release 1.0 answered it in 10 to 12 cycles.
     - serious
     - Fixed. A POST that asked for a connection while a waiter took it takes the connection next, before it can be reserved again (Acknowledgments).
     - ``test=order`` (the POST for 44 on each channel, presented in each of 12 cycles), failing on release 1.2's RTL; the message and walk models
