top-cts-2 and top-cts-3: matched clock tree to the slices
=========================================================

``top-cts-2`` took the top, now with 20 scan chains, from synthesis to the
clock tree. It was placed with the views of the routed slice of
``slice-route-4``.

Scan stitching gave three ``clk_core`` chains of 979 flops and one
``clk_ring`` chain of 176, so every ``clk_core`` chain is within 4% of the
slices' 943 to 944.

Clock tree
----------

In ``top-route-1`` each slice hung on its own chain of BUFx12 repeaters every
40 um, gate-dominated at about 1 ps/um, and the nearer slices were delayed to
the farthest: 485 ps from the port to the farthest slice pin.
``flow/orfs/cts_trunk.tcl`` now builds a matched binary tree of BUFx16f
repeaters: a trunk from the north-edge port down the east channel to the
pins' mid-height, two equal branches to the midpoints of the pin pairs and
four equal leaves, with no delay cells between slices. The top's register
tree is tapped at the mid-height node and delayed at its root. The top's
clock gates drive their registers directly as in the slice.

::

    gates_post: gate to register delay at most 31.0 ps (u_reg_block/gen_slice\[3\].u_merged/u_gate/u_icg_clone3), limit 76.0 ps
    cts_post: block clock tree of 3 trunk repeaters over 256 um, branches 123 and 123 um, leaves 67, 67, 67, 67 um
    cts_post: block clock pins at 320.4, 320.2, 320.4, 320.2 ps
    cts_post: block registers at 613.2 ps (insertion 326.1), 2943 top registers at 501.2 ps, 5 root delay stages
    cts_post: before repair, setup -202.8 ps at slow, hold -42.1 ps at fast
    cts_post: after repair, setup -147.6 ps at slow, hold 14.9 ps at fast

A path report of the placed tree at SS:

::

    clk_core (in)                       3.2   1114.2
    clock_trunk_0/Y  BUFx16f           22.5   1136.8
    clock_trunk_1/Y  BUFx16f           35.8   1172.6
    clock_trunk_2/Y  BUFx16f           36.5   1209.0
    clock_tree_root/Y BUFx16f          45.7   1254.7
    clock_branch_0/Y BUFx16f           53.8   1308.5
    u_slice0/clk_core (slew 193.2)     56.0   1364.5

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-1``
     - ``top-cts-2``
     - ``top-cts-3``
   * - port to slice clock pins (SS)
     - up to 485 ps (tree step)
     - 253.5 ps by path report, four pins within 0.2 ps
     - 240.7 ps by path report (slew 29.7 ps), four pins equal
   * - top registers against the slices' registers (SS)
     -
     - 622.7 against 613.2 ps
     - 599.1 against 600.3 ps
   * - setup after the tree and repair (SS)
     - -260.9 ps (before the fix of the scan ports)
     - -147.6 ps
     - -136.9 ps

The trunk runs at about 0.45 ps/um, as planned, but each branch repeater
drives two 67 um leaves and the slice's clock pin, which gives 193 ps of
slew and 56 ps of wire at the pin.

``top-cts-3`` put a BUFx16f at the end of every leaf, beside the slice's
clock pin, and gave the top's placement a repair of wires over 120 um
(``repair_design -max_wire_length``):

::

    clock_branch_0/Y BUFx16f           54.8   1309.5
    clock_leaf_0/Y   BUFx16f           39.4   1348.9
    u_slice0/clk_core (slew 29.7)       2.9   1351.7

    cts_post: block registers at 600.3 ps (insertion 326.1), 2943 top registers at 501.1 ps, 4 root delay stages
    cts_post: top registers now at 599.1 ps
    cts_post: after repair, setup -136.9 ps at slow, hold 14.9 ps at fast

The worst setup paths run from ``scan_in[0]`` to ``scan_in[3]`` on the north
edge into ``u_slice0`` at the south end: -154.2 ps in ``top-cts-2``, where
one BUFx4f stage alone took 189.7 ps, and -108.7 ps in ``top-cts-3``, where
the 500 um net still carries a mix of small placement buffers and wire
repeaters (467 ps from the port to the slice pin). These nets need a chain of
equal repeaters at the wire's optimum spacing, which is the next step. The
top was not routed in this pass, and flat timing was not run on it.
