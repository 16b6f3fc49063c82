Third routed pass: slice-route-7 and 8, top-route-3 and 4
=========================================================

Both levels were rebuilt from synthesis, since the build folder was empty,
with the fixes named in ``route_2.rst``. The slice was routed twice
(``slice-route-7``, then ``slice-route-8`` with the fixes that its sign-off
run called for), and the top twice (``top-route-3`` against the views of
``slice-route-7``, then ``top-route-4`` with a denser mesh and smaller leaf
clusters). Each routed database had a ``signoff run``.

Causes and fixes
----------------

The top missed setup at ``scan_in[0]`` to ``scan_in[3]`` by 42.3 ps because
the slice's chains began in bands of flops far from their ``scan_in`` pins.
``flow/scan_stitch.tcl`` now takes the free flop nearest each ``scan_in`` pin
as the chain's head and the one nearest its ``scan_out`` pin as its tail, and
cuts the bands from the rest. The top meets setup and output setup at SS in
both top runs, so both pending rows are removed.

The top's registers had been matched to the slice view's latest register
(354.5 ps). ``flow/top/abstract_slice.tcl`` now writes the mean, earliest and
latest register clock arrival of each corner beside the views, and
``flow/orfs/cts_trunk.tcl`` matches the top's registers to the mean:

.. code-block:: text

   cts_post: block clock pins at 307.5, 307.5, 307.5, 307.5 ps
   cts_post: block registers at 565.2 ps (insertion 290.6), 2943 top registers at 512.7 ps, 2 root delay stages
   cts_post: top registers now at 563.7 ps

The scan enable pins of the clock gate clones (347.1 ps of slew) pass since
``flow/orfs/cts_post.tcl`` runs ``repair_design`` after the clones join their
enable nets (213 buffers on 91 nets in ``slice-route-7``).

``slice-route-7`` had one M4 spacing marker between ``u_table/net3385`` and a
VDD via stack at (72.67, 74.24) from the 20th router pass on, and 33 more
passes (an hour) did not move it. The router now stops at its 25th pass.
``slice-route-8`` routed with no marker.

``slice-route-7`` also showed 86.8 ps of clock slew at TT on 18 registers of
``u_event_input``: the tree step had hung two SRAM clock pins (25 fF each) on
the leaf that drives them. Each SRAM clock pin now gets a copy of its nearest
register leaf buffer, fed from that leaf's input net. In ``slice-route-8`` 5
pins of row gate clones remain over 60 ps (63.9 ps).

The slice's setup misses at the row gate enables (-7.5 ps in
``slice-route-7``, -8.3 ps in ``slice-route-8``) did not follow the flow's
margin: global route read +32.5 ps at a 30 ps margin and +53.0 ps at 45 ps.
The gate's clock comes through the tree builder's second tree (the one that
balances the gates), the launching register's through the register tree, so
the estimate of their skew decides the slack. ``flow/eco_vt.tcl`` is now a
step of the slice's final stage: it reads the routed database with its
parasitics and moves the combinational cells of every path under 15 ps to
their SLVT flavor, which keeps footprints, pins and wires. In
``slice-route-8`` it swapped 11 cells and took the flow's own slack from
-10.1 ps to +16.0 ps with hold unchanged (+6.8 ps at FF). ``repair_timing
-sequence vt_swap`` stopped with a segmentation fault on the routed database,
so the script selects the cells itself.

The top dropped 2.81% with a strap of each net every 50 um on M8 and M9. At
every 10 um (``top-route-3``) it dropped 1.63%. With 1.9 um straps every
6.25 um (the widest strap is 2.0 um, and wide metal needs 1.0 um of space)
``top-route-4`` passes the 1.5% limit. The bumps stay on a 50 um grid of each
net; ``scripts/power_sources.tcl`` takes every eighth strap.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slice setup, SS ``func``
     - +12.5 ps (``slice-route-6``)
     - -7.5 ps (``slice-route-7``), -8.3 ps (``slice-route-8``), +55.0 ps after the swaps
   * - slice hold, FF
     - +5.5 ps
     - +9.2 ps, +8.5 ps
   * - slice data slew over 320 ps at SS
     - 8 pins, 347.1 ps (gate SE pins)
     - 11 pins, 324.7 ps; 21 pins, 345.5 ps (``u_table`` data pins)
   * - slice clock slew over 60 ps at TT
     - 11 pins, 68.7 ps
     - 18 pins, 86.8 ps (two SRAMs on one leaf); 5 pins, 63.9 ps
   * - slice mean clock arrival and skew, SS
     - 307.8 ps, 58.7 ps
     - 303.1 ps, 64.0 ps; 303.4 ps, 63.5 ps
   * - slice port register skew
     - 32.4 ps
     - 34.1 ps; 30.7 ps
   * - slice view's latest register, SS
     - 354.5 ps
     - 330.5 ps; 330.1 ps
   * - slice routing markers
     - 0
     - 1 (M4 spacing); 0
   * - slice drop
     - 0.81%
     - 0.69%; 0.70%
   * - top setup, SS ``func``
     - -42.3 ps, 4 endpoints
     - +26.3 ps (``top-route-3``), met (``top-route-4``)
   * - top output setup, SS
     - -2.0 ps
     - met in both
   * - top hold, FF
     - -5.0 ps, 1 endpoint
     - -2.8 ps, 1 endpoint; -12.3 ps, 3 endpoints
   * - top clock slew over 60 ps at TT
     - 0
     - 1 pin, 170.8 ps; 3 pins, 163.8 ps
   * - top drop
     - 2.81%
     - 1.63%; 1.31% (at most 1.5%)
   * - drop of top and slice together (``check_drop.py``)
     - 3.62%
     - 2.01% (at most 2.5%)
   * - top port register skew
     - 47.5 ps
     - 50.1 ps; 54.5 ps (55.6 allowed)
   * - flat insertion and skew, SS
     - 726.6 ps, 147.4 ps
     - 669.3 ps, 127.4 ps (``top-route-4`` with ``slice-route-8``)
   * - flat insertion and skew, FF
     - 505.3 ps, 112.4 ps
     - 464.5 ps, 87.1 ps
   * - flat setup and hold
     - -51.1 ps, -37.5 ps (SS ``func``)
     - -5.1 ps (SS ``func``), -19.4 ps (FF ``shift``)

Sign-off runs
-------------

``slice-route-8`` after the swaps (``signoff run``, 6 jobs): SIGNOFF OPEN, 26
checks pass, among them slack, DRC, LVS, routing, gatesim, equivalence,
crossings, power and drop; clocks and electrical fail only under their
pending rows, and record stays open.

``top-route-4`` (``signoff run``, 8 jobs, DRC 1,150 s): 25 checks pass,
among them setup, electrical, DRC, LVS, routing, gatesim, equivalence,
crossings and power; slack fails on hold at FF and TT (-12.3 ps, 3
endpoints), clocks on 3 pins of clock slew, and ir only because its pending
row had nothing left under it (1.31%). That run read the slice's GDS from
before the swaps; the top's GDS was merged again with the swapped slice, and
a run of DRC and LVS alone on it passed both (DRC 1,242 s on 6 jobs).

The project's own checks on the final databases: the floorplan and scan
checks pass at both levels (slice 939 to 940 flops a chain, top 979 and 176),
the channels are 10.8 um, the SLVT share is 14.7% in the slice and 25.6% at
the top, every one of the 20 chains shifts, and ``check_drop.py`` passes at
2.01%.

Flat timing
-----------

.. include:: flat_timing_top_route_4.txt
   :literal:

The top's registers now arrive with the slices' (608.7 ps mean against 601.8
to 620.0 ps at SS), and the slices' SRAM clock pins about 16 ps after their
registers (29 ps before). Skew comes from the top's own registers, which
spread over 118.7 ps (541.9 to 660.6 ps), and from slices 2 and 3, which still
see their clock about 18 ps after slices 0 and 1. The flat hold misses are at
the top chain's first flop, as at the top alone.

Left open
---------

- Top hold at FF (-12.3 ps in ``top-route-4``) is at the chains' first flops
  (``scan_in[17]`` into ``u_trigger_sched/port_queue[3]``). The chains now
  begin at the flop nearest the port, so the path is one input buffer long;
  the port budget counts from a register whose clock comes down another
  branch of the top's tree, and the flow's hold repair met its 20 ps on the
  estimate. A hold margin of 35 ps at the top ran out of buffers at the tree
  step (RSZ-0060 after 5,919) and was withdrawn.
- Top clock slew: one leaf of the top's tree drives registers at 162 to
  170 um and at 302 to 324 um of height (about 160 um apart) although the
  leaf clusters were limited to 30 um. The leaf (``clkbuf_leaf_123_clk_core``
  at 203 um) has the same 13 sinks in the database written right after the
  tree step, so it comes from the tree builder's clustering and not from the
  gate or repair steps after it. The cause inside the tree builder was not
  found.
- Slice data slew (21 pins at 345.5 ps) and clock slew (5 pins at 63.9 ps)
  after routing, and flat timing (above).
- ``top-route-4`` was placed and its tree built against the views of
  ``slice-route-7`` (mean register arrival 290.6 ps at SS). The views of
  ``slice-route-8`` give 292.9 ps; its sign-off and flat timing used the
  later views and netlist. A rebuild from a clean checkout builds the top on
  the final slice.
- A hold and slew ECO with incremental routing was tried on a copy of the
  routed ``slice-route-7``. The earlier attempt rerouted the whole block
  because the routed database keeps every net's global-route guides and the
  detailed router takes every net that has guides; clearing the guides of
  the nets that keep their wires, and locking the unchanged cells, keeps the
  route incremental. At a 12 ps hold and 2% slew margin it added 11 cells,
  rerouted 25 nets and ended clean after three passes of about 10 minutes
  (slew violations 11 to 0, hold +9.2 to +11.2 ps, setup 2.7 ps worse on a
  scan enable path). At 25 ps and 25% it added 1,502 cells and 3,637 markers
  were left after ten router iterations (74 minutes). It is not in the flow.
- No ``make signoff`` from a clean checkout was run in this pass, and no
  release was cut from it.
- The failure path of the clock-group section of ``flat-timing`` (a missing
  or unreadable group file) was still not exercised on a bad input.
