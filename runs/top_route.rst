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

``signoff run signoff/snap_top.toml`` on this run (2,668 s on 8 jobs, DRC on
204 of 1,020 windows) gave SIGNOFF FAIL with 24 checks passing: placement, size,
structure, design, equiv, parasitics, corners, grid, bench, routing, macros,
exceptions, constrained, sdc, gatesim (the slices as RTL), coverage, power,
rtl, lvs, drc, ir (fed at the 40 bumps a net) and mutants. Power at the top is
6.78 mW without the slices (their own run gives none yet), with 1.199 mW of
internal power in each 256x32 SRAM from the derived views (estimates); the
drop is 1.00% (7.0 mV) against 1.5%. It missed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -80.9 ps at SS from ``scan_in[3]`` into ``u_slice0``; hold
       -14.3 ps at FF from ``scan_in[17]`` into the first flop of chain 17
   * - electrical
     - 3 pins over the 320 ps slew limit (worst 384 ps)
   * - clocks
     - port register skew 66.8 ps against 55.6 ps (the stream's registers)
   * - crossings
     - 80 crossings unlisted; with the six entries now in the configuration
       a run of the check alone passes
   * - levels
     - the slice's own run says FAIL
   * - record
     - no row in ``runs/signoff.csv`` yet

Flat timing (``make flat-timing``) on this run with ``slice-route-4``:

.. include:: flat_timing_top_route_1.txt
   :literal:

The own scan shift passes through all 19 chains of the final netlists (176 to
1,469 flops), and the four-state reset simulation passes at both levels.
