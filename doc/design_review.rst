Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only, working concrete cases through it. A second set of cases came from
a later reading of the plan. Every case below was a fault of the plan as
written, and the plan was changed for each. The test column names the bench
run (``+test=NAME``) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The walker checked the export FIFO only when issuing a hop, so three
       colliding hops in flight overfilled it and records were lost. The
       drain had the same gap.
     - serious
     - Hops and drain reads are issued on credits that count records in the
       FIFO, records owed by reads in flight and one for the end record.
       FIFO depth 8.
     - ``backpressure`` (every node colliding, ``tready`` low for long
       stretches); Murphi walker model
   * - O2
     - The record buffer alternated SRAM writes and reads, so four walking
       slices reached only 328 cycles per 100 nodes, and one cycle of
       ``tready`` low latched the buffer at half rate.
     - serious
     - A flop FIFO ahead of the output register, pass-through while the
       SRAM is empty, SRAM writes only when the flop FIFO is full, reads
       first while it holds records. Demand above one record a cycle slows
       the walks to the stream's rate.
     - ``workload`` (goal figure), ``overload``, ``backpressure``
   * - O3
     - Only the sum was forwarded between back-to-back hits on one bucket,
       so a stale hash in an invalid bucket gave false overflows or lost an
       entry.
     - serious
     - The whole word in flight is forwarded, qualified by the earlier
       hop's outcome, the valid flop is set in the decision cycle, and the
       SRAM word of an invalid bucket is never used.
     - ``races`` (one flow and two flows folding to one bucket on a dirty
       scratch)
   * - L1
     - A dropped event left the links wrong, so a walk could loop for ever
       and block the slice and then every trigger.
     - serious
     - A walk also ends when visited plus skipped nodes reach the captured
       count, flagged ``incomplete``. A suspect queue ends a walk at once.
       Sums saturate. Reset opens every clock gate.
     - ``protocol``, ``resets``; Murphi event model
   * - L4
     - A top chain carried ``clk_ring`` and ``clk_core`` flops, and the
       path between them in shift has no hold check.
     - serious
     - No chain mixes clocks: three ``clk_core`` chains and one ``clk_ring``
       chain at the top, 20 in all.
     - scan shift simulation; floorplan and scan check in CI
   * - L5
     - After a corrected link error and a reissued hop, a dequeue in the
       gap was compared with the cancelled read's pointer, so a node
       dequeued before its read was counted.
     - serious
     - The corrected pointer is the walker's next pointer from the cycle
       the syndrome is known, and a dequeue applied in the raw pointer's
       cycle is compared again with the corrected one.
     - ``secded``; Murphi walker model
   * - B2
     - The kit's SRAM Liberty gives about 2.55 mW a macro at 900 MHz, not
       the required 1.6 mW and 1.2 mW.
     - serious
     - The build derives views whose clock-pin energy gives the required
       figures, used by the flow and the power analysis, marked as
       estimates.
     - sign-off power and drop at both levels
   * - B3
     - Fed over its whole M5 straps, the slice shows almost no drop, and
       the drop along the straps between the top's crossings is counted
       nowhere.
     - minor
     - The top's M6 straps cross each slice at 18 um or less, and the
       slice's drop is analysed with sources only at the crossings. A flat
       drop check covers both levels.
     - slice sign-off drop; flat drop script
   * - B5
     - At the platform's clock wire estimate the trunk to the farthest
       slice takes about 370 ps, over the top-tree budget (now 240 ps).
     - minor
     - The trunk runs on M6 and M7 with ``BUFx16f`` repeaters in SLVT on two
       trunk segments, and the tree step is given the M6 wire resistance.
       Routed, the slice pins are reached at 219 to 223 ps at SS
       (``top-route-13``).
     - flat timing script (insertion and skew)
   * - B6
     - The SRAM inputs need about 58 ps of hold at FF and get about 35 ps
       from a scan flop, so about 1,300 hold buffers a slice were missing.
     - minor
     - Counted in the slice estimate, with room in the pin channels.
     - first synthesis and placement counts in the run records
   * - R1
     - Flow records needed 65 bits above 64 queues.
     - minor
     - The slice number travels in ``tid``, so records fit up to ``QW`` = 8.
     - the record layout in the chapter Interface, at the chosen ``QUEUES``
   * - R2
     - ``trig_ready`` came from a register, so a trigger was accepted at the
       edge on which the core reset asserted and then lost.
     - minor
     - The reset now asserts synchronously (case S4), so a transfer taken
       before the reset takes effect is discarded with the rest, and none is
       taken while in reset.
     - ``resets`` (trigger presented as the reset asserts)
   * - R3
     - A trigger for a busy slice held the one-entry input buffer for a
       whole walk and blocked triggers for idle slices.
     - minor
     - Each slice has a pending queue of four triggers.
     - ``triggers``
   * - R4
     - The kit's 256x32 model ORs writes and the 128x64 has none, so
       pointer reuse showed false errors in simulation.
     - minor
     - The project's own models overwrite.
     - ``races`` (pointer reuse), gate-level runs
   * - R5
     - The record buffer's pass-through could overtake a record whose SRAM
       read was in flight.
     - minor
     - Pass-through only while the SRAM is empty and no read is in flight.
     - ``backpressure`` (``tready`` toggling at random)
   * - S1
     - The link word of ``tail_snap`` may never have been written since
       power-up. Its check could end a good walk with an uncorrectable
       error, and a memory model that starts at zero hides it.
     - serious
     - The link word of ``tail_snap`` is never judged. The memory models
       start with random contents.
     - ``secded`` (walk of a queue whose tail link was never written)
   * - S2
     - A count of zero does not show that a suspect queue has recovered. A
       dropped enqueue and a later dequeue bring the count to zero while
       the traffic manager still holds a node, and a dropped dequeue keeps
       the count one too high for ever.
     - serious
     - After an error the first enqueued node restarts the mirror, and the
       queue is trusted again only when that node is dequeued.
     - ``protocol``; Murphi event model
   * - S3
     - After a core reset in mid-traffic, walks omitted the older packets
       and gave a clean end record.
     - serious
     - Core reset marks every queue suspect, and the same resync rule
       clears it. ``CONTROL`` clears every queue when the traffic manager
       was reset too.
     - ``resets``
   * - S4
     - The reset's asynchronous assertion changed ``m_axis_tvalid`` and
       ``trig_ready`` inside the neighbours' setup window, untimed.
     - serious
     - Both assertion and release are synchronized, so every output changes
       after a clock edge and is timed.
     - sign-off timing (no untimed path from the reset ports to outputs);
       ``resets``
   * - S5
     - A core reset during a ring access cleared the acknowledge toggle,
       which could look like completion, so a lost write answered success.
     - serious
     - The ring side uses a synchronized acknowledge one ``clk_ring`` cycle
       after it is seen, and only while the core's reset state is still
       inactive. Otherwise the request is answered with code 2.
     - ``resets`` (core reset in each cycle of a ring transfer)
   * - C1
     - The slice tree had already missed its 300 ps budget (326.1 ps in
       ``slice-route-4``) and no planned change takes 26 ps out of it, so the
       slice would fail its own budget while the flat figure closed.
     - serious
     - The split is derived again: the top tree at most 240 ps (planned
       with LVT repeaters at about 210 ps; built with SLVT repeaters, since
       the routed LVT tree took about 263 ps), the slice tree at most 335 ps
       with 300 ps as the aim, slice skew at most 65 ps and the four slice
       pins within 10 ps, which leaves about 20 ps of the 595 ps.
     - flat timing at SS and FF, insertion and skew by group
       (``top-route-13``: slice pins at 219 to 223 ps, insertion 575.1 ps;
       the slices' SRAM clock pins still reach about 352 ps from the slice
       pin, over the slice's 335 ps)
   * - C2
     - The state table's row gates ran 134 ps ahead of their registers, two
       buffer levels under each gate, so their enables failed by 55.3 ps.
       Moving the top's register delay into its own tree risks the same at
       the top's gates.
     - serious
     - A gate is the last cell before its registers. Each row gate is
       cloned into groups of nearby registers, the tree step removes the
       subtree under each clone and pads its clock pin instead, and holds
       the gate-to-register delay under 76 ps. The top's padding sits at the
       root of its own tree, above every gate.
     - slice and top setup in ``func`` at SS after the tree; the tree
       step's report of gate-to-register delay
   * - C3
     - The die's quarter points (125 and 375 um) are not the midpoints of
       the slice pin pairs (120.1 and 366.3 um), so the leaves ran 52.9 to
       70.3 um.
     - minor
     - The root stands at the pins' mid-height and the branch nodes at the
       pair midpoints, so every leaf has the same length.
     - top tree report of the tree step: the four slice pins' arrivals
   * - C4
     - The plan gave 10 um channels and a width that did not add up. The
       layout has 10.8 um channels (40 rows) and a channel between the
       column and the east strip.
     - minor
     - The plan states 10.8 um channels and the east channel.
     - channel check on the final top
   * - C5
     - Four slices of about 28,000 cells and a top of about 19,800 give about
       131,800 cells against the requirements' estimate of about 114,000.
     - minor
     - The planned sizes follow the measured design at 64 queues, with no
       padding or cut, and the total is reported against the estimate.
     - ``placed_cells`` of each level from the sign-off runs, in the README
