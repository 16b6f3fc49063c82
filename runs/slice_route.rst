slice-route: the slice from scan stitching to GDS
=================================================

Scan chains are stitched by location on the placed database
(``flow/scan_stitch.tcl``): four ``clk_core`` chains of 943 to 944 flops,
each from its port by nearest neighbour. The flow's own stages then run from
the clock tree on, with the hooks in ``flow/orfs``.

slice-route-1: detailed routing did not converge
------------------------------------------------

The clock tree met setup with +105.5 ps and hold after repair with +12.3 ps,
and global routing ended with no overflow and +62.6 ps of setup. Detailed
routing was stopped in its first pass, 41 minutes in, at 80% of the design:

::

    Completing 60% with 26155 violations.
    elapsed time = 00:20:36, memory = 10023.49 (MB).
    Completing 80% with 37055 violations.
    elapsed time = 00:28:34, memory = 12009.77 (MB).

Global routing had needed its extra iterations to clear the overflow, and
its fifth-iteration report named one spot in the state table:

::

    violation type: Horizontal congestion
      srcs: net:clknet_0_u_table\/g_row\[50\].u_row.row_clk ...
      comment: capacity:23 usage:212 overflow:189
      bbox = (63.8400, 69.5400) - (64.4100, 70.1100)

Global placement had left all 64 row clock gates of the state table beside
their enable logic, within 16 x 18 um (x 74.5 to 90.3 um, y 65.3 to 83.2 um),
while the 32 registers of each row are spread over the table. The tree
builder then started 64 gated trees in that spot, each root net with the
default rule of double spacing.

The fix moves every clock gate to the centre of its registers before the
tree is built (``flow/orfs/cts_pre.tcl``), and builds the tree without the
non-default rule (``-apply_ndr none``).

slice-route-2: the gates moved, still no convergence
----------------------------------------------------

With the gates moved, global routing needed no extra iteration and ended
with no overflow (23.2% of the M2 to M5 resources), and setup at global route
was +64.9 ps. A trial of detailed routing on this database ran its first pass
2.4 times faster (60% in 8.6 minutes), but ended the pass with 36,999
violations, most of them on M2, and the second pass brought only 33,000:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   5989    352   1909     35   1422     11     18
    eolKeepOut           0   9546      0   3285      0   2846      0     57

The log showed why M2 was so full while M5 carried 3.9% of its resources:

::

    [INFO GRT-0022] Global adjustment: 0%

The platform sets its layer adjustment (0.25) in the flow's FASTROUTE_TCL,
which only the flow's own floorplan stage reads, and the floorplan here is
the project's own. Global routing had therefore planned every track of M2.

slice-route-3: adjustments find the hot spot
--------------------------------------------

With 0.5 on M2 and 0.4 on M3 (``flow/orfs/fastroute.tcl``, as the flow's
PRE_GLOBAL_ROUTE_TCL), global routing failed with 2,541 overflows after its
30 extra iterations (``GRT-0116``), and trials with 0.35 and 0.3, and with
0.25 on every layer, also needed extra iterations. The congestion report put
the overflow in a band from x = 30 to 60 um at every height, where placement
had packed the state table at the placer's 0.62 target. The standard cells
fill only about a third of the core beside the macros (3,621 um2 in
11,259 um2), so the target was lowered to 0.45, which spreads them over the
free area, and the adjustment is the platform's 0.25 on every layer.

slice-route-4: spread placement, no derating on M4
--------------------------------------------------

Placed at the 0.45 target, the slice met setup with +90.5 ps (ideal clocks)
against +171.9 ps at 0.62, and after the tree and its repair +52.6 ps setup
and +14.9 ps hold. Global routing with 0.25 on every layer still ended with
213 overflows, 199 of them on M4:

::

    M4              311617        121109           38.86%             5 /  0 / 199
    Total          1322198        540232           40.86%             7 /  2 / 213

Every SRAM pin sits on M4 at the macros' west edges, so the pin channels need
all of M4. With no adjustment on M4 and 0.25 on the others, global routing
cleared its overflow in four extra iterations:

::

    M2              308214        146692           47.59%             0 /  0 /  0
    M4              418784        144890           34.60%             0 /  0 /  0
    Total          1429365        510396           35.71%             0 /  0 /  0

Repair at global route inserted 341 hold buffers and left +12.0 ps of setup.
The trials of the adjustment ran side by side on copies of the clock tree
database; the one adopted is ``flow/orfs/fastroute.tcl``.

Detailed routing took eleven minutes to one violation, 16,489 after the first
pass, then 5,942, 1,030 and 278. The one left is a short on M4 at an SRAM pin:

::

    violation type: Short
      srcs: net:_1492_ inst:u_node_memory.g_bank\[2\].u_sram/u_macro
      bbox = (76.5970, 97.5840) - (76.6640, 97.6080) on Layer M4

Sign-off of slice-route-4
-------------------------

``signoff run signoff/snap_slice.toml`` (1,514 s on 4 jobs) gave SIGNOFF
FAIL with 20 checks passed. The misses stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -55.3 ps at SS in ``func``, 7 of 8,246 endpoints
     - row clock gate enables of the state table; the gates, moved to their
       registers, are clocked at 146 ps against 280 ps at the registers
   * - electrical
     - 117 pins over the 320 ps slew limit at SS (worst 424 ps)
     - placement buffers of the state table driving the spread rows
   * - clocks
     - clock slew 74.8 ps at TT at 40 of 3,775 pins (at most 60)
     - leaves of the state table's gated trees
   * - routing
     - one M4 short at an SRAM pin
     - as above
   * - rtl
     - ``exp_data[60]`` and ``exp_data[61]`` differ in cycle 0 of the random
       runs; every other point proved or matched
     - not settled
   * - gatesim, power, ir
     - every bench run fails on both netlists (a walk ends after one node
       with the ``incomplete`` flag); power and drop need the workload on
       the final netlist
     - not settled; the ``rtl`` check finds the netlist equal to the RTL,
       which points at the simulation of the gated clocks
   * - record
     - ``runs/signoff.csv`` has no row yet
     - a full run is recorded once it passes

Figures: hold +5.5 ps at FF, setup in ``shift`` +5,478 ps, clock latency
263.6 ps and skew 62.4 ps (``signoff`` counts only the slice's registers),
23,049 logic cells, 302,312 um of wire. The layout picture is
``snap_slice_route.png``.
