Integration notes
=================

The snapshot engine is delivered as ``snap_top``, a hard block of
190.080 x 500.040 um on ASAP7, closed at 900 MHz (``clk_core``) at the slow
corner. It contains four placements of the hardened slice ``snap_slice``
(149.904 x 112.320 um), which the chip does not see. Signals are routed on M1
to M7, and M8 and M9 carry only the block's power mesh. The block is to be
placed beside the traffic manager's pipe and export blocks.

The design is ``slice-route-9`` with ``top-route-13``, built from commit
``75ea8da``; release ``v1.1`` holds ``top-route-12``, built from an earlier
RTL. Both levels give SIGNOFF PASS, and flat timing of the whole block
from the netlists and SPEF of both levels meets setup, hold, insertion and
skew at SS and FF. One budget inside the slice is open (section Open items).
Every figure below names the run that gave it.

Pins
----

The positions are read from the final database of ``top-route-13`` by
``scripts/pin_groups.tcl``. Each position is the centre of the pin, along its
edge, from the south-west corner of the block. The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
     - budget outside the block (``func``)
   * - west
     - M4
     - ``enq_*``, ``deq_*``, in four groups, one facing each slice
     - y = 54.6 to 431.4
     - 450 ps input
   * - west
     - M4
     - ``trig_queue``, ``trig_ready``, ``trig_valid``
     - y = 490.4 to 499.0
     - 450 ps input and output
   * - east
     - M4
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
       ``m_axis_tid``, ``m_axis_tdata``
     - y = 210.8 to 276.1
     - 555 ps output and input, 10 fF on each output
   * - north
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x = 8.0 to 47.4
     - 40% of the period of the chain's clock (444 ps, or 4 ns for chain 19
       on ``clk_ring``)
   * - north
     - M5
     - ``ring_in_valid``, ``ring_in_data``
     - x = 48.3 to 94.4
     - 4.5 ns input on ``clk_ring``
   * - north
     - M5
     - ``ring_out_valid``, ``ring_out_data``
     - x = 95.4 to 141.5
     - 4.5 ns output on ``clk_ring``
   * - north
     - M5
     - ``rst_core_n``, ``clk_core``, ``clk_ring``, ``rst_ring_n``
     - x = 159.5, 160.5, 161.4, 162.4
     - resets asynchronous (section Resets)

Budgets count from the mean clock arrival at the block's registers. Every
input is assumed to be driven by ``BUFx4_ASAP7_75t_L``, every output sees
5 fF unless stated, and minimum delays are 0. In the mode ``shift`` every
port has 40% of the 10 ns period outside the block. The ports and their
functions are given in the chapter Interface.

Clocks
------

``clk_core`` (900 MHz in ``func``, 100 MHz in ``shift``) and ``clk_ring``
(100 MHz) enter on the north edge. They are asynchronous to each other. The
chip must deliver each clock to its pin and balance against the insertion
below, which the block adds inside. The budget is 595 ps of insertion from
the ``clk_core`` pin to any register or SRAM clock pin, with at most 100 ps of
skew over them, to match the neighbouring blocks.

The figures come from flat timing (``make flat-timing``) of ``top-route-13``
with ``slice-route-9`` in ``func``, with the late derate of 5%, and with the
pin driven by ``BUFx4_ASAP7_75t_L`` as the constraints assume.

.. list-table:: ``clk_core`` insertion from the pin, every register and SRAM clock pin of both levels
   :header-rows: 1

   * - corner
     - latest sink (ps)
     - earliest sink (ps)
     - skew (ps)
     - latest sink
   * - slow (SS, 0.63 V, 100 C)
     - 575.1
     - 480.1
     - 95.0
     - ``u_slice2/u_node_memory.g_bank[1].u_sram/u_macro/clk``
   * - fast (FF, 0.77 V, 0 C)
     - 426.7
     - 334.8
     - 91.9
     - ``u_record_buffer/tag_rdata[1]$_SDFFE_PN0P_/CLK``

.. list-table:: ``clk_core`` arrival by group (ps; earliest, mean and latest)
   :header-rows: 1

   * - group
     - sinks
     - SS
     - FF
   * - top registers
     - 2,943
     - 482.0, 513.6, 572.2
     - 338.0, 358.9, 426.7
   * - top SRAMs
     - 2
     - 510.8, 517.8, 524.8
     - 366.1, 366.3, 366.6
   * - ``u_slice0`` registers
     - 3,759
     - 480.6, 503.7, 550.2
     - 335.2, 349.9, 389.3
   * - ``u_slice0`` SRAMs
     - 14
     - 497.6, 532.1, 571.3
     - 344.6, 374.5, 409.2
   * - ``u_slice1`` registers
     - 3,759
     - 480.1, 503.2, 549.7
     - 334.8, 349.5, 388.9
   * - ``u_slice1`` SRAMs
     - 14
     - 497.1, 531.6, 570.8
     - 344.1, 374.1, 408.8
   * - ``u_slice2`` registers
     - 3,759
     - 484.4, 507.5, 554.0
     - 338.8, 353.5, 392.9
   * - ``u_slice2`` SRAMs
     - 14
     - 501.4, 535.9, 575.1
     - 348.1, 378.1, 412.8
   * - ``u_slice3`` registers
     - 3,759
     - 483.9, 507.0, 553.5
     - 338.3, 353.0, 392.4
   * - ``u_slice3`` SRAMs
     - 14
     - 500.9, 535.4, 574.6
     - 347.7, 377.6, 412.3

The slices' SRAM clock pins arrive on average 28 ps after the slices'
registers, which is the open item below. ``clk_ring`` reaches its
registers, which are all at the top, in 75.8 to 123.9 ps at SS and 47.0 to
75.6 ps at FF from its pin, with the derates and without a driving cell (the
comparison of the top's views with flat timing, section Views).

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous. Each
passes through a two-flop synchronizer in its own domain, so the block's
outputs change only after a clock edge. The chip must meet the following
rules.

- Both clocks must run while either reset is asserted.
- Each reset must be held low for at least 80 ns (8 ``clk_ring`` cycles,
  72 ``clk_core`` cycles).
- The path from each reset pin to its synchronizer is bounded to one
  ``clk_core`` period (1.111 ns) with the clock latency ignored, and has no
  hold check.

The core logic leaves reset at the third rising edge of ``clk_core`` after
``rst_core_n`` rises, and the ring logic at the second rising edge of
``clk_ring`` after ``rst_ring_n`` rises. A release within a synchronizer's
setup window can add one cycle. During core reset ``trig_ready`` and
``m_axis_tvalid`` are low, and during ring reset ``ring_out_valid`` is low.
With ``test_mode`` high the synchronizers are bypassed and the reset pins act
directly.

Power
-----

The block has one supply, VDD and VSS, with its pins on M8 and M9. The mesh
has a strap of each net every 6.25 um (1.9 um wide) on M8 and M9. Until the
chip gives its bump map, the block assumes M9 bumps on a 50 um grid, 40 for
each net, at these points.

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
   * - VDD
     - 34.988, 84.988, 134.988, 184.988
     - 35.528 to 485.528 in steps of 50
   * - VSS
     - 19.363, 69.363, 119.363, 169.363
     - 13.653 to 463.653 in steps of 50

The static drop budget is 2.5% of the supply from these points to any cell,
of which 1.5% is the top's and 1.0% the slices'. The slices' drop is analysed
from the points where the top's M6 straps cross them.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - measured
     - run
   * - static drop, top
     - 1.5%
     - 1.34%, each slice counted at its own power
     - ``top-route-13``
   * - static drop, slice
     - 1.0%
     - 0.83%, fed at the top's M6 crossings
     - ``slice-route-9``
   * - static drop, top and slice together
     - 2.5%
     - 2.17%
     - ``top-route-13`` with ``slice-route-9`` (``check_drop.py``)
   * - power of the block, four slices included
     -
     - 135.07 mW at TT on the workload
     - ``top-route-13``
   * - power of a slice
     -
     - 31.86 mW at TT on the workload
     - ``slice-route-9``

Every power and drop figure rests on derived SRAM views and is an estimate.

Scan
----

The block has full scan with 20 chains. Chain *k* runs from ``scan_in[k]``
to ``scan_out[k]``, and no chain mixes clocks. Chains 0 to 15 are the four
chains of each slice in turn (slice *s* carries chains 4 *s* to 4 *s* + 3).
The chains are stitched by location after placement. Each begins at the flop
nearest its ``scan_in`` pin, ends at the flop nearest its ``scan_out`` pin,
and runs by nearest neighbour between them. The hand-off carries the order of
the flops in every chain (``reports/snap_slice_scan_chains.txt`` and
``reports/snap_top_scan_chains.txt``, as the stitching step wrote them). Scan
flops have only an inverted output, so the pattern tool must trace each
chain's polarity from the final netlist. ``make scan-shift`` shifts a pattern
through every chain of both final netlists and checks each length and
polarity.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - where
     - flops
     - first flop
     - run
   * - 0, 4, 8, 12
     - ``clk_core``
     - chain 0 of slices 0 to 3
     - 939
     - ``u_export_fifo.entry_record[0][8]``
     - ``slice-route-9``
   * - 1, 5, 9, 13
     - ``clk_core``
     - chain 1 of slices 0 to 3
     - 940
     - ``u_export_fifo.entry_record[1][8]``
     - ``slice-route-9``
   * - 2, 6, 10, 14
     - ``clk_core``
     - chain 2 of slices 0 to 3
     - 940
     - ``u_export_fifo.entry_record[3][2]``
     - ``slice-route-9``
   * - 3, 7, 11, 15
     - ``clk_core``
     - chain 3 of slices 0 to 3
     - 940
     - ``u_export_fifo.entry_record[0][2]``
     - ``slice-route-9``
   * - 16, 17, 18
     - ``clk_core``
     - top
     - 979 each
     - ``u_trigger_sched/port_queue[5]``, ``port_queue[0]``,
       ``u_trigger_sched/_2179_``
     - ``top-route-13``
   * - 19
     - ``clk_ring``
     - top
     - 176
     - ``u_ring_endpoint/in_flit[45]``
     - ``top-route-13``

.. list-table:: Test controls
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - effect
   * - ``scan_en``
     - 0
     - 1
     - shifts every chain, and enables every clock gate
   * - ``test_mode``
     - 0
     - 1
     - bypasses the reset synchronizers

In ``shift`` both clocks run at 100 MHz. The reset synchronizers and the
crossing synchronizers are not in any chain.

Macros
------

The block uses 58 SRAM macros. The requirements withdraw the single-port
256x64 (``fakeram_256x64``), which the block does not use. The hand-off
carries the list of permitted macros, generated from the installed kit less
the withdrawn shape, and the count below is taken from the final databases.
The hand-off fails if the count differs or the withdrawn shape appears.

.. list-table::
   :header-rows: 1

   * - macro
     - in each slice
     - in the top
     - in all
   * - ``fakeram7_128x64``
     - 10
     - 0
     - 40
   * - ``fakeram7_256x32``
     - 4
     - 2
     - 18

The kit's SRAM views have no layout, so the GDS holds empty ``fakeram7``
cells, which must be filled from the chip's memory release.

Views
-----

``make handoff`` builds the views from the final databases into
``build/handoff`` (``HANDOFF_DIR`` moves it). It builds any level that is out
of date first.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``gds``
     - ``snap_slice.gds``, ``snap_top.gds`` (the top holds the slice)
   * - ``lef``
     - ``snap_top.lef``, the abstract that the chip places, and
       ``snap_slice.lef``, the slice's abstract that the top was built with
   * - ``lib``
     - ``snap_top_slow.lib``, ``snap_top_typical.lib``, ``snap_top_fast.lib``,
       and the slice's three views
   * - ``netlist``
     - final netlists of both levels
   * - ``spef``
     - parasitics of both levels at each corner
   * - ``sdc``
     - both levels in ``func`` and ``shift`` at each corner
       (``snap_top_func_slow.sdc`` and so on), as plain SDC
   * - ``reports``
     - the scan chain orders, and the comparison of the top's views with flat
       timing
   * - ``macros``
     - ``permitted.txt`` and ``used.txt``
   * - ``MANIFEST``
     - size and sha256 of every file, the commit it was built from, and
       whether the checkout was modified (the changes are listed)

Timing at chip level
~~~~~~~~~~~~~~~~~~~~

The block's timing at chip level must be signed off flat, from the final
netlists and SPEF of both levels, with each slice's SPEF read for its
instance (``read_spef -path u_slice0`` and so on), as ``make flat-timing``
does. The Liberty views are for planning only, because they read the block
more optimistically than flat timing in the ways below.

- ``write_timing_model`` leaves the OCV derates of the constraints out of
  the setup and hold arcs and the clock tree paths: the slice's views came
  out identical with and without them. The top's sign-off, which times the
  slices by their views, reads ``scan_in[3]`` into ``u_slice0`` at +28.3 ps
  of setup at SS, where flat timing reads +5.5 ps (``top-route-13`` with
  ``slice-route-9``).
- The top's views against flat timing, both with every port budget at zero
  and without uncertainty or driving cells (``reports/snap_top_view_against_flat.txt``):

  .. list-table::
     :header-rows: 1

     * - figure
       - SS: view, flat (ps)
       - FF: view, flat (ps)
     * - worst input setup requirement (``scan_in[3]``)
       - 65.7, 125.0
       - 38.5, 81.4
     * - worst input hold requirement (``trig_valid`` at SS,
         ``scan_in[16]`` at FF)
       - 341.9, 373.9
       - 264.8, 286.2
     * - worst clock-to-output (``scan_out[3]`` at SS, ``scan_out[2]`` at
         FF)
       - 1,010.3, 1,010.9
       - 721.7, 721.4
     * - earliest clock-to-output, most optimistic port (``m_axis_tvalid``)
       - 832.4, 606.0
       - 546.2, 394.1
     * - reset port setup requirement (``rst_core_n``)
       - -423.3, 28.4
       - -304.6, 14.6
     * - ``clk_core`` clock tree path, latest and earliest (no derate)
       - 539.9 and 432.8, 539.9 and 432.8
       - 402.4 and 305.4, 402.4 and 304.4

  The input requirements are 39 ps (SS) and 25 ps (FF) smaller on average
  in the view, which is the missing derate. The view has a single
  clock-to-output arc for each output, the latest, so hold checks on the
  block's outputs read up to 226 ps optimistic. It times the reset ports
  against the clock tree, while the block bounds them with the clock
  latency ignored.

The top's views are written one corner a session, from the top's ``func``
constraints without their driving cells. ``write_timing_model`` wrote the
latest ``clk_core`` clock tree path as the arrival at a slice's clock pin,
below the earliest; ``flow/top/abstract_top.tcl`` writes both clock tree paths
of each clock again from the sinks' arrivals, through the slice view's own
tree. The abstract's supply pins are the M8 and M9 straps, and it has
obstructions on M1 to M7 only.

Constraints
~~~~~~~~~~~

The hand-off SDC of each level, mode and corner is written by OpenSTA's
``write_sdc`` from the final database, in a session of that corner alone, so
it holds plain SDC commands. Each corner's port budgets are set against the
register clock pin nearest that corner's mean arrival (``-reference_pin``),
as in the sign-off; the constraints are otherwise the same at every corner.
Read each corner's analysis with its own file: no one register of the top
lies within 1 ps of both the SS and the FF reference, late and early
(2.47 ps at best). Each exception keeps its reason as ``-comment``. The files
are read back with the final netlist and SPEF, and their worst setup and hold
slack at SS and FF in both modes must equal the sign-off's within 1 ps; the
largest difference was 0.05 ps (check ``check-handoff-sdc``, run with
``make handoff`` on ``slice-route-9`` and ``top-route-13``).

The kit's clock gate cells (``ICGx*``) carry a condition on their clock arc.
With ``scan_en`` held at 1 in ``shift``, OpenSTA then passes no rising edge
through a gate. The sign-off and the read-back both time copies of the
sequential libraries without that condition. With the kit's libraries as
installed, the registers behind clock gates are not timed in ``shift``,
unless the constant is moved from ``scan_en`` to the scan flops' own SE pins,
as the project's flat timing does.

The SPEF are extracted in OpenROAD with the kit's extraction rules. The kit
ships a single RC model, so the three corners carry the same parasitics.

A failed hand-off writes no manifest, and a manifest that says ``modified``
was built from a checkout with changes that are not committed.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - slice tree, clock pin to SRAM clock pins
     - up to 352.1 ps from the slice's pin (registers up to 331.0 ps)
     - 335 ps
     - ``slice-route-9`` in flat timing with ``top-route-13``
   * - slice tree, spread over registers and SRAM clock pins together
     - about 91 ps
     - 65 ps
     - ``slice-route-9`` in flat timing with ``top-route-13``

Neither item breaks a limit of the block as the chip sees it: flat insertion
(575.1 ps) and flat skew (95.0 ps) pass at SS. Three margins are thin. Flat
setup passes by 5.5 ps at SS, flat skew by 5.0 ps, and flat hold at FF by
8.7 ps.
