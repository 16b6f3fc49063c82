top-route: the top from scan stitching to GDS
=============================================

``top-route-1`` took the top from the placement of this pass to GDS. Scan
stitching gave chains 16 and 17 of 1,468 and 1,469 ``clk_core`` flops and
chain 18 of 176 ``clk_ring`` flops. The top was placed and stitched with the
views of the placed slice, and its clock tree, routing and GDS used the views
of the routed slice (``slice-route-4``). Both sets of views have the same LEF
(M1 to M5 obstructed over the whole slice). ``make signoff`` builds the views
from the routed slice before the top's synthesis, so its top will differ in
placement from this run.

Clock tree
----------

The tree builder's own allowance for a hardened block's insertion read the
slice's Liberty wrongly. A trial on the top placed in the previous pass put
a chain of about 200 delay buffers (4.7 ns) ahead of the register tree:

::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 752 delay buffers

So the slice clock pins are kept off the tree (``flow/orfs/cts_pre.tcl``),
and each slice gets a chain of BUFx12 repeaters every 40 um from the clock
pin on the north edge, down the east strip and into the channel beside its
pin (``flow/orfs/cts_trunk.tcl``). The nearer slices are delayed to the
farthest, and the register tree is delayed at its root by the slices' own
insertion, read from their slow view (326.1 ps):

::

    cts_post: u_slice0 trunk of 13 repeaters over 478 um
    cts_post: u_slice0 clock pin at 484.6 ps, 0 balance stages
    cts_post: u_slice3 clock pin at 151.0 ps, 14 balance stages
    cts_post: block registers at 824.6 ps (insertion 326.1), 2943 top registers at 347.5 ps, 20 root delay stages
    cts_post: top registers now at 824.1 ps

The top's registers then sit at the slices' mean register arrival, but the
insertion from the port is about 825 ps at SS, far over the 595 ps budget:
the trunk alone takes 485 ps to the farthest slice. A faster trunk (wider
spacing on M6 and M7, larger drivers) is the next step.

Routing
-------

Setup after the tree's repair was -260.9 ps with the flow's SDC. The worst
paths run from the scan inputs on the north edge into ``u_slice0``'s scan
inputs at the south end, over a wire of 414 ps. Global routing ended with no
overflow (5.2% of M2 to M7), repair inserted 249 hold buffers, and detailed
routing ended with no violation.

Sign-off
--------

See the table of runs and the README for the sign-off figures of this run.
