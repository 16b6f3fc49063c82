Interface
=========

This chapter gives what is seen at the ports and registers of ``snap_top`` and
``snap_slice``, cycle by cycle where requests meet. Every rule that the
testbench checks is stated here once. Sizes follow the package parameter
``QUEUES`` (queues per slice) and ``QW`` = clog2(``QUEUES``). Cycle numbers are
``clk_core`` cycles unless a ring cycle is named.

Top ports
---------

Event and trigger buses are packed four slices wide, slice *s* in bits
``[s*W +: W]`` of a bus whose field is ``W`` bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz in ``func``, 100 MHz in ``shift``
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``enq_valid``
     - in
     - 4
     - core
     - enqueue event valid, one bit a slice
   * - ``enq_queue``
     - in
     - 4 x ``QW``
     - core
     - local queue number
   * - ``enq_pointer``
     - in
     - 4 x 10
     - core
     - descriptor pointer of the new node
   * - ``enq_hash``
     - in
     - 4 x 20
     - core
     - flow hash
   * - ``enq_length``
     - in
     - 4 x 14
     - core
     - packet length in bytes
   * - ``deq_valid``
     - in
     - 4
     - core
     - dequeue event valid
   * - ``deq_queue``
     - in
     - 4 x ``QW``
     - core
     - local queue number
   * - ``deq_pointer``
     - in
     - 4 x 10
     - core
     - pointer of the node removed
   * - ``deq_new_head``
     - in
     - 4 x 10
     - core
     - the queue's head after the removal, counting an enqueue of the same
       queue in the same cycle (don't care when the queue empties)
   * - ``trig_valid``
     - in
     - 1
     - core
     - trigger request from the congestion monitor
   * - ``trig_queue``
     - in
     - 2 + ``QW``
     - core
     - {slice, local queue}
   * - ``trig_ready``
     - out
     - 1
     - core
     - trigger accepted when valid and ready are both high
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - AXI4-Stream valid
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - record
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - high on a walk end record
   * - ``m_axis_tid``
     - out
     - 2
     - core
     - slice that produced the record
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - AXI4-Stream ready
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring flit valid
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - ring flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring flit valid, registered
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - ring flit, registered
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers for scan
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs (tied low in the RTL, stitched after placement)

Scan chains 0 to 15 are the slices' (slice *s* owns chains 4s to 4s+3), chains
16 to 18 are the top's ``clk_core`` chains and chain 19 is the ``clk_ring``
chain. ``scan_en`` and ``test_mode`` are 0 in functional operation.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered once at the slice
   * - ``enq_valid``, ``enq_queue``, ``enq_pointer``, ``enq_hash``, ``enq_length``
     - in
     - 1, ``QW``, 10, 20, 14
     - enqueue event, as at the top
   * - ``deq_valid``, ``deq_queue``, ``deq_pointer``, ``deq_new_head``
     - in
     - 1, ``QW``, 10, 10
     - dequeue event, as at the top
   * - ``trig_valid``, ``trig_queue``
     - in
     - 1, ``QW``
     - trigger from the scheduler
   * - ``trig_ready``
     - out
     - 1
     - slice idle and out of reset; registered
   * - ``exp_valid``, ``exp_data``, ``exp_last``
     - out
     - 1, 64, 1
     - record stream to the merger, head of the export FIFO
   * - ``exp_ready``
     - in
     - 1
     - merger takes the record
   * - ``cfg_clear_suspect``
     - in
     - 1
     - one-cycle pulse: every queue empty and trusted
   * - ``cfg_inject_valid``
     - in
     - 1
     - an error pattern is armed for this slice (level)
   * - ``cfg_inject_node``
     - in
     - 1
     - 0: next link write, 1: next node write
   * - ``cfg_inject_first``, ``cfg_inject_second``
     - in
     - 7, 7
     - {enable, bit index} of the codeword bits to invert
   * - ``stat_*``
     - out
     - 1 each
     - one-cycle event pulses, listed below
   * - ``scan_en``
     - in
     - 1
     - clock gate test enable and scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains (outputs tied low in the RTL)

.. list-table:: Slice statistics pulses
   :header-rows: 1

   * - port
     - pulses once for each
   * - ``stat_enqueue``
     - enqueue applied to the table
   * - ``stat_dequeue``
     - dequeue applied to the table
   * - ``stat_protocol_error``
     - protocol error (dropped event, wrong pointer, empty queue), at most
       once a cycle. Each cycle pulses for one error, waiting or new, and
       up to 31 of the rest wait; any more are not counted.
   * - ``stat_walk_done``
     - end record written into the export FIFO
   * - ``stat_visited``
     - node visited by a walk
   * - ``stat_skipped``
     - node skipped by a walk
   * - ``stat_overflow``
     - overflow record written into the export FIFO
   * - ``stat_flow``
     - flow record written into the export FIFO
   * - ``stat_corrected``
     - single-bit error corrected in a link or node word that a walk used
   * - ``stat_uncorrectable``
     - walk ended by a double-bit error
   * - ``stat_incomplete``
     - walk ended on its count without reaching ``tail_snap``
   * - ``stat_suspect_trigger``
     - trigger on a suspect queue
   * - ``stat_inject_done``
     - armed error pattern applied to a memory write

Event rules
-----------

An event is presented in cycle *t* when its valid bit is high at the rising
edge that ends cycle *t*.

- An event presented in the cycle after another event on the same port of the
  same slice is dropped, whether that earlier event was taken or dropped.
- An event whose queue number is ``QUEUES`` or more is dropped.
- A dropped event counts as a protocol error. It pulses
  ``stat_protocol_error`` and, when its queue number is valid, makes that
  queue suspect. A dropped event marks its queue after the other port's
  taken event of that cycle is applied.
- An event taken in cycle *t* is applied to the queue-state table in cycle
  *t* + 1.

Queue-state table
-----------------

Each queue has ``head`` (10), ``tail`` (10), ``count`` (11), ``suspect`` and
``resync`` (0: waiting for an enqueue, 1: waiting for the dequeue of
``head``).

.. list-table:: Applying events to a trusted queue (suspect = 0)
   :header-rows: 1

   * - event
     - condition
     - result
   * - enqueue P
     - count = 0
     - head = tail = P, count = 1
   * - enqueue P
     - count > 0
     - tail = P, count + 1, link[old tail] = P
   * - enqueue P (any)
     -
     - node[P] = {hash, length}
   * - dequeue X
     - count > 0 and X = head
     - head = new head, count - 1
   * - dequeue X
     - count = 0, or X not equal to head
     - protocol error: suspect = 1, resync = 0

.. list-table:: Applying events to a suspect queue (suspect = 1)
   :header-rows: 1

   * - event
     - condition
     - result
   * - enqueue P
     - resync = 0
     - head = tail = P, count = 1, resync = 1
   * - enqueue P
     - resync = 1
     - as for a trusted queue with count > 0
   * - dequeue X
     - resync = 1 and X = head
     - head = new head, count - 1, suspect = 0
   * - dequeue X
     - any other
     - ignored, not an error

A queue becomes suspect on any protocol error against it, on core reset and
on nothing else. Each of these also sets resync = 0, on a queue that is
already suspect too, so that a dropped event during a resync starts it
again. From the first enqueue after the error the mirror builds a
correct list, and once the traffic manager dequeues that node the head and
count come from the traffic manager itself, so the queue is trusted again.
A count that returns to zero does not clear ``suspect``, since a dropped
event leaves the count wrong in either direction.

An enqueue and a dequeue of one queue applied in the same cycle are applied
enqueue first, then dequeue, by the tables above. A count above 1,024 cannot
arise from legal traffic, and the result is not specified.

Core reset empties every queue and marks it suspect with resync = 0.
``cfg_clear_suspect`` (register ``CONTROL``) empties every queue of the slice
and marks it trusted. It is meant for the case where the traffic manager was
reset as well, and it must not be written while a walk is running on that
slice (the walk's result is then not specified).

Memories and SEC-DED
--------------------

.. list-table::
   :header-rows: 1

   * - store
     - word
     - check bits
     - banks
   * - link memory
     - next pointer (10)
     - 5 (positions 0, 1, 2, 4, 8), codeword bits 0 to 15, bit 15 written 0
       and covered by the code
     - four 256x32, bank = pointer[9:8], bits 16 to 31 written 0
   * - node memory
     - {hash (20), length (14)}, length in data bits 0 to 13
     - 7, codeword bits 0 to 40
     - eight 128x64, bank = pointer[9:7], bits 41 to 63 written 0
   * - scratch
     - {packets (11), bytes (24), hash (20)}
     - none
     - two 128x64, bank = bucket[7]

The code is an extended Hamming code. Codeword bit positions 1 to n-1 hold a
Hamming code in which check bit *k* sits at position 2^k and data bits fill
the other positions in increasing order. Position 0 holds the parity of the
whole word. Data bit 0 is therefore at position 3. A syndrome of zero with
good parity is clean, a nonzero syndrome with bad parity is corrected (a
syndrome of zero with bad parity is an error in bit 0 and is corrected), and
a nonzero syndrome with good parity is uncorrectable.

Error injection inverts the codeword bits named by ``cfg_inject_first`` and
``cfg_inject_second`` (when enabled) in the next link write (``cfg_inject_node``
= 0) or node write (1) of that slice, then pulses ``stat_inject_done``. An
enqueue to an empty queue makes no link write, so a link pattern waits for the
next enqueue to a non-empty queue. A bit index beyond the codeword is ignored.
A bit named by both fields is inverted once.

Memory slots
------------

A slice counts cycles from the release of ``rst_n``. The first cycle after
release is cycle 0 and even. The walker reads link and node banks only in
even cycles, and the pending enqueue writes them only in odd cycles. An
enqueue applied in cycle *a* writes node[P] (and link[old tail]) in the first
odd cycle after *a*.

The memories are not initialized. A walk never judges a word that was not
written since power-up, with one exception that the walker must tolerate: the
link word of ``tail_snap``, whose check result is ignored.

Walk
----

The trigger port of a slice is ready when the slice is out of reset, no walk
or drain is running and the previous walk's end record is in the export FIFO.

Capture
   A trigger taken in cycle *s* is captured in cycle *s* + 1, or *s* + 2 when a
   dequeue of any queue of the slice is applied in cycle *s* + 1. The capture
   reads ``head``, ``tail`` (kept as ``tail_snap``), ``count`` and ``suspect``
   of the queue and includes an enqueue applied in the capture cycle. So an
   enqueue taken at the slice in cycle *t* is in every walk captured in cycle
   *t* + 1 or later, and in no walk captured earlier.

Empty or suspect queue
   A captured count of 0 ends the walk with no read and a clean end record.
   A suspect queue ends it with no read and an end record whose ``suspect``
   flag is set. The end record is written as soon as the export FIFO has
   room for it.

Hop
   The first read is issued in the first even cycle after the capture. Each
   hop reads link[cur] and node[cur] in an even cycle *e*. In cycle *e* + 1 the
   next pointer is taken from the link word, and the next read is issued in
   cycle *e* + 2, unless the walk stalls or ends. The walker stalls only by
   whole hops, for export credits.

Visit and skip
   A node is visited if its read was issued, and not cancelled, before its
   dequeue was applied. A node whose dequeue is applied while it is the
   walker's next pointer, or in the cycle its read is issued, is skipped: the
   walker's next pointer becomes the dequeue's new head and the read, if
   any, is discarded. Every visited or skipped node counts once.

Bypass of pending writes
   A read of an address whose enqueue write is pending returns the pending
   data. The pending data carries any injected pattern.

Single-bit error in a link word
   The hop issued with the raw pointer is cancelled, and the hop is issued
   again, two cycles later, with the corrected pointer. From the cycle in
   which the raw pointer was taken until the hop is issued again, the
   corrected pointer is the walker's next pointer, and every dequeue in that
   gap is compared with it, never with the raw pointer. A corrected node word is used corrected.
   Each correction pulses ``stat_corrected`` and sets the end record's
   ``corrected`` flag.

Double-bit error
   An uncorrectable node word, or link word of a node other than
   ``tail_snap``, ends the walk after that node without visiting it. The end
   record's ``uncorrectable`` flag is set.

End of a walk
   The walk ends after it visits ``tail_snap``, when a dequeue removes
   ``tail_snap``, or when visited plus skipped nodes reach the captured count.
   The last case without ``tail_snap`` sets the ``incomplete`` flag. The
   walker never follows the link of ``tail_snap``.

Scratch
   Each visited node adds to bucket b = hash[7:0] ^ hash[15:8] ^
   {4'b0, hash[19:16]}. An invalid bucket takes {hash, length, 1} and becomes
   valid. A valid bucket with the same hash adds length to its bytes and 1 to
   its packets, each saturating (bytes at 2^24 - 1, packets at 1,024). A
   valid bucket with another hash is a collision: the node leaves at once as
   an overflow record and the bucket is unchanged. Back-to-back nodes that
   meet in one bucket see each other's result exactly as if each hop were
   finished before the next.

Drain
   After the last node's scratch update, every valid bucket leaves as a flow
   record in increasing bucket order and becomes invalid, and then the end
   record follows.

Record order
   The records of one walk leave a slice as the overflow records in node
   order, then the flow records, then the end record. A walk's records never
   mix with another walk's records of the same slice.

Credits
   A hop or drain read is issued only while the records in the export FIFO,
   plus those that reads already issued may still produce, plus the one that
   this read may produce, plus one for the end record, fit in its 8
   entries. No record is ever dropped.

Performance
   With one enqueue and one dequeue every two cycles on each slice, a walk
   advances one node every two cycles while the export stream takes one
   record a cycle and the four slices together produce at most one record a
   cycle. Above that rate the walks slow to the stream's rate of one record a
   cycle. The figure ``walk_cycles_per_100_nodes`` is measured as the slope
   of walk time (trigger taken at the top to the end record's ``tlast``)
   against walk length, and must be at most 200.

Records
-------

Every record is 64 bits. Unused bits are 0.

.. list-table::
   :header-rows: 1

   * - bits
     - flow record (kind 0)
     - overflow record (kind 1)
     - end record (kind 2)
   * - 63:62
     - 0
     - 1
     - 2
   * - 61:54
     - local queue
     - local queue
     - local queue
   * - 53:34
     - flow hash
     - flow hash
     - 53:43 nodes visited, 42:34 bits 10:2 of nodes skipped
   * - 33:10
     - bytes
     - length of the node
     - 33:32 bits 1:0 of nodes skipped, 31:21 overflow records, 20:4 zero
   * - 9:0
     - packets - 1
     - 0
     - 3:0 flags

The end record's skipped count is the 11-bit field 42:32, and its flags are
bit 0 ``suspect``, bit 1 ``uncorrectable``, bit 2 ``incomplete`` and bit 3
``corrected``. The stream carries the slice in ``m_axis_tid`` and sets
``m_axis_tlast`` on every end record.

Trigger scheduler
-----------------

``trig_ready`` is the inverse of a registered input buffer's full flag. A
trigger taken on the port in cycle *a* is in the buffer in cycle *a* + 1.
Each cycle the scheduler moves one trigger, from the input buffer or from the
ring's trigger register, into the pending queue of its slice (four entries).
When both can move, the one that did not move last goes first. A trigger
whose slice and queue match an entry already in that pending queue is
merged: it is dropped and counted in ``TRIG_MERGED``, even when that pending
queue is full. Any other trigger that finds its pending queue full stays
where it is, so ``trig_ready`` stays low. A pending queue presents its
oldest entry to its slice. With the slice ready and its pending queue empty,
a trigger taken on the port in cycle *a* is taken by the slice in cycle
*a* + 2. Triggers of one slice are walked in the order they entered its
pending queue.

Export merger and record buffer
-------------------------------

The merger takes one record a cycle from the slices in round-robin order and
keeps each slice's order. The record buffer holds up to 256 records in two
256x32 memories behind a four-record FIFO of flops that feeds the output
register.

- While the memory is empty and no memory read is in flight, records pass
  through the flop FIFO at one a cycle.
- A record goes to the memory only when the flop FIFO is full, and while the
  memory holds records every new record goes to the memory behind the older
  ones.
- While the memory holds records, a read is issued in every cycle in which
  the flop FIFO has room for it, and the merger is held in those cycles.

So records leave in the order they entered, and the stream carries one record
a cycle whenever ``m_axis_tready`` is high and records are waiting. No record
is lost. ``m_axis_tvalid`` holds, with its data, until ``m_axis_tready``.

Register ring
-------------

.. list-table:: Ring flit
   :header-rows: 1

   * - bits
     - field
   * - 47
     - response
   * - 46
     - write
   * - 45
     - error
   * - 44:40
     - hop count
   * - 39:32
     - word address
   * - 31:0
     - data

Each ``clk_ring`` cycle the endpoint registers one flit out.

- A response passes unchanged.
- A request with a hop count other than 0 passes with its count less one.
- A request with a hop count of 0 is for this endpoint. It is taken when the
  endpoint holds no request, and answered at once with a busy response
  otherwise. During core reset it is answered with a core-reset response.
- The endpoint holds a request until its access ends, and answers it in the
  first free slot after that: a cycle with no input flit, or one whose input
  flit this endpoint consumes and answers no other way. A request for this
  endpoint in the slot where the answer is due is then taken, and the answer
  leaves in that slot.

A response keeps the request's write bit and address, has hop count 0, and
has data equal to the register's value for a read and to the written data for
a write. An error response has the error bit set and its data give the code:
1 busy, 2 core in reset, 3 no register at that address, 4 trigger register
full. A request crosses to ``clk_core`` by a toggle handshake through
two-flop synchronizers, with the request held steady, and the response comes
back the same way. A request in flight when the core reset asserts is
answered with code 2, never with a success. An answer that waits for a free
slot is checked again in each cycle and becomes code 2 once the endpoint sees
the core in reset, even if the core has left reset before the answer leaves.
An answer can still be a success only when it is on ``ring_out`` in the
ring cycle in which the core reset takes effect or in one of the next two,
because the endpoint learns of the reset through a two-flop synchronizer. A
reset that falls in that synchronizer's setup window can add one cycle.

Registers
---------

Addresses are word addresses. Counters wrap and are cleared by core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x534E4150
   * - 0x01
     - ``CONFIG``
     - RO
     - [15:8] 4 slices, [7:0] ``QUEUES``
   * - 0x02
     - ``CONTROL``
     - WO
     - [3:0] clear suspect state of the slices whose bits are 1; reads 0
   * - 0x03
     - ``TRIGGER``
     - RW
     - write [QW+1:0] {slice, queue} queues a trigger; read [31] full, [QW+1:0] last written
   * - 0x04
     - ``INJECT``
     - RW
     - [31] armed (cleared when applied), [29:28] slice, [24] node, [13] second enable, [12:7] second index, [6] first enable, [5:0] first index
   * - 0x05
     - ``ERRORS``
     - RW1C
     - per slice s, bits 8s+4 to 8s: suspect trigger, incomplete, uncorrectable, corrected, protocol error (bit 8s)
   * - 0x08 + s
     - ``TRIG_MERGED``
     - RO
     - triggers merged for slice s
   * - 0x10 + 16s + k
     - ``STAT``
     - RO
     - slice s, counter k: 0 enqueues, 1 dequeues, 2 protocol errors, 3 walks, 4 visited, 5 skipped, 6 overflow records, 7 flow records, 8 corrected, 9 uncorrectable

Bits not listed read 0, and counters are 32 bits wide. Any other address
answers with code 3. A write to a read-only register is ignored and answered
without error. A write to ``TRIGGER`` while the previous ring trigger still
waits answers with code 4, queues nothing and leaves the last written value.

Resets
------

Each reset port goes through a two-flop synchronizer in its own domain with
both assertion and release synchronous, so that every output changes only
after a clock edge and is timed. Clocks must run during reset. In
``test_mode`` the synchronizers are bypassed and the reset ports act
directly.

Minimum length
   A reset must be held low for at least 8 ``clk_ring`` cycles (80 ns, 72
   ``clk_core`` cycles). The core reset reaches the slices three
   ``clk_core`` edges after ``rst_core_n`` falls (two synchronizer stages and
   the slice's register). The other domain learns of a reset through a
   two-flop synchronizer, at most three of its cycles after the reset takes
   effect, and it must then clear its side of the ring handshake, which the
   far side sees two more cycles later. Eight ``clk_ring`` cycles cover the
   three ring cycles of the reset's own synchronizer, three of the crossing
   and two of the handshake.

Core reset alone
   Walks, pending triggers, the export FIFOs, the record buffer and the
   statistics are cleared, every queue becomes suspect, ``trig_ready`` and
   ``m_axis_tvalid`` are low and events are ignored. ``INJECT``, an armed
   pattern included, ``ERRORS`` and ``TRIGGER`` are cleared too. A transfer
   that completes before the reset takes effect is discarded with the rest.
   The ring keeps running: a request for this endpoint gets code 2.

Ring reset alone
   The ring registers and the ring side of the handshake are cleared,
   ``ring_out_valid`` is low and input flits are ignored. The core keeps
   running. A register access that the core has begun completes, and its
   response is dropped.

After release
   A reset ends when its release has passed the synchronizer. The core
   logic leaves reset at the third rising edge of ``clk_core`` after
   ``rst_core_n`` rises (two synchronizer stages and the slice's own
   register), and the ring logic at the second rising edge of ``clk_ring``
   after ``rst_ring_n`` rises. A port rise that falls within a
   synchronizer's setup window can add one cycle. Each port accepts a
   transfer in the first cycle after its reset ends: ``trig_ready`` is high
   and events are taken in the cycle after the third ``clk_core`` edge, and a
   ring flit presented in the cycle after the second ``clk_ring`` edge is
   taken.
