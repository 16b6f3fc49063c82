slice-route-5: clock gates that drive their registers
=====================================================

``slice-route-5`` took the slice from synthesis to GDS with the
export FIFO change, the outline fixed at 149.904 x 112.320 um and a new
treatment of the clock gates in the tree step.

Cause
-----

In ``slice-route-4`` the seven failing setup endpoints were all row clock
gate enables of the state table (-55.3 ps at SS). The tree builder put a
subtree of two BUFx12 levels under every row gate and balanced the gate's
clock pin that much ahead of the free registers, so each gate was clocked
about 110 ps before its registers (134 ps routed) and its enable lost that
much of the cycle. A report of the placed tree:

::

    u_table/g_row[0].u_row.u_gate.u_icg ICGx1 sinks 35 levels 2 clk 164.4 sinks mean 272.4 g 108.0
    icgs 64 mean g 110.8

A single stronger gate driving its row directly did not help: a row's 31
registers lie across the whole table, one bit column beside another
(x from 8 to 109 um, y from 42 to 109 um), and an ICGx5 on that much wire
took up to 145 ps to its registers.

Fix
---

``flow/orfs/gates_pre.tcl`` clones each gate before the tree into groups of
at most six nearby registers (k-means on location), sized by their load
(ICGx3 up to 8 registers), with the same enable and test enable.
``flow/orfs/gates_post.tcl`` then removes the tree builder's subtree under
every gate, together with its dummy loads, so that the gate drives its
registers directly, and pads the gate's clock pin with BUFx2 stages until
the registers arrive as they did with the subtree. It reports the largest
gate-to-register delay and stops the flow above 76 ps. Hanging the gates on
existing tree nets one level up was tried first on the placed slice and
overloaded a shared net (gate clock pins at 665 ps), so each gate keeps its
own branch.

::

    gates_pre: 384 clock gates (320 clones), each for at most 6 registers
    gates_post: 384 gates drive their registers directly, 1143 buffers and 199 dummy loads removed,
      729 padding buffers; registers -9.7 to 11.0 ps from their arrival with the subtree
    gates_post: gate to register delay at most 54.9 ps (u_table/g_row\[42\].u_row.u_gate.u_icg_clone2), limit 76.0 ps
    cts_post: before repair, setup -7.0 ps at slow, hold -52.2 ps at fast
    cts_post: after repair, setup 10.5 ps at slow, hold 13.4 ps at fast

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice-route-4``
     - ``slice-route-5``
   * - gate to register delay (SS)
     - 108 to 134 ps
     - at most 54.9 ps
   * - setup after the tree and repair (SS)
     - +52.6 ps
     - +10.5 ps
   * - hold after the tree and repair (FF)
     - +14.9 ps
     - +13.4 ps
   * - setup at global route (SS)
     - +12.0 ps
     - +15.9 ps
   * - global route overflow
     - 0
     - 0 (M2 48%, M3 45%, M4 35%, M5 13%)
   * - detailed route violations
     - 1
     - 0 (1,423 after the first pass)

Detailed routing took about 40 minutes on 12 threads, longer than in
``slice-route-4`` (the padding adds 729 cells to the state table), and ended
with no violation, so the M4 short at the node bank's pin is gone in this
layout. The padding nets were named from their gate, which took the module's
prefix twice, and the flow's final report could not match 821 of their SPEF
nets to the netlist; later runs name them flat. A full sign-off run of this
slice was not made in this pass. Setup at the
row gates, clock slew, skew and insertion from the routed slice, and the
figures of the gate-level bench and of power that the bench change allows,
are still to be read from it.
