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
