First pass to GDS and whole sign-off
====================================

Both levels were taken through the clock tree, routing, fill, extraction and GDS, and the sign-off
command was run whole on each, tile first. The tile passes. The top reaches GDS with router violations
in its pair channels and fails eleven checks, which stand in signoff/pending.

Tile
----

The first routed tile failed three checks. Its fill cells were on no supply net, because the routing
session had no global-connection rules; they are now declared there. Its drop was 1.95% on VDD against
the tile's 1% share, with the top's stack landings as the only feed points: the M5 straps were widened
from 0.12 to 0.312 um, which took VDD to 0.86% and VSS to 0.65%. The scan enable, which is constant in
functional mode, had no buffer tree (SE pins at 277 ps against the 160 ps limit); design repair now runs
with the constant lifted at placement and after global route. The next run passed every check:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS lane_tile: 26 passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +19.0 ps
   * - hold slack
     - +7.9 ps
   * - power (workload)
     - 12.3 mW
   * - static drop VDD / VSS
     - 0.86% / 0.65%
   * - utilization after routing
     - 55.8%
   * - slice registers off their sites
     - 0 of 1,416

Top
---

The top first failed global routing on the crossing between the tile pairs and the centre (2,743 nets
against 2,193 tracks). The register files and tiles were placed off the router's grid, so 6,344 of their
pins had no access point; they now stand on a 2.16 um by 0.432 um grid that puts every pin on a track.
The axi_clk tree was 240 ps ahead of clk, which failed every transfer between the clocks; 17 root
buffers now balance it. With less reserve on M6 and M7, the top routes, but leaves 20,290 router
violations, nearly all in ch23 and ch45, where the two facing tiles bring 1,274 pins into a 12 um channel
that also holds the fenced pair and quad logic.

.. list-table::
   :header-rows: 1

   * - check
     - first whole run
   * - slack
     - setup -47.9 ps at SS, output hold -48.8 ps at FF
   * - routing, lvs
     - checker violations in both pair channels, 87 shorts
   * - drc
     - V6 spacing 7,711 at the power stacks, M6 810, M4 426
   * - ir
     - VDD 11.2%, VSS 23.0% (limit 2%)
   * - clocks
     - clock-pin slew 82 ps at TT (limit 60), one port register 46 ps from the mean
   * - electrical
     - 1,742 pins over the 160 ps slew limit, on detoured nets
   * - equiv, rtl, structure
     - the stitched tile scan inputs and the ignored AXI bits are not yet listed
   * - passed
     - lock, placement, grid, size, crossings, bench, design, macros, coverage, parasitics, corners,
       gatesim, power, exceptions, constrained, sdc, mutants, levels, goals

Flat timing of both routed levels agrees with the top's own: -46.1 ps setup at SS, -8.6 ps hold at FF.
The clock arrival spreads over 107.8 ps at SS across all 17,278 registers (limit 100 ps), all of it
among the top's own registers; the tiles' registers lie within 48.8 ps of each other. The scan shift
passes on all 4 tile chains and all 20 top chains, and the bench passes bit-exact on both levels' routed
netlists in four-state logic.

A second top with a stronger mesh (M8 1.0 um, M9 3.2 um, macro straps 0.408 um) halved the drop (VDD
4.6%, VSS 11.1%, still against 2%) but made routing far worse (58,748 violations, setup -114 ps), since
every M8 stack blocks more M6 over the tiles. It was not kept. VSS drops about twice as far as VDD in both
meshes, worst at the delay-line macros, which points at the macros' own hook-up as well as the mesh.

A third top (run 14) kept the first mesh, gave the M5-to-M8 stacks a cut pitch of 78 nm and the top's
tree a 60 ps limit on sink slew. Router markers fell from 20,290 to 10,019 and the deck's V6 spacing faults
from 7,711 to 468; clock-pin slew at TT came to 67.9 ps on 43 pins (82.4 ps on 557 before). But the top's
registers now spread over 235.6 ps of clock arrival at SS (107.8 ps before), and setup is -65.7 ps on the
tiles' gradients into the pair adders. The whole run (reports/pol_tracker_signoff.txt) passes 19 checks;
structure failed only on a pending row left from the first run, now removed; the run leaves equiv, rtl, routing, drc, lvs, slack, clocks, electrical, ir and record open, each in
signoff/pending with its figure. This is the current top.

Next work, from these runs: the pins of each tile pair must not all meet in one 12 um channel (split the
side pins over both side edges, or move the quad stage out of ch23 and ch45); the M5-to-M8 stacks need a
cut pitch for V6; the top's clock tree needs the matched trunk of R4; and the top's mesh must be sized
against the crossing's M6 budget.

Reports (run 11 for the tile, run 14 for the top): reports/lane_tile_signoff.txt,
reports/pol_tracker_signoff.txt, reports/flat_timing.txt and reports/clock_spread.txt.
