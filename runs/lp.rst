Release 2.3 power work
======================

Release 2.3 builds both levels of the 1.2 GHz grade anew (``make lp-TARGET``, under ``build/g1200_lp``)
from the 2.2 sources with ``eco/low_power.patch`` (ID 0x5054_0403) and ``eco/tap_gate.patch`` (a clock
gate for each of the tile's 24 tap registers). This record gives the power of 2.1 and 2.2 by kind, the
trial runs that decided the flow, each with its figures, and the layout that was kept. Power is the
sign-off command's, on the workload at the typical corner with extracted wires, and rests on the
abstract register files, so every power figure here is an estimate.

Where the power went
--------------------

``scripts/power_breakdown.py`` reads the sign-off power table of a level with its netlist and DEF, and
sorts every cell by kind (clock tree, registers, logic, repair buffers, hold cells, port buffers,
spares) and by the unit whose registers its output reaches. The full tables of a clean rebuild of 2.1
and 2.2 are kept in ``reports/power_breakdown_lane_tile_21.txt`` and
``reports/power_breakdown_pol_tracker_22.txt``. They confirm the figures of the issue for the tile
(13.43 mW: logic and repair buffers 8.1, registers 3.9, clock tree 1.08) and for the top's own cells
(32.3 mW beside 12.1 mW of register files and the tiles' own 107.5 mW). At the top, 14,690 repair
buffers carry 15.4 mW of the 32.3: the reduction's own nets hold 4,328 with 7.1 mW, and the nets from
the delay line and the feeder to the tiles, up to 440 um long, hold about 3,700 with 5.6 mW. Leakage
is 0.04 mW a tile and 0.08 mW at the top, so the threshold voltage counts only through speed.

Trial runs
----------

Runs 59 to 69 are trials on the 2.3 sources, at commits 22f92c0 and d8837e7 with the settings named,
each in a build folder of its own. Top power below is that of the top's own cells (the sign-off figure
less 12.13 mW of register files, since a run of the power check alone counts no tile).

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 14 26

   * - run
     - level and settings
     - power (mW)
     - setup / hold (ps)
     - outcome
   * - 59
     - tile: gate for each tap
     - 13.46
     - +18.7 / +7.5
     - registers -0.31 mW, but the new synthesis adds 930 logic cells (+0.14 mW) and the gates
       0.09 mW of clock tree; utilization 61%
   * - 60
     - top: trunk, long nets with repeaters by plan on M6 and M7, held
     - not routed
     - -265 at placement
     - global route over capacity on 28% of the die (147% near the centre), 28,634 slew buffers at
       the route stage; stopped
   * - 61
     - top: long nets on M6 and M7, longest wire 130 um, no repeaters
     - not routed
     - -418 at placement
     - 11,260 buffers at placement; stopped
   * - 62
     - top: trunk alone (control), placed
     - not routed
     - -118.5 at placement
     - 8,162 buffers at placement
   * - 63
     - top: placement wires priced on M5
     - 33.28
     - +7.5 / +10.2
     - 5,882 buffers at placement, 14,470 repair buffers once routed; insertion 535 ps
   * - 64
     - top: repeaters by plan without the layers, held and free
     - not routed
     - -86 at placement
     - 8,886 and 8,874 buffers at placement, more than run 62; stopped
   * - 65
     - tile: placement and repairs priced by the workload
     - 13.24
     - +14.2 / +8.8
     - -0.22 mW against run 59
   * - 66
     - top: runs 60, 63 and 65 together
     - 36.97
     - -28.6 / -2.3
     - fails
   * - 67
     - tile: run 65 and clock leaves at a 60 ps slew aim
     - 13.11
     - +24.8 / +7.2
     - 78 clock buffers in place of 98; the tile's goal met
   * - 68
     - top: trunk, priced by the workload
     - 31.97
     - -3.8 / +10.1
     - fails setup
   * - 69
     - top: trunk alone, routed
     - 31.85
     - +23.3 / +10.4
     - flat +11.3 ps setup at SS, +7.6 ps hold at FF, insertion 503.0 ps (clk) and 475.3 ps
       (axi_clk), spread 45.3 ps
