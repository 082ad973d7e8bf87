First global route of the top
=============================

The top was globally routed on the placed tiles' abstracts (M1 to M5 blocked over each tile), with the
router's usual 25% reserve on M2 to M7. No gcell edge exceeds its raw capacity. The M6 nets that cross
the vertical centre line of each tile:

.. list-table::
   :header-rows: 1

   * - tile
     - M6 nets
     - tracks
     - use
   * - u_tile_0
     - 96
     - 1,316
     - 7%
   * - u_tile_1
     - 660
     - 1,316
     - 50%
   * - u_tile_2
     - 873
     - 1,316
     - 66%
   * - u_tile_3
     - 772
     - 1,316
     - 59%
   * - u_tile_4
     - 698
     - 1,316
     - 53%
   * - u_tile_5
     - 784
     - 1,316
     - 60%
   * - u_tile_6
     - 561
     - 1,316
     - 43%
   * - u_tile_7
     - 3
     - 1,316
     - 0%

The plan expected about 950 nets (62% of 1,530 tracks) over tile 3. Over the shorter 84.24 um tile the
worst is tile 2 at 66%. The router already counts the M6 pads of the M5-to-M8 power stacks, each of which
blocks about eight M6 tracks where it stands under a 0.5 um M8 strap. Finding R2 holds at this stage.

Timing at global route, before any repair on the global-route parasitics, is -190 ps. The misses are long
wires along the strip: scan outputs of the far tiles (-190 ps), the per-tile reset copies near tiles 6
and 7 (-137 ps), the quad-to-eight-way sums (-97 ps) and the AXI read data to the west pins. Clock-tree
and post-route repair must close them; they are the next work.
