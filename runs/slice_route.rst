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

slice-route-2
-------------

With the gates moved, global routing needed no extra iteration and ended
with no overflow (23.2% of the M2 to M5 resources), and setup at global route
was +64.9 ps.
