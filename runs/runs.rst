Runs
====

Every layout run that decided something, in order. Figures are at SS (0.63 V, 100 C) with scan flops,
clock gates, 5% OCV and the specification's uncertainty, under ideal clocks, as the placement step
reports them; hold figures before any hold repair. Area is the placed cell area with taps. No run has
reached clock-tree synthesis or detailed routing yet, so the DRC column is empty.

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

Run 8 and run 9 are the current layouts (commit e3e6480). The early sign-off runs on them
(``signoff run --early``) pass at both levels; see early_signoff.rst.
