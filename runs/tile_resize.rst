Tile size from the first synthesis
==================================

At ``TAPS`` = 3, the larger of the two legal values, the tile synthesized to 15,322 cells (1,705
registers), not the 27,000 of the estimate, and the top's own logic to 14,784 cells against 18,000. The
block is therefore about 137,000 cells against the 234,000 planned. Nothing was added to reach the
estimate.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
   * - lane_tile
     - tap_filter
     - 6,286
   * - lane_tile
     - error_unit
     - 2,416
   * - lane_tile
     - gradient_unit
     - 6,541
   * - pol_tracker
     - input_feeder
     - 1,222
   * - pol_tracker
     - delay_line
     - 514
   * - pol_tracker
     - gradient_reduce
     - 12,332
   * - pol_tracker
     - axi_regfile
     - 605
   * - pol_tracker
     - reset_control
     - 31

The unit figures come from ``make unit-counts``, which synthesizes each unit alone, so they add up to a
little less than the levels.

At 75 x 98.28 um the placed tile sat at 31% utilization, far from the specification's 58%. The tile was
first brought to 60.48 x 84.24 um (48%) and then to 57.24 x 84.24 um, which placed at 51% and leaves room
for the clock tree and hold repair to reach 58%. The height of 84.24 um (312 rows) is the least that still
holds the 84 um register-file stacks in the top's core and the three pin-side slice columns, and it keeps
the strip at 586 x 89.6 um, an aspect of 6.5.

.. list-table::
   :header-rows: 1

   * - tile (um)
     - placed utilization
     - tile WNS (ps)
   * - 75.00 x 98.28
     - 31%
     - +13.6
   * - 60.48 x 84.24
     - 48%
     - +13.6
   * - 57.24 x 84.24
     - 51%
     - +16.9
