Protocol models
===============

The retransmission lists and their locks are checked with two Murphi models.
``model/murphi/messages.m`` holds the rules of the acknowledgment,
command and register operations, each applied as one indivisible step.
``model/murphi/walk.m`` holds the walk pipeline cycle by cycle: the ``descA``
slot, the walk engines, the connection words and locks, the listed flags, the
hold counts, the free stack, the marks that a register operation puts on
queued acknowledgments, the waiting flags, the reservation register and the
POST turns. Both are checked with rumur. ``make model`` generates, compiles
(``-O2 -mcx16``) and runs three verifiers on 3 threads and fails on any
error: the message model, the walk model with one queue entry, and the walk
model with two queue entries (``queue``, set from the same file by its
constants). The generated C, the verifiers and their logs are placed in
``build/model/``.

Message model
-------------

A peer sends acknowledgments into the acknowledgment queue. Two walk engines
take entries from the queue and walk the list one descriptor per step. A host
sends POST, HOLD and RELEASE on a command channel and requests OPEN and CLOSE
through the register unit. A second command channel sends only POSTs that are
refused. The block serves each command of the first channel in one step. HOLD
and RELEASE act on the flags and counts in one step, so each falls either
before or after the retirement step of the same descriptor.

An acknowledgment is taken from the queue by an idle engine when its
connection is unlocked and no older entry of the same connection is queued.
The engine then takes the lock and classifies the acknowledgment against
``una`` and ``nxt``. A closed connection, a duplicate or an acknowledgment
outside the window releases the lock at once. Otherwise one step per
descriptor compares its end sequence number, unlists a covered descriptor and
frees it when its hold count is 0. The last step writes ``una``, head, tail
and count and releases the lock.

A register operation is requested in one step, which marks every queued
acknowledgment of its connection. It is carried out once no marked entry is
left and its connection is unlocked. OPEN sets ``una`` and ``nxt`` and opens
the connection in one step. A CLOSE of an empty list closes it in one step,
and a CLOSE of a list waits for an idle engine and is then walked as an
acknowledgment of ``nxt``.

A POST of the second channel takes the connection lock in one step and drops
it in a later one, so acknowledgments and register operations can find their
connection locked by a POST. A POST of the first channel takes and drops the
lock within its step. The oldest queued acknowledgment of a connection, and a
register operation with no marked entry left, becomes a waiter in the first
step in which it finds its connection locked and stays one until it takes the
connection. When no connection is reserved, a waiting register operation
reserves its connection, unless the last reservation was a register
operation's and an acknowledgment waits. The oldest waiting acknowledgment
reserves its connection otherwise. No POST of either channel takes a reserved
connection. A reservation made for an acknowledgment ends only when an engine
takes that acknowledgment, and one made for the register operation only when
the operation is carried out. A register operation does not take a
connection reserved for an acknowledgment, which goes first (an
acknowledgment queued after the operation was requested may act before or
after it). A POST that asks for the connection when
the reserved waiter takes it gets a turn, and while it has one the
connection is not reserved again, no engine or register operation takes it,
and the other channel's POST takes it only with a turn of its own.

A POST that can take a free connection goes before the queue and the register
unit, and a register operation that is ready goes before an acknowledgment of
its connection unless that acknowledgment holds the reservation, as in the
RTL's lock arbiter.

Walk model
----------

The walk model has one rule per clock edge and rules for the peer and the
host, which change the inputs between edges. Every decision in a cycle uses
the flops and words as they were at the start of the cycle. An operation
advances through the following cycles.

.. list-table::
   :header-rows: 1

   * - operation
     - cycle
     - action
   * - acknowledgment
     - L
     - oldest eligible queue entry granted its connection lock and an idle
       engine, connection words read
   * -
     - L+1
     - classified, lock dropped if no walk follows
   * -
     - slot
     - ``descA`` read of the current descriptor
   * -
     - slot+1
     - compare, unlist, free when the hold count is 0, next pointer or stop
       (connection words written and lock dropped on a stop)
   * - POST
     - L
     - connection lock granted, connection words read
   * -
     - L+1
     - sequence check, descriptor popped from the free stack (ERROR and
       NOSPACE drop the lock here)
   * -
     - slot
     - new ``descA`` and ``descB`` words written
   * -
     - next slot
     - old tail's ``descA`` word rewritten (only when the list was not empty)
   * -
     - last slot
     - listed flag set, connection words written, lock dropped
   * -
     - next
     - channel idle, its next command taken in the cycle after
   * - HOLD
     - slot
     - ``descA`` and ``descB`` read
   * -
     - slot+1
     - allocated, STALE and limit checks, hold count incremented
   * - RELEASE
     - slot
     - ``descA`` read for the block and order
   * -
     - slot+1
     - hold count decremented, descriptor and block freed when the count
       reaches 0 and the descriptor is not listed
   * - READ
     - R
     - first cycle of ``reg_req``
   * -
     - R+1
     - request decoded, ``operation_valid`` set
   * -
     - R+2
     - acknowledgments of the connection still queued are marked
   * -
     - G
     - lock granted after the POSTs and ahead of the queue once no marked
       entry is left, the connection is unlocked and an engine is idle,
       connection words read
   * -
     - G+1
     - words copied, lock dropped

``descA`` serves one access per cycle. A waiting command takes it first, the
net channel before the dma channel, and the ready engines then take it in
turn. An engine that compares in one cycle is ready again in the next, so one
engine walks one descriptor every two cycles and two engines fill every slot.

Each queue entry has a waiting flag, set at the end of a cycle in which it is
first for its connection and finds the connection locked, and the READ has
one of its own. In a cycle that starts with no connection reserved, a ready
READ that is waiting (flag set or connection locked) reserves its connection
from the next cycle, unless the last reservation was the READ's and an entry
waits. The oldest waiting entry reserves its connection otherwise. An entry
or READ that takes its lock in that cycle is not reserved. No POST lock is
granted on a reserved connection. A reservation made for the READ is dropped
at the end of the cycle in which the READ takes its lock, and one made for
an entry at the end of the cycle in which an acknowledgment of that
connection takes it. A READ does not take its lock on a connection reserved
for an entry, so an unmarked entry that holds the reservation goes first.
A channel in ``POST_LOCK`` for the connection
in the cycle in which the reservation is dropped gets a turn. While a
channel has a turn, its connection is not reserved (no reservation is made
when the READ or the oldest waiting entry is on that connection). A turn
ends with the channel's grant.

One lock is granted a cycle in all: a POST, else the READ, else the oldest
eligible queue entry, as the connection word port of the RTL allows one
access. The net channel's POST goes first, unless the dma channel has a
turn and its connection is free and not reserved, and the net channel
either has no turn or began to ask later. A flag records which channel
began to ask first. It is set at the end of a cycle in which only the dma
channel is in ``POST_LOCK``, cleared at the end of one in which only the
net channel is, and kept otherwise, as ``dma_older`` of the RTL.

Properties
----------

The models check the following properties. A violated assertion or
invariant and a read of a field that has been undefined (a freed descriptor's
words, an idle engine's registers) are errors.

.. list-table::
   :header-rows: 1

   * - class
     - check
   * - ownership
     - every descriptor is exactly one of free (on the stack), listed, held
       and not listed, or being posted (walk model)
   * - ownership
     - no index is pushed while on the stack, no allocated descriptor is
       freed, no block is freed unless posted
   * - ownership
     - every allocated descriptor names its own posted block, and a HOLD
       returns the block posted with the requested connection and sequence
   * - data
     - for an unlocked connection, count equals the number of listed
       descriptors of that connection, the chain from head has count
       entries whose start and end numbers join, ``una`` lies in the head
       segment, the tail ends at ``nxt`` with no next pointer and its block
       matches the tail block in ``connB``, and an empty list has
       ``una = nxt``
   * - data
     - an acknowledgment that was queued when an OPEN of its connection was
       requested never acts on the opened connection (message model)
   * - order
     - an engine starts an acknowledgment only when every earlier
       acknowledgment of its connection has finished (message model)
   * - order
     - every accepted acknowledgment is queued or being walked until its
       walk ends (message model)
   * - order
     - a READ takes its lock only when no acknowledgment of its connection
       that was accepted up to its first request cycle is still queued (walk
       model)
   * - walk
     - a walking engine holds its connection lock, at most one retirement
       and at most one push and one pop of the free stack per cycle (walk
       model)
   * - lock wait
     - a connection is reserved only while an acknowledgment of it is queued
       or a register operation on it waits
   * - lock wait
     - a waiting acknowledgment sees at most ``2 * QUEUE`` reservations
       for other waiters before its own, counting one that is held when it
       starts to wait (16 at the RTL's depth of 8, 4 with two entries and 2
       with one)
   * - lock wait
     - a waiting register operation sees at most one reservation for
       another waiter before its own, counted the same way
   * - lock wait
     - no POST takes the connection of a waiter that has held a reservation
       and has not yet taken its connection
   * - lock wait
     - POSTs take a waiter's connection at most twice in cycles (steps) in
       which no connection is reserved and that waiter is the one due the
       next reservation
   * - lock wait
     - while a POST asks for its connection, at most ``TAKE_LIMIT`` (1)
       walks or register operations take that connection, and in the walk
       model at most one POST of the other channel (grants in the POST's
       first asking cycle are not counted, because they make the holder it
       waits for)
   * - deadlock
     - rumur's deadlock check, and a liveness property that a quiet state
       can be reached from every state (queue empty, engines idle and no
       register operation pending, with every descriptor free in the message
       model and every command channel idle in the walk model)

Sizes and reductions
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``messages``
     - ``walk``
     - ``queue``
   * - connections
     - 2
     - 2
     - 2
   * - descriptors
     - 2
     - 2
     - 2
   * - blocks
     - 3
     - 2
     - 2
   * - walk engines
     - 2
     - 2
     - 2
   * - command channels
     - 1, and 1 with refused POSTs only
     - 2
     - 2
   * - command operations
     - POST
     - POST, HOLD, RELEASE
     - POST
   * - register operations
     - OPEN, CLOSE
     - READ
     - READ
   * - acknowledgment queue entries
     - 2
     - 1
     - 2
   * - sequence number modulus
     - 8
     - 8
     - 8
   * - segment length plus FIN
     - 1
     - 1
     - 1
   * - hold limit
     - 1
     - 1
     - none

The wrapped compares are kept as specified, on 3-bit numbers. Because
``lt_le`` and ``le_lt`` do not change when one constant is added to all three
operands (checked at reset in both models), each connection's numbers are
shifted after every walk so that ``una`` stays at 6. Windows still wrap past
0, and the states fall by a factor of 8 per connection. The peer acknowledges
values from ``una`` to ``nxt`` + 1 at the time it sends them. Acknowledgments
behind ``una`` arise when a queued acknowledgment is overtaken by the walk of
an older one.

The models leave out the following:

* the buddy allocator (blocks are tokens, and ALLOC and FREE are not checked),
  block order, offset and the length checks of POST;
* counters, sticky error bits and the response fields;
* initialisation after reset (the models start with the free stack filled);
* holds on more than one descriptor at a time, and a hold limit above 1;
* segments of length 2, so no model has an acknowledgment that ends inside
  the head segment or a walk that stops at a partly acknowledged descriptor
  (see Modelling decisions);
* in the message model, READ, an open of an open connection and a close of a
  closed one;
* in the message model's run, HOLD and RELEASE (only the fault variant of a
  covered descriptor freed while held turns them on), and valid POSTs, HOLD
  and RELEASE on the second channel;
* in the ``walk`` run, a second queue entry, and in the ``queue`` run, HOLD
  and RELEASE;
* in the walk model, register operations that follow each other closely
  enough to be reserved twice while a POST turn holds an acknowledgment
  off: a READ there takes five cycles and a walk at most six, and variant 12
  of the walk model (a waiting register operation always reserved first)
  finds no error with two queue entries and none in the safety search with
  one, so only the message model checks the alternation;
* in the message model, the order of two POSTs that both hold a turn on one
  connection (either may go first, which covers the RTL's order), and in the
  walk model the sequence in which that order decides a POST's wait, which
  its sizes do not reach;
* in the walk model, open and close (both connections are open from the
  start), NOSPACE (two blocks cannot cover two descriptors and a third POST),
  port contention on ``connA`` and ``connB`` (only the lock holder uses them)
  and the free stack's macro timing;
* in the walk model, the queue's input register (an acknowledgment is queued
  in the cycle after its acceptance, one cycle early), the engine's separate
  load and classify cycles, the register unit's acknowledge and settle
  cycles (a new READ can follow as soon as the last one's engine is idle),
  and a READ in flight together with a HOLD or RELEASE.

Modelling decisions
-------------------

Rumur's liveness property asks only that a state can be reached from every
state. A host may always stop sending POSTs, so a waiter that POSTs keep out
forever does not fail such a property. The lock wait is therefore checked
with bounded counts kept in the state. Each queue entry and the register
operation count the reservations made for other waiters while they wait,
and the POSTs that take their connection in cycles with no connection
reserved while they are the waiter due the next reservation. Each POST
counts the walks and register operations, and in the walk model the POSTs
of the other channel, that take its connection while it asks. The checker
decides who is a waiter by the rule itself (first for its connection and has
found it locked), not by the flags of the design, so the fault variants of
the old rule are measured against the same definition.

The reservation bound is the interface's, ``2 * QUEUE``, which is 16 at
the RTL's depth. A reservation already held when a waiter starts to wait is
counted against it, as the interface counts it. The POST count is 2. With
the rules, a waiter due the next reservation loses its connection to at most
one POST in the cycle before its reservation is registered, or to the POSTs
that hold turns on it, one for each channel. The count starts again when a reservation of the waiter's
connection is taken, because the POSTs that waited for that connection may
take it before its next reservation.

The message model has no time, so a POST that holds a turn can wait any
number of steps. Register operations on other connections still take at most
one reservation while a turn holds the oldest waiting acknowledgment off,
because a register operation is not reserved twice in a row while an
acknowledgment waits, so both models count every reservation. Without the
RTL's arbitration order the steps would also let an engine take a
free connection while a POST asks for it, so the message model gives a POST
that can take a free connection precedence over the queue and the register
unit, and a ready register operation precedence over an acknowledgment of
its connection that does not hold the reservation.

The walk model sets the POST turn and grants POST locks as the RTL does. A
channel that holds the turn takes the connection ahead of the other
channel's POST without one, and of two POSTs that both hold the turn the one
that began to ask first goes first. In the message model the two channels
have no order, and a POST with a turn simply goes before the other channel's
POST on that connection. The arbiter that takes the net channel first
whatever the turns is kept as fault variants ``walk_10`` and
``messages_8``.

The arbiter that takes the net channel first when both channels hold the
turn is variant 13 of the walk model, and no run of it fails. The case needs
a dma POST that asks while a walk holds its connection, a net POST that
takes the connection after that walk, an acknowledgment that reserves it
during that POST and is then held off until the net channel's next POST
asks, at least two cycles later. Variant 13 found no error in the ``walk``
and ``queue`` settings with two engines or with one (see Results), so the
models do not reach that sequence at their sizes. The order of two turns is
checked only by the bench (the busy-engine rounds of ``test=order``), and
the variant is not in the fault list.

A register operation takes a free connection ahead of the acknowledgment
queue, except one reserved for an acknowledgment. That acknowledgment was
accepted after the operation's first request cycle (an earlier one is
marked and holds the operation back), so either order is allowed. The order
in which the operation takes the connection past the reservation is kept as
``messages_11``, ``walk_14`` and ``queue_14``. A POST that asked while the
holder had the connection then sees the operation and the reserved
acknowledgment take it, two waiters against the interface's one (trace 13).

In the message model nothing orders the steps of one channel, so a single
channel can already pass a waiter twice. The RTL leaves a lock free for one
cycle between two POSTs of one channel (its sequencer returns to IDLE), so
only POSTs of both channels handing the lock on keep the queue out. The walk
model keeps that cycle.

The second channel of the message model sends refused POSTs only (NOSPACE or
a wrong sequence number, as in the streams that kept waiters out). A valid
POST changes the list in one step under the lock, and the first channel
already covers those steps. The first channel's POST holds the lock within
its step, and a waiter that finds it held is reserved in that step, as the
RTL reserves it in the cycle after the grant.

The RTL sets the reservation one cycle after the waiter finds its connection
locked. No POST can take the connection in that cycle, because it is still
locked, so the message model makes the reservation in the same step.

The register order is checked in the walk model against the rule itself. An
acknowledgment is queued in the cycle after its acceptance, so those accepted
up to the first request cycle R are exactly the ones queued at the start of
R+1, and the model flags them there. The marks are set like the RTL's at R+2
and also cover those accepted in R+1, which the rule leaves free. In the
message model the OPEN check is stated where the acknowledgment acts. A check
on which segments an acknowledgment may retire, with each entry holding the
segments listed at its acceptance, made the model 2.3 times larger.

With segment lengths 1 and 2 the message model had not finished after 400 s
and 17.9 million states, without its liveness check, and the walk model
passes with 22,064,722 states in 846 s on 3 threads, so every model runs
with segments of length 1. The lengths touch no rule of the reservation,
the waiting flags or the POST turns, so this cut loses fewer of the checked
rules than a smaller queue, fewer engines or a smaller sequence space. A
partly acknowledged head segment is left to the bench's normal runs. The walk model with READ and HOLD or RELEASE in flight together had
not finished after 420 s and 39.6 million states. READ shares only the cycles
with them, so the host does not request one while the other is in flight.

The waiting flags, turns and counts enlarge both models. The message model
with HOLD and RELEASE had not finished after 420 s and 17.9 million states on
3 threads, and without the counts it still had not finished after 280 s and
4.0 million states on one thread, so its run leaves HOLD and RELEASE out. The
walk model with two queue entries, HOLD and RELEASE had not finished after
900 s and 79.6 million states, and with two queue entries and segments of
length 2 it had not finished after 290 s and 9.7 million states on one
thread. The walk model is therefore run twice: with one queue entry, HOLD
and RELEASE, and with two queue entries and no HOLD or RELEASE.

Results
-------

Measured with rumur 2025.02.02, 3 threads, on the project machine, against
the rules of the RTL of commit d0e9d0a.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``messages``
     - 4,210,983
     - 18,243,523
     - 226 s
     - no error
   * - ``walk``
     - 3,834,032
     - 10,139,043
     - 133 s
     - no error
   * - ``queue``
     - 5,442,272
     - 13,732,378
     - 231 s
     - no error

More than half of each run is the liveness check, which runs on one
thread. Variant 13 of the walk model, the arbiter that takes the net channel
first when both channels hold the turn, gave the following.

.. list-table::
   :header-rows: 1

   * - setting
     - engines
     - states
     - result
   * - ``walk``
     - 2
     - 3,828,524
     - no error
   * - ``walk``
     - 1
     - 889,109
     - no error
   * - ``queue``
     - 2
     - about 5.38 million
     - no safety error, stopped in the liveness check
   * - ``queue``
     - 1
     - 1,465,266
     - no error

With only the stalls and bypasses of the specification, the walk model
failed. A POST on each channel for two different connections in the same
cycle took both locks in one cycle and popped the free stack twice in the
next (trace 1 below). The rule of one POST lock per cycle was added. The
message model found no error.

Rules for the RTL
-----------------

The models fix the following rules, which the RTL must follow.

#. ``descA`` has one access per cycle: a POST write, a HOLD read, a RELEASE
   read or an engine read. Commands go first, net before dma, then the
   ready engines in turn.
#. RELEASE reads ``descA`` in a slot, because it needs the block and order
   to free the buffer, and takes the same priority as POST and HOLD.
#. Listed flags, hold counts and free-stack pushes change only in the cycle
   after the slot of the operation that changes them (engine compare, HOLD
   or RELEASE), using the flop values of that cycle. POST sets its listed
   flag in its last slot. At most one such change happens per cycle, which
   makes HOLD and RELEASE atomic against retirement.
#. At most one POST is granted a connection lock per cycle, net before dma
   unless the dma channel has the turn (rule 13), so the free stack is
   popped at most once per cycle. A POST takes a lock before the
   acknowledgment queue does.
#. A pop and a push in the same cycle are both served. The pop takes the top
   as it was at the start of the cycle, and the pushed index then lies on
   top.
#. A lock dropped in cycle W can be taken in W+1 and not earlier. The holder
   writes ``connA`` and ``connB`` no later than cycle W. A lock taker reads
   the connection words in its grant cycle and uses them in the next.
#. One engine starts per cycle, the lowest-numbered idle engine. An
   acknowledgment leaves the queue when its engine starts, and ``ack_ready``
   follows the queue occupancy at the clock edge.
#. A POST to an empty list (count 0) writes one ``descA`` word and rewrites
   no old tail. The walk marks the list empty with count 0 when its last
   listed descriptor retires.
#. A close is walked by a walk engine as an acknowledgment of ``nxt`` under
   the lock and is not counted as an acknowledgment. Held descriptors are
   unlisted and keep their block.
#. A register operation marks the queued acknowledgments of its connection,
   including the one in the queue's input register, in its first
   ``operation_valid`` cycle, and takes its lock only once every marked
   entry has left the queue. Because ``operation_valid`` rises two cycles
   after the first cycle of ``reg_req``, every acknowledgment accepted up to
   that cycle is marked.
#. A register operation takes a lock after the POSTs and ahead of the
   acknowledgment queue, except on a connection reserved for an
   acknowledgment, and starts an idle engine.
#. A queue entry that is first for its connection, or a ready register
   operation, becomes a waiter in a cycle in which it finds its connection
   locked and keeps a flag until it takes its lock. In a cycle with no
   connection reserved, the waiting register operation reserves its
   connection from the next cycle, unless the last reservation was a
   register operation's and an entry waits. The oldest waiting entry
   reserves its connection otherwise. A waiter that takes its lock in that
   cycle is not reserved. No POST lock is granted on a reserved connection,
   and no register operation takes a connection reserved for an
   acknowledgment. A reservation ends only in the cycle in which its own
   waiter takes its lock.
#. A channel that asks for a reserved connection in the cycle in which the
   waiter takes it gets a turn, which ends with its grant. The connection is
   not reserved while a turn on it is pending. A dma POST with the turn is
   granted ahead of a net POST without one, and of a net POST with the turn
   that began to ask later.
#. One connection lock is granted per cycle: a POST, else the register
   operation, else the oldest eligible acknowledgment.
#. While a POST asks for its connection, at most one waiter and one POST of
   the other channel take that connection.

Counterexamples
---------------

Each trace is written for a testbench. S is the initial sequence number of the
connection, and descriptors are named by the order in which the free stack
hands them out.

#. Two POSTs in one cycle. Connections C0 and C1 are open with empty lists.
   In one cycle the net channel presents POST (C1, S, length 1) and the dma
   channel presents POST (C0, S, length 1). Without rule 4 both locks are
   granted at once and both POSTs pop the free stack in the next cycle.
   Expected: both OK, net gets D0 and dma gets D1.
#. RELEASE against retirement. C1 holds D0 [S, S+1), and HOLD (D0, C1, S)
   returned OK. The acknowledgment S+1 is walked, and RELEASE D0 is issued
   so that it changes the hold count in the compare cycle of D0. Without
   rules 2 and 3 the compare sees hold 1 and only unlists D0, the RELEASE
   sees D0 listed and only clears the hold, and D0 is lost. Expected: D0 is
   freed exactly once and the free descriptor count returns to its value
   before the POST. Sweep the RELEASE over every cycle of the walk.
#. Connection words behind the lock. C0 holds D0 [S, S+1) and D1
   [S+1, S+2). The acknowledgments S+1 and S+2 arrive back to back with both
   engines idle, so the second is started in the first cycle after the
   first walk drops the lock. If the lock is dropped one cycle before
   ``connA`` and ``connB`` are written, the second walk reads ``una`` = S and
   head D0 and walks D0 again. Expected: the second walk reads ``una`` = S+1
   and head D1, and D0 and D1 are each freed once.
#. Retirement of a held descriptor. C1 holds D0 [S, S+1). HOLD (D0, C1, S)
   returns OK, and then the acknowledgment S+1 arrives. A walk that frees D0
   while it is held fails the ownership check. Expected: D0 is unlisted and
   not freed, a POST that follows gets another descriptor, and RELEASE D0
   then frees D0 and its block.
#. Replaced acknowledgment. Two acknowledgments of C1, both equal to
   ``una``, arrive in consecutive cycles while both engines are busy, so the
   first is still queued when the second arrives. If the second replaces the
   first, one accepted acknowledgment is never walked. Expected: the
   accepted and duplicate counters both rise by 2.
#. Acknowledgment in the first request cycle. C1 holds D0 [S, S+1), and an
   engine holds C1's lock for a duplicate acknowledgment that it drops
   before cycle R+2. ``reg_req`` for a READ of C1 rises in cycle R, and the
   acknowledgment S+1 is accepted in cycle R. Without rule 10 the READ takes the lock in its
   first ``operation_valid`` cycle, ahead of that acknowledgment. Expected:
   the READ returns ``una`` S+1 and a count of 0.
#. POSTs of both channels around a waiting acknowledgment. C1 is open with
   an empty list and the acknowledgment (C1, S) is queued. In one cycle both
   channels present POST (C1, S, length 1). The net channel takes the lock
   ahead of the queue, and the acknowledgment finds C1 locked in the next
   cycle. Without rule 12 the dma channel takes the lock when the net POST
   drops it, and the acknowledgment waits behind a second POST. Expected:
   an engine takes the acknowledgment in the cycle after the net POST drops
   the lock, and the dma POST is answered after it (ERROR, because ``nxt``
   is then S+1).
#. Reopen behind a queued acknowledgment. C1 is open with an empty list, and
   the acknowledgment (C1, S) is queued behind acknowledgments of other
   connections whose long walks keep every engine busy. CLOSE of C1 is
   requested, and after its ``reg_ack`` OPEN of C1. Without rule 10
   both operations run first and the acknowledgment then acts on the opened
   connection. Expected: it is processed before the CLOSE (``ACK_DUPLICATE``
   + 1, ``ACK_DROPPED`` unchanged).

#. Register operation passed at the lock hand-over (``walk_7``, the small
   form of a READ held out for 5,033 cycles). C0 is open with an empty list
   and a READ of C0 is ready. POSTs of both channels for C0 hand its lock
   on, each dropped in its check cycle, and duplicate acknowledgments of C1
   follow each other so that each finds C1 locked by the walk of the one
   before. With a waiter counted only while its connection is locked, the
   READ is no waiter in the hand-over cycles, and each reservation that ends
   then goes to the next duplicate of C1. The check fails at the second such
   reservation. Expected: the READ is reserved after at most one other
   reservation and takes C0 when the POST that holds it ends.
#. Waiter reserved in the cycle it is taken (``walk_8``). A READ of C0 holds
   the reservation, and the acknowledgment (C1, S) has found C1 locked and
   keeps its flag. The READ takes C0, and in the next cycle, with nothing
   reserved, the entry takes C1 and its flag reserves C1 in the same cycle.
   C1 then stays reserved with nothing queued for it, and every later POST
   of C1 is held off. Expected: C1 is not reserved after the walk starts,
   and the next POST of C1 takes it when the walk ends.
#. POST held out by the acknowledgments of its own connection (``walk_9``,
   ``queue_9``, the small form of a POST answered 5,033 cycles late). C1 is
   open. Both channels present POST (C1) and the acknowledgment (C1, S) is
   accepted, with a READ of C1 requested. The net POST takes C1, the
   acknowledgment finds it locked and reserves it, and takes C1 when the net
   POST ends, while the dma POST asks for it. Without the turn, the READ
   finds C1 locked by that walk and reserves it next, and the dma POST sees
   a second waiter take C1 (in ``queue_9`` the second waiter is the next
   duplicate acknowledgment). Expected: the dma POST takes C1 when the walk
   ends, and the READ follows it.
#. Net POST ahead of a dma POST that holds the turn (``walk_10``, the RTL of
   commit 053b693). C1 is open with an empty list. The acknowledgment
   (C1, S+1) is dropped by a walk in cycles L and L+1, and both channels
   present POST (C1, S, length 1) in cycle L+1. The net POST takes C1 in
   L+2, and the acknowledgment (C1, S+1), accepted again in L+1, finds C1
   locked in L+3 and reserves it. The net POST ends in L+4, the
   acknowledgment takes C1 in L+5 while the dma POST asks for it, so the dma
   channel has the turn, and its walk drops the lock in L+8. The net channel
   presents a second POST (C1) in L+9, and its grant comes first because
   the net channel wins the arbiter. The dma POST has then waited for the
   walk, the net POST, the waiter and a second net POST. Expected: the dma
   POST takes C1 in L+9, ahead of the second net POST.
#. Register operation and reserved acknowledgment both ahead of a POST
   (``messages_11``, ``walk_14``, ``queue_14``, the RTL of commit c643852,
   in the walk model's cycles). C0 is open with an empty list, and the last reservation was a READ's. A READ of C0 is
   requested in cycle R, the duplicate acknowledgment (C0, S) is accepted
   in R+1 and walked in R+2 and R+3, and a second duplicate (C0, S) is
   accepted in R+2, after the READ's first request cycle, so it is not
   marked. The net channel presents POST (C0, S, length 1) in R+2. In R+3
   the READ has no marked entry left, and it and the second duplicate both
   find C0 locked. The duplicate takes the reservation, because the last
   one was a register operation's. In R+4 the READ takes C0 ahead of the
   queue and the reservation stays with the duplicate, which takes C0 in
   R+6. The net POST has waited for the walk that held C0, the READ and the
   reserved duplicate. Expected: the duplicate takes C0 ahead of the READ,
   the net POST takes C0 when that walk ends, and the READ follows it.
#. Register operation ending an acknowledgment's reservation (``walk_11``,
   ``messages_9``, the RTL of commit 053b693). A READ of C1 waits for a walk
   of C1, and the acknowledgment (C1, S), accepted after the READ's first
   request cycle, finds C1 locked and takes the reservation. The net
   channel asks for C1. When the walk ends the READ takes C1, which ends
   the acknowledgment's reservation and gives the net POST the turn, and
   the net POST then takes C1 ahead of the acknowledgment that had held the
   reservation. Expected: the acknowledgment takes C1 when the READ ends.
#. Register operations reserved one after another (``messages_10``, the RTL
   of commit 053b693). The acknowledgment (C1, S) waits for C1 while the
   refused POST holds a turn on C1. Meanwhile OPEN, CLOSE and OPEN of C0
   are requested one after the other, each finds C0 locked by a POST, and
   each takes the reservation of C0, so the acknowledgment is passed by
   five reservations against a limit of four. Expected: after one register
   operation's reservation the next goes to the acknowledgment, once its
   turn has passed.

Traces 2 to 15 are the testbench form of the counterexamples of
the fault variants below. ``make -C model faults`` builds each variant from
the committed model by setting ``FAULT`` (and, for ``messages_1`` and
``queue_7``, the settings shown) and requires it to fail with the check
shown. A ``queue`` variant is built from the two-entry setting of the walk
model.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - failing check
   * - ``messages_1``, ``walk_3``
     - a covered descriptor is freed while held (``messages_1`` with HOLD
       and RELEASE on)
     - allocated descriptor freed
   * - ``messages_2``
     - a newer acknowledgment replaces a queued one of its connection
     - every accepted acknowledgment is queued or walking
   * - ``messages_3``
     - OPEN and CLOSE go without waiting for the acknowledgments queued
       before them
     - acknowledgment queued before an open acts on the opened connection
   * - ``messages_4``
     - as ``messages_3``, with no acknowledgment sent for a closed
       connection
     - acknowledgment queued before an open acts on the opened connection
   * - ``messages_5``, ``queue_6``
     - no reservation
     - POSTs take a waiter's connection at most OVERTAKE_LIMIT times before
       its reservation
   * - ``messages_6``, ``walk_7``
     - release 1.2: a waiter counts as one only while its connection is
       locked
     - waiting register operation passed by at most one reservation
   * - ``queue_7``
     - as ``walk_7``, with a third block (so NOSPACE) and no READ
     - waiting acknowledgment passed by at most RESERVE_LIMIT reservations
   * - ``walk_8``
     - waiting flags without the rule that an entry is not reserved in the
       cycle in which it is taken
     - reserved connection has a waiter
   * - ``messages_7``, ``walk_9``, ``queue_9``
     - release 1.2: no POST turn
     - POST waits for at most TAKE_LIMIT waiters (message model), POST
       waits for at most TAKE_LIMIT waiters and one POST of the other
       channel (walk model)
   * - ``messages_8``, ``walk_10``
     - the RTL of commit 053b693: a POST turn holds reservations off, and
       the net channel's POST still takes the connection first
     - POSTs take a waiter's connection at most OVERTAKE_LIMIT times before
       its reservation (message model), POST waits for at most TAKE_LIMIT
       waiters and one POST of the other channel (walk model)
   * - ``messages_9``, ``walk_11``
     - the RTL of commit 053b693: a register operation takes a connection
       reserved for an acknowledgment and ends that reservation
     - POST takes the connection of a waiter that has held its reservation
   * - ``messages_10``
     - the RTL of commit 053b693: a waiting register operation is always
       reserved first
     - waiting acknowledgment passed by at most RESERVE_LIMIT reservations
   * - ``messages_11``, ``walk_14``, ``queue_14``
     - the RTL of commit c643852: a register operation takes a connection
       reserved for an acknowledgment
     - POST waits for at most TAKE_LIMIT waiters (message model), POST
       waits for at most TAKE_LIMIT waiters and one POST of the other
       channel (walk model)
   * - ``walk_1``
     - RELEASE commits in its request cycle without a ``descA`` slot
     - descriptor is exactly one of free, listed, held, being posted
   * - ``walk_2``
     - connection words written one cycle after the lock is dropped
     - connection words agree with the list
   * - ``walk_4``
     - POST locks granted to both channels in one cycle
     - free stack used twice in a cycle
   * - ``walk_5``
     - READ goes in its first ``operation_valid`` cycle without waiting for
       marked entries
     - register operation passed an acknowledgment accepted before its
       request
