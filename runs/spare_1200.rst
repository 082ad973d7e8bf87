1200 MHz grade with spare cells
===============================

Release 2.1 is the 2.0 grade built anew with spare cells at both levels (specification, Release 2.1),
under ``build/g1200_spare`` (``make spare-TARGET``), from the 2.0 sources with the grade's constraints,
but for the tile's minimum input delay of 30 ps. Figures are the sign-off command's unless the router's
own are named, at SS for setup and FF for hold.

.. figure:: pictures/pol_tracker_1200_spare_routed.png

   The routed 2.1 top of run 48, 567.756 x 88.56 um, with its 26 spare groups highlighted.

.. figure:: pictures/lane_tile_1200_spare_routed.png

   The routed 2.1 tile of run 48, 55.08 x 84.24 um, with its 16 spare groups highlighted.

Run 41: first layout of both levels
-----------------------------------

The tile took its 2 by 8 grid of groups, hold cells in hold repair, the 30 ps input budget and a
placement density of 0.58. Hold buffers fell from 729 to 123, and sign-off passed 26 checks. It failed
the port-buffer rule at ``scan_out[1]`` (R46), and its south-west corner was still empty.

The top's spare step stopped twice at placement, first on 53 and then on 39 registers in the 3.9 um
margin west of tile 0, which no candidate point could reach (R30). Candidates 1 um inside each core
edge cured that. The top then ran with a skew bound of 30 ps on its local trees and with ``axi_clk``
balanced 50 ps later than ``clk`` at SS. At the clock tree stage at FF the crossings from ``axi_clk``
fell from 447 endpoints under 10 ps (worst -77 ps) to 105 (-45 ps), but the ``clk`` endpoints stayed at
347 against 348, so the skew bound did nothing for the gated registers (R37). The later ``axi_clk``
took ten more buffers at its root, whose derate the AXI inputs carry in full, and sign-off read:

.. code-block:: text

   fail setup/func/SS: -0.012705 ns (at least 0), s_axi_wdata[1] to u_axi_regfile.start_valid_q$_DFFE_PP_/D; 25 of 10733 endpoints miss
   fail hold/func/FF: -0.005116 ns (at least 0), s_axi_wdata[24] to u_axi_regfile.start_valid_q$_DFFE_PP_/D; 1 of 10731 endpoints miss

Both settings were withdrawn (R38).

Runs 42 to 45: the register files' clock
----------------------------------------

Sorting the top's hold buffers by the registers at the ends of their chains (``scripts/hold_buffers.py
--ends``) put 325 of the 2.0 buffers at the register files' inputs, which need 50 ps of hold in the
kit's model, while the files took their clock from leaves about 57 ps after the feeder registers.

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 14 22

   * - run
     - register files' clock
     - hold buffers
     - area (um2)
     - result
   * - 42
     - on the local root's net
     - 2,931
     - 198.9
     - slew 479 ps at the root (12 clock pins on one net)
   * - 43
     - on the leaves (control)
     - 4,559
     - 309.8
     - setup -51.4 ps by the router's extraction
   * - 44
     - one BUFx12f for all six files
     - 3,845
     - 263.0
     - slew 468 ps at the buffer, 155 ps of wire to the farthest file
   * - 45
     - one BUFx12f beside each file's clock pins
     - 2,769
     - 185.7
     - slack passes; tie nets over the slew limit

Run 42 also put a BUFx2 ahead of each ``scan_out`` port, after which the tile passed its electrical
check. Run 45 failed the slew limit on five tie nets (``spare_11_aoi/B`` 0.17 ns at SS) and the spare
check's distance rule on the routed top (84 um). The detailed placement had moved one or two cells of
five groups by about 126 um: four groups stood in the fenced pair and quad channels, whose fences keep
other cells out, and the west margin's rows had no room for a wide cell.

Runs 46 and 47: room for the groups, and the AXI inputs
-------------------------------------------------------

Candidate points are now taken on a legal placement, only where a window of 5 by 7 um around them has
free rows of 1.5 times a group's 2.06 um2 (943 of 1,248 points), and a group in a fenced channel joins
that channel's fence. The spare check then passed on the placed top, every group within a few um.

Run 46 missed setup by 37.4 ps from ``s_axi_awvalid`` to ``u_axi_regfile.data_q[6]``. The path carries
ten hold cells and buffers, about 380 ps at SS, padded on the shared control net for other loads, which
meet hold at FF with 10 to 25 ps to spare. The ECO stage now runs up to two more rounds while setup
misses, each delaying the clock of the captures that miss where their hold and the paths they launch
leave room. Run 47 passed the top's slack (+2.0 ps, hold +7.2 ps), but the flat timing, now a failing
check (R35), read -6.5 ps on the same AXI inputs and -6.3 ps on ``out_data[53]``.

Run 48: the tile spread over its core
-------------------------------------

The empty corner of the tile comes from global placement, which runs when the movable cells need a
density of only 0.50 over the free rows, so the target of 0.60 (or 0.58) leaves a sixth of the rows
free and the empty part gathers far from the pins and the slices. A target of 0.58 with an overflow of
0.05 left the corner empty. At 0.52 the logic spreads over the whole core, and both levels were built
again. The top's ECO reached setup in its second round, so the extra rounds did not run.

.. code-block:: text

   SIGNOFF PASS lane_tile_1200_spare: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   figures: ... power_mw=13.433 period_ns=0.8333 setup_slack_ns=0.012216 hold_slack_ns=0.007459
   SIGNOFF PASS pol_tracker_1200_spare: 30 passed; not applicable: frozen, antenna, faults, record
   figures: ... power_mw=151.79 period_ns=0.8333 setup_slack_ns=0.022596 hold_slack_ns=0.010172

The flat timing of the hierarchy passes with +3.3 ps of setup at SS and +7.7 ps of hold at FF, in
both modes, with the clock spread over all registers at 36.3 ps at SS and 30.9 ps at FF (2.0: 59.5 and
29.7 ps). The sum of the drops is 2.83% on VDD and 2.73% on VSS. Both routed netlists are proved equal
to the grade's RTL by the equivalence checker, spares and ties included (the top: 3,937 of 3,937 compare
points), the scan shift test passes on 4 of 4 tile chains and 20 of 20 top chains, the grade's bench
passes on both routed netlists in four-state logic (5 of 5 runs), and the LEF and pin order equal 1.0's.
The spare check passes on the placed and routed levels: 9 of the top's 52 spare flops are on
``axi_clk``. Reports: ``runs/reports/*_1200_spare_signoff.txt``, ``runs/reports/g1200_spare_flat_timing.txt``.

Runs 49 to 52: make signoff of all levels
-----------------------------------------

Run 49 was stopped by hand after seven passing steps, to give the 2.1 tile its own design
description (its flow constraints had named the 2.0 tile's file, which the sign-off command noted).
Run 50 lost the step ``equivalence_g1200_lane_tile`` to a race: the 2.1 build in the background and a
2.0 step wrote the grade's source stamp through the same temporary file (``mv: cannot stat
'build/g1200/src.stamp.new'``). Each stamp now writes a temporary file of its own shell.

Run 51, ``make signoff`` from a clean checkout of commit 484eb13 with the lock beside it, passed 68 of
69 steps (``runs/reports/make_signoff_run51.txt`` lists them). It gave SIGNOFF PASS for ``lane_tile``,
``pol_tracker``, ``pol_tracker_eco1``, ``lane_tile_1200``, ``lane_tile_1200_spare`` and
``pol_tracker_1200_spare``, and rebuilt both 2.1 levels byte for byte equal to run 48, with every 2.1
check passing. ``pol_tracker_1200`` failed only its rebuilt check:

.. code-block:: text

   fail views/g1200/pol_tracker_func_SS.lib: 1 entries differ from build/g1200/views/pol_tracker_func_SS.lib: (its groups)
   fail views/g1200/pol_tracker_func.sdc: differs from build/g1200/views/pol_tracker_func.sdc

The 2.0 top's DEF was the released one, but its parasitics differed by up to 0.3%, so a pin
capacitance and the clock insertion in the owner's SDC moved by 0.1 ps. The cause was the ECO stage's
further rounds: each check of a round extracts the wires again, and the 2.0 top, which meets in its
second round, still ran one such check. The further rounds now run only where ``ECO_ROUNDS`` allows
them (4 in 2.1, 2 before). At commit cd85440 the 1.0 top, the 1.1 ECO and the 2.0 top rebuild to the
released DEF and parasitics byte for byte, and 2.1 to those of run 48.

Run 52 ran ``signoff run --release`` on both 2.1 levels of run 48, and the whole sign-off of the 2.0
tile and top again on their databases and views rebuilt at cd85440:

.. code-block:: text

   SIGNOFF PASS lane_tile_1200_spare: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS pol_tracker_1200_spare: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS lane_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS pol_tracker_1200: 31 passed; not applicable: frozen, antenna, faults

Both 2.0 runs compared every figure with the record and passed. No ``make signoff`` with every step
passing was run at the final commit: run 51 is the last whole run, and its only failing level was run
again alone after the fix.

Figures beside release 2.0
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - tile 2.0
     - tile 2.1
     - top 2.0
     - top 2.1
   * - setup, hold (ps)
     - +20.0, +5.6
     - +12.2, +7.5
     - +7.3, +10.4
     - +22.6, +10.2
   * - power at the workload (mW)
     - 13.51
     - 13.43
     - 153.6 (estimate)
     - 151.8 (estimate)
   * - static drop, VDD and VSS (share 1% tile, 2% top)
     - 0.89%, 0.95%
     - 0.88%, 0.94%
     - 1.96%, 1.80% (estimate)
     - 1.95%, 1.79% (estimate)
   * - synthesized cells
     - 15,789
     - 15,789
     - 16,061
     - 15,999
   * - own logic cells, routed (spares not counted)
     - 20,288
     - 19,579
     - 35,243
     - 33,958
   * - spares, groups, share
     - none
     - 240, 16, 1.23%
     - none
     - 390, 26, 1.15%
   * - worst register to group (um)
     - none
     - 18.1
     - none
     - 23.5
   * - utilization (floorplan check)
     - 58.9%
     - 58.2%
     - not judged
     - not judged
   * - SLVT share
     - 23.99%
     - 23.97%
     - 20.94%
     - 11.63%
   * - hold buffers
     - 729
     - 73
     - 3,306
     - 2,253
   * - hold buffer area (um2)
     - 70.2
     - 4.3
     - 270.1
     - 148.7
   * - hold cells
     - 586 BUFx4, 143 BUFx2
     - 70 HB1, 2 HB2, 1 BUFx2
     - 2,289 BUFx2, 976 BUFx4, 41 other
     - 1,534 HB1, 310 HB2, 112 HB3, 157 HB4, 118 BUFx2, 22 BUFx4
   * - global route: congested gcells, overflow
     - 385, 1,278
     - 328, 820
     - 26, 26
     - 21, 21

The 2.1 hold cells that are buffers were sized up by setup repair after hold repair had put them in.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.py`` follows each chain of hold buffers back to the first other cell and on to
the loads beyond it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - chain from, to
     - tile 2.0
     - tile 2.1
     - top 2.0
     - top 2.1
   * - an input port, to anything
     - 709
     - 41
     - 1,249
     - 670
   * - a register or logic, to registers
     - 20
     - 32
     - 1,165
     - 1,122
   * - a register or logic, to logic only
     - 0
     - 0
     - 378
     - 249
   * - logic, into the register files
     - none
     - none
     - 346
     - 0
   * - a tile's output, to anything
     - none
     - none
     - 4
     - 39
   * - logic, to an output port
     - 0
     - 0
     - 164
     - 173

At the top the register files no longer need hold buffers, and the input ports need about half as
many cells, each giving more delay. No chain ends at a tile's input, so the top's own paths meet the
tiles' 30 ps budget everywhere, and the tile pads only 41 inputs where its own paths are shorter than
its hold needs. The crossings from ``axi_clk`` and the paths between the tiles' and the channels'
trees keep their buffers, since their causes are the specification's clock window and derate
(specification, Release 2.1, Hold at the top).

Not checked or left open
------------------------

- The tile's setup slack fell from +20.0 ps to +12.2 ps. The tile is spread over the whole core, so its
  multipliers' wires are longer; 12 ps is within the range that 2.0's tile runs showed.
- The flat setup slack of the hierarchy is +3.3 ps at SS, against +4.3 ps in 2.0, on the AXI inputs.
- The spares were not used by a trial metal change; the integration notes give the method only.
- The top's hold buffer count depends on each run's placement; runs 42 to 48 gave 2,253 to 4,559.
