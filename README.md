# Skowhegan-SNAP

Skowhegan-SNAP is the flow-ordering snapshot engine of a switch traffic
manager. Each of its four slices mirrors the packet linked lists of 64 egress
queues, and on a trigger walks one queue from its head to the tail captured at
the trigger, while enqueues and dequeues continue, and reports the bytes and
packets of every flow found in it as 64-bit records on an AXI4-Stream. The
design is four identical `snap_slice` partitions under a shared `snap_top`, on
ASAP7 with the current SRAM release (58 macros: ten 128x64 and four 256x32 a
slice, two 256x32 at the top), to close at 900 MHz at SS (0.63 V, 100 C).

## State

Both levels sign off from a clean checkout and the project's own checks pass,
flat timing included: `make -k signoff` on a fresh clone of commit `9715877`
with an empty build folder (2 h 30 min) gave **SIGNOFF PASS** at `snap_slice`
(`slice-route-9`) and at `snap_top` (`top-route-12`, the top's block clock
tree with SLVT repeaters on two trunk segments, built on the views of
`slice-route-9`), and every own check passed: flat timing with insertion
583.0 ps and skew 97.7 ps at SS (limits 595 ps and 100 ps), floorplan and
channels, SLVT share, scan shift, four-state reset, the broken-netlist cases
and the combined drop. Its figures equal those of the runs made in the kept
build folder. `runs/signoff.csv` holds the recorded figures of
`slice-route-9` and `top-route-9` (`signoff run --record`); later top runs
were signed off without `--record` (the check `record` finds their figures
within 2% of it), and their figures are in `runs/route_5.rst` and
`runs/route_6.rst`.

- Closed in the last passes: flat insertion (617.9 ps in `top-route-10`),
  at its cause: the tree from the port to the slice pins took about 263 ps
  against 240 ps, each LVT repeater 23 to 37 ps; it now takes 224 to 231 ps.
  Before that: the slice's data slew and clock slew, the top's hold at the
  first flop of a chain and its clock slew, flat setup, hold and skew, and
  the sign-off of both levels from a clean checkout. The routed database of
  each level goes through a hold and slew ECO (`flow/eco.tcl`); the top's
  free leaves and clock gates are balanced to its gated registers, its trunk
  wires are spaced from their neighbours, and its register tree is trimmed
  towards the slices' mean at the tree step and on the routed database.
- Open (`signoff/pending`, row `slice_clock_tree`): inside the slice the SRAM
  clock pins reach up to 352 ps from the slice pin, over the slice tree's
  335 ps, and registers and SRAM pins together spread over about 91 ps
  against 65 ps. Three attempts have missed it; the last
  (`slice-route-10`, kept out of the flow as `runs/slice_route_10.patch`)
  met both in the slice alone, but its routed ECO did not close.
- Flat skew passes by 2.3 ps, and flat hold at FF by 8.4 ps.
- The slice's views are written without the SDC's derates
  (`write_timing_model` gave identical views with and without them), so the
  top's sign-off reads the checks at the slice inputs optimistically (setup
  +42.1 ps on `scan_in[2]` into `u_slice0` against +7.7 ps flat); flat timing
  is the measure of those paths. The rest of that difference was not traced.

`runs/route_5.rst` and `runs/route_6.rst` give the causes, the fixes and what is left.

Release 1.0 (tag `v1.0`) was cut from the second pass with its misses listed;
`runs/release_1_0.rst` records its `signoff run --release`.

![routed slice](runs/snap_slice_route.png)

The routed slice (run `slice-route-9`): six node banks in the north band,
two node banks and the two scratch banks in the south band, the four link
banks at the west end. The routed top is in `runs/snap_top_route.png`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| walk rate | at most 200 cycles per 100 nodes | 200 | bench `workload` (RTL) |
| enqueue visibility | at most 5 cycles | 0 | bench `workload` (RTL) |
| stream rate under overload | one record a cycle | 100 records per 100 cycles | bench `overload` (RTL) |
| slice cells | about 28,000 (measured at 64 queues) | 27,922 synthesized, 32,917 placed | `slice-route-9`, `signoff` |
| top cells of its own | about 19,800 (measured) | 19,792 synthesized, 23,411 placed; 155,079 placed with four slices against the requirements' estimate of about 114,000 | `top-route-12`, `signoff` |
| slice setup and hold, routed | met at SS and FF | setup +20.4 ps at SS (`func`) after 24 SLVT swaps (-23.0 ps before), hold +11.6 ps (FF) | `slice-route-9`, `signoff` |
| slice clock tree | at most 335 ps from the pin (aim 300), 65 ps skew over registers and SRAM clock pins | mean register arrival 296.7 ps at SS, skew 65.7 ps (sign-off figure); clock slew 44.7 ps at TT; in flat timing (SS) registers up to 331.1 ps and SRAM clock pins up to 352.2 ps from the slice pin, together spread over about 91 ps (open) | `slice-route-9`, `signoff`; `top-route-12`, `make flat-timing` |
| slice slew, routed | 320 ps | 0 pins over, 301.3 ps worst (SS) | `slice-route-9`, `signoff` |
| clock gate to its registers | at most 76 ps | slice 44.8 ps, top 45.1 ps (tree step) | `slice-route-9`, `top-route-9` |
| top tree, port to slice pins | at most 240 ps, pins within 10 ps | 224.2 to 230.9 ps at SS (routed, extracted), within 6.7 ps; 26.6 to 26.8 ps of slew at the pins | `top-route-12` |
| slice utilization at the start | 53% | 53.0% | `slice-route-9`, `make check-final-slice` |
| top's own cell density | outside the slices (the 53% start is the slice's) | 13.3% at placement | `top-route-2` |
| channels between slices | at most 12 um | 10.8 um | `top-route-12`, `make check-final-top` (clean checkout) |
| SLVT share | at most 32% of cells | slice 14.7%, top 27.6% | `slice-route-9`, `top-route-12`, `make check-slvt` (clean checkout) |
| flat timing | setup and hold met, insertion 595 ps, skew 100 ps | setup +7.7 ps at SS (`func`), hold +35.5 ps at SS and +8.4 ps at FF (`shift`); insertion 583.0 ps and skew 97.7 ps at SS; 419.4 ps and 87.0 ps at FF | `top-route-12` with `slice-route-9`, `make flat-timing` (clean checkout) |
| top setup and hold, routed | met at SS and FF | setup +42.1 ps (`func`, SS), hold +15.3 ps (FF); clock skew 90.0 ps, port skew 39.8 ps, clock slew 42.1 ps (TT) | `top-route-12`, `signoff` (clean checkout) |
| reset with all flops unknown | no control output unknown | passes at both levels | `top-route-12`, `slice-route-9`, `make reset-xsim` (clean checkout) |
| static IR drop | 2.5% (top 1.5, slice 1.0) | slice 0.83%, top 1.34% with each slice at its own power, together 2.17% (estimates, derived SRAM views) | `slice-route-9`, `top-route-12`, `signoff`, `check_drop.py` |
| SRAM power (B2) | 1.6 mW a 128x64, 1.2 mW a 256x32 | 128x64 1.610 mW, 256x32 1.213 mW internal at 900 MHz (estimates, `slice-route-5`); slice 31.86 mW and top with slices 135.18 mW at TT on the workload | `slice-route-5`, `slice-route-9`, `top-route-12`, `signoff` |
| scan chains | 4 a slice, 3 + 1 at the top, under about 1,000 flops, within 10% | slice 939 to 940; top 979 a `clk_core` chain, 176 on `clk_ring`; every chain shifts | `slice-route-9`, `top-route-12`, `make scan-shift` (clean checkout) |
| coverage | 90% of lines and branches | top 99.35% and 98.91%, slice 98.97% and 98.70% | `signoff --only coverage` (CI) |
| mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20, slice 30 of 30 and 20 of 20 | `signoff --only mutants` (CI) |

Power figures rest on the derived SRAM views (0.889 pJ and 0.667 pJ an
edge), which are estimates.

## RTL freeze

The RTL is frozen at commit `6935169`. Later RTL changes need a reason from a
report, a review or a failing test, written in the commit. The outlines are:

| partition | die (um) | derivation |
| --- | --- | --- |
| `snap_slice` | 149.904 x 112.320 | 3,621.1 um2 of cells with scan and 5,016.0 um2 of macros at 53% give 16,296 um2 of core; the plan's 150 x 112 aspect scaled to it, plus 1.08 um margins, on the 0.432 x 0.54 um grid (core 147.744 x 110.160 um, 53.1%) |
| `snap_top` | 190.080 x 500.040 | 6 um west strip + 149.904 um slice + 10.8 um channel + 24 um east strip wide; four slices and three 10.8 um channels (10 um rounded to the row grid, within 12 um) plus a 16 um north band tall |

The top is the parent, so the 53% start applies to the slice alone; the top's
outline follows from the slices, the channels of at most 12 um and the strips.
Both floorplan scripts take these sizes as fixed values.

## Building

The project needs the machine's tools: OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from it is signed off. `make model` also installs Rumur
(Debian package `rumur`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants at both levels, the slice through placement, the floorplan and scan check, the own checks' bad-input tests, and `signoff --early` at both levels |
| `make -k signoff` | every level from a clean checkout to GDS, `signoff run` at the slice and then the top, and the project's own checks (below); `-k` keeps one miss from hiding the others |
| `make gds-slice` | the slice through synthesis, floorplan, power grid, scan swap, placement, scan stitching, clock tree, routing, fill and GDS in `build/snap_slice` |
| `make views-slice gds-top` | the slice's LEF and one Liberty view a corner (each in a session of its own), then the top to GDS in `build/snap_top` |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make handoff` | the views for chip integration in `build/handoff`, with a manifest of sizes, checksums and the commit |
| `make timing-modes` | setup slack of both placed levels in the `func` and `shift` sign-off modes |

The project's own checks cover what `signoff` does not measure. Each fails
when it cannot run, and each was seen to fail on a bad input.

| target | script | checks |
| --- | --- | --- |
| `flat-timing` | `scripts/flat_timing.tcl` | setup and hold of the top with every slice flat (both final netlists, each slice's SPEF by instance), every mode and corner; insertion from `clk_core` to every register and SRAM clock pin (595 ps) and the skew over them (100 ps) |
| `scan-shift` | `scripts/scan_shift.sh` | a pattern shifted through every chain of both final netlists, each chain's length and polarity |
| `reset-xsim` | `scripts/reset_xsim.sh` | four-state simulation in Icarus from all-X flops and SRAM words: no control output unknown after reset |
| `check-final-slice`, `check-final-top` | `scripts/check_floorplan.tcl`, `scripts/check_channels.tcl` | utilization at the start, macros, pins, routing layers, scan chains, channels between slices |
| `check-slvt` | `scripts/check_slvt.tcl` | SLVT share of the cells at each level (32%) |
| `check-drop` | `scripts/check_drop.py` | the drop of top and slice together from the two sign-off reports (2.5%) |
| `power-sources` | `scripts/power_sources.tcl` | the committed feed points (`signoff/*_power.toml`) against the top's grid |

`make test-checks` (in CI), `make test-sims` and `make test-flat-timing` run
the bad inputs.

Each stage depends on a content stamp under `build/stamps` (written by
`scripts/stamp.sh`), so a stage is redone when the content of its scripts,
settings, constraints or RTL changes, not their dates, and a new checkout
over a kept build folder starts where the folder stands.

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/snap-build build`. Thread counts are fixed (8 for the
slice's stages, 6 for the top's, 12 for detailed routing) so that runs
repeat.

## Documents

- `doc/specification.rst`: the design, clocking, floorplan and budgets.
- `doc/interface.rst`: ports, registers, records and the cycle rules.
- `doc/design_review.rst`: the review of the plan and what covers each case.
- `doc/model_check.rst`: the Murphi models and their results.
- `runs/`: the table of runs and a record of each run that decided something.
