Runs
====

Every layout run that decided something, in order. Figures are at SS (0.63 V, 100 C) with scan flops,
clock gates, 5% OCV and the specification's uncertainty, under ideal clocks, as the placement step
reports them (runs 1 to 10: ideal clocks, hold before any repair); runs 11 to 18 are routed and give the
sign-off command's figures or, for runs 15 and 16, the router's own. Area is the cell area with taps.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 9 9 9 10 9 22

   * - run
     - level, stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - tile, placed
     - +8.5
     - 0
     - -7.0
     - not run
     - not run
     - 2,630
     - first_placement.rst
   * - 2
     - top, placed
     - -443.4
     - -96,853
     - -84.9
     - not run
     - not run
     - 65,079
     - first_placement.rst
   * - 3
     - top, placed
     - -185.8
     - -4,200
     - -90.3
     - not run
     - not run
     - 65,543
     - first_placement.rst
   * - 4
     - top, placed
     - -13.8
     - -144
     - -69.8
     - not run
     - not run
     - 65,079
     - first_placement.rst
   * - 5
     - tile, placed
     - +16.9
     - 0
     - +9.6
     - not run
     - not run
     - 2,366
     - tile_resize.rst
   * - 6
     - top, placed
     - -1,866.1
     - -210,104
     - -72.7
     - not run
     - not run
     - 45,048
     - reduction_fences.rst
   * - 7
     - top, placed
     - -244.8
     - -2,403
     - -63.1
     - not run
     - not run
     - 44,613
     - reduction_fences.rst
   * - 8
     - tile, placed
     - +31.2
     - 0
     - +16.7
     - not run
     - not run
     - 2,505
     - reduction_fences.rst
   * - 9
     - top, placed
     - -41.7
     - -96.5
     - -69.2
     - not run
     - not run
     - 44,994
     - reduction_fences.rst
   * - 10
     - top, global route
     - -190.4
     - -4,239
     - -69.1
     - none over raw capacity
     - not run
     - 44,994
     - first_global_route.rst

   * - 11
     - tile, routed, whole sign-off
     - +19.0
     - 0
     - +7.9
     - none
     - 0
     - 2,566
     - first_full_pass.rst
   * - 12
     - top, routed, whole sign-off
     - -47.9
     - -1,653
     - -48.8
     - local, pair channels
     - 20,290 router, 8 deck rules
     - 5,726 (own cells)
     - first_full_pass.rst
   * - 13
     - top, routed, stronger mesh
     - -113.6
     - -25,752
     - -7.2
     - local, pair channels
     - 58,748 router
     - not recorded
     - first_full_pass.rst

   * - 14
     - top, routed, stack cut pitch, whole sign-off
     - -65.7
     - -1,740
     - -47.6
     - local, pair channels
     - 10,019 router, 9 deck rules
     - 5,323 (own cells)
     - first_full_pass.rst

   * - 15
     - top, routed, tree with the slow corner alone
     - not reached
     - not reached
     - not reached
     - M6 over tile 3
     - 20,192 router (stopped)
     - not recorded
     - clock_and_crossing.rst
   * - 16
     - top, routed, rows over the tiles cut
     - -429.6
     - -71,390
     - -117.8
     - 388 gcell edges
     - 0 router
     - not recorded
     - clock_and_crossing.rst
   * - 17
     - top, routed, designed trunk, whole sign-off
     - +34.7
     - 0
     - -46.9
     - 1 gcell edge
     - 0 router, 0 deck rules
     - 4,651 (own cells)
     - clock_and_crossing.rst
   * - 18
     - top, routed and ECO, whole sign-off
     - +8.7
     - 0
     - +9.5
     - 1 gcell edge
     - 0 router, 0 deck rules
     - 4,858 (own cells)
     - clock_and_crossing.rst

   * - 19
     - top, routed and ECO, new power grid, whole sign-off
     - +4.9
     - 0
     - +10.1
     - 7 gcell edges
     - 0 router, 0 deck rules
     - 4,855 (own cells)
     - top_power_grid.rst

   * - 20
     - top, routed and ECO, denser channel M5, whole sign-off
     - +3.9
     - 0
     - +9.7
     - 10 gcell edges
     - 0 router, 0 deck rules
     - 4,896 (own cells)
     - top_power_grid.rst

Run 11 (SIGNOFF PASS) and run 20 are the current layouts. The early sign-off runs on the placed levels
(``signoff run --early``) pass at both levels; see early_signoff.rst.
