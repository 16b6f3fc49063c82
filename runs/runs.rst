Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with the flow's SDC, 30 ps
of setup uncertainty and a 5% derate. The placement runs used 6 threads
(slice) or 4 (top) with ideal clocks; from ``slice-route-1`` on, the slice
runs on 8 threads and the top on 6, with detailed routing on 12. Area is the
standard-cell area without taps and macros. Hold is at the fast corner, before
repair at placement and after it from the clock tree on. Slack at global
route is the flow's estimate from the global routes; the routed figures come
from ``signoff``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``slice-synth-1``
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 3,226 (25,781 cells)
     - `slice_synth_1.rst`
   * - ``slice-place-1``
     - slice
     - placement
     - -220.8
     - -33,880
     -
     -
     -
     - 3,392
     - `slice_place.rst`
   * - ``slice-place-2``
     - slice
     - placement
     - -888.9
     - -898,762
     -
     -
     -
     -
     - `slice_place.rst`
   * - ``slice-place-3``
     - slice
     - placement
     - +125.2
     - 0
     -
     -
     -
     - 3,361
     - `slice_place.rst`
   * - ``slice-place-4``
     - slice
     - placement
     - +153.9
     - 0
     - -11.7
     -
     -
     - 3,433
     - `slice_place.rst`
   * - ``top-place-1``
     - top
     - placement
     - -172.0
     - -41,334
     -
     -
     -
     -
     - `top_place.rst`
   * - ``top-place-2``
     - top
     - placement
     - -332.9
     - -41,739
     -
     -
     -
     - 2,434
     - `top_place.rst`
   * - ``top-place-3``
     - top
     - placement
     - -370.6
     - -11,689
     -
     -
     -
     - 2,491
     - `top_place.rst`
   * - ``top-place-4``
     - top
     - placement
     - -369.1 (flow SDC), +86.5 (``func``)
     - -12,443 (flow SDC), 0 (``func``)
     - -0.2
     -
     -
     - 2,491
     - `top_place.rst`
   * - ``slice-route-1``
     - slice
     - detailed route, stopped
     - +62.6 (global route)
     -
     - +12.3 (tree)
     - 0
     - 37,055 at 80% of the first pass
     -
     - `slice_route.rst`
   * - ``slice-route-2``
     - slice
     - detailed route trial, stopped
     - +64.9 (global route)
     -
     - +12.2 (tree)
     - 0
     - 36,999 after the first pass
     -
     - `slice_route.rst`
   * - ``slice-route-3``
     - slice
     - global route, failed
     -
     -
     -
     - 2,541
     -
     -
     - `slice_route.rst`
   * - ``slice-route-4``
     - slice
     - GDS
     - +12.0 (global route)
     -
     - +14.9 (tree)
     - 0
     - 1 (a short at an SRAM pin)
     -
     - `slice_route.rst`
   * - ``top-route-1``
     - top
     - GDS
     - -260.9 (tree); -80.9 (``func``, routed)
     -
     - +13.3 (tree); -14.3 (routed, FF)
     - 0
     - 0
     -
     - `top_route.rst`
   * - ``slice-route-5``
     - slice
     - GDS
     - +15.9 (global route)
     -
     - +13.4 (tree)
     - 0
     - 0
     -
     - `clock_gates.rst`
   * - ``top-cts-2``
     - top
     - clock tree
     - -147.6 (tree)
     -
     - +14.9 (tree)
     -
     -
     -
     - `top_clock.rst`
   * - ``top-cts-3``
     - top
     - clock tree
     - -136.9 (tree)
     -
     - +14.9 (tree)
     -
     -
     -
     - `top_clock.rst`
   * - ``slice-route-6``
     - slice
     - GDS
     - +12.5 (``func``, routed)
     - 0
     - +5.5 (routed, FF)
     - 0
     - 0
     - 4,127.3
     - `route_2.rst`
   * - ``top-route-2``
     - top
     - GDS
     - -42.3 (``func``, routed)
     - -110.5
     - -5.0 (routed, FF)
     - 0
     - 0
     - 3,087.0
     - `route_2.rst`
   * - ``slice-route-7``
     - slice
     - GDS
     - -7.5 (``func``, routed)
     - -13.5
     - +9.2 (routed, FF)
     - 0
     - 1
     - 4,114.5
     - `route_3.rst`
   * - ``top-route-3``
     - top
     - GDS
     - +26.3 (``func``, routed)
     - 0
     - -2.8 (routed, FF)
     - 0
     - 0
     -
     - `route_3.rst`
   * - ``slice-route-8``
     - slice
     - GDS
     - +55.0 (``func``, routed, after 11 SLVT swaps; -8.3 before)
     - 0
     - +8.5 (routed, FF)
     - 0
     - 0
     - 4,118.8
     - `route_3.rst`
   * - ``top-route-4``
     - top
     - GDS
     - +29.5 (``func``, routed)
     - 0
     - -12.3 (routed, FF)
     - 0
     - 0
     - 3,117.5
     - `route_3.rst`
   * - ``top-route-5``
     - top
     - routed, ECO
     - +4.0 (``func``, routed, timing checks only)
     - 0
     - +8.8 (routed, FF)
     - 0
     - 0
     -
     - `route_4.rst`
   * - ``slice-route-9``
     - slice
     - GDS
     - +20.4 (``func``, routed, after 24 SLVT swaps; -23.0 before)
     - 0
     - +11.6 (routed, FF)
     - 0
     - 0
     - 4,172.0
     - `route_4.rst`
   * - ``top-route-6``
     - top
     - GDS
     - +23.5 (``func``, routed)
     - 0
     - +14.2 (routed, FF)
     - 0
     - 0
     - 3,071.1
     - `route_4.rst`
   * - ``top-route-7``
     - top
     - routed (stopped in the ECO)
     - -33.1 (global route), -5.9 (routed, the ECO's own figure)
     -
     - +2.3 (routed, FF, before the ECO)
     - 0
     - 0
     -
     - `route_4.rst`
   * - ``top-route-8``
     - top
     - GDS
     - +41.7 (``func``, routed)
     - 0
     - +14.7 (routed, FF)
     - 0
     - 0
     - 3,073.5
     - `route_4.rst`
   * - ``top-route-9``
     - top
     - GDS
     - +41.7 (``func``, routed)
     - 0
     - +14.7 (routed, FF)
     - 0
     - 0
     - 3,073.5
     - `route_4.rst`
   * - ``top-route-10``
     - top
     - GDS (clean checkout, ``make -k signoff``)
     - +32.3 (``func``, routed)
     - 0
     - +15.2 (routed, FF)
     - 0
     - 0
     -
     - `route_5.rst`
   * - ``slice-route-10``
     - slice
     - routed (stopped in the ECO; trial)
     - +51.8 (global route), -13.7 (routed, the ECO's own figure)
     -
     - +9.1 (routed, FF, before the ECO)
     - 0
     - 4 to 5 (ECO route)
     -
     - `route_5.rst`
   * - ``top-route-11``
     - top
     - routed (trial without leaf repeaters; the ECO stopped on an error)
     - -3.9 (global route), +39.7 (routed, the ECO's own figure)
     -
     - +3.3 (routed, FF, before the ECO)
     - 0
     - 0
     -
     - `route_6.rst`
   * - ``top-route-12``
     - top
     - GDS (clean checkout, ``make -k signoff``)
     - +42.1 (``func``, routed)
     - 0
     - +15.3 (routed, FF)
     - 0
     - 0
     -
     - `route_6.rst`
   * - ``top-route-13``
     - top
     - GDS (empty build folder, from ``48bde35`` and again from ``75ea8da``)
     - +28.3 (``func``, routed); flat +5.5 after the flat-timing ECO, -27.2 before
     - 0
     - +15.1 (routed, FF); flat +8.7 after, -23.4 before
     - 0
     - 0
     - 3,079.0
     - `route_7.rst`
