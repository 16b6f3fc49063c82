Seventh pass: the ring endpoint and the export FIFO (top-route-13)
==================================================================

Cause
-----

Two RTL faults were mended at commits ``c965061`` and ``e1deeb3``. The ring
endpoint decided a waiting answer once, when the access was accepted, so a
core reset that reached its synchronizer one ring cycle later still let a
success leave in ring cycle *r* + 7, or in the first free slot as late as
*r* + 43. It now sends code 2 from the first cycle in which it sees the core
in reset and keeps code 2 until the answer leaves. The export FIFO drove
record bits 61:60 as 0 at every ``QUEUES``; it now keeps constant only the
bits above the ``QW``-bit local queue, and the two sign-off entries on those
bits are written from ``QUEUES`` by ``scripts/record_waivers.py``.

At 64 queues the FIFO is equal to that of ``99f4f02``
(``tests/equiv/export_fifo.sh 99f4f02``: 597 equivalence cells proven; at
96 queues the same script fails, as it must), and the slice's synthesized
netlist is the same as that of ``99f4f02`` line for line once the Yosys
source attributes, which carry line numbers, are left out. The slice was
therefore not changed; the top, which holds the endpoint, needed a new
layout run.

The build folder was empty at the start, so both levels were built by the
flow from the committed files of ``48bde35``; the flat-timing ECO stage
below was then added at ``75ea8da``. The build folder was empty once more
after that, and both levels were built again from the committed files of
``75ea8da``. That build repeated what it measured again: the same ECO
attempts and cell counts at both levels, the flat-timing report after the
ECO line for line, and the same picture of the routed top
(``snap_top_route.png``). The figures before the flat-timing ECO come from
the first build only, and the sign-off figures below from the second.

``slice-route-9`` again
-----------------------

The slice's flow repeated ``slice-route-9`` exactly: the ECO needed its
second attempt again, ``eco_vt`` gave setup +20.4 ps, and ``signoff run``
at ``snap_slice`` gave **SIGNOFF PASS** (29 checks, ``record`` 36 of 36
figures equal to those recorded for ``slice-route-9``).

``top-route-13`` as the flow left it
------------------------------------

Global route: setup +4.6 ps at the flow's 30 ps margin, no overflow, 295
hold buffers. The hold and slew ECO needed two attempts (one violation left
by the first), added 16 cells and moved the delay cell ahead of the top's
register tree to SLVT (top registers at 513.5 ps against the slices'
505.6 ps).

- ``signoff run`` at ``snap_top``: **SIGNOFF FAIL**, ``slack`` and
  ``record``. Setup -2.9 ps at SS from ``scan_in[1]`` to ``u_slice0``, the
  one endpoint of 7,094 that missed.
- Flat timing with ``slice-route-9``: **FAIL**. Setup -27.2 ps at SS on the
  same chain (``u_slice0/u_export_fifo.entry_record[1][8]``, SI), -9.0 and
  -8.4 ps on ``u_slice3``'s export FIFO from the top's
  ``u_record_buffer/sram_count[1]``; hold -23.4, -19.7, -18.1 and -8.5 ps at
  FF on ``u_export_merger/record_data[33]``, ``[32]``, ``[54]`` and
  ``[59]`` from ``u_slice2``.

The endpoints came from ``scripts/flat_timing.tcl`` with
``FLAT_TIMING_LIST_BELOW=15``. Read path by path:

- ``scan_in[1]`` runs about 620 um from the north-west pin along the north
  band and down the east strip to ``u_slice0``, through eight ``BUFx12f``
  repeaters. The router laid four of the 77 um spans on M2 and M3
  (36 to 46 ohm/um, against 19 on M5), where each took 45 to 57 ps. The
  other three chains into ``u_slice0`` read +10.4 to +33.4 ps.
- The four record bits are captured behind ``clkbuf_leaf_107_clk_core``,
  which took 119.9 ps at FF into 27.8 fF. The paths from ``u_slice2`` were
  85 ps long and had over 200 ps of setup slack at SS.
- ``exp_ready`` to ``u_slice3`` passes seven hold buffers on
  ``sram_count[1]`` (205 ps at SS) and then two RVT and LVT cells driving
  17 and 25 fF of wire (81 and 103 ps). Every path through those cells had
  over 60 ps of hold slack at FF.

Flat-timing ECO
---------------

A stage of its own (``flow/top/eco_flat.tcl``) runs on the database that
the hold and slew ECO saved (``6_1_eco.odb``) and takes its orders from
``flow/top/flat_eco.txt``:

- The nine nets of the ``scan_in[1]`` chain are routed on M4 and M5 only.
  The incremental global router ignored a changed layer range, and it
  produced no guides on a database whose kept nets had lost theirs, so the
  stage writes each net's guides itself: a via stack at each pin, one M4 run
  and one M5 run, each five gcells wide. On a copy of the routed top this
  took the chain from -2.9 ps to +47.1 ps in the top's own timing.
- Four, four, four and three ``BUFx2`` ahead of the four record bits.
- ``u_record_buffer/_10606_``, ``_10608_``, ``u_export_merger/_853_`` and
  ``place1706`` to SLVT, on the same footprint.

The first attempt left three violations (a short with ``record_data[48]``
beside a new buffer, and two spacing markers of
``scan_enable_tree_1_84_net``); the second, with those two nets routed
again, was clean in 476 s.

Figures after the ECO
---------------------

- Flat timing with ``slice-route-9`` (``flat_timing_top_route_13.txt``):
  **PASS**. Setup +5.5 ps at SS (``scan_in[3]`` into ``u_slice0``), hold
  +32.5 ps at SS and +8.7 ps at FF (``shift``; +10.8 ps in ``func``),
  insertion 575.1 ps at SS and 426.7 ps at FF, skew 95.0 ps at SS and
  91.9 ps at FF.

Sign-off of ``top-route-13``
----------------------------

From the build of ``75ea8da``:

- ``signoff run`` at ``snap_slice``: **SIGNOFF PASS** (29 checks, ``record``
  36 of 36).
- ``signoff run --record`` at ``snap_top``: **SIGNOFF PASS** (29 checks; 35
  figures written to ``signoff.csv``). Setup +28.3 ps at SS (``func``,
  ``scan_in[3]`` to ``u_slice0``), hold +15.1 ps at FF
  (``u_export_merger/record_data[31]`` to the record buffer's SRAM), clock
  skew 82.0 ps, port skew 44.4 ps at FF, clock slew 44.3 ps at TT, power
  135.07 mW at TT on the workload, drop 1.34% (estimates), 23,541 placed
  cells and 110,152 logic cells over all levels, coverage 99.35% of lines
  and 98.64% of branches, mutants 29 of 30 and 20 of 20 (the one survivor
  is the one argued in the specification, Test plan).
- Own checks: ``check-final-slice``, ``check-final-top``, ``check-slvt``
  (14.7% and 27.6%), ``power-sources``, ``scan-shift`` (slice 939 to 940,
  top 176 to 979), ``reset-xsim`` at both levels, ``views-top`` and
  ``check-drop`` (2.17% together) pass. The top's clock reaches the four
  slice pins in 218.7 to 223.0 ps at SS (``sta`` on the top's netlist and
  SPEF with its flow constraints).
- The top's views against flat timing (``compare-top-model``): worst input
  setup requirement ``scan_in[3]`` 65.7 ps in the view against 125.0 ps
  flat at SS; the views read hold on the outputs up to 226 ps optimistic.

Hand-off
--------

``make handoff`` first stopped in ``check-handoff-sdc``: the top's SDC, with
one reference register for SS and FF, read setup 2.03 ps better than the
sign-off at SS (30.32 against 28.29 ps, ``scan_in[3]`` into ``u_slice0``).
The reference register's midway arrival was 0.8 ps from the SS mean, but
its late arrival differs from that of the register that the sign-off picks
at SS; the register nearest both corners' picks, late and early, is 2.47 ps
off. From ``7e7656a`` the hand-off SDC is written per corner in a session of
that corner alone, and every read-back slack is within 0.05 ps of the
sign-off; ``make handoff`` then wrote 35 files, and again from a clean tree
(manifest at ``4c7b213``, tree clean).

Left as they are: flat setup (+5.5 ps), flat hold at FF (+8.7 ps) and flat
skew (95.0 ps against 100 ps) are thin, and the slice tree's SRAM clock pins
(352.1 ps against 335 ps) stay open in ``signoff/pending``.
