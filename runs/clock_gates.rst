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
slice was not made in this pass. Runs of the command's checks alone on it
(``--only gatesim,rtl`` and ``--only slack,clocks,electrical,routing``) gave:

::

    FAIL  gatesim   18 of 19 items passed: nothing fails under the pending row snap_slice:gatesim: remove the row
    FAIL  rtl        7 of 8 items passed: nothing fails under the pending row snap_slice:rtl:random: remove the row
    FAIL  routing    6 of 7 items passed: nothing fails under the pending row snap_slice:routing:rules/Short/M4: remove the row
    OPEN  slack      setup/func/SS: -0.006454 ns, u_table/write_d_queue[0]$_DFFE_PP_/QN to u_table/g_row[9].u_row.u_gate.u_icg/ENA; 2 of 8534 endpoints miss
    OPEN  clocks     slew/func/TT: 69.872 ps (at most 60), u_table/g_row[54].u_row.empty$_SDFF_PP1_/CLK; 51 of 3759 pins over
    OPEN  electrical slew/func/SS: 87 pins over; worst u_table/place2349/A 0.3686 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``slice-route-4``
     - ``slice-route-5``
   * - setup, ``func`` at SS
     - -55.3 ps, 7 endpoints
     - -6.5 ps, 2 endpoints
   * - hold at FF
     - +5.5 ps
     - +1.0 ps
   * - mean register arrival at SS, skew
     - 326.1 ps (slow view), 62.4 ps
     - 304.2 ps, 59.4 ps
   * - stream port register skew at SS
     -
     - 30.9 ps (at most 55.6)
   * - clock slew at TT
     - 74.8 ps at 40 pins
     - 69.9 ps at 51 pins
   * - data slew at SS
     - 117 pins, worst 424 ps
     - 87 pins, worst 368.6 ps
   * - gate-level bench
     - every run fails
     - passes (bench driving its inputs from module scope)
   * - rtl random compare
     - exp_data[61:60] differ in cycle 0
     - passes (FIFO change)
   * - routing rules
     - one M4 short
     - clean

A run of ``--only power,ir`` on the same slice, with the workload on the
final netlist, passed both checks: 31.25 mW at TT (22.78 mW of it in the
macros), each 128x64 at 1.610 mW and each 256x32 at 1.213 mW of internal
power at 900 MHz (estimates from the derived SRAM views), and a static drop
of 0.79% on VSS and 0.33% on VDD fed at the top's 588 and 560 M6 crossings.
``scripts/check_drop.py`` with the top's 1.00% of ``top-route-1`` gives 1.79%
together (2.5% allowed).

The row gates' registers still see 70 ps of clock slew at TT, since a clone
is sized by its register count and not by its wire, and the last two gate
enables miss by 6.5 ps; both are for the ECO on the routed database. Setup at the
row gates, clock slew, skew and insertion from the routed slice, and the
figures of the gate-level bench and of power that the bench change allows,
are still to be read from it.
