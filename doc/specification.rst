Skowhegan-SNAP specification
============================

The snapshot engine mirrors the packet linked lists of a switch traffic
manager and, on a trigger, walks one queue and reports the bytes of each flow
found in it. The switch carries 32 engines, one slice per 200G port group.
The engine is built on ASAP7 with the current SRAM release and closes at
900 MHz (1.111 ns) at the slow corner (SS, 0.63 V, 100 C). It is made of four
identical slice partitions (``snap_slice``) under a shared top
(``snap_top``). The ports, registers, records and the cycle rules that
verification needs are given in the chapter Interface. This chapter gives the
structure, the clocking, the floorplan and the budgets, with the main sizes
derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - slice partition
     - ``snap_slice``
     - ``u_slice0`` to ``u_slice3``
     - about 28,000 each (32,758 placed)
     - ten ``fakeram7_128x64``, four ``fakeram7_256x32``
   * - top
     - ``snap_top``
     - one
     - about 19,800 of its own (23,862 placed)
     - two ``fakeram7_256x32``

The slice is hardened once and placed four times. The top instantiates it
without parameter overrides, so the slice's size is set only by ``QUEUES`` in
the package ``snap_pkg``. The requirements accept 32 to 96 queues a slice,
with 64 planned. At 64 queues the slice synthesizes to about 28,000 cells and
the top's own logic to about 19,800, more than the first estimates of 25,000
and 14,000 because of the statistics counters and the record buffer's tag
flops. Four slices and the top placed 155,073 cells in the sign-off runs of
``slice-route-9`` and ``top-route-9`` (4 x 32,917 + 23,405), against the
requirements' estimate of about 114,000. No padding or cut was made to meet
the estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - contents
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - slices, trigger scheduler, export merger, record buffer, register block
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - ring side of the register ring endpoint

The clocks are asynchronous to each other. The only crossings are the ring
handshake and the reset state of each domain, all inside the endpoint. Every
clock has an uncertainty of 30 ps for setup and 8 ps for hold, in every mode,
with a derate of 5% early and late on cells and nets. The SRAMs have a
typical view only, so their delays carry a derate of 10% at every corner,
and their 50 ps hold is met at the fast corner with that margin.

The mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 100 MHz. Hold is checked at the fast corner (FF) in both modes.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the ports. Each is
sampled by a two-flop synchronizer in its own domain, and the synchronizer's
output asserts and releases on clock edges, so that every output of the
design changes only after a clock edge and is timed against its neighbour.
No register has an asynchronous reset, because no ASAP7 scan flop has one.
Each slice registers its ``rst_n`` once more. In ``test_mode`` the
synchronizers are bypassed so that the reset is controllable for scan.

The minimum reset length of 8 ``clk_ring`` cycles (80 ns, 72 ``clk_core``
cycles) is derived in the chapter Interface, section Resets. It is set by
the ring handshake, which must see the far domain's reset and clear its own
side before the far domain leaves reset.

Slice
-----

A slice mirrors the lists of ``QUEUES`` egress queues over 1,024 descriptor
pointers.

.. list-table::
   :header-rows: 1

   * - store
     - size
     - implementation
   * - queue-state table
     - ``QUEUES`` x (head 10, tail 10, count 11, suspect, resync)
     - flops, one clock gate a row, two reads and two writes a cycle
   * - link memory
     - 1,024 x (next 10 + check 5, in a 16-bit codeword)
     - four ``fakeram7_256x32``
   * - node memory
     - 1,024 x (hash 20 + length 14 + check 7)
     - eight ``fakeram7_128x64``
   * - scratch
     - 256 x (hash 20, bytes 24, packets 11)
     - two ``fakeram7_128x64``, valid bits in 256 flops
   * - export FIFO
     - 8 records of 64 bits
     - flops

The link and node memories are single-port. The walker reads them in even
cycles and the enqueue writes them in odd cycles, so an enqueue waits at most
one cycle and a walk is never stalled by traffic. With one enqueue and one
dequeue every two cycles and one hop every two cycles, every memory port is
used at most once in each cycle.

The walker hop takes two cycles. In the even cycle the link and node reads
are issued from the registered pointer. In the odd cycle the SRAM output
(218 ps after the clock, 240 ps with the derate) goes through the bank
multiplexer, the compare against the dequeue being applied, and the bank
decode of the next address, into a register. The SEC-DED syndrome is
computed alongside and registered, and a correctable link error cancels the
hop that used the raw pointer. The planned budget of the odd cycle is below.
At placement the slice's worst path instead runs from the scratch forward
compare through the walker's issue to a node bank's enable, with 153.9 ps to
spare (run ``slice-place-4``).

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - SRAM clock to output, derated
     - 240
   * - bank multiplexer (4:1 link, 8:1 node)
     - 90
   * - pointer compare and select
     - 150
   * - bank decode and address multiplexer
     - 120
   * - setup and uncertainty
     - 60
   * - wire and clock skew allowance
     - 150
   * - margin
     - 301

The scratch read-modify-write takes a read cycle, a decide-and-add cycle and
a write cycle, and forwards the whole word in flight to a back-to-back hit on
the same bucket.

Top
---

The top holds the trigger scheduler (``snap_trigger_sched``), the register
ring endpoint (``snap_ring_endpoint``) with its register block
(``snap_reg_block``), the export merger (``snap_export_merger``) and the
record buffer (``snap_record_buffer``) that feeds the 64-bit AXI4-Stream. The
record buffer holds 256 records in two ``fakeram7_256x32`` (low and high word)
behind a four-record flop FIFO.

With four slices walking, each slice can produce a record every two cycles,
so the demand can reach two records a cycle. The stream carries one record a
cycle, so the walks then slow to the stream's rate, and no record is lost
because every slice issues its reads on credits of its export FIFO.

Test structure
--------------

The design has full scan, with 20 chains: four in each slice and four at the
top (three on ``clk_core`` and one on ``clk_ring``). Chains 0 to 15 pass
through the slices, chains 16 to 18 are the top's ``clk_core`` chains and
chain 19 is its ``clk_ring`` chain. No chain mixes clocks, the chains of one
clock are balanced within 10%, with the slices' chains counted among the
top's, and each holds fewer than about 1,000 flops. The top's own logic has
2,937 ``clk_core`` scan flops, so three chains of 979 lie within 4% of the
slices' 943 to 944, where two would hold 1,468 and 1,469. Scan flops are
``SDFH`` cells, which have only an inverted output, so chains invert. The
reset and crossing synchronizers are not in the chains, and no chain ends on a
synchronizer's first stage. Clock gates are ICG cells behind
``snap_clock_gate``, with the test enable on ``scan_en``. The scan ports stand
in the RTL, with outputs tied low, and the chains are stitched after
placement.

Memories
--------

The requirements withdraw the single-port 256x64 (``fakeram_256x64``). The
node memory and the scratch use ten 128x64 a slice, the link memory four
256x32 a slice, and the record buffer two 256x32, with no added cycle. The
build generates the list of permitted macros from the installed kit, less the
withdrawn shape, and synthesis fails on any macro instance that is not on it.
The kit ships no model of the 128x64 and a model of the 256x32 that ORs
writes, so the project's own models, which overwrite, stand for both.

The power figures of the SRAMs are 1.6 mW a 128x64 and 1.2 mW a 256x32 at
900 MHz. The kit's Liberty charges 1.345 pJ on each clock edge, about
2.55 mW a macro, so the build derives views whose clock-pin energy gives the
required figures (0.889 pJ and 0.667 pJ an edge), and the flow and the power
analysis use them. Every power and drop figure that rests on these views is
an estimate.

Floorplan
---------

Outlines are rectangular and fixed at RTL freeze. The slice partition starts
at 53% utilization (standard cells and macros over the core area). The top
is the parent, and its outline follows from the slices, the channels and the
strips, so its own cells are given as a density over the area outside the
macros instead (13.3% at placement in ``top-route-2``). Partitions
route signals on M1 to M5, the top on M1 to M7, and M8 and M9 carry only the
top's power mesh.

Slice
   The first cut is 150 x 112 um. The macros stand in two bands. The north
   band holds six node banks. The south band holds two node banks, the two
   scratch banks at the east end (near the export FIFO) and the four link
   banks at the west end (near the state table). Every macro pin is on the
   macro's west edge on M4, so macros stand R0 or MY in facing pairs around
   10 um pin channels, which also hold the read-data registers and the hold
   buffers of the SRAM inputs. Halos are 2 um. The event pins enter on the
   west edge between the bands. The export, trigger, configuration,
   statistics, scan and clock pins are on the east edge, the clock at
   mid-height. The state table is placed in the west half, the walker and the
   SEC-DED logic in the centre, the scratch logic and export FIFO in the
   east.

Top
   The first cut is 190 x 496 um. The four slices stand R0 in one column
   against a 6 um west strip that holds the event port buffers, so each
   slice's event pins face their own top pins. The channels between slices
   are 10.8 um (40 rows), within the 12 um allowed, and a 10.8 um channel
   lies between the column and the east strip. A 16 um north band holds the ring
   endpoint, the reset synchronizers and the trigger scheduler, with the
   ring, clock, reset and test pins on the north edge and the trigger pins at
   the north end of the west edge. A 24 um east strip holds the register
   block, the export merger at mid-height (equidistant from the slices), the
   record buffer and the stream pins.

The top's width is 6 + 150 + 10 + 24 = 190 um, and its height is
4 x 112 + 3 x 10 + 16 = 494 um, rounded to 496 um for the row grid. Both
outlines are fixed at RTL freeze at 149.904 x 112.320 um (slice) and
190.080 x 500.040 um (top).

Clock and power budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - top tree, ``clk_core`` port to slice clock pins
     - at most 240 ps, slice pins within 10 ps of each other
   * - slice tree, clock pin to every flop and macro
     - at most 335 ps (aim 300), skew at most 65 ps over registers and SRAM
       clock pins together
   * - clock gate to its registers
     - at most 76 ps, so that a row gate's enable meets setup
   * - insertion, top port to any sink (flat)
     - at most 595 ps
   * - skew over all sinks (flat)
     - at most 100 ps
   * - static IR drop
     - top 1.5% plus slice 1.0% (sum 2.5%)
   * - SLVT
     - at most 32% of cells

The insertion limit of 595 ps matches the traffic manager's pipe and export
blocks beside the engine. Of it, 240 ps are the top's tree and 335 ps the
slice's tree, leaving about 20 ps. The top's own registers are matched to the
slices' mean register arrival.

The top tree is a matched binary tree on M6 and M7: a trunk from the clock
port on the north edge down the channel beside the slice column to the
midpoint of the four slice clock pins, two equal branches to the midpoints of
each pin pair, and four equal leaves of about 67 um, each ended by a repeater
at its slice pin. Every branch of one level has the same length and cell, so
the four pins track each other at every corner without delay cells. The
repeaters are ``BUFx16f`` in SLVT, with two trunk segments of about 128 um.
The plan's LVT repeaters at about 0.42 ps/um would have reached the pins in
about 210 ps; routed, each LVT stage took 23 to 37 ps at SS and the pins were
reached at about 263 ps (run ``top-route-10``), while the wire itself took
about 0.1 ps/um, which puts the optimum spacing near 220 um. With SLVT
repeaters and two trunk segments the routed pins are reached at 219 to
223 ps at SS (run ``top-route-13``). The top's own registers are tapped at the
mid-height node and get their own tree, delayed at its root. The platform's
clock wire estimate of 51 ohm/um would give about 370 ps, so the tree step is
given the M6 wire resistance instead.

The slice's supply pins are its M5 straps. The top's M6 straps cross each
slice at a pitch of at most 18 um, and the slice's drop is analysed with
sources only at those crossings, so the drop along the M5 straps is counted
in the slice's 1.0%. The top is fed on M9 at bump points on a 50 um grid
until the chip gives its bump map.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget outside (``func``)
   * - events and trigger
     - west
     - 450 ps input, 450 ps output
   * - export stream
     - east
     - 555 ps output and input, 10 fF load
   * - ring
     - north
     - 4.5 ns input and output on ``clk_ring``
   * - clocks, resets
     - north
     - resets asynchronous
   * - test
     - north
     - 40% of the period in every mode

Every input is driven by ``BUFx4_ASAP7_75t_L``, every output sees 5 fF
unless stated, and minimum delays are 0. Budgets count from the mean clock
arrival at the registers. In ``shift`` every port has 40% of the 10 ns
period outside. The reset inputs and the crossings are bounded by one
``clk_core`` period with the clock latency ignored, and hold is not checked
on them.

The slice's port budgets follow from the top's. An event input has the
top's 450 ps, the top's port buffer (30 ps), the west strip's wire (2 ps) and
the spread between the slices' clocks (25 ps). A port served by a top unit
in the north band or the east strip has that unit's clock to output (50 ps)
or setup (25 ps), its wire at 0.8 ps/um of repeated M5 (450 um to the
scheduler and register block, 220 um to the merger) and the clock spread.
The merger's round-robin choice (80 ps) lies between ``exp_valid`` and
``exp_ready``, so the ready input carries the merger's wire twice.

.. list-table::
   :header-rows: 1

   * - slice port
     - derivation (ps)
     - budget outside (ps)
   * - ``enq_*``, ``deq_*`` in
     - 450 + 30 + 2 + 25
     - 507
   * - ``trig_valid``, ``trig_queue``, ``cfg_*``, ``rst_n`` in
     - 50 + 360 + 25
     - 435
   * - ``trig_ready``, ``stat_*`` out
     - 360 + 25 + 25
     - 410
   * - ``exp_valid``, ``exp_data``, ``exp_last`` out
     - 176 + 80 + 25 + 25
     - 306
   * - ``exp_ready`` in
     - 50 + 2 x 176 + 80 + 25
     - 507
   * - ``scan_*``
     - 40% of the period
     - 444
   * - every port in ``shift``
     - 40% of 10 ns
     - 4,000

Verification
------------

The reference model (``model/``) and the self-checking top-level testbench
(``tb/``) are written from this specification. The sustained workload, with
all four slices walking while enqueues and dequeues run at the full rate,
prints ``FIGURE walk_cycles_per_100_nodes`` (goal at most 200) and
``FIGURE enqueue_visible_cycles`` (goal at most 5), and gives the activity
for the power analysis. The walker's snapshot rule and the mirror's event
rules are model-checked in Murphi (``make model``), described in the chapter
Model checking.

Latencies
~~~~~~~~~

Every latency that a user of the engine sees is given below, with
``clk_core`` at 1.111 ns and ``clk_ring`` at 10 ns. An event, trigger or
flit is counted in the cycle in which it is presented (valid high at the
rising edge that ends the cycle), and a record in the cycle in which
``m_axis_tvalid`` is first high with it. A cycle *k* after a reset release is
the cycle after the *k*-th rising edge that samples the reset port high.

The state table and the walker's reads are inside the slice, so the ports
show them only against one another. The testbench places them from the rule
that an event presented in cycle *t* is applied in cycle *t* + 1 (chapter
Interface, section Event rules), which is therefore not measured on its own.
The capture follows from the last enqueue that a walk still holds, and a read
from the last dequeue of its node that the walk still counts as skipped. The
reads of a later walk are marked by overflow records, whose distance from
their reads is measured first. The record path of the top (the merger and
the record buffer, 3 cycles from ``exp_valid`` of a slice to
``m_axis_tvalid`` when the record buffer passes the record through) is seen
only inside the figures that end on the stream.

The figures were measured in the bench run of ``bench-latency-1`` on the RTL
(runs ``test=races``, ``test=backpressure``, ``test=ring`` and
``test=resets``). Each run compares its figures with the required ones and
fails on any difference, or for a reset length on a shorter reset. The walk
figures are measured on every slice and printed for slice 0.

The same tests run on the final netlists in the gate-level simulation of the
sign-off (check ``gatesim``), each from four starting states of the flops and
SRAM words. In the run ``slice-route-9`` the final slice netlist stands in
every slice of the top's testbench, and in the run ``top-route-13`` the final
top netlist holds the slices as RTL. Every test passed in both runs, so the
final netlists have exactly the latencies of the table.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - to
     - required
     - measured
   * - event to state table
     - enqueue or dequeue presented (*t*)
     - applied, seen by a capture or the walker in *t* + 1
     - 1
     - reference
   * - ``latency_enqueue_walk``
     - trigger accepted on the port (*a*)
     - last cycle in which a presented enqueue is in the walk
     - 2
     - 2
   * - ``latency_dequeue_walk``
     - trigger accepted (*a*)
     - last cycle in which a dequeue of the head keeps the node out of the
       capture
     - 2
     - 2
   * - ``latency_trigger_capture``
     - trigger accepted (*a*)
     - capture
     - 3
     - 3
   * - ``latency_trigger_walk``
     - trigger accepted (*a*)
     - first read, capture in an odd cycle
     - 4
     - 4
   * - ``latency_trigger_walk_even_capture``
     - trigger accepted (*a*)
     - first read, capture in an even cycle
     - 5
     - 5
   * - ``latency_hop``
     - read of a node
     - read of the next node
     - 2
     - 2
   * - ``latency_overflow_record``
     - read of a node that collides
     - its overflow record on the stream
     - 8
     - 8
   * - ``latency_drain``
     - read of the last node (walk end)
     - first flow record on the stream
     - 13 when the last node leaves as an overflow record, 14 when it updates
       its bucket
     - 13 (overflow record), 14 not measured
   * - ``latency_drain_record``
     - flow record on the stream
     - next flow record of the same group of 16 buckets
     - 1
     - 1
   * - ``latency_empty_walk``
     - trigger accepted (*a*) for an empty queue
     - its end record on the stream
     - 9
     - 9
   * - ``latency_record_buffer``
     - ``m_axis_tready`` high after a stall that filled the flop FIFO
     - first record from the memory on the stream
     - 5
     - 5
   * - ``latency_ring_access``
     - request flit for this endpoint (ring cycle *r*)
     - response flit on ``ring_out``
     - 7 ring cycles
     - 7
   * - ``latency_ring_forward``
     - flit of another endpoint
     - the same flit on ``ring_out``
     - 2 ring cycles
     - 2
   * - ``latency_core_reset_length``
     - ``rst_core_n`` low
     - ``rst_core_n`` high
     - at least 72 ``clk_core`` cycles
     - 72 applied
   * - ``latency_ring_reset_length``
     - ``rst_ring_n`` low
     - ``rst_ring_n`` high
     - at least 8 ``clk_ring`` cycles
     - 8 applied
   * - ``latency_core_release_trigger``
     - ``rst_core_n`` high
     - first cycle with ``trig_ready`` high
     - cycle 3
     - 3
   * - ``latency_core_release_event``
     - ``rst_core_n`` high
     - first cycle in which an event is taken
     - cycle 3
     - 3
   * - ``latency_ring_release_flit``
     - ``rst_ring_n`` high
     - first ring cycle in which a request flit is taken
     - cycle 2
     - 2

A request for this endpoint that finds it holding no request, presented in
ring cycle *r*, is answered in ring cycle *r* + 7 when no flit is presented
in ring cycle *r* + 5, and otherwise in the first free slot after (section
Register ring). The seven cycles are the input register, the request toggle,
the two synchronizer stages of the acknowledge toggle, the cycle in which the
endpoint confirms the match, the answer register and the output register. The
core's part of the handshake ends at most five ``clk_core`` edges (5.6 ns)
after the ring edge that toggles the request, so it always ends within that
ring cycle and the count does not depend on the phase of the two clocks. No
answer from the register block leaves sooner, and every run checks this on
each answer.

The drain starts after the last node's scratch update, which is a cycle
later when the last node updates its bucket than when it leaves as an
overflow record. It then takes one valid bucket a cycle while its credits
allow, so with the stream free the flow records of one group of 16 buckets
leave in consecutive cycles.

The reset lengths are the shortest that the testbench applies, after which
every check of ``test=resets`` passed. A reset shorter than the minimum is
not specified and is not tested.

Test plan
~~~~~~~~~

Every run checks each walk's records against the reference model for the
capture cycle that the cycle rules allow, the stream's protocol, every ring
answer and, at quiet points, every register.

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``test=workload``
     - all four slices walking while both event ports run at the full rate,
       the two goal figures and the activity for the power analysis
   * - ``test=overload``
     - more than one record a cycle offered, the stream carrying one a cycle
   * - ``test=races``
     - dequeues meeting the walker, pointer reuse, enqueues around the
       capture, scratch forwarding, long skips, and the walk latencies of
       every slice
   * - ``test=backpressure``
     - ``m_axis_tready`` low for long stretches, single cycles and at random,
       and the record buffer latency
   * - ``test=secded``
     - corrected and uncorrectable words, the injection rules and tail links
       never written
   * - ``test=protocol``
     - protocol errors, the suspect and resync rules on every queue of every
       slice, ``CONTROL`` and ``ERRORS``
   * - ``test=triggers``
     - both trigger sources, busy and idle slices, merges, a full pending
       queue and code 4
   * - ``test=ring``
     - every register, busy answers, codes 2 to 4, forwarding, and the ring
       latencies
   * - ``test=resets``
     - each reset alone and both together, in traffic and around ring
       accesses (a write answered after a core reset, with and without
       passing flits), and the reset latencies
   * - ``test=wide_queues``
     - at 96 queues a slice (``make bench-queues96``), walks of queues 64 and
       above and the local queue field of their records

Weaknesses of the bench:

- It passes only near the rated periods. With ``+period_ns=1.114``
  (``clk_ring`` at 10 ns) every run but ``test=protocol`` fails: walks whose
  records differ from the model in the capture cycles that the bench allows,
  and ring accesses without an answer or with one that it does not expect.
  ``workload``, ``ring``, ``resets`` and ``secded`` fail in the same ways at
  1.110 and 1.116 ns and pass at 1.112 ns. The RTL before the endpoint mend
  failed at 1.114 and 1.122 ns too. At 1.110 ns in ``test=ring`` the bench
  never drove its request to read register 0x03 onto ``ring_in``
  (``ring_in_valid`` stayed low for 4 us), so that failure is the bench's;
  the others were not traced. The bench therefore does not show that the
  design works at every phase of the two asynchronous clocks.
- ``test=wide_queues`` runs only in ``make bench-queues96``, which is part of
  ``make ci``; the sign-off's own bench builds the package at 64 queues and
  does not run it.

A mutant that survives the runs is answered with a test when it changes what
a port shows, and the rule it breaks is given in this chapter if the chapter
Interface does not state it. A mutant that cannot change any port is argued
here, case by case.

Next value of ``acknowledge_seen`` inverted (``snap_ring_endpoint``)
   The endpoint accepts a match of the toggles without confirming it a cycle
   later, so it answers one ring cycle sooner. The ring access latency above
   catches it in every run.

Bit 0 of the walker's held drain state stuck at 0 (``snap_walker``)
   A walk whose end record is not written in its first drain cycle falls back
   to the walk state, which returns to the drain in the next cycle, so the
   drain takes a bucket only every second cycle. The drain rate catches it in
   ``test=races``, which measures every slice.

``u_request_sync`` of the register block without its core reset (``snap_reg_block``)
   This changes no port. While the core is in reset the register block's
   capture, decode and answer registers are held in reset, so the
   synchronizer is not read. The ring side sees the core reset through its
   own synchronizer and clears the request toggle at most three ``clk_ring``
   cycles after the reset leaves the core's synchronizer, and the
   synchronizer follows the toggle within two ``clk_core`` cycles. At the
   release of a reset of the minimum length it therefore holds 0 with or
   without its reset. It differs only after a core reset of less than about
   three ``clk_ring`` cycles, which is not specified.
