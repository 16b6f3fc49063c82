Release 1.1
===========

Release 1.1 (tag ``v1.1``) is the signed-off design: ``slice-route-9`` with
``top-route-12``, as the flow builds them from a clean checkout of commit
``9715877``. No layout input changed after that commit, so the release
needs no new layout run. The release adds views that chip integration can
read without this project's tools, and the records below.

Recorded runs
-------------

``signoff run --record`` at each level, on the databases of the kept build
folder (out folders ``build/signoff/record_snap_slice`` and
``build/signoff/record_snap_top``):

.. code-block:: text

   SIGNOFF PASS snap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snap_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checks that were not applicable, with the tool's reasons:

.. list-table::
   :header-rows: 1

   * - check
     - level
     - reason
   * - ``frozen``
     - both
     - the configuration freezes nothing
   * - ``antenna``
     - both
     - the kit has no antenna rules
   * - ``rebuilt``
     - both
     - no ``[[rebuilt]]`` view is listed
   * - ``faults``
     - both
     - no ``[[fault]]`` is listed for this run
   * - ``levels``
     - slice
     - no macro is a hardened block with a gds and no netlist
   * - ``record``
     - both
     - 34 (slice) and 35 (top) figures were written to ``runs/signoff.csv``,
       not compared

The slice's figures equal those recorded for ``slice-route-9``. The top's
replace those of ``top-route-9``: setup +42.1 ps (was +41.7), hold +15.3 ps
(was +14.7), 135.18 mW (was 135.16), 178,139 um of wire.

Release runs
------------

``signoff run --release`` at each level after the recorded runs, out
folders ``build/signoff/release_snap_slice`` and
``build/signoff/release_snap_top``:

.. code-block:: text

   SIGNOFF PASS snap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks that were not applicable give the reasons above. ``record``
compared every recorded figure and passed (36 items at the slice, 37 at the
top); ``levels`` at the top found the slice's run passing; DRC took 1,119 s
at the top. The open row ``slice_clock_tree`` in ``signoff/pending`` is the
project's own (it names no check of the command), so it does not hold the
release open. The figures equal those of the recorded runs.

Static crossing of the record bits
----------------------------------

The top's static crossing from the slices' record data now names bits 61:60
alone (``u_slice*.exp_data[60]`` and ``[61]`` to
``u_export_merger.record_data[60]`` and ``[61]``). A slice drives those two
bits as constant 0, so its view gives them no clock. The crossings report of
``record_snap_top`` lists exactly these eight crossings for the record data,
two a slice; the other 62 bits do not appear, because they are timed on
``clk_core`` like any path of one clock:

.. code-block:: text

   func  u_slice0.exp_data[60]  asynchronous  u_export_merger.record_data[60]  clk_core  static/u_slice*.exp_data[60]
   func  u_slice0.exp_data[61]  asynchronous  u_export_merger.record_data[61]  clk_core  static/u_slice*.exp_data[60]
   (the same two lines for u_slice1 to u_slice3)

Hand-off
--------

``make handoff`` in the kept build folder, after the recorded runs, wrote 27
files with a manifest in 6 min 46 s, the parasitics, views and constraints
included. The new parts are these.

- Constraints: each level and mode is written by ``write_sdc`` from the final
  database (``scripts/handoff_sdc.tcl``), with SS and FF loaded together so
  that ``at_mean_arrival`` takes the register nearest the mean at both
  corners. Sign-off picks its reference register one corner at a time, and
  at the top the SS register lies 1.2 ps off the mean at FF. The read-back
  (``check-handoff-sdc``) gave, in ps:

  .. code-block:: text

     level      mode  corner     setup  sign-off    diff      hold  sign-off    diff
     snap_slice func  slow       20.44     20.44   +0.00     36.24     36.24   +0.00
     snap_slice func  fast      251.99    251.90   +0.09     11.55     11.55   +0.00
     snap_slice shift slow     5482.24   5482.20   +0.04     36.24     36.24   +0.00
     snap_slice shift fast     5647.98   5647.90   +0.08     11.55     11.55   +0.00
     snap_top   func  slow       42.12     42.12   +0.00     35.48     35.48   +0.00
     snap_top   func  fast      233.30    233.18   +0.12     15.31     15.31   +0.00
     snap_top   shift slow     5375.52   5375.50   +0.02     35.48     35.48   +0.00
     snap_top   shift fast     5566.70   5566.60   +0.10     15.31     15.31   +0.00
     check_handoff_sdc: PASS within 1.0 ps

  ``make test-handoff-sdc`` fails the check on a missing sign-off report and
  on a copy with ``enq_valid``'s budget moved by 20 ps (-19.91 ps apart).

- The top's abstract (``snap_top.lef``): 535 pins for 535 signal ports, VDD
  and VSS on M8 and M9 (80 M8 and 30 M9 straps a net), obstructions on M1 to
  M7. ``write_abstract_lef`` gave the supplies only short shapes at the die
  edge and obstructed M8 and M9 over the whole block, so the supply pins are
  written again from the straps. ``make test-top-views`` shows the abstract
  check (``flow/top/check_abstract.tcl``) failing on copies without VDD's M8
  shapes, without the ``clk_ring`` pin, and with an obstruction on M8. The
  check was moved into its own file after the tag; the views it passes are
  the same, byte for byte.

- The top's timing models, one session a corner. The fast view's worst
  clock-to-output is 71% of the slow view's (689.1 ps against 964.0 ps at
  ``scan_out[0]``); ``make test-top-views`` shows the check refusing a fast
  view copied from the slow one. ``write_timing_model`` wrote the latest
  ``clk_core`` clock tree path as the arrival at a slice's pin (212.1 ps at
  SS, below the earliest, 434.9 ps); both paths are written again through the
  slice views' trees (547.5 ps latest at SS).

- The slice's views were written one corner a session already; the clock to
  ``exp_valid`` is 475.3 ps slow, 350.0 ps typical and 278.2 ps fast at the
  smallest load.

The top's views against flat timing, with every port budget at zero and
without uncertainty or driving cells (``reports/snap_top_view_against_flat.txt``
in the hand-off), in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - SS view, flat, difference
     - FF view, flat, difference
   * - worst input setup (``scan_in[2]``)
     - 55.0, 115.1, -60.2
     - 29.7, 73.2, -43.5
   * - input setup, mean over 393 ports
     - -40.0
     - -25.8
   * - worst input hold (``trig_valid``, ``enq_hash[57]``)
     - 343.4, 375.7, -32.2
     - 269.0, 290.6, -21.6
   * - worst clock-to-output (``scan_out[0]``)
     - 1,022.0, 1,022.1, -0.2
     - 728.7, 728.2, +0.5
   * - earliest clock-to-output, most optimistic (``m_axis_tvalid``)
     - 808.5, 593.7, +214.8
     - 523.9, 382.9, +141.0
   * - reset input (``rst_core_n``)
     - -447.4, 29.2, -476.6
     - -314.6, 14.8, -329.4
   * - ``clk_core`` clock tree path, latest
     - 547.5, 547.5, 0.0
     - 396.2, 395.5, +0.8

The view's setup and hold arcs and its clock tree paths carry no derate, which
accounts for the input figures. It has one clock-to-output arc an output, the
latest, so the earliest is read late. It subtracts the clock latency from
the reset arcs. The integration notes ask for flat timing at chip level and
give these figures.

Hold buffers behind the slice's scan inputs
-------------------------------------------

All four slice scan inputs carry five hold buffers (``BUFx2`` RVT), three
ahead of the port buffer ``scan_in_buffer_3`` and two behind it. Read in the
slice alone at FF in ``shift`` (final netlist, SPEF and the hand-off SDC):

.. code-block:: text

   scan_in[3] -> u_export_fifo.entry_record[0][2]/SI   hold slack 35.8 ps
     hold8862 11.8, hold5187 11.4, hold8863 11.3, scan_in_buffer_3 9.6,
     hold8864 11.3, hold5188 11.8 (ps)
   reference register u_table/g_row[42].u_row.tail[7] clocked at 170.0 ps,
   capture register at 189.5 ps, uncertainty 8.0 ps, hold time 5.0 ps

The minimum input delay is 0 from the reference register's clock, and the
capture register is clocked 19.5 ps later, so the check needs 32.5 ps after
the reference edge. The five buffers give 57.6 ps; without them the slack
would be about -21.8 ps. Three would meet the check and four the flow's hold
margin of 20 ps, so one buffer (about 11 ps) is beyond the margin.
``scan_in[0]`` to ``[2]`` read the same (36.9, 38.9 and 36.2 ps of slack,
five buffers each).

At SS the five buffers cost 136 ps on the flat path from the top's
``scan_in[2]`` into ``u_slice0``, which is the block's worst setup path in
flat timing (+7.7 ps; the top adds an input buffer and eight repeaters of
378 ps on its way there). In the block the slice's hold budget at its scan
inputs is pessimistic: the top's route to each slice scan input is several
hundred ps long, while the slice is built for a minimum delay of 0 at its
pin. A slice scan-input minimum delay that counts the top's route would let
hold repair drop most of these buffers; it changes the slice's layout and
goes with the next layout job.

Flat timing on a bad clock-group file
-------------------------------------

``tests/flat_timing/run.sh`` now has two cases in which each corner session
writes a passing result and then no clock-group file, or a line cut short
(the sessions are replaced by ``tests/flat_timing/sta_stub.sh``). Both fail
the run:

.. code-block:: text

   flat_timing: FAIL slow func wrote no clock groups; slow shift wrote no clock groups; fast func wrote no clock groups; fast shift wrote no clock groups
   flat_timing: FAIL slow func clock group line not understood: top registers	2943	485.4; ...

Clean checkout
--------------

A fresh clone of ``v1.1`` (commit ``d23236c``) with an empty build folder ran
``make -k signoff`` in 2 h 11 min (7,882 s, exit 0) and then ``make handoff``
in 10 min (603 s, exit 0). As in the earlier clean build, the slice's ECO
needed its second attempt (two violations after the first; the nets were
ripped up and routed again).

- ``signoff run`` at ``snap_slice``: **SIGNOFF PASS**, 28 checks (``lock`` has
  nothing to compare in a clone outside the project's folder). Setup +20.4 ps,
  hold +11.6 ps, skew 65.7 ps, 31.86 mW, drop 0.83%, 32,917 placed cells.
- ``signoff run`` at ``snap_top``: **SIGNOFF PASS**, 29 checks. Setup +42.1 ps,
  hold +15.3 ps, skew 90.0 ps, 135.18 mW, drop 1.34%, 23,411 placed cells,
  110,148 cells over all levels.
- Own checks: flat timing **PASS** (setup +7.7 ps at SS, hold +35.5 ps at SS
  and +8.4 ps at FF in ``shift``, +10.4 ps in ``func``; insertion 583.0 ps and
  skew 97.7 ps at SS, 419.4 ps and 87.0 ps at FF), floorplan at both levels
  (53.0%, channels 10.8 um), SLVT 14.7% and 27.6%, scan shift through 4 and
  20 chains, four-state reset at both levels, every broken-netlist case
  caught, ``check_drop`` 2.17%.
- ``make handoff``: 27 files, manifest at commit ``d23236c`` with the tree
  ``clean``. The SDC read-back gave the table above to the hundredth of a ps,
  the view checks passed, and the top's SDC, slow view and abstract are the
  same byte for byte as those of the kept build folder.

Every figure equals the README's.

Seen and left alone
-------------------

- ``slice_clock_tree`` stays open, as in ``runs/route_6.rst``.
- The top's view sessions report 59 drivers without parasitics (clock load
  cells and a reset synchronizer's output); they were not checked to be
  unconnected.
- In one of four runs, the flat fast session of ``compare_top_model.tcl``
  stopped on a Tcl error ("invalid command name"). The arrival loop was
  written again, and three later runs passed; the cause was not found.
- The kit's clock gates carry a condition on their clock arc, so OpenSTA with
  the kit's libraries as installed passes no rising edge through a gate in
  ``shift``. The sign-off and the hand-off read-back time copies without the
  condition. The project's flat timing reads the kit's libraries and holds
  the scan flops' own SE pins at 1 in ``shift`` in place of the port, so
  that the gates pass the clock. A chip team that times ``shift`` with the
  hand-off SDC and the kit's libraries as installed must do one of the two.
- TT is not part of the SDC read-back.
