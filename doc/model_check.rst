Model checking
==============

The event rules and the walker's snapshot rule are model-checked in Murphi.
Two models stand in ``model/murphi``. The event
model follows the traffic manager's messages one at a time and checks the
queue-state table with its suspect and resync rules. The walker model runs the
slice cycle by cycle, from the event registers through the state table, the
link and node memories, the walker, the scratch and the export FIFO. Both
check the rules of the interface specification (sections Event rules,
Queue-state table, Memory slots and Walk). Where the specification leaves a
choice, the models take one, and the section on decisions below lists them.

The models are checked with Rumur 2025.02.02 (Debian package ``rumur``).
``make -C model/murphi`` generates each checker, compiles it with
``cc -O2 -mcx16`` and runs it on two threads with a limit of 300 s. Products
and logs go to ``build/model``. The target fails when a model finds an error,
runs out of time or cannot be built.

Each model also carries faulty variants, selected by its constant ``VARIANT``.
The same target builds every variant and requires it to fail on a named
property, so every property that catches a fault is seen to fail. The
variants are the rules and designs that the models showed to be wrong, and
each counterexample is turned into a testbench case at the end of this
chapter.

Event model
-----------

``snap_events.m`` holds two queues and four nodes, with two flows as node
data. The traffic manager keeps each queue as an ordered list of nodes and
takes new nodes from the free pool, so pointers are reused. It sends an
enqueue of any free node to either queue and a dequeue of the head of any
non-empty queue, with the new head it holds after the removal. Every event is
either delivered or dropped, a free choice of the environment. A delivered
event is applied to the mirror by the specification's tables for trusted and
suspect queues, and a dropped event makes its queue suspect with resync = 0.
Core reset of the slice alone, and a reset of the traffic manager together
with ``cfg_clear_suspect``, are free events too.

The mirror holds ``head``, ``tail``, ``count``, ``suspect`` and ``resync`` for
each queue, the link memory and the node memory. Fields that the rules never
read are left undefined to merge states: ``head`` and ``tail`` of an empty
row, ``head`` and ``tail`` of a suspect row with resync = 0 (whose count is
held at 0), and the memory words of free nodes. Rumur stops on any read of an undefined value, so the model also
shows that the mirror never uses a stale word.

.. list-table:: Event model properties
   :header-rows: 1

   * - property
     - kind
   * - a trusted queue's count, head, tail and the list reached through the
       link memory from head equal the traffic manager's queue, node data and
       order included
     - invariant
   * - a trusted queue never loops
     - invariant
   * - during a resync the mirror's list is the newest part of the traffic
       manager's queue
     - invariant
   * - every queue can become trusted again
     - liveness
   * - no state is without a successor
     - deadlock check

The resync invariant is the reason the rule works. From the enqueue that
starts a resync the mirror builds its list exactly, and the dequeue of that
first node leaves the mirror equal to the traffic manager's queue.

Walker model
------------

``snap_walker.m`` holds one queue and four nodes, with three flows as node
data. Flows 0 and 1 fold to scratch bucket 0 and flow 2 to bucket 1, so
back-to-back hits, collisions and hops to another bucket all occur. Every
length is 1, so the byte sums equal the packet counts. The export FIFO has 4
entries and the credit rule of the specification with that depth.

The environment chooses in every cycle whether the traffic manager presents an
enqueue and a dequeue (each at most every second cycle and always legal),
whether a trigger is taken while the slice is idle, whether the stream takes a
record, and whether the link word that the walker reads this cycle has a
single-bit error. An error is either in a check bit, so that the raw pointer
is right, or in the pointer. An error chosen at the read covers an error
stored at any earlier time, since a link word is read at most once a walk.

The slice part follows the specification cycle by cycle. An event taken in
cycle *t* is applied in *t* + 1, enqueue before dequeue. The pending enqueue
write is a single register loaded in the cycle the enqueue is applied and
written to memory in the first odd cycle after it, and a read of its address
before then returns its data. A walk is captured one cycle after its trigger,
or two when a dequeue is applied in that cycle, and the hop timing is the
following.

.. list-table:: Hop and scratch timing of the model (read issued in even cycle *e*)
   :header-rows: 1

   * - cycle
     - walker
     - scratch
   * - *e*
     - link and node read of the current node, a dequeue of that node
       skips it and discards the read
     -
   * - *e* + 1
     - next pointer taken from the link word, corrected when the word has a
       single-bit error
     -
   * - *e* + 2
     - next read, or the cancelled read with the raw pointer
     - bucket read
   * - *e* + 3
     -
     - word registered
   * - *e* + 4
     - reissued read after a corrected error
     - decision from the valid flop and the word, overflow record written
   * - *e* + 5
     -
     - bucket write

The decision in cycle *e* + 4 reads the valid flop as it is in that cycle. It
takes the word of the decision made two cycles earlier for the same bucket,
when that decision wrote a word (new or hit), and the registered word
otherwise. The SRAM word of an invalid bucket is undefined in the model, so
any use of it as data stops the check. Drain reads go in bucket order in
even cycles, one flow record follows each read, and the end record follows
the last one.

After the walker needs no further read (``tail_snap`` read or skipped, or the
captured count reached), events can no longer change the walk. The model then
stops the traffic and drops the table and memories from the state. After each
end record it resets the traffic manager and the slice together and starts
again from an empty queue with the export FIFO at whatever level it holds.
The initial states take every FIFO level from 0 to 4.

.. list-table:: Walker model properties
   :header-rows: 1

   * - property
     - checked where
   * - a read is only of a snapshot node that is neither visited nor
       dequeued, so no node is visited twice and no node enqueued after the
       capture is visited
     - read issue
   * - a snapshot node dequeued before its read is skipped in the cycle its
       dequeue is applied
     - dequeue
   * - every snapshot node is visited or skipped, visited plus skipped
       equals the captured count, and the walk reaches ``tail_snap``
     - end record
   * - the link word of every node but ``tail_snap``, and every node word,
       is written or pending before its read, and the node data read is the
       node's own
     - read issue
   * - each scratch decision sees the bucket as it would be if every earlier
       hop had finished
     - decision
   * - flow and overflow records together carry the visited packets of every
       flow, and every bucket is invalid after the drain
     - flow record, end record
   * - no record finds the export FIFO full, and the entry kept for the end
       record is free once the walk has issued a read
     - every FIFO write
   * - apart from cycles in which credits hold a read or the end record, the
       walker is never more than two cycles in a row without a capture, read,
       skip, link word, decision, drain step or end record
     - every cycle
   * - no state is without a successor
     - deadlock check

A walk has at most four reads, four skips, four decisions and two drain
reads, so the progress property bounds its length whenever the stream keeps
taking records.

Results
-------

The figures below come from two runs of ``make -C model/murphi`` on this
project's build machine with two threads. State counts are after Rumur's
symmetry reduction over nodes and queues.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``snap_events``
     - 3,199
     - 22,374
     - 1 s
     - no error, liveness proved
   * - ``snap_walker``
     - 1,770,273
     - 11,993,983
     - 87 s to 97 s
     - no error

The whole target, with the nine faulty variants and the compilation of eleven
checkers, took 4 min 10 s and 4 min 37 s. Every variant failed on its
expected property. With two threads the first error found, and so the
trace, can differ from run to run, and the cases at the end of this chapter
describe the traces that were met. A
run of the walker model with a liveness property for the walk's end took
373 s for the same states, over the limit, so the progress property above
replaces it.

What the models leave out
-------------------------

The event model applies events one at a time and has no cycle timing. A
same-cycle enqueue and dequeue of one queue, applied enqueue first, is the
enqueue rule followed by the dequeue rule, so the specification variant needs
no rule of its own. Events with a queue number of ``QUEUES`` or more, a
``cfg_clear_suspect`` without a reset of the traffic manager, and the
statistics are not modelled.

The walker model leaves out the following.

- A second queue. With two queues the check had explored 3.06 million states
  after 300 s with about 1.1 million still queued. Pointer reuse, pending
  writes and dequeues come from the walked queue alone, so in this model a
  dequeue of another queue never delays a capture. In the design it does
  (Interface, section Walk).
- Walks of suspect queues, core reset and ``cfg_clear_suspect`` during a
  walk, and the incomplete flag of a mirror that is wrong (the event model
  covers the table).
- Double-bit errors and errors in node words.
- Lengths other than 1, and saturation of the sums.
- The contents and order of records, of which only the number is counted,
  and the statistics pulses.
- The export FIFO depth of 8, replaced by 4 with the same credit rule.
- Traffic after the last read of a walk, and state carried from one walk to
  the next other than the FIFO level and the scratch, whose stale words are
  undefined.
- The walk rate, which the testbench measures.

Decisions taken by the models
-----------------------------

The models show that the following rules must hold, and the specification
should state them.

- A dropped event makes its queue suspect with resync = 0 also when the queue
  is suspect already. A dropped event that leaves resync at 1 lets a later
  dequeue clear ``suspect`` on a wrong list (event variant 2).
- When an enqueue and a dequeue of one queue are presented in the same cycle,
  ``deq_new_head`` is the head after both, which is the enqueued pointer when
  the dequeue removes the only older node. A traffic manager that reports the
  queue as emptied leaves a trusted queue with a wrong head (event variant 3).
- After a corrected link error, the corrected pointer is the walker's next
  pointer from the cycle the raw pointer is taken until the hop is issued
  again, and no dequeue is compared with the raw pointer. The specification
  names only the first of these cycles, and no dequeue of the next node can
  be applied in it, because the current node's own dequeue must come first
  and dequeues are at least two cycles apart. A variant that compares with
  the raw pointer in that cycle alone found no error in 1,846,719 states, and
  one that compares with it until the reissue fails (walker variant 1).
- The credit count includes the record that the read about to be issued may
  produce, so a read is issued only while FIFO entries plus records owed by
  earlier reads plus 2 fit in the FIFO. Leaving it out lets a walk fill the
  entry kept for the end record (walker variant 5).
- A walk that ends without a read (count 0 or a suspect queue) writes its end
  record once the export FIFO has a free entry. The FIFO may still be full of
  earlier walks' records when the trigger is taken, and an end record written
  at once is lost (walker variant 6).

The models also fix the following points, where the specification allows
them.

- A write is pending from the cycle after its enqueue is applied until its
  write slot. No read needs the data of an enqueue applied in the read cycle.
- The scratch forward is the whole word of the decision made two cycles
  earlier for the same bucket, taken only when that decision wrote a word,
  with the valid flop read in the decision cycle. Forwarding the sums alone
  uses the stale SRAM word of a bucket that the previous hop has just made
  valid (walker variant 2).
- Credits count every read in flight, hop and drain alike. Issuing on the
  FIFO level alone drops overflow records (walker variant 3).
- Without the pending write bypass, the first read of a node enqueued just
  before the capture returns memory that is not yet written (walker variant 4).

Counterexamples as testbench cases
----------------------------------

Each counterexample below is a testbench case. Cycles are slice cycles
counted from the release of ``rst_n``, with cycle 0 even. An event presented
in cycle *t* is applied in *t* + 1. Each case expects the records and end
record of the specification and no lost record. The testbench should run
every case in both cycle parities, or sweep its start over a few cycles.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - suspect after a dropped enqueue (event variant 1)
     - Empty trusted queue. Enqueue A presented in the cycle after another
       enqueue of the slice, so it is dropped. Enqueue B taken, then dequeue
       A with new head B. Trigger the queue.
     - Protocol error counted, the queue stays suspect and the walk ends at
       once with the ``suspect`` flag. The walk is not a clean walk of zero
       nodes.
   * - dropped event during a resync (event variant 2)
     - After core reset the queue is suspect. Enqueue A taken, enqueue B
       presented in the next cycle and dropped, dequeue A with new head B.
       Trigger the queue. Then enqueue C, dequeue B, dequeue C, enqueue D
       and trigger again.
     - First walk ends with the ``suspect`` flag. After the dequeue of C the
       queue is trusted, and the second walk visits D alone.
   * - same-cycle enqueue and dequeue (event variant 3)
     - Trusted queue holding A. Enqueue B and dequeue A with new head B
       presented in the same cycle. Trigger the queue.
     - One node (B) visited, clean end record.
   * - dequeues in the reissue gap (walker variant 1)
     - Queue A, B with a single-bit error in the pointer bits of link[A]
       (inject on the link write made by the enqueue of B). Trigger. With
       A's read in even cycle *e*, present the dequeue of A in cycle *e*
       and the dequeue of B in cycle *e* + 2, so it is applied in *e* + 3
       before the reissued read in *e* + 4.
     - Visited 1, skipped 1, ``corrected`` set, one flow record for A's
       flow.
   * - back-to-back hits on a dirty bucket (walker variant 2)
     - A first walk leaves flow X in bucket *b*. A second walk of two
       adjacent nodes of flow Y, Y not X, with Y folding to *b*. Repeat with
       the second node of a flow Z that also folds to *b*.
     - One flow record for Y with 2 packets and no overflow record. In the
       repeat, a flow record for Y and an overflow record for Z.
   * - colliding reads in flight (walker variant 3)
     - ``m_axis_tready`` low so that the slice's export FIFO holds records.
       A walk whose first node is flow X and whose later nodes are of flows
       folding to the same bucket with other hashes, read back to back.
     - Every overflow record arrives once the stream runs.
   * - read of a node still pending (walker variant 4)
     - Empty queue. Enqueue B taken in even cycle *t* and a trigger taken
       at the slice in the same cycle, so B is applied and captured in
       *t* + 1, read in *t* + 2 and written in *t* + 3.
     - B visited with its own hash and length.
   * - FIFO nearly full at the first read (walker variant 5)
     - Stream stalled until the slice's export FIFO holds 7 records. Trigger
       a one-node queue, then release the stream.
     - The hop waits until the FIFO holds 6 or fewer. The flow record and
       the end record both arrive.
   * - FIFO full at an empty walk (walker variant 6)
     - Stream stalled until the slice's export FIFO is full. Trigger an empty
       queue and then a suspect queue, then release the stream.
     - Both end records arrive, after the earlier records.
