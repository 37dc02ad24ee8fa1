Interface of toe_slice
======================

``toe_slice`` stages TCP segment payload for one 100 Gb/s slice of the DPU's transport offload. It holds a 32 KB buffer, allocates space in it with a buddy allocator, keeps a descriptor for every segment awaiting acknowledgment on a per-connection retransmission list, and frees the segments that each cumulative acknowledgment covers. This document states what is seen at the ports and registers. Timing budgets are in the plan. The interface and the RTL are frozen at commit b709ca3, and a later change needs a reason from a report, a review or a failing test.

All ports are synchronous to ``clk``. Every input is captured in a flip-flop and every output comes from one. A valid/ready channel transfers in a cycle in which both are high. An initiator must hold its fields stable while valid is high and ready is low, and must not lower valid before the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, asynchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs
   * - ``net_rx_valid``, ``net_rx_ready``
     - in, out
     - 1, 1
     - west
     - network receive write channel
   * - ``net_rx_addr``, ``net_rx_data``
     - in
     - 10, 256
     - west
     - beat address and data
   * - ``net_tx_req_valid``, ``net_tx_req_ready``
     - in, out
     - 1, 1
     - west
     - network transmit read request channel
   * - ``net_tx_req_addr``
     - in
     - 10
     - west
     - beat address
   * - ``net_tx_rsp_valid``, ``net_tx_rsp_ready``
     - out, in
     - 1, 1
     - west
     - network transmit read response channel
   * - ``net_tx_rsp_data``
     - out
     - 256
     - west
     - beat data
   * - ``net_cmd_req_*``, ``net_cmd_rsp_*``
     - 
     - 
     - west
     - network command channel, fields below
   * - ``dma_wr_*``
     - 
     - 
     - east
     - host DMA write channel, as ``net_rx_*``
   * - ``dma_rd_*``
     - 
     - 
     - east
     - host DMA read channels, as ``net_tx_*``
   * - ``dma_cmd_*``
     - 
     - 
     - east
     - host DMA command channel, as ``net_cmd_*``
   * - ``ack_valid``, ``ack_ready``
     - in, out
     - 1, 1
     - north
     - acknowledgment channel
   * - ``ack_conn``, ``ack_seq``
     - in
     - 8, 32
     - north
     - connection and cumulative acknowledgment number
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - north
     - register request and acknowledge
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 8, 32
     - north
     - write enable, word address, write data
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data

Data bits ``data[64*s+63:64*s]`` form slice ``s`` (0 to 3) of a beat.

The ports are specified for a driver equal to the kit's ``BUFx4_ASAP7_75t_L`` on every input and a load of 3 fF on every port, with the input and output delays of the plan.

Reset and initialisation
------------------------

``rst_n`` is sampled by a two-flop synchroniser. The block is in reset from the second rising edge of ``clk`` at which ``rst_n`` is low until the second rising edge at which it is high again. ``rst_n`` must be low for at least three rising edges. A reset returns every unit to its initial state: all connections closed, all descriptors free, the whole buffer free as sixteen blocks of order 6, the acknowledgment queue empty and every counter zero. Requests and responses in flight are dropped. The contents of the buffer are kept. A write accepted in the 15 cycles before the block enters reset may be written or dropped, and a beat never keeps part of one.

Every ready, valid and acknowledge output is low from the third rising edge at which ``rst_n`` is low until the port is ready again after reset. The logic behind a port takes its reset values at that edge, or one edge later for the data ports, so no port accepts a transfer while that logic is held in reset, and a transfer accepted in the cycle before that edge is dropped as in flight.

Reset ends at the second rising edge at which ``rst_n`` is high. The data ports (``net_rx``, ``net_tx``, ``dma_wr``, ``dma_rd``) raise ready on the next edge, the third at which ``rst_n`` is high, and accept a transfer in that cycle. The command channels, the acknowledgment channel and the register port then initialise the free stack, the free maps and the connection words. They raise ready, and answer a pending register request, when initialisation ends, no earlier than 256 and no later than 300 cycles after reset ends, because the free stack is filled one index a cycle. ``STATUS.init_done`` reads 1 from then on. After reset every connection is closed with ``una``, ``nxt``, head, tail and list count 0, and every register reads 0 except ``STATUS``, ``FREE_DESC`` and ``FREE_UNITS``. The window is counted in edges from the edge at which reset ends to the edge at which ready rises.

Data ports
----------

The buffer holds 1024 beats of 32 bytes. Beat address bits [1:0] select one of four groups and bits [9:2] the row within it. Consecutive beats therefore rotate through the groups.

A write channel transfer writes ``data`` to beat ``addr``. There is no response. A read request transfer asks for beat ``req_addr``. Its data is returned on the port's response channel, in request order. A beat that was never written since power-up reads as undefined data.

Each group serves one access a cycle. Within a group, reads go before writes and the two read ports take turns. A write that has waited four cycles goes first, except that after such a write the waiting reads take the group's next two accesses. The outcome of accesses to one beat follows the order in which the group serves them. A write is served at most 15 cycles after its acceptance. A read that is accepted 14 or more cycles after a write to the same beat was accepted returns that write's data, and so does every later read until the next write to that beat. A read accepted earlier, or at the same time, may return the old or the new data. Two writes to one beat accepted less than 14 cycles apart leave either data.

Read latency
~~~~~~~~~~~~

A read port holds one request in its request register, where it is arbitrated, and one more in a skid entry. The read latency is the number of clock edges from the edge that loads the request into the request register to the edge that loads its data into the port's response register. The response is on ``rsp_data`` with ``rsp_valid`` in the cycle after that edge, when no earlier response is waiting for ``rsp_ready``.

A request enters the request register on the edge that ends the cycle of its acceptance, unless the port's previous request is still waiting there. It then enters on the edge at which that request was granted, which is four edges before that request's response is loaded. The latency is 5 without contention and at most 7 for every port and bank.

A read port returns its responses in order from a response FIFO, and lowers ``req_ready`` when the FIFO has no room left for the requests it has accepted. With ``rsp_ready`` held high, each port can move one beat every cycle when the four ports do not collide in a group, and at least 950 beats per 1000 cycles when all four ports stream consecutive beats.

Acknowledgments
---------------

An acknowledgment names a connection and the sequence number up to which the peer has received everything. Accepted acknowledgments wait in a queue of eight entries, and an acknowledgment leaves the queue when a walk engine starts on it. ``ack_ready`` is low while the queue is full. No queued acknowledgment is ever replaced or merged. Acknowledgments for one connection are processed in the order in which they were accepted. An acknowledgment for a connection that is busy waits, and those of other connections may pass it.

POSTs cannot keep a waiting acknowledgment or register operation out of its connection, and waiters cannot keep a POST out. The oldest queued acknowledgment of a connection, or a register operation that no longer waits for earlier acknowledgments, becomes a waiter when it finds its connection locked, and stays one until it has taken the connection. One connection is reserved at a time. Waiting register operations and the oldest waiting acknowledgment take the reservation in turn, with the register operation first unless the previous reservation was a register operation's. No POST of either channel takes a reserved connection, nor does a register operation take one reserved for an acknowledgment, and the reservation stays with its waiter until the waiter has taken the connection. The reserved waiter takes it in the first cycle in which the walk, operation or POST that holds it has ended, a walk engine is free and the connection port serves no write-back, lock, register operation or older acknowledgment. When a waiter takes a connection for which a POST was waiting, that POST takes the connection next, ahead of any POST of the other channel that began to wait after it, and the connection is not reserved again before it has.

The waits are bounded as follows. A waiting acknowledgment has at most 16 reservations before its own: the one held when it starts to wait, one for each of the seven acknowledgments that can be queued before it, and one for a register operation before each of those and before its own. A register operation that waits has at most one reservation before its own. Each reservation ends once its waiter has taken its connection, and a POST that waited for that connection may take it before the next reservation of it. A POST waits at most for the walk, operation or POST that holds its connection when it asks for it, one POST of the other channel, and one walk or register operation that has reserved the connection.

Sequence numbers are compared modulo 2^32 with the three-operand compare of "A Modular VLSI Implementation Architecture for Communication Subsystems", section 5.5. ``lt_le(a, b, c)`` is true when b lies in the half-open wrapped interval (a, c], and is false when a equals c.

An acknowledgment ``a`` for connection ``c`` with oldest unacknowledged number ``una`` and next number ``nxt`` is processed as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``c`` is closed
     - dropped, ``ACK_DROPPED`` + 1
   * - ``a`` equals ``una``
     - duplicate, ``ACK_DUPLICATE`` + 1, nothing else changes
   * - ``lt_le(una, a, nxt)`` is false
     - outside the window, dropped, ``ACK_DROPPED`` + 1
   * - otherwise
     - ``ACK_ACCEPTED`` + 1, the list is walked and ``una`` becomes ``a``

The first row that applies decides, so an acknowledgment for a closed connection is dropped even when it equals ``una``. The walk starts at the head of the connection's list. A descriptor whose end sequence number ``end`` satisfies ``lt_le(una, end, a)``, with the ``una`` from before this acknowledgment, is covered. A covered descriptor is removed from the list and counted in ``RETIRED``. It is freed when it holds no hold, and a held one is freed by its last RELEASE. The walk stops at the first descriptor that is not covered, after a covered one whose end equals ``a``, or at the end of the list. Freeing a descriptor returns its index to the free stack and its block to the allocator.

Each walk engine handles one descriptor every two cycles, and the block retires at most one descriptor a cycle. The block has one engine. Four connections of 64 listed segments each, acknowledged in full with one acknowledgment each, retire at least 450 segments per 1000 cycles.

Command channels
----------------

The two command channels, ``net_cmd`` and ``dma_cmd``, are identical. A request carries the fields below. Each channel returns one response for every request, in request order.

.. list-table:: Request fields
   :header-rows: 1

   * - field
     - width
     - used by
   * - ``req_op``
     - 3
     - all: 0 ALLOC, 1 FREE, 2 POST, 3 HOLD, 4 RELEASE; other codes return ERROR
   * - ``req_order``
     - 3
     - ALLOC, FREE, POST: block order, size 2^order x 32 bytes
   * - ``req_block``
     - 10
     - FREE, POST: block address in 32-byte units
   * - ``req_conn``
     - 8
     - POST, HOLD
   * - ``req_seq``
     - 32
     - POST: start sequence number; HOLD: expected start sequence number
   * - ``req_len``
     - 12
     - POST: payload length in bytes
   * - ``req_offset``
     - 11
     - POST: byte offset of the payload in its block
   * - ``req_fin``
     - 1
     - POST: the segment carries FIN
   * - ``req_desc``
     - 8
     - HOLD, RELEASE: descriptor index

.. list-table:: Response fields
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``rsp_status``
     - 2
     - 0 OK, 1 NOSPACE, 2 ERROR, 3 STALE
   * - ``rsp_block``, ``rsp_order``
     - 10, 3
     - ALLOC and HOLD
   * - ``rsp_desc``
     - 8
     - POST, HOLD and RELEASE
   * - ``rsp_offset``, ``rsp_len``, ``rsp_seq``, ``rsp_fin``
     - 11, 12, 32, 1
     - HOLD

A response field that the operation does not return is 0. When the status is not OK, every field except the status is 0.

A channel works on one request at a time. A POST, HOLD or RELEASE for a connection (for a RELEASE, the connection of its descriptor) on which no walk, POST or register operation is in progress or waiting is answered within 24 cycles of its acceptance when the response is taken at once, whatever the walk engines are doing, because a waiting POST or HOLD takes the descriptor store ahead of the engines.

Operations
~~~~~~~~~~

ALLOC
   ERROR if the order is above 6. Otherwise takes the lowest-addressed free block of the smallest free order at or above the requested one. Splitting a larger block keeps the lower half and frees each upper half. Returns the block and the requested order, or NOSPACE when no block of that order or larger is free.

FREE
   ERROR, with nothing changed, if the order is above 6, the block is not aligned to 2^order units, or the block, one of its ancestors or one of its parts is already free. Otherwise frees the block and merges it with its buddy as long as the buddy is free, up to order 6. A FREE that names a larger order than was allocated, while the other parts of that larger block are allocated, cannot be detected and frees them too.

POST
   Appends a segment to the connection's list. ERROR unless the connection is open, ``req_seq`` equals its ``nxt``, the order is at most 6, the block is aligned, and 1 <= ``req_len`` <= 2^order x 32 - ``req_offset``. A length of 0 is allowed only with FIN, with ``req_offset`` at most the block size. NOSPACE when no descriptor is free. The error checks come first. On success a descriptor is taken from the free stack and returned. Its end sequence number is ``req_seq + req_len + req_fin``, and ``nxt`` becomes that number. A block carries exactly one segment, and the descriptor that names it frees it. A second POST naming a block that is already listed cannot be detected.

HOLD
   Takes a hold on a descriptor, so that its block is not freed while it is being transmitted. ERROR if the descriptor is not allocated (neither listed nor held). STALE if its connection or start sequence number differs from ``req_conn`` or ``req_seq``, with no hold taken. ERROR if it already has 15 holds. The first of these that applies decides. Otherwise adds a hold and returns the descriptor, block, order, offset, length, start sequence number and FIN. A connection must not be opened again while HOLDs for its old segments can still be presented. Such a HOLD matches a new segment of that connection with the same descriptor and start sequence number and takes a hold on it, and the block cannot tell it from a HOLD issued for the new segment. A HOLD is compared with the descriptor 4 to 6 cycles after its acceptance. A descriptor that the CLOSE freed is written by a POST on the reopened connection no earlier than 11 cycles after the CLOSE is acknowledged, and a HOLD can match it no earlier than 14 cycles after. A HOLD that matches the new segment was always accepted after the POST that took the descriptor.

RELEASE
   Removes a hold. ERROR if the descriptor has no hold. When the last hold is removed from a descriptor that is no longer listed, the descriptor and its block are freed.

The free stack hands out descriptor indices in the order 0, 1, 2 and so on after reset, and a freed index is handed out again before any other. One walk frees its descriptors in list order. The order in which two walks, or a walk and a RELEASE, push their indices is free. A RELEASE is answered after its block has been returned to the allocator.

Ordering
~~~~~~~~

Operations on one channel take effect in request order. An operation, acknowledgment or register access that is accepted after the response or acknowledge of another has been delivered sees the effect of that other one. Beyond this the order in which the two channels, the acknowledgments and the register port act on one connection, descriptor or block is free. The cases in which they meet have these outcomes.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ALLOC on both channels in one cycle
     - two different blocks, each as if its ALLOC had come first or second
   * - ALLOC or FREE on the two channels in different cycles
     - executed in the order of acceptance
   * - ALLOC while a retirement or a RELEASE frees a block
     - the ALLOC sees the block either free or allocated
   * - POST on both channels for one connection
     - executed one after the other in either order, each checked against ``nxt`` at its turn
   * - HOLD of a descriptor that an acknowledgment covers
     - either the hold is taken first, and the descriptor is unlisted but stays allocated until its last RELEASE, or the descriptor is freed first and HOLD returns ERROR
   * - RELEASE of a listed descriptor around its covering acknowledgment
     - the descriptor is freed exactly once, by whichever comes last
   * - acknowledgment and POST for one connection
     - executed one after the other in either order; an acknowledgment beyond ``nxt`` at its turn is dropped
   * - CLOSE or READ and a POST for that connection
     - a POST that holds the connection when the operation has no more acknowledgments to wait for is executed first; a POST that is still waiting for the connection then may come before or after the operation, and after a CLOSE it is answered ERROR
   * - CLOSE during a walk on that connection
     - the close waits for the walk, then frees the rest of the list
   * - CLOSE or READ while acknowledgments for that connection are queued
     - those accepted up to the first cycle of the ``CONN_CTRL`` write's request are walked first, on the old list; those accepted after its ``reg_ack`` come after it; the order against the others is free
   * - OPEN while acknowledgments accepted when the connection was closed are queued
     - those accepted up to the first cycle of the ``CONN_CTRL`` write's request are dropped first and counted in ``ACK_DROPPED``, and never act on the opened connection; the order against those accepted later and before ``reg_ack`` is free
   * - POST while a descriptor is being freed and the stack is otherwise empty
     - OK with that descriptor, or NOSPACE

Registers
---------

The register port is a request/acknowledge slave. The initiator raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``, which is high for one cycle. The transfer happens in that cycle, and ``reg_rdata`` carries the read data in it and is 0 otherwise, also in the acknowledge of a write. ``reg_ack`` is never high in the first cycle of a request. A new request may follow in the next cycle. Reads of an unused address return 0, and writes to it or to a read-only register are acknowledged without effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``STATUS``
     - read
     - bit 0 ``init_done``
   * - 0x01
     - ``CONN_ISN``
     - read, write
     - initial sequence number for OPEN
   * - 0x02
     - ``CONN_CTRL``
     - write
     - bits 7:0 connection, bits 9:8 operation: 1 OPEN, 2 CLOSE, 3 READ, bits 31:10 ignored. Acknowledged when the operation has ended. Reads 0
   * - 0x03
     - ``CONN_UNA``
     - read
     - ``una`` from the last READ
   * - 0x04
     - ``CONN_NXT``
     - read
     - ``nxt`` from the last READ
   * - 0x05
     - ``CONN_LIST``
     - read
     - from the last READ: bits 7:0 head, 15:8 tail, 24:16 list count, 25 open
   * - 0x06
     - ``ERROR``
     - read, write 1 to clear
     - sticky: bit 0 OPEN of an open connection, bit 1 CLOSE of a closed connection, bit 2 operation code 0
   * - 0x08
     - ``ACK_ACCEPTED``
     - read, write clears
     - bits 15:0, acknowledgments that moved ``una``
   * - 0x09
     - ``ACK_DUPLICATE``
     - read, write clears
     - bits 15:0, acknowledgments equal to ``una``
   * - 0x0A
     - ``ACK_DROPPED``
     - read, write clears
     - bits 15:0, acknowledgments outside the window or for a closed connection
   * - 0x0B
     - ``RETIRED``
     - read, write clears
     - bits 15:0, descriptors removed from lists by acknowledgments and closes
   * - 0x0C
     - ``FREE_DESC``
     - read
     - bits 8:0, free descriptors (256 after reset)
   * - 0x0D
     - ``FREE_UNITS``
     - read
     - bits 10:0, free buffer space in 32-byte units (1024 after reset)

The counters wrap at 2^16. An event in the same cycle as a clearing write is counted after the clear. An empty list reads head 0 and tail 0. OPEN sets ``una`` and ``nxt`` to ``CONN_ISN``, empties the list and opens the connection. OPEN of an open connection sets ``ERROR`` bit 0 and changes nothing. CLOSE of an open connection waits for the connection to be free, processes an acknowledgment of ``nxt`` (counted in ``RETIRED`` but not in the acknowledgment counters), then closes it, leaving ``una`` and ``nxt`` at the old ``nxt`` and the list empty. Held descriptors are unlisted by the CLOSE and freed by their last RELEASE. CLOSE of a closed connection sets ``ERROR`` bit 1. An operation acts after every acknowledgment for its connection that was accepted up to the first cycle of its ``CONN_CTRL`` write's request (see Ordering). READ copies the connection's words into ``CONN_UNA``, ``CONN_NXT`` and ``CONN_LIST`` once no walk or POST holds the connection (see Ordering).
