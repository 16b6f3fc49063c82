# Skowhegan-SNAP

Skowhegan-SNAP is the flow-ordering snapshot engine of a switch traffic
manager. Each of its four slices mirrors the packet linked lists of 64 egress
queues, and on a trigger walks one queue from its head to the tail captured at
the trigger, while enqueues and dequeues continue, and reports the bytes and
packets of every flow found in it as 64-bit records on an AXI4-Stream. The
design is four identical `snap_slice` partitions under a shared `snap_top`, on
ASAP7 with the current SRAM release (58 macros: ten 128x64 and four 256x32 a
slice, two 256x32 at the top), to close at 900 MHz at SS (0.63 V, 100 C).

![placed slice](runs/snap_slice_place.png)

The placed slice (run `slice-place-4`): six node banks in the north band, two
node banks and the two scratch banks in the south band, the four link banks
at the west end, in facing pairs around their pin channels.

## State

The design is at its trial netlist: full RTL at both levels, the testbench
passing, and both levels placed. Nothing is clock-tree synthesized, routed or
signed off yet, so the design is **not signed off**. The open items stand in
`signoff/pending`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| walk rate | at most 200 cycles per 100 nodes | 200 | bench `workload` (RTL) |
| enqueue visibility | at most 5 cycles | 0 | bench `workload` (RTL) |
| stream rate under overload | one record a cycle | 100 records per 100 cycles | bench `overload` (RTL) |
| slice cells | 25,000 planned | 28,021 synthesized, 25,348 placed (taps aside) | `slice-place-4` |
| top cells of its own | 14,000 planned | 19,792 synthesized (open) | `top-place-4` |
| slice setup at SS, placed, ideal clocks | within 55 ps of met | +153.9 ps (`func`), +5,487 ps (`shift`) | `slice-place-4`, `make timing-modes` |
| top setup at SS, placed, ideal clocks | within 55 ps of met | +86.5 ps (`func`), +5,530 ps (`shift`) | `top-place-4`, `make timing-modes` |
| slice utilization at the start | 53% | 53.1% | `slice-place-4` |
| top utilization at the start | 53% | 74.8% with the slices (open: the slices alone fill 71% of the planned outline) | `top-place-4` |
| channels between slices | at most 12 um | 10.8 um | `top-place-4` |
| SLVT share | at most 32% of cells | slice 18.6%, top 30.8% | `slice-place-4`, `top-place-4` |
| insertion delay, skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| static IR drop | 2.5% (top 1.5, slice 1.0) | not measured | |
| coverage | 90% of lines and branches | passes at the top | `signoff --only coverage` |
| mutants | 85% of all, 70% of control | top 28 of 30 and 19 of 20, slice 29 of 30 and 18 of 20 | `signoff --only mutants` (CI) |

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
