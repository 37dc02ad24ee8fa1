toe_slice plan
==============

``toe_slice`` is the transport offload buffer and retransmission slice of the DPU. The DPU carries eight of them, one for each 100 Gb/s of offloaded TCP. Each slice stages segment payload in a 32 KB buffer, allocates that buffer with a buddy allocator, keeps a descriptor for every unacknowledged segment on a list per connection, and frees the segments that each cumulative acknowledgment covers. It is one flat ASAP7 block with one clock at 900 MHz, 22 SRAM macros and about 48,000 standard cells. What is seen at the ports is specified in the interface document. This document gives the structure, the clocking, the floorplan and the budgets behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - content
   * - reset synchroniser
     - ``u_reset_sync``
     - two flops sampling ``rst_n``, synchronous reset distributed as data
   * - data path
     - ``u_buffer``
     - four port units, one arbiter per group, four groups of four 256x64 banks
   * - command channels
     - ``u_net_cmd``, ``u_dma_cmd``
     - request and response registers, one request at a time
   * - buddy allocator
     - ``u_buddy``
     - free maps in the 64x64 two-port register file, summaries in flops, one pipeline for both channels and for releases
   * - descriptor manager
     - ``u_desc``
     - ``descA`` and ``descB`` (256x64 each), the free stack (256x32), listed flags and hold counts in flops
   * - retransmission unit
     - ``u_retx``
     - ``connA`` and ``connB`` (256x64 each), acknowledgment queue, ``WALK_ENGINES`` walk engines, connection lock
   * - register unit
     - ``u_regs``
     - connection open, close and read, counters, sticky errors, free counts

``WALK_ENGINES`` sets the number of walk engines (1 to 4). The first full synthesis counted 50,120 cells with two engines and 48,300 with one, so one engine, the count nearest the planned 48,000, is the default. One engine retires a segment every two cycles, which meets the retirement figure's bar of 450 per 1000 cycles, and two engines come near one a cycle.

The size estimate of about 48,000 cells is what ``WALK_ENGINES`` was set against (48,278 in the synthesized netlist of the released setting). The limits' setting ``cells`` (96,000) is a different figure: it is the size ceiling, and the size check holds the synthesized netlist to at most 1.5 times it. It stands at twice the estimate because synthesis settings alone move the count by half.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - word
   * - buffer banks
     - ``fakeram_256x64``
     - 16
     - 64 bits of one beat, bank (group g, slice s) holds bits 64s+63:64s of the beats of group g
   * - ``descA``
     - ``fakeram_256x64``
     - 1
     - end sequence number, next pointer and its valid bit, block, order
   * - ``descB``
     - ``fakeram_256x64``
     - 1
     - offset, length, FIN, connection, start sequence number
   * - ``connA``
     - ``fakeram_256x64``
     - 1
     - ``una``, ``nxt``
   * - ``connB``
     - ``fakeram_256x64``
     - 1
     - head, tail, list count, open flag, tail block and order
   * - free stack
     - ``fakeram7_256x32``
     - 1
     - one free descriptor index, bits 31:8 zero
   * - free maps
     - ``fakeregfile_64x64``
     - 1
     - the order 0 to 4 free bits of one 32-unit region

The end sequence number is stored at POST, so the walk compares without an adder. The old tail's block and order are kept in ``connB`` because a POST rewrites the old tail's whole ``descA`` word without reading it.

Data path
---------

A beat is 32 bytes. Beat address bits [1:0] select the group and bits [9:2] the row, so a stream of consecutive beats visits the four groups in turn and each group sees at most one access of it every fourth cycle. A group is four banks read and written together.

Counted in clock edges from the edge that loads a request into its port's request register (edge 0), a read is arbitrated and lands in its group's spine register at edge 1, reaches the bank input register beside the macro pins at edge 2, is sampled by the macro at edge 3, is captured beside the macro at edge 4, and is loaded into the port's response register through the group multiplexer at edge 5. The uncontended read latency is therefore 5.

The arbiter of a group lets reads go before writes and alternates between the two read ports. A write that has waited four cycles goes first, but after such a write the waiting reads take the next two grants. A read therefore waits at most two cycles and the read latency is at most 7, and a write at the head of its port waits at most seven cycles. Without the two owed read grants, two aged writes in a row would delay a read by three cycles.

Each port unit holds one request at the head, where it is arbitrated, and one in a skid entry, because ready comes from a flop. A read port counts credits for its response FIFO, so that responses never overflow it when ``rsp_ready`` is low.

Retransmission
--------------

A POST appends a descriptor to its connection's list under the connection's lock. An acknowledgment waits in an eight-entry queue until a walk engine is free and its connection is not locked. The engine reads ``connA`` and ``connB``, checks the window, and walks the list at two cycles a descriptor: in the first cycle ``descA`` is read, and in the second the wrapped compare on the stored end sequence number decides whether the descriptor is covered and selects the next pointer as the next read address. Each cycle the ``descA`` read slot goes to a waiting POST or HOLD first and then to a ready engine in turn, so retirement never exceeds one descriptor a cycle. A covered descriptor is unlisted and, when it holds no hold, its index is pushed on the free stack and its block is sent to the buddy allocator. Retirement therefore touches no macro besides ``descA``, the free stack and the free maps.

Listed flags and hold counts sit in flops and are changed in one place, so HOLD, RELEASE and retirement are atomic against each other. The message and walk models fixed these rules:

- ``descA`` serves one access a cycle: a POST write, a HOLD read, a RELEASE read (it needs the block and order to free them) or an engine read. Commands go first, the net channel before the dma channel, then the ready engines in turn.
- Listed flags, hold counts and free-stack pushes change only in the cycle after the ``descA`` slot of the operation that changes them, so at most one such change happens a cycle.
- One POST lock is granted a cycle, the net channel first, and a POST takes its lock before the acknowledgment queue does. Without this rule POSTs on both channels for two connections in one cycle pop the free stack twice.
- A connection can be reserved. The oldest queued acknowledgment of a connection, or a register operation that no longer waits for earlier acknowledgments, becomes a waiter when it finds its connection locked and stays one until it has taken the connection. One connection is reserved at a time, for waiting register operations and the oldest waiting acknowledgment in turn, the reservation stays with its waiter until the waiter has taken the connection, no entry is reserved in the cycle in which it is taken, no POST takes a reserved connection, and no register operation takes one reserved for an acknowledgment. Without the reservation POSTs on both channels hand the lock to each other in consecutive cycles and keep acknowledgments and register operations out for as long as they go on. A waiter that counted only while its connection was locked lost its turn in the cycle in which the lock passed between two POSTs.
- A POST that asked for a connection while a waiter took it gets the next turn on it, ahead of a POST of the other channel that began to ask later, and the connection is not reserved again before that POST has its lock. Otherwise each queued acknowledgment of the connection reserves it during the walk of the one before, and the POST waits for the whole queue and every acknowledgment that follows.
- The lock has no bypass. The connection words are written no later than the cycle in which the lock is dropped, and the next holder reads them in its grant cycle.
- One walk engine starts a cycle, and an entry leaves the acknowledgment queue when its engine starts.
- A push and a pop of the free stack in one cycle are both served, and the pop takes the top as it was at the start of the cycle.
- A CLOSE is walked by an engine as an acknowledgment of ``nxt``. A register operation marks the queued acknowledgments of its connection when it reaches the unit and waits until they have left the queue. It then goes ahead of later acknowledgments when an engine is free, so an acknowledgment accepted before a CLOSE or OPEN never acts on the connection that the operation leaves.

To keep the compare out of the address path, an engine in its compare cycle takes the next ``descA`` read before the compare decides, and the read is wasted when the walk stops. A four-entry release queue with credits sits between the descriptor manager and the allocator's release port, and an engine read or a RELEASE gets the ``descA`` slot only while the queue has room.

Buddy allocator
---------------

The free maps hold one bit for every block of every order. The bits of orders 0 to 4 of each 32-unit region share one word of the register file, and the order 5 and 6 bits and a summary bit per region and order (the region has a free block of that order) are flops. ALLOC finds the smallest free order and the lowest region by priority encoders over the flops and reads one word. A FREE reads and writes one word, merges included, and checks ancestors and parts from the same word and the flops. The pipeline has five stages (issue, select with the map read, fetch, update, write). The words of the three operations ahead are forwarded, so consecutive frees in one region cost one cycle each and the release port takes one free a cycle. Counted from acceptance at the command port to ``rsp_valid``, a FREE is answered in 8 cycles and an ALLOC in 8 to 11 while no ALLOC or FREE of the other channel is in progress. The ALLOC's range comes from waiting for the stages ahead to empty before it searches, and an ALLOC or FREE of the other channel that goes first adds to both figures. A waiting command holds off the release port for one cycle (FREE) or up to four (ALLOC), so commands are never starved and acceptance order is kept.

Clocking and reset
------------------

There is one clock, ``clk``, from the north edge. It runs at 1.111 ns in the functional mode ``func`` (``scan_en`` 0) and at 10 ns in the scan shift mode ``shift`` (``scan_en`` 1). Timing is closed at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% on-chip variation on cells and nets, 33 ps of setup and 10 ps of hold uncertainty. The SRAM Liberty files are typical only, so the macros take a 10% derate, and their clock-to-output of 218 ps is about 240 ps after it.

The tree is a single tree from the north pin with its wires on M5. Clock gates (ICG, with SE on ``scan_en``) are inferred on wide registers with an enable, and a gate whose registers spread over several bank rows is copied once for every 42 by 46 um tile that holds them. The tree builder leaves gated and ungated branches up to 65 ps apart, so the built tree is balanced at SS before timing is repaired. Every subtree whose registers fall outside a 30 ps window is moved whole onto another clock net of the same gating within 45 um, whose arrival gives the shift it needs, and a register clock pin alone moves only to a leaf within 15 um. A clock gate's own output net takes no moved load, because the gate drives it weakly, and a cell whose net took a moved load stays where it is for the rest of that round, because the load was placed against the net's arrival before the move. The balance adds no cell, and a buffer it leaves without a load is removed. Before the balance, a register that the tree builder hung on a buffer more than 30 um away moves to the nearest driver of its gating that clocks registers, because such a wire breaks the clock slew limit.

The SRAM clock pins are taken off the macro tree. Each is driven by a buffer of its own beside the pin, and that buffer by a feed buffer standing at a tap of the register tree. The tap puts the macro about 45 ps ahead of the registers that exchange data with it at FF, because the macro inputs need 50 ps of hold at every corner. That skew, rather than thousands of hold buffers, meets most of it, and the read capture registers gain the same time. The lead at SS is about twice the one at FF and is held under 92 ps when the tap is chosen. The tree carries only the feed buffer's input at the tap, and the long feed wire only the second buffer's input, so neither the macro's 25 fF clock pin nor a long wire slows the registers below the tap, and the wire delay, which does not shrink at FF, stays small. In release 1.0 the macro pins hung on the tree directly, which made the tapped leaves late and left one macro 0.6 ps ahead at FF after routing. The taps are found in rounds timed anew, before the register balance and again after it, and a macro that the last round leaves outside the band, worse than at a tap measured before, goes back to that tap. The taps of the upper tree lie about 30 ps apart at FF, so a macro between two of them can end near the bottom of the band. Such a macro, under 35 ps at FF once the tree is repaired, has its pin buffer and then its feed buffer swapped to SLVT, each about 5 ps earlier at FF, while its lead at SS stays 15 ps under the limit.

The built tree is measured at both corners on the routed database before the ECO round and on the final database, each with its parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - reason
   * - latest clock arrival at a register or macro pin, SS
     - at most 500 ps
     - the chip's tree must be able to match the slice's clock pin with its own buffers
   * - register skew, SS
     - at most 55 ps
     - 5% of the period. Skew between branches costs setup on every path that crosses them, and within it the port registers meet sign-off's bar from the tree alone.
   * - register skew, FF
     - at most 200 ps
     - hold is closed at FF with the skew as built
   * - port registers from their mean, SS and FF
     - at most 55.55 ps
     - sign-off's bar of 5% of the period, met before the ECO round's swaps so that the round has no clock work left
   * - SRAM clock ahead of its registers, SS and FF
     - 20 to 100 ps
     - below 20 ps the macro inputs need hold buffers, and more than 100 ps ahead their setup loses the same time

``make clocks`` measures these figures and fails on any bar, and ``make clocks-bad`` shows the check failing on a copy with one bank on the clock root and one port register behind a chain of buffers.

Three more targets bound the closure work. Setup at SS after extraction must lie within 10 ps of the global route's estimate (the flow's reports at global route and at the final stage), so that the repair at global route sees the routed delays and the ECO round only mops up. The slow corner's estimate at global route therefore takes layer values fitted to extraction. The tree work must add no hold buffers at global route, SLVT cells, clock power or total power beyond release 1.0 (304, 1.43% of the cells, 8.7 mW and 193.1 mW at TT), and hold after the ECO round must be at least release 1.0's at every corner (+10.7, +6.4 and +3.0 ps at SS, TT and FF).

``rst_n`` is asynchronous at the pin and is sampled by two flops. The synchronised reset is distributed as data to synchronous resets, since no ASAP7 scan flop has an asynchronous reset.

Every flop is replaced by a scan flop after the floorplan and stitched by location into 16 chains after placement. The chains never end on the synchroniser's first stage.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output delay
   * - ``net_rx``, ``net_tx``, ``net_cmd``
     - west
     - 400 ps
   * - ``dma_wr``, ``dma_rd``, ``dma_cmd``
     - east
     - 600 ps
   * - ``ack``
     - north
     - 500 ps
   * - ``reg``
     - north
     - 550 ps

Every port goes straight to or from a flop. The longest port path is therefore a 600 ps input delay and a wire to the edge flop, and the spare cycle carries the wire.

The tightest internal loops are the walk (macro output, the wrapped compare, the pointer select and the macro address setup within the two cycles of a descriptor) and the grant of a group arbiter, which fans out to 256 write-data select lines. Placed slack at SS, with scan flops, clock gates, variation and uncertainty included, must lie within 55 ps of the period before routing is started.

Floorplan
---------

The 22 macros cover 14,630 um2: twenty 256x64 macros of 16.72 by 42 um, the 256x32 free stack of 8.36 by 42 um and the 64x64 register file of 8.36 by 28 um. With about 8,200 um2 of standard cells after scan, 52% utilization and a height 1.3 times the width, the core is about 184 um wide and 239 um tall. The first full synthesis gave 7,686 um2 after scan and a core of 181.872 by 235.440 um. RTL freeze was declared on the RTL of commit b709ca3, and the outline was frozen with it at a core of 181.872 by 235.440 um inside a die of 186.192 by 239.760 um. A later change to the RTL needs a reason from a report, a review or a failing test.

The 16 banks form a 4 by 4 array flush with the south edge, with 2.16 um between bank rows for access to the lowest pins. Each row holds one slice of every beat and each column one group. Columns G0 and G1 stand back to back west of a central spine, and G2 and G3 east of it. G0 faces its pins to the west channel, G1 and G2 to the spine, and G3 to the east channel. The port data pins of slice s are placed on the west and east edges at the height of row s, so each slice runs straight across its row. The group multiplexers and arbiters sit in the spine. Over the banks M6 is the only horizontal signal layer, so the M6 power straps over the array are kept sparse.

The north band, 60.96 um tall at the frozen outline, holds the control macros. ``descA`` stands above G1 facing the spine and ``connA`` in the middle of the spine's north edge, with the walk engines, the acknowledgment queue and the lock between their pins, so the walk loop runs through ``descA`` alone. ``connB`` stands above G2 facing the spine. ``descB``, which only POST and HOLD use, stands above G0 facing the west channel. The free stack stands above G3 facing the east channel, and the register file stands in the east channel against the north edge, facing the free stack across the allocator logic, because stacking the two would need 70 um of band and push the outline below 52% utilization. The command pins sit at the north ends of the west and east edges, and the acknowledgment, register, clock and scan pins on the north edge above the spine.

A 30 by 30 um area centred on the south edge is kept free for the chip's process and thermal monitor. It falls inside the spine between the bank rows of G1 and G2 and carries a hard placement blockage and routing blockages on M1 to M4.

Signals are routed on M1 to M7. Power uses M1 and M2 rails, M5 straps over the macros onto their M4 supply stripes, a mesh on M6 and M7, and straps on M8 and M9 with the block's supply pins on M9. The static drop limit is 3% per rail, with 5 mW for each 256-word macro and 2 mW for the register file at full access. Sign-off adds these figures to the power that the macros' Liberty models give on the workload.

Verification
------------

Two Murphi models check the list protocol before the retransmission RTL: one of the messages and one of the walk pipeline cycle by cycle. They are described in the protocol model document. A SystemVerilog reference model gives the expected results of the self-checking top-level testbench, which is written from the interface document alone. Its workload run streams all four data ports and prints three figures:

- ``port_beats_per_kcycle``: the smallest count over the four data ports of beats moved per 1000 cycles while all four stream consecutive beats for at least 10,000 cycles with ready consumers (at least 950);
- ``retire_per_kcycle``: segments freed per 1000 cycles while four connections of 64 segments each are acknowledged in full, one acknowledgment each (at least 450);
- ``read_latency_max_cycles``: the largest read latency over every port and bank, including segment starts on all four ports in one cycle (at most 7).

Test plan
~~~~~~~~~

Each run of the bench is selected by its plusargs and ends with ``BENCH PASS`` when every check held. The sign-off command runs the eleven runs above ``test=wrap``, on the RTL, on both netlists and with every mutant. ``test=wrap`` runs only in ``make -f Makefile.bench bench`` and ``bench-engines``, because it alone takes about 17 s and the sign-off runs must stay within 40 s together.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``test=reset``
     - power-up and reset with an access waiting on every port, reset in traffic at three and ten low edges and during initialisation, writes against the reset edge, and whole beats read back after a reset that cuts two write streams through every group
   * - ``test=regs``
     - every register and unused address, the error bits, each counter cleared on its own and against an event in the same cycle, a READ during a walk, and every counter past 4096
   * - ``test=data``
     - every beat written and read back, four ports in four groups, write visibility, segment starts on all four ports in one cycle, aged writes, response back-pressure and random traffic
   * - ``test=alloc``
     - splitting, refused and repeated frees, exhaustion, and ALLOC on both channels swept over their offset
   * - ``test=desc``
     - the POST checks, HOLD, STALE and RELEASE up to the fifteenth hold, FIN, a full descriptor store, and the 24-cycle answer during walks
   * - ``test=ack``
     - every row of the acknowledgment table, the sequence wrap, queue order and depth, CLOSE in every cycle of a walk, and the retirement rates
   * - ``test=race``
     - the requests that meet, each swept over the offset between them, and seven acknowledgments queued behind a walk while both channels hold POST locks, the seventh for the dma channel's connection
   * - ``test=model``
     - the traces of the message and walk models
   * - ``test=workload``
     - the three figures above
   * - ``test=random``, seeds 1 and 2
     - random commands, acknowledgments and register accesses against the reference model
   * - ``test=wrap``
     - every counter past 65,535, read against its event count modulo 2^16
   * - ``make -f Makefile.bench bench-engines``
     - the bench with one and with four walk engines

Two cases have no run. A HOLD still waiting across a CLOSE and a new OPEN of its connection takes a hold on a new segment that has the same descriptor and start sequence number, as the interface states under HOLD, so no check could fail on it. A bank enable held high outside reset repeats the bank's last access and changes only power.
