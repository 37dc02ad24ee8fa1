Protocol models
===============

``make model`` runs the two Murphi models with rumur on four threads, compiled with ``-O2 -mcx16``.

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
