First placement of both levels
==============================

The first tile (75 x 98.28 um) placed with +8.5 ps of setup slack. The first top placement on that
tile's abstract missed by 443 ps. Every one of its worst paths ended on a scan-enable pin:

.. code-block:: text

   u_tile_7/scan_en (lane_tile)          445.2  888.6 -443.4 (VIOLATED)
   u_gradient_reduce.u_pair_3.sum_q[310]$_DFF_P_/SE (SDFHx4_ASAP7_75t_R)  811.6 1096.3 -284.7 (VIOLATED)

The layout constraints left ``scan_en`` free so that shift paths would get hold repair, which timed the
scan enable as data at 1.125 GHz across the whole strip. The constraints now hold ``scan_en`` low in
functional mode for every step; shift-mode hold is left to the shift-mode timing after the clock tree.

Run 3 then showed the tiles' outputs arriving with 245 ps of slew (no buffer at the tile's ports) and
the scan outputs of the far tiles missing their 300 ps budget on a 700 um return to the west pins. The
placement step now buffers every port (sign-off also asks for a buffer at each port that switches), and
the scan ports in functional mode keep nearly the whole period (50 ps budgets), since the chains only
shift at 100 MHz. Run 4 came to -13.8 ps, on the accumulators.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top WNS (ps)
   * - 2
     - first top placement
     - -443.4
   * - 3
     - scan enable held low in functional mode
     - -185.8
   * - 4
     - port buffers, scan-port budgets
     - -13.8

Not checked in these runs: hold (no repair yet), clock trees, routing.
