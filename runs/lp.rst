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

Release 2.3 finished
--------------------

The kept layout of run 71 missed three targets that had not had three attempts: the tile's
utilization, the flat setup of the hierarchy, and a ``make signoff`` that finishes. Runs 72 to 78 close
them, write down the cause of the top's repair buffers, and make one more attempt at the top's power.
The layout of 2.3 is now that of commit 8837bdf, built and signed off by run 78.

Tile utilization
~~~~~~~~~~~~~~~~

The 2.3 tile's synthesis gave 16,602 cells and 2,219 um2 against 15,789 cells and 2,139 um2 for the
2.1 tile. Synthesized unit by unit (``make unit-counts``), only the filter changes, by the 255 cells
(34 um2) of the tap gates; the error and gradient units are identical. The flat synthesis of the tile
is where the rest comes from. Each cell of the flat netlists was given to the unit whose registers its
output reaches:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - area (um2)
     - 2.1, default effort
     - 2.3, default effort
     - 2.3, high effort (run 72)
   * - filter logic
     - 697.2
     - 720.6
     - 692.0
   * - gradient logic
     - 708.3
     - 716.9
     - 685.0
   * - error logic
     - 221.4
     - 227.1
     - 207.3
   * - registers
     - 498.7
     - 498.6
     - 498.7
   * - tap compares, clock gates, output logic
     - 13.3
     - 56.0
     - 56.2
   * - total
     - 2,139.0
     - 2,219.2
     - 2,139.3

So the gates cost 43 um2 of their own, and the synthesis at the default effort spent another 37 um2
across all three units that the gates do not touch. The placed tile then carried 3,577 repair buffers
against 3,103 in 2.1, and read 60.6%. At high effort (``TILE_SYNTH_EFFORT``, run 72) the same RTL maps to
the 2.1 tile's area with 15,458 cells, and the tile reads 58.8% with 3,697 repair buffers, 87 hold
cells and 67 clock buffers. The gates were weighed on the same flow without them (run 73):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - high effort
     - with the tap gates (run 72)
     - without them (run 73)
   * - synthesized area
     - 2,139.3 um2
     - 2,085.7 um2
   * - utilization
     - 58.8%
     - 57.4%
   * - power on the workload
     - 13.06 mW
     - 13.22 mW
   * - setup by the router's extraction
     - +13.8 ps
     - +10.7 ps

The gates save 0.17 mW net for 1.4 points of utilization, and only with them does the tile meet its
13.2 mW goal, so they stay as built. The spare plan is unchanged: 240 spares in 16 groups, 1.23% of the
placed logic, worst register 18.0 um from a group.

Flat setup
~~~~~~~~~~

The worst flat path, ``u_filter.symbol_q[51]`` to ``u_filter.product_q[268]``, read +6.2 ps in flat
timing and +15.0 ps in the tile's own sign-off. The tile's own route stage read +6.2 ps too, and so
did the 2.1 tile (+3.3 ps by the router, +3.3 ps flat, +12.2 ps at sign-off). The gap is therefore not
between the tile and its place in the strip but between two extractions: flat timing reads the
router's parasitics, the sign-off command its own. Run 74 timed the kept 485d5bc hierarchy flat with
the sign-off command's SS parasitics of both levels and read +15.0 ps, the tile's own figure to the
tenth. The router's parasitics hold 8% more wire capacitance over the tile's 23,649 nets (11% on the
median net). The clock arrival at the tile's pin, derate and CRPR cost nothing: both levels' constraints
carry the same uncertainty (27 ps setup, 8 ps hold) and derate (5%), and CRPR takes out the common
trunk. The tile's constraints are thus no kinder than the hierarchy, and its layout is closed on the
router's heavier extraction, so flat timing stays on the router's parasitics, the stricter of the two,
and ``make lp-flat-timing`` now fails below +10 ps of setup at SS and +5 ps of hold at FF. The tile of
run 72 reads +13.8 ps by the router, and the hierarchy +16.6 ps at SS and +7.8 ps at FF in ``func``
(+523.3 / +7.8 ps in ``shift``).

The top's repair buffers
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/repair_causes.py`` follows every repair buffer of the kept top's reduction nets to the repair
that named it and the first stage DEF that holds it; an excerpt is in
``reports/repair_causes_pol_tracker_23.txt``. The 1,443 nets are not short: the 136 um of the breakdown
is the spread of their buffers, and the nets themselves run 95 to 133 um (quartiles), 75% of their wire
on M6, from a pair or quad sum register (SDFHx1 in 1,363 of them) across a tile to the adder in the
next channel, with a fanout of two or three. Of their 4,472 buffers, 3,845 are placed at the placement
stage, 447 after the tree and 180 at routing. Global placement's timing-driven pass leaves 4,504 of
them (2,787 of the final ones, 4.55 mW), and the slew repair 2,271 more, of which setup repair removes
some; both price every wire at the platform's mean 32.3 ohm/um, where M6 has 11.9. Nothing later
removes a buffer on these paths, whose slack through the driver is +225 ps at the median, and 729 of
the buffers stand back to back with another of the same net.

Pricing the placement wires on M6, or keeping global placement from buffering, was tried at the
placement stage (runs 75 to 77):

.. list-table::
   :header-rows: 1
   :widths: 6 40 27 27

   * - run
     - top
     - repair buffers, own cells
     - outcome
   * - 75
     - placement wires on M6, global placement without buffering
     - 9,508 at the end of placement, in the stage-by-stage rerun with a spare reach of 40 um
     - stopped in the flow: five registers beyond the spare reach of 26 um, two beyond 29 um
   * - 76
     - placement wires on M6
     - 14,273 routed, 32.94 mW
     - 2,600 buffers return after the tree; insertion 518.9 ps (limit 500)
   * - 77
     - placement and tree-stage wires on M6
     - 13,357 routed, 30.32 mW
     - estimated 146.9 mW with the tiles (goal 146.0); insertion 505.8 ps, hold cells 2,521 against 1,967

Run 77 is the fourth attempt on the top's power and the closest: its own cells fall by 2.1 mW, but it
still misses the goal and trades the clock insertion, a closed target, so it was not kept. The other
lever, a placement without global placement's buffering, trades the spare plan. The goal therefore
stays in ``tb/pending`` with this cause.

The finished layout
~~~~~~~~~~~~~~~~~~~

The 2.3 levels of commit 8837bdf, built and signed off in run 78, are the kept layout; run 71's
485d5bc layout is superseded. The sign-off command's figures, from run 78's whole runs:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - tile
     - top
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN: 29 checks pass, the power goal is open
   * - setup / hold at sign-off
     - +21.2 / +7.8 ps
     - +26.9 / +7.6 ps
   * - power on the workload (estimates)
     - 13.05 mW (goal 13.2)
     - 149.0 mW with the tiles (goal 146.0; own cells 32.60 mW)
   * - static IR drop (estimates)
     - 0.88%
     - 1.91%, with the tile 2.79%
   * - SLVT share
     - 23.97%
     - 14.50%
   * - spares
     - 240 in 16 groups, 1.23%, worst 18.0 um
     - 360 in 24 groups, 1.14%, worst 28.3 um
   * - utilization
     - 58.8% (target 57% to 59%)
     - 88%
   * - mutants, lines
     - 100%, 100%
     - 93.3%, 99.4%

The breakdowns by kind, unit and repaired net are in ``reports/power_breakdown_lane_tile_23_run72.txt``
(the run 72 tile, the same DEF) and ``reports/power_breakdown_pol_tracker_23_run78.txt``. Flat timing
gives +16.6 ps of setup at SS and +7.8 ps of hold at FF in ``func`` and +523.3 / +7.8 ps in ``shift``;
the clock reaches the latest ``clk`` register at 500.0 ps (499.97) and the latest ``axi_clk`` register
at 478.1 ps at SS, with a spread of 39.4 ps at SS and 38.9 ps at FF, and the block's mean insertion is
488.0 / 472.9 ps at SS and 290.9 / 253.6 ps at FF (``clk`` / ``axi_clk``). The trunk holds its six
repeaters and 32 delay cells of the balance alone. Excerpts of both sign-off runs are in
``reports/lane_tile_1200_lp_signoff.txt`` and ``reports/pol_tracker_1200_lp_signoff.txt``.

Run 78
~~~~~~

``make signoff`` from a clean checkout of 8837bdf, with an empty build folder, ran its 108 steps as one
schedule against the 15 cores (``scripts/schedule.py``): the sign-off runs at five threads, three at
once, each tile ahead of its tops, the builds and checks beside them, and a ready step that does not
fit holding back the steps listed after it. All 108 steps passed in 163.6 minutes, at a mean load of
16.3 (the highest minute 24.1, peak memory 23.6 GB). It gave SIGNOFF PASS for the eight configurations
of releases 1.0 to 2.2 and for ``lane_tile_1200_lp``, and SIGNOFF OPEN for ``pol_tracker_1200_lp``, whose
power goal alone is open. The final DEFs of releases 1.0 to 2.2 are byte for byte those of run 71, and
every figure that their runs recorded in ``signoff.csv`` is unchanged.

.. list-table:: Sign-off runs of run 78, five threads each
   :header-rows: 1
   :widths: 40 20 20 20

   * - configuration
     - start (min)
     - duration (s)
     - verdict
   * - ``lane_tile_1200_spare``
     - 6.5
     - 1,198
     - PASS
   * - ``lane_tile_1200_lp``
     - 11.3
     - 1,176
     - PASS
   * - ``lane_tile``
     - 20.8
     - 1,174
     - PASS
   * - ``lane_tile_1200``
     - 26.5
     - 1,278
     - PASS
   * - ``pol_tracker_1200_lp``
     - 30.9
     - 3,359
     - OPEN (power goal)
   * - ``pol_tracker_1200_spare``
     - 40.4
     - 3,347
     - PASS
   * - ``pol_tracker_1200_eco2``
     - 47.8
     - 3,383
     - PASS
   * - ``pol_tracker``
     - 86.9
     - 3,541
     - PASS
   * - ``pol_tracker_eco1``
     - 96.2
     - 3,693
     - PASS
   * - ``pol_tracker_1200``
     - 104.2
     - 3,561
     - PASS

The run took 2 h 44 min, not the two hours of the target, which stays open: the machine was busy
throughout, and six top sign-off runs of about an hour each at five threads cannot be packed into two
hours on 15 cores. An earlier start of the same schedule, without the hold-back, let the small checks
take the threads that a waiting sign-off run needed, so that the second sign-off started 13 minutes
after its tile was ready; it was stopped after 30 minutes and the hold-back added. A top's sign-off at
seven threads on a loaded machine took 41 minutes, against 79 at three threads in run 71. The
schedule's lines are in ``reports/make_signoff_run78.txt``.

Run 79 ran ``signoff run --release`` on the 2.3 tile of run 78's build: SIGNOFF PASS, 29 checks, with
every figure within the record, in 801 seconds at seven threads (``reports/lane_tile_1200_lp_release.txt``).
The top's release run was not made, since it cannot pass while its power goal is open.

Rounded step shift
------------------

The tap accumulators of every release took ``acc - (sum8 >>> s)``, a shift that rounds towards minus
infinity. It subtracts on average half an LSB too little in every update whose shifted-out bits are not
all zero, and the gradient that pulls an accumulator back is scaled by 2^-s, so at the reset step of 8
a converged solution drifts by several tap steps (review R74). ``eco/step_rounding.patch``, the third
2.3 patch, takes ``acc - rs(sum8, s, 15)``: the round-up (guard bit, sticky bits below it, odd
quotient) enters the existing subtraction as its carry. The same patch mends the delay-line assertion,
which looked back across a core reset of the legal minimum (R75). The case generator writes every 2.3
case anew into ``tests/cases/step_rounding`` from the 2.3 model, with two new cases:

.. list-table:: The new cases, in the model and on the RTL
   :header-rows: 1
   :widths: 24 38 38

   * - case
     - before the mend
     - after
   * - ``converged_qam``, output quality at the start and in cycles 1,300 to 1,799
     - 1.589 and 16.470 (11.396 at ``TAPS`` = 2, model only); the generator stops, and the RTL
       mismatches from cycle 749
     - 1.589 and 1.570 at both ``TAPS``; RTL bit-exact, four-state too
   * - ``core_reset_min``, five resets of r = e+6 with a word in every cycle
     - ``delayed_window_aligned`` fires at r+5 in the first simulator, at r+4 and r+5 in four-state
       logic
     - passes, also from three random start states in four-state logic

A first form of the mend, which asked only that the core was out of reset six cycles earlier, still
fired at r+4 in four-state logic, where the disable sees the reset's release at its own edge; the
antecedent now also needs the sampled reset high. Nine mutants of the rounding and one of the assertion
are caught (31 of 31 with the 2.3 mutants before), ``step_round_without_adapt`` only by the settings
and hold cases and ``window_check_across_reset`` only by ``core_reset_min``. A design description
holds at most twelve bench runs, so the two cases run as an extra bench of the top's configuration,
which ``signoff run --release`` leaves out; the mutant run and the four-state bench take them from
there.

The change lies in the top. The tile's RTL is untouched, and its placement stays priced on the workload
of the sources before the patch, so it rebuilds byte for byte (its final DEF equal to the rebuild of
de0eb67 on the same machine). The tile's own sign-off runs the top's bench, so it was run again.

Runs 80 to 82
~~~~~~~~~~~~~

Run 80 laid the top out on the patched sources with the flow of 2b66b04. Synthesis gave 17,179 cells
against 16,150, and routing met setup by 4.9 ps, but the ECO stage ended at -17.1 ps on
``out_data[233]``, and flat timing read -10.8 ps at SS. The stage's clock balance had delayed the tile 7
group by 24 ps, and the output net from tile 7 ran through eight top buffers along the one-row margin
north of the tile. The stage takes such runs out on a failing path, but it judged them before the
balance, when the path still met, and a wire-length buffer in the middle broke the run:

::

   u_tile_7/output659/Y (BUFx2_ASAP7_75t_L)       775.3
   load_slew32052/Y (BUFx6f_ASAP7_75t_SL)          805.8
   wire32048/Y (BUFx6f_ASAP7_75t_SL)               822.0
   rebuffer27070/Y (BUFx6f_ASAP7_75t_SL)           837.6
   load_slew31975 ... load_slew31982                916.9
   out_data[233] (out)                             920.8   slack -10.8 (flat, func SS)

Run 81 judged the runs once the balance's clock nets were routed and counted wire buffers (9a5783d).
The stage took out six buffers and ended at +20.0 ps setup and +10.4 ps hold; flat timing read
+16.6 ps at SS and +7.8 ps at FF. Its sign-off then failed on slew alone: a hold cell (HB1xp67) that
the stage's hold repair had placed drove 67 um of a tap broadcast net to tiles 2 and 3 at 260 ps against
160 ps (R77). Run 82 repairs design rules after the hold cells of each round (b1c9f67, release 2.3
only): one slew and six long-wire nets, three cells resized and one buffer added.

.. list-table:: The 2.3 top before and after (sign-off figures where named, else the router's)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 78
     - run 80
     - run 82
   * - synthesized cells, own cell area
     - 16,150, 4,870 um2
     - 17,179
     - 17,179, 4,930 um2
   * - setup / hold, ECO stage
     - +20.7 / +10.0 ps
     - -17.1 / +10.3 ps
     - +20.0 / +10.4 ps
   * - setup / hold at sign-off
     - +26.9 / +7.6 ps
     - not run
     - +25.2 / +10.3 ps
   * - flat setup at SS / hold at FF, ``func``
     - +16.6 / +7.8 ps
     - -10.8 / +7.8 ps
     - +16.6 / +7.8 ps
   * - latest ``clk`` / ``axi_clk`` register at SS
     - 500.0 / 478.1 ps
     - not read
     - 489.9 / 479.2 ps
   * - spread at SS / FF
     - 39.4 / 38.9 ps
     - not read
     - 31.7 / 39.3 ps
   * - spares, placed
     - 360 in 24 groups, 1.14%, 28.3 um
     - 375 in 25 groups
     - 375 in 25 groups, 1.16%, 27.6 um
   * - SLVT share
     - 14.50%
     - not read
     - 14.11%

The run 78 ECO figures are those of the same flow rebuilt from de0eb67 on this machine, whose tile DEF
equals the one above byte for byte.

Sign-off
~~~~~~~~

Both levels of run 82 give SIGNOFF PASS: the tile with 28 checks, the top with 30. The top's first run
failed its levels check, because it had started while the tile's run was still going and found no
finished run of the tile, and with it its goals check: without the tiles its power read 44.49 mW, so
the pending power row had nothing to hold. The second run, after the tile's, passed both. The power goal
is met because the taps no longer walk: each tile reads 12.68 mW where it read 13.05 mW, so the top
with its tiles and register files reads 145.95 mW against the 146.0 mW goal, 0.05 mW inside it.
Power rests on the abstract register files, so this is an estimate, and the margin is smaller than the
figure's run-to-run spread seen at the tile (0.15 mW in its route stage).

.. list-table:: Power on the workload in mW, run 82 (estimates)
   :header-rows: 1
   :widths: 40 20 20

   * - kind
     - tile
     - top, own cells
   * - clock tree
     - 0.95
     - 4.09
   * - registers
     - 3.44
     - 7.99
   * - logic
     - 5.82
     - 4.08
   * - repair buffers
     - 2.07
     - 15.62
   * - hold cells, port buffers and spares
     - 0.40
     - 0.58
   * - pins of the tiles and register files
     -
     - 0.13
   * - total
     - 12.68
     - 32.49

Static IR drop reads 0.83% at the tile and 1.86% at the top, 2.69% together. The top's checks outside
the command pass on run 82's build: the routed netlists proved equal to the patched RTL (tile 395 of
395, top 3,937 of 3,937 compare points), the bench in four-state logic (29 of 29 runs) and the routed top
in four-state logic (10 of 10), the chains (4 of 4 and 20 of 20), the views within 10 ps of flat timing
(14 of 14 groups), the floorplan checks, the slices, the trunk (6 repeaters, 32 delay cells) and the
spares. The breakdowns are in ``reports/power_breakdown_lane_tile_23_run82.txt`` and
``reports/power_breakdown_pol_tracker_23_run82.txt``, and the excerpts of both runs in
``reports/lane_tile_1200_lp_signoff.txt`` and ``reports/pol_tracker_1200_lp_signoff.txt``.

Run 83 ran ``signoff run --release`` on both levels of run 82's build: SIGNOFF PASS for the tile with
29 checks in 541 s at six threads, and for the top with 31 checks in 1,103 s at eight threads, every
figure within the record (``reports/lane_tile_1200_lp_release.txt``, ``reports/pol_tracker_1200_lp_release.txt``).

Run 84 is ``make signoff`` from a clean checkout of 730d96c with an empty build folder, with CI's new
steps and the third patch in place. All 108 steps passed in 89.3 minutes, with SIGNOFF PASS for all ten
configurations (tiles 648 to 842 s, tops 1,676 to 1,784 s at five threads). Every figure that the
sign-off runs record in ``signoff.csv`` equals the committed one, and the final DEFs of both 2.3 levels
are byte for byte those of run 82. The schedule's lines are in ``reports/make_signoff_run84.txt``.

Not run: the RTL at ``TAPS`` = 2 (the model only). The two new cases are left out of the release runs.
