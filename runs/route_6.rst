Sixth pass: the top's block clock tree (top-route-11, top-route-12)
===================================================================

Cause
-----

Flat insertion missed at SS in ``top-route-10`` (617.9 ps against 595 ps).
Read on the routed top with its extracted parasitics at SS (``top-route-10``),
the tree from the ``clk_core`` port to the slice clock pins took 262.7 to
266.2 ps, over the 240 ps planned. Stage by stage:

==========================  =========  ===========  =================
stage (``BUFx16f``, LVT)    input (ps)  output (ps)  wire after it (ps)
==========================  =========  ===========  =================
``clock_trunk_0`` (port)        4.4        27.2        10.8 (85 um)
``clock_trunk_1``              38.0        66.0        12.6 (85 um)
``clock_trunk_2``              78.6       108.3        14.3 (85 um)
``clock_tree_root``           122.6       156.8        21 (123 um)
``clock_branch_0`` and ``_1`` 177.7       214.2        10 (62 um)
``clock_leaf_0`` to ``_3``    224.3       260.3         2.4
==========================  =========  ===========  =================

Each repeater took 23 to 37 ps, the wire between them 10 to 21 ps. Fitted to
the three wire lengths, the routed wire takes about 0.098 ps/um plus
5.9e-4 ps/um^2, so the optimum repeater spacing is about 220 um, not the
85 um of the trunk's three segments; the tree is gate-dominated, as the plan
warned for close repeaters. Both late groups of flat timing (each slice's
SRAM clock pins and the top's gated registers) sit on this tree, the second
through the top's register tree, which is matched to the slices' mean.

Trial without leaf repeaters (``top-route-11``)
-----------------------------------------------

The branch repeaters drove the 67 um leaves to the slice pins themselves, on
two trunk segments (``clock_trunk_spacing`` 130 um). Routed and extracted at
SS, the pins were reached at 244.5 to 250.6 ps, but with 104 to 117 ps of
slew (29 ps with the leaf repeaters), which the slices' first clock buffers
would pay for in flat timing. Two more readings came out of it:

- The placement estimate of the tree step gave the branch nets, whose loads
  were only the slices' clock pins, the signal wire RC (32 ohm/um), 62.6 ps
  for 67 um; the top's registers were then padded against a slice arrival
  about 27 ps too late. With the leaf repeaters back, those nets are 1 um.
- Rounded to the nearest delay stage, the top's registers came out 12.4 ps
  after the slices' mean at the tree step, and the paths from the scan
  inputs into ``u_slice0`` read -12.1 ps at global route, since the input
  budgets follow the top's mean register arrival. The tree step now rounds
  down and trims the remainder with one flavor step of its tap or delay cell
  (5 to 12 ps at SS), and the routed ECO trims in both directions.

The trial's ECO stopped on an error in the new trim (a flavor missing from
its table), so it has no routed ECO or sign-off.

Fix (``top-route-12``)
----------------------

- The seven repeaters of the block tree are ``BUFx16f`` in SLVT, with the
  leaf repeaters kept and two trunk segments. The same routed
  ``top-route-10`` tree read with its repeaters in SLVT gave 227.6 to
  230.8 ps at the pins, with 27 ps of slew.
- The tree step pads the top's registers by whole delay stages at or below
  the slices' mean and then trims by flavor; the routed ECO trims by flavor
  in either direction while the means are over 4 ps apart.

Figures, all at SS unless marked:

- Tree step (placement estimate): slices' registers at 511.4 ps (559.2 ps in
  ``top-route-10``), the top's at 511.7 ps with one delay stage and the tap
  in LVT.
- Global route: setup +11.7 ps, no overflow, 86 hold buffers
  (``top-route-10``: +10.3 ps, 181). Detailed route: 0 violations.
- Routed, extracted: slice pins at 224.2 to 230.9 ps, 26.6 to 26.8 ps of
  slew. The ECO read setup +51.4 ps and hold +5.3 ps at FF, moved the tap to
  RVT and the delay cell to SLVT (the top's registers at 513.5 ps against the
  slices' 512.8 ps), added 8 hold buffers and rerouted 19 nets clean.
- Flat timing (``flat_timing_top_route_12.txt``, with ``slice-route-9``):
  **passes**. Setup +7.7 ps (``func``), hold +35.5 ps at SS and +8.4 ps at FF
  (``shift``), insertion 583.0 ps at SS and 419.4 ps at FF, skew 97.7 ps at
  SS and 87.0 ps at FF. The latest sink is still
  ``u_slice2/u_node_memory.g_bank[1]`` at 583.1 ps; the top's registers reach
  580.6 ps (mean 513.3 ps).

- ``signoff run`` at ``snap_top`` (``top-route-12``, not recorded; the
  check ``record`` finds its figures within 2% of ``top-route-9``'s): **SIGNOFF
  PASS**, 30 checks (DRC in 1,440 s). Setup +42.1 ps at SS (``scan_in[2]``
  into ``u_slice0``), hold +15.3 ps at FF, clock skew 90.0 ps, port skew
  39.8 ps, clock slew 42.1 ps (TT), 135.18 mW, drop 1.34%, 23,411 placed
  cells; ``check_drop.py`` with ``slice-route-9``: 2.17%.

Clean checkout, ``make -k signoff``
-----------------------------------

A fresh clone of commit ``9715877`` with an empty build folder ran
``make -k signoff`` in 2 h 30 min (``real 149m31s``; the same thread counts as
before). The slice's ECO needed a second attempt (two violations left by the
first, the blocking nets' wires removed in the second), as in the kept
build folder.

- ``signoff run`` at ``snap_slice``: **SIGNOFF PASS**, 28 checks, with the
  figures of ``slice-route-9`` (setup +20.4 ps, hold +11.6 ps, skew 65.7 ps,
  port skew 43.9 ps, clock slew 44.7 ps, 31.86 mW, drop 0.83%, 32,917 placed).
- ``signoff run`` at ``snap_top``: **SIGNOFF PASS**, 29 checks (``lock`` has
  nothing to compare in a clone outside the project's folder), with the
  figures of ``top-route-12`` above.
- Own checks: floorplan at both levels, channels 10.8 um, SLVT 14.7% and
  27.6%, scan shift through all 4 and 20 chains, four-state reset at both
  levels, every broken-netlist case caught, ``check_drop`` 2.17%, and flat
  timing **PASS** with the figures of ``flat_timing_top_route_12.txt`` (run
  time 520 s).
- ``make -n signoff`` in that build folder afterwards runs only the content
  stamps, the sign-off runs and the checks: the top's synthesis recipe of
  ``19f9199`` no longer rebuilds the top after a clean build.

The slice's views and the derate
--------------------------------

The slice's view reads its input checks more optimistically than flat timing
(``top-route-12``: setup +42.1 ps on ``scan_in[2]`` into ``u_slice0`` in the
top's sign-off against +7.7 ps flat on the same chain's first flop; hold
+15.3 ps at FF against +8.4 ps flat at a slice input register). Part of the
cause: ``write_timing_model`` leaves the SDC's derates out. The slow view
written once with the slice's SDC and once with every derate set to 1.0
(``flow/top/abstract_slice.tcl`` on ``slice-route-9``) came out identical in
every value, while flat timing derates the slice's own clock path (about
285 ps from the slice pin at SS) by 5% and its internal data path as well,
about 14 ps and more on each check. The input slew at the slices' scan pins
in the top is 31 to 35 ps, so the views' scalar checks lose little there.
The rest of the difference was not traced. Flat timing stays the measure of
the paths across the slice boundary.

Seen and left alone
-------------------

- Flat skew passes by 2.3 ps. The slices' pins now spread by 6.7 ps (3.5 ps
  before): the northern branch's input arrives 3.6 ps after the southern one.
- The slices' SRAM clock pins still reach about 352 ps from the slice pin
  (583.1 less 230.9), over the slice tree's 335 ps, and registers and SRAM
  pins together spread over about 91 ps against 65 ps. Three slice tree
  attempts have missed that (``slice-route-8``, ``-9``, ``-10``).
