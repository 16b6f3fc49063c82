Fifth pass: a clean-checkout sign-off, and a slice clock trial (slice-route-10)
================================================================================

Clean checkout, ``make -k signoff``
-----------------------------------

A fresh clone of commit ``ed76b87`` with an empty build folder ran
``make -k signoff`` (default thread counts: 8 for the stages, 12 for detailed
routing, 6 at the top; ``signoff run`` with 8 jobs) in 2 h 33 min. Its
placed slice database was byte-identical to the one in the kept build folder,
and every figure below equals ``slice-route-9`` and ``top-route-10``, so those
runs rebuild from committed files.

- ``signoff run`` at ``snap_slice``: **SIGNOFF PASS**, 28 checks. Setup
  +20.4 ps at SS, hold +11.6 ps at FF, clock skew 65.7 ps, port skew 43.9 ps,
  clock slew 44.7 ps (TT), 31.86 mW, drop 0.83%, 32,917 placed cells.
- ``signoff run`` at ``snap_top``: **SIGNOFF PASS**, 29 checks (DRC in
  1,760 s). Setup +32.3 ps at SS, hold +15.2 ps at FF, clock skew 88.5 ps,
  port skew 42.7 ps, clock slew 41.6 ps (TT), 135.16 mW, drop 1.34%,
  23,407 placed cells. This is ``top-route-10``, the flow with the routed
  trim of the top's register tree; ``top-route-9`` had setup +41.7 ps.
- Own checks: floorplan, scan and channel checks pass at both levels
  (channels 10.8 um), SLVT 14.7% and 27.6%, scan shift through all chains,
  reset four-state simulation at both levels, the broken-netlist cases of
  ``test-sims`` each fail as they must, ``check_drop`` 2.17%.
- Flat timing fails on insertion only: setup +1.9 ps (SS, ``func``), hold
  +39.4 ps at SS and +8.1 ps at FF (``shift``), insertion 617.9 ps at SS
  (limit 595) at ``u_slice2/u_node_memory.g_bank[1].u_sram/u_macro/clk``,
  skew 94.6 ps at SS (passes), 427.3 ps and 80.3 ps at FF. The report is
  ``flat_timing_top_route_10.txt`` (identical but for its run time).

The arrival table of that report shows two late groups at SS: each slice's
SRAM clock pins (latest 614.4 to 617.9 ps, 21 ps after the slice's latest
register), and the top's own registers (latest 616.9 ps, mean 551.6 ps).
Either alone keeps insertion over 595 ps.

Trial: slice tree branch split and SRAM buffers at the pin (``slice-route-10``)
-------------------------------------------------------------------------------

Cause read in ``slice-route-9`` (routed, SS, extracted): four last-level
branch nets of the register tree (``clknet_4_5``, ``_9``, ``_12``, ``_13`` of
``clk_core_regs``) each spread their leaf buffers over 75 to 132 um beside
the SRAM bands; their farthest leaf buffer inputs arrived up to 38 ps after the
branch buffer's output with 116 ps of slew. Those leaves held the slice's
latest registers, and the SRAM clock buffers copied from them (beside their
leaf buffer, up to 41 um of wire to the SRAM's 25 fF pin) gave the latest SRAM
clock pins (384.2 ps against the latest register at 363.1 ps).

The trial (``runs/slice_route_10.patch``, not in the flow) split each
last-level branch net over 50 um into up to three groups by k-means, each with
a copy of the branch buffer fed from its input net (6 nets, 8 copies), and
placed each SRAM clock buffer at its SRAM's clock pin.

Same probe (register and SRAM clock pin arrival, SS, slice alone):

============================  ============  ==============  ===========
database                      latest reg.   latest SRAM     regs + SRAMs
============================  ============  ==============  ===========
slice-route-9, tree estimate  333.7         356.0           86.5
slice-route-10, tree estimate 324.9         334.3           64.8
slice-route-9, routed final   363.1         384.2           90.7
slice-route-10, routed        360.9         361.2           63.1
============================  ============  ==============  ===========

Global route had no overflow and +51.8 ps of setup after its repair (188 hold
buffers). Routed and extracted, the mean register arrival rose 7.5 ps, setup
read -13.7 ps at SS in the ECO's own timing (``slice-route-9``: -22.9 ps,
which its SLVT swaps closed) with 47 slew misses (none), and the ECO's
incremental route failed four times: a pin without access point, then 4 to 5
violations held at the M2 pins of ``u_node_memory.g_bank[1]``, next to its
new clock buffer. The run stopped there; no GDS or sign-off run was made.

The trial takes the slice's latest sink 23 ps earlier and its spread within
the planned 65 ps, but it does not close flat insertion: the top's own
registers reach 616.9 ps in the same flat run, and they are not touched by a
slice change. Left open: the ECO's route at the SRAM pin (the buffer would
move one site row out of the pin's access), and the top's late gated
registers.

Build folder after a clean run
------------------------------

After the clean run, ``make -n signoff`` in its build folder wanted the whole
top again: the top's first synthesis ran before the slice views existed, the
flow's macro check marked that netlist, and ORFS then synthesized the top a
second time with the views inside the database step, leaving the netlist newer
than the check's mark. The top's database step now checks the new netlist and
sets the mark before the database (``flow/top.mk``). With the dates set in
that order by hand, ``make -n signoff`` in the clean run's build folder runs
only the sign-off commands; the recipe itself has not yet run from a clean
checkout.
