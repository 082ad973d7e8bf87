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
``reports/power_breakdown_pol_tracker_22.txt``. They give the tile 13.43 mW (logic and repair buffers
8.1, registers 3.9, clock tree 1.08) and the top's own cells 32.3 mW, beside 12.1 mW of register files
and the tiles' own 107.5 mW. At the top, 14,690 repair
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

Run 60 kept the long nets on M6 and M7 in every estimate and route, and its 1,539 held repeaters
stood where the channels had room. Its route stage read::

   [WARNING GRT-9012] 28% of the die asks for more than detailed routing can fill, up to 147% near (261.1, 60.4) um.
   [INFO RSZ-0034] Found 36520 slew violations.
   [INFO RSZ-0038] Inserted 28634 buffers in 16759 nets.

and it was stopped there. The repairs priced the constrained nets above the plain ones (run 61 buffered
11,260 nets' worth at placement), so the layers, not the repeaters, are what a later try would change.
Run 63 shows that the buffers that a cheaper estimate saves at placement come back once the wires are
routed: 5,882 at placement against 8,162 in run 62, and 14,470 repair buffers in the routed top
against 14,690 in 2.2.

The kept layout
---------------

Run 70 is the layout of commit 25315d7, on eight threads as every release is built. Its tile is run
67's settings on eight threads, and reads 13.27 mW where run 67 read 13.11 mW: the route stage alone
moved it by 0.16 mW, in logic and repair buffers. Its top first missed setup on one output,
``out_data[233]``, behind 14 slew-repair buffers that the route stage had strung along the one-row
margin north of tile 7 (-76 ps by the router). The ECO stage now takes such a run off a failing path,
keeps the buffer at the port, and buffers the net again in its rounds, which gave +8.6 ps at sign-off.
Its placement had been made with a spare reach of 28 um, since at 24 um global placement left an AXI
address register over tile 1 out of reach of every free site, and the placed spare check then read
30.23 um at ``u_reset_control.tile_rst_n[7]``, over the 30 um rule.

The kept layout is that of commit 485d5bc, with a spare reach of 26 um, which covers the register and
leaves 4 um for legalizing (placed 25.9 um, routed 25.4 um). Its tile is that of run 70, byte for byte
(final DEF cefe1f9e). Its top needed neither the ECO's removal of buffer runs nor a capture clocked
later. ``make signoff`` rebuilt it byte for byte in run 71 (final DEFs of both levels equal). The
sign-off command's figures, from run 71's whole runs of both levels:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - tile
     - top
   * - setup / hold at sign-off
     - +15.0 / +8.0 ps
     - +25.6 / +10.2 ps
   * - verdict
     - SIGNOFF OPEN: 27 checks pass, the power goal is open
     - SIGNOFF OPEN: 28 checks pass, the power goal and the tile's level are open
   * - power on the workload (estimates)
     - 13.27 mW
     - 150.3 mW with the tiles (own cells 32.13 mW)
   * - static IR drop (estimates)
     - 0.92%
     - 1.93%, with the tile 2.85%
   * - SLVT share
     - 20.81%
     - 15.35%
   * - spares
     - 240 in 16 groups, 1.14%, worst 18.1 um
     - 360 in 24 groups, 1.06%, worst 25.4 um
   * - utilization
     - 60.6% (target 57% to 59%)
     - 88%

Flat timing of the hierarchy (``make lp-flat-timing``) gives +6.2 ps of setup at SS and +8.3 ps of
hold at FF in ``func``, and +524.2 / +8.3 ps in ``shift``. The worst setup path lies inside each tile,
from ``u_filter.symbol_q[51]`` to ``u_filter.product_q[268]``, where the tile alone reads +15.0 ps. The
clock reaches every ``clk`` register by 484.1 ps and every ``axi_clk`` register by 469.7 ps at SS,
midway between early and late (2.2: 613 to 649 ps), with a spread of 40.1 ps at SS and 39.0 ps at FF.
The trunk carries its six repeaters and 28 delay cells of the balance and no other cell
(``scripts/check_trunk.py``, which fails on the seven slew buffers of the 2.2 trunk), and the tiles'
pins are reached at 334 to 346 ps at SS. The equivalence checker proved both routed netlists equal to
the 2.3 RTL (tile 395 of 395 compare points, top 3,937 of 3,937), the bench passed in four-state logic
on the routed top (8 runs), and all 4 and 20 chains shift (run 71).

Run 71
------

``make signoff`` from a clean checkout of 485d5bc, with an empty build folder, ran the four lanes side
by side with three sign-off threads each (15 cores). It rebuilt every release, the 2.1 and 2.3 levels
byte for byte equal to the working builds, and every step it finished passed but one: the 2.3 tile's
floorplan check, on its utilization of 60.6% against 57% to 59%, which is listed open. The ten sign-off runs
took 30 to 34 minutes for a tile and about 80 minutes for a top, so the whole run took well over the
two hours of the target: the lanes of 1.0 and 1.1 and of 2.1 and 2.2 were still running the sign-off
of the 1.1 and 2.2 tops when the work had to be handed in, and the run was stopped there: 71 of its
104 steps ran (70 passed), and the 1.1 sign-off with the 21 checks of 1.0 and 1.1 behind it and the 2.2
sign-off with its 10 checks did not run. Three sign-off threads a run were too few for ten runs; the earlier make
signoff in three lanes with 8 and 12 threads took 88 minutes. Excerpts of both 2.3 sign-off runs are in
``reports/lane_tile_1200_lp_signoff.txt`` and ``reports/pol_tracker_1200_lp_signoff.txt``, and the lane
summaries in ``reports/make_signoff_run71.txt``.

.. figure:: pictures/pol_tracker_1200_lp_trunk.png

   The 2.3 top's clock trunk (highlighted) over the routed strip: from the west pin to a repeater in
   ch12 and the centre, and from two repeaters in the centre back to ch12 and out to ch56, whose
   repeaters feed the local roots of the pair channels.
