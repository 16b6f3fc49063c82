# Skowhegan-SNAP

Skowhegan-SNAP is the flow-ordering snapshot engine of a switch traffic
manager. Each of its four slices mirrors the packet linked lists of 64 egress
queues, and on a trigger walks one queue from its head to the tail captured at
the trigger, while enqueues and dequeues continue, and reports the bytes and
packets of every flow found in it as 64-bit records on an AXI4-Stream. The
design is four identical `snap_slice` partitions under a shared `snap_top`, on
ASAP7 with the current SRAM release (58 macros: ten 128x64 and four 256x32 a
slice, two 256x32 at the top), to close at 900 MHz at SS (0.63 V, 100 C).

![routed slice](runs/snap_slice_route.png)

The routed slice (run `slice-route-9`): six node banks in the north band,
two node banks and the two scratch banks in the south band, the four link
banks at the west end. The routed top is in `runs/snap_top_route.png`.

The design is `slice-route-9` with `top-route-13`. Both layouts were built
by the flow from the committed files of commit `75ea8da` in an empty build
folder, and the figures below come from that build unless a row names
another run; an earlier build gave the same flow and flat-timing figures.
Release `v1.1` (`d23236c`) holds `slice-route-9` with `top-route-12`, whose
top was built from an earlier RTL.

| target | limit | measured | run (commit) |
| --- | --- | --- | --- |
| walk rate | at most 200 cycles per 100 nodes | 200 | bench `workload` on the RTL (`6935169`), repeated on both final netlists by `gatesim` |
| enqueue visibility | at most 5 cycles | 0 | bench `workload` (`6935169`) |
| stream rate under overload | one record a cycle | 100 records per 100 cycles | bench `overload` (`6935169`) |
| top setup and hold, routed | met at SS and FF | setup +28.3 ps (`func`, SS), hold +15.1 ps (FF); clock skew 82.0 ps, port skew 44.4 ps (FF), clock slew 44.3 ps (TT) | `top-route-13`, `signoff` (`75ea8da`) |
| slice setup and hold, routed | met at SS and FF | setup +20.4 ps (`func`, SS), hold +11.6 ps (FF); skew 65.7 ps over registers | `slice-route-9`, `signoff` (`75ea8da`) |
| flat timing, both levels from netlists and SPEF | setup and hold met, insertion 595 ps, skew 100 ps | setup +5.5 ps (SS), hold +32.5 ps (SS) and +8.7 ps (FF); insertion 575.1 ps and skew 95.0 ps at SS, 426.7 ps and 91.9 ps at FF | `top-route-13` with `slice-route-9`, `make flat-timing` (`75ea8da`) |
| top tree, port to slice pins | at most 240 ps, pins within 10 ps | 218.7 to 223.0 ps at SS (`sta` on the top's netlist and SPEF with its flow constraints) | `top-route-13` (`75ea8da`) |
| slice tree | at most 335 ps from the pin, 65 ps over registers and SRAM clock pins | registers up to 331.0 ps, SRAM clock pins up to 352.1 ps, spread about 91 ps (open) | `slice-route-9` in flat timing with `top-route-13` (`75ea8da`) |
| clock gate to its registers | at most 76 ps | slice 44.8 ps, top 44.9 ps (tree step, SS) | `slice-route-9`, `top-route-13`, flow log (`75ea8da`) |
| static IR drop | 2.5% (top 1.5, slice 1.0) | top 1.34%, slice 0.83%, together 2.17% (estimates) | `top-route-13`, `slice-route-9`, `signoff` and `check_drop.py` (`75ea8da`) |
| power | none given | block 135.07 mW, slice 31.86 mW at TT on the workload (estimates) | `top-route-13`, `slice-route-9`, `signoff` (`75ea8da`) |
| cells | about 114,000 for the block | 110,152 logic cells over all levels (`all_levels_cells`); 155,209 placed | `top-route-13`, `signoff` (`75ea8da`) |
| SLVT share | at most 32% of cells | slice 14.7%, top 27.6% | `make check-slvt` (`75ea8da`) |
| channels between slices | at most 12 um | 10.8 um | `make check-final-top` (`75ea8da`) |
| slice utilization at the start | 53% | 53.0% | `make check-final-slice` (`75ea8da`) |
| scan chains | 4 a slice, 3 + 1 at the top, under about 1,000 flops | slice 939 to 940; top 979 a `clk_core` chain, 176 on `clk_ring`; every chain shifts | `make scan-shift` (`75ea8da`) |
| reset with all flops unknown | no control output unknown | passes at both levels | `make reset-xsim` (`75ea8da`) |
| coverage | 90% of lines and branches | top 99.35% and 98.64%, slice 98.97% and 98.27% | `top-route-13`, `slice-route-9`, `signoff` (`75ea8da`) |
| mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20, slice 30 of 30 and 20 of 20 | `top-route-13`, `slice-route-9`, `signoff` (`75ea8da`) |

The two cell figures count different things, as the sign-off defines them.
`all_levels_cells` is the top's synthesized netlist less buffers and ties
(18,284) plus the same count of the slice (22,967) for each of its four
copies, which is the measure that the requirements' estimate of about
114,000 compares with. The placed count (23,541 at the top and 32,917 in each
slice) holds every cell of the final layouts, clock tree, repair and hold
buffers included, without fill, decap and taps. Power and drop rest on
derived SRAM views (0.889 pJ and 0.667 pJ an edge) and are estimates.

## State

The design is signed off: `signoff run` gives SIGNOFF PASS at `snap_slice`
(29 checks) and at `snap_top` (29 checks, figures written to
`runs/signoff.csv`), and every own check passes, flat timing included.
`runs/route_7.rst` records the layout of `top-route-13`. Release `v1.1`
(`runs/release_1_1.rst`) holds `top-route-12`, from an RTL whose ring
endpoint could answer an access in flight at a core reset with a success.

- Closed: every limit of the specification that the sign-off judges, flat
  timing of the whole block, and the top's clock tree (`runs/route_6.rst`).
  Flat setup closes only after the top's flat-timing ECO stage
  (`flow/top/eco_flat.tcl` with the list `flow/top/flat_eco.txt`, part of the
  flow), whose list names cells and nets of this layout.
- Open (`signoff/pending`, row `slice_clock_tree`): inside the slice the SRAM
  clock pins reach up to 352.1 ps from the slice pin, over the slice tree's
  335 ps, and registers and SRAM pins together spread over about 91 ps
  against 65 ps. Flat insertion and skew pass with it. Three attempts are
  recorded in `runs/route_5.rst` and `runs/route_6.rst`.
- Thin margins: flat setup is +5.5 ps at SS, flat hold at FF +8.7 ps, and
  flat skew 95.0 ps against 100 ps.
- The bench passes only near the rated clock periods: with `clk_core` at
  1.110, 1.114 or 1.116 ns against `clk_ring` at 10 ns most runs fail, so it
  does not show that the design works at every phase of the two asynchronous
  clocks (specification, Test plan). One such failure was traced to the bench;
  the others were not traced.
- For the next layout job: the slice's scan inputs carry five hold buffers
  each, built for a minimum delay of 0 at the slice pin, and they cost 136 ps
  on the block's worst flat setup path (`runs/release_1_1.rst`).
- The Liberty views read the block optimistically. The slice's views carry no
  OCV derate, so the top's sign-off reads `scan_in[3]` into `u_slice0` at
  +28.3 ps of setup where flat timing reads +5.5 ps. Chip-level timing must be
  signed off flat; `doc/integration.rst` gives the figures.

`runs/runs.rst` lists every run, and the files under `runs/` give the causes
and fixes of each pass. Release 1.0 (tag `v1.0`) was cut before closure and is
not signed off (`runs/release_1_0.rst`).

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
| `make handoff` | after `make signoff`: the views for chip integration in `build/handoff` (GDS, the top's abstract and timing models, both levels' netlists, SPEF, and plain SDC a mode and corner read back against the sign-off), with a manifest of sizes, checksums and the commit |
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
| `check-handoff-sdc` | `scripts/check_handoff_sdc.tcl` | the hand-off SDCs read back with the final netlist and SPEF: worst setup and hold within 1 ps of the sign-off at SS and FF in both modes |
| `views-top` | `scripts/check_top_views.tcl`, `flow/top/check_abstract.tcl` | the top's fast view is faster than its slow view at every output; the abstract has the die's size, every signal pin, the supplies on M8 and M9 and obstructions on M1 to M7 only |

`make test-checks` (in CI), `make test-sims`, `make test-flat-timing`,
`make test-handoff-sdc` and `make test-top-views` run the bad inputs.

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
