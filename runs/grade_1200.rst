1200 MHz grade
==============

Release 2.0 is the 1.1 block built anew at 1.2 GHz (833.3 ps), in the outline and with the pins of
1.0. Both levels are made by the 1.0 rules under ``build/g1200`` (``make grade-TARGET``) from a copy of
the sources with the 1.1 patch and the grade's own patch (``eco/grade_1200.patch``), with the grade's
constraints (``constraints/*_1200_*.sdc``). Figures are at SS with scan flops, clock gates, 5% OCV and
the specification's uncertainty. Placed figures are under ideal clocks, after the placement step's
repair and its SLVT recovery.

Run 30: the 1.0 scripts at 833.3 ps
-----------------------------------

Only the periods changed. The first top placement showed -537 ps on paths from ``clk`` into
``axi_clk``. With 1666.7 ps against 833.3 ps the timer finds no common edge of the two clocks within
reach, so it timed those paths against the 0.1 ps between the edges at 1666.6 and 1666.7 ps. The
grade's SDC now sets the AXI period to exactly twice the core period (1666.6 ps, 0.1 ps inside the
limit), and the top was synthesized and placed again.

The tile placed at +10.5 ps, was +24.7 ps after the clock tree and +1.4 ps after routing by the flow's
own extraction (worst: filter products, stage 3, 17 cells from the tap register). The top missed by
83.9 ps at 68 endpoints (TNS -1,522 ps). ``make grade-path-table`` sorts the failing endpoints by the
stage of the specification's stage table and by cause (``scripts/path_table.py``: a register file at
either end is macro access; 60 um or more between the ends, or wire delay of 30% of the arrival or
more, is wire; a net with 24 loads or more on the path is fanout; the rest is logic depth). The clock
is ideal at placement, so no path is counted against it here.

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 8 36 7 8 9

   * - stage
     - cause
     - endpoints
     - worst (ps)
     - worst path
     - cells
     - wire (ps)
     - distance (um)
   * - 5 output
     - logic depth
     - 12
     - -83.9
     - ``u_tile_7/out_data[11]`` to ``out_data[235]``
     - 10
     - 38.6
     - 51.6
   * - 5 output
     - wire
     - 10
     - -75.8
     - ``u_tile_7/out_data[0]`` to ``out_data[224]``
     - 9
     - 49.9
     - 69.8
   * - 11 pair sums
     - logic depth
     - 6
     - -60.0
     - ``u_tile_4/grad_out[121]`` to ``u_pair_2.sum_q[141]``
     - 18
     - 54.1
     - 36.6
   * - 12 quad sums
     - wire
     - 12
     - -46.9
     - ``u_pair_0.sum_q[182]`` to ``u_quad_0.sum_q[208]``
     - 28
     - 103.4
     - 151.4
   * - 13 eight-way sum
     - wire
     - 25
     - -37.8
     - ``u_quad_0.sum_q[15]`` to ``u_eight.sum_q[28]``
     - 26
     - 56.1
     - 92.4
   * - 14 accumulators
     - logic depth
     - 2
     - -22.8
     - ``u_axi_regfile.step[2]`` to ``accumulator_q[263]``
     - 25
     - 7.9
     - 17.7
   * - 14 accumulators
     - fanout
     - 1
     - -2.1
     - ``u_axi_regfile.step[3]`` to ``accumulator_q[371]``
     - 22
     - 8.9
     - 15.9

Reading the paths gave four causes.

* The sums of stages 12 and 13 were ripple chains of full-adder cells, about 35 ps a bit over 14 bits.
  Synthesis sees no wire, so it had time for them; the placed wire of 100 to 230 ps came in front.
* Stage 14 starts at the core copy of ``step``, one 4-bit register that drives the shifters of all 24
  accumulators. Its buffer tree took about 190 ps before the first shifter, and the synthesis
  estimate of the top was -81 ps there against its 60 ps margin.
* The output rows begin at the tile's ``out_data`` pins, which drove 21.8 fF of the top's wire with a
  183 ps slew: the tile's arc was 452.6 ps at that load, since the tile had been built for 4 fF. The
  repeaters behind it (eight ``BUFx3`` in a row) are the placement repair's attempt to make up for it.
* Stage 11 adds the same drive from the tiles' ``grad_out`` pins to an adder.

Run 31: settings copies, synthesis margin and tile drive
---------------------------------------------------------

The fixes went in together, each at its cause, and the pipeline did not change.

* The grade patch gives the core copies of ``adapt`` and ``step`` eight copies each, every copy
  serving three of the 24 accumulators. All copies load the same value in the same cycle, so the
  model, the cases and the 14-cycle loop are those of 1.1.
* The grade's top is synthesized with a setup margin of 150 ps (1.0: 60 ps), so that the reduction's
  sums and the accumulators are built as fast adders with room for the strip's wire.
* The grade tile's SDC loads ``grad_out`` and ``out_data`` with 20 fF, the top's wire to its first
  buffer, and keeps the 1.0 port budgets.

The spare cycle of the loop and the three-input saturating add of the specification were not used.
The failing stages failed on adder form, fanout and drive, which a stage would not have cured better,
and merging stage 13 into stage 14 would have put the 92 um wire from the quads and a 15-bit add in
front of the stage that already missed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - figure
     - run 30 tile
     - run 31 tile
     - run 30 top
     - run 31 top
   * - placed WNS (ps)
     - +10.5
     - +19.7
     - -83.9
     - -24.3
   * - placed TNS (ps), failing endpoints
     - 0, 0
     - 0, 0
     - -1,522, 68
     - -24.3, 1
   * - after the clock tree (ps)
     - +24.7
     - not recorded
     - not run
     - +14.4
   * - routed, the flow's extraction (ps)
     - +1.4
     - +5.6
     - not run
     - +15.3 setup, +8.9 hold
   * - after the top's ECO stage (ps)
     - no stage
     - no stage
     - not run
     - +19.9 setup, +9.3 hold
   * - synthesis estimate of the top (ps)
     -
     -
     - -81.2 at 60 ps margin
     - -258.0 at 150 ps margin

The one placed miss of run 31 was ``out_data[225]``, from tile 7 to the east end of the north edge
(68 um), which the clock tree and routing closed. In run 31 the top's clock trunk is that of 1.0:
after the groups were balanced every group's registers sat at 640 to 662 ps of insertion at SS.

Runs 32 to 36: the tile's SLVT share, utilization and margins
-------------------------------------------------------------

A review of the plan (doc/design_review.rst, R24 to R29) worked the routed run-31 layouts through and
found the tile at 28.9% SLVT (limit 25%) and 59.9% of its core (58% within a point), because the
recovery after routing keeps 10 ps of slack and swapped nothing at +5.6 ps. It also found that the
20 fF output load had changed the tile's ``out_data`` arc by 3 ps, and that the tile's ``grad_out``
budget allowed 150 ps more than the top's pair adders can take. Each run below changed the tile and
was followed by a new top, since the top is synthesized against the tile's timing model.

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 10 10 18

   * - run
     - tile change
     - routed WNS (ps)
     - SLVT
     - utilization
     - top after its ECO stage (ps)
   * - 32
     - recovery with no margin, ``grad_out`` budget 600 ps
     - +0.7
     - 21.99%
     - 59.03%
     - +19.6 setup, +10.2 hold
   * - 33
     - outputs back at 4 fF, recovery aims at 24%
     - -21.1
     - 28.1%
     - 59.0%
     - +20.4, +10.6
   * - 34
     - setup margin of 25 ps at global route
     - +21.4
     - 23.99%
     - 59.6%
     - not built
   * - 35
     - 15 ps at global route, hold margin 6 ps
     - +23.5
     - 24.0%
     - 59.1%
     - not built
   * - 36
     - 5 ps at global route, hold margin 6 ps
     - +13.6
     - 23.99%
     - 58.9%
     - -5.4, +10.5

WNS is the router's own extraction after the SLVT recovery. Sign-off read the run-32 tile at +10.7 ps
setup and +8.8 ps hold and its flat hierarchy at +0.7 ps. In run 33 the repair at global route left
+11.7 ps, and detailed routing and extraction took the filter products to -21.1 ps, so the recovery
could swap nothing. A setup margin at global route covers that loss, but its sizing and the 715 hold
buffers after the clock tree filled the core beyond 59%. Most of those buffers sit on the tile's input
ports, whose minimum delay is the top's clock arrival. A margin of 5 ps and a hold margin of 6 ps
left 13.6 ps and 58.9%.

Run 37: the last top miss, by a clock buffer
--------------------------------------------

With the run-36 tile the top's ECO stage ended at -5.4 ps, and sign-off read -1.3 ps on one endpoint::

   fail setup/func/SS: -0.001257 ns (at least 0), s_axi_wdata[6] to u_axi_regfile.start_valid_q$_DFFE_PP_/D;
   1 of 10733 endpoints miss, by 0.001257 ns in all

The path from the pin to the flop is 115 ps of logic and 370 ps of hold buffers. Seven of them sit on
the port's net ahead of its fork to ``data_q[6]``, whose hold at FF they serve, and four behind the
OR of five data bits, for the shortest of the other bits. The AXI inputs keep both ends of the 100 ps
``axi_clk`` window and carry the full insertion of about 714 ps at SS with no reconvergence credit, so
the capture clock comes 93 ps before the mean arrival that the input delay counts from. Setup repair
without its last step, and with only removal and sizing of buffers, changed nothing, because every
move broke hold at another load. ``start_valid_q`` had 21.6 ps of hold slack and its own launches
40 ps or more to spare, so the ECO stage now gives a register that still misses setup in its second
round one buffer (``BUFx2``) ahead of its clock pin when its hold slack is at least 15 ps and its
launched paths have 40 ps. The stage then ended at +4.3 ps setup and +10.5 ps hold, and sign-off's
slack check read +7.3 ps and +10.4 ps. The flat hierarchy read +4.3 ps setup at SS and +5.8 ps hold at
FF, with a clock spread of 29.7 ps at FF.

The top's clock insertion of about 715 ps costs these port paths about 70 ps of OCV. A trunk with a
repeater in every channel, considered as the next attempt, would shorten the 130 um segment from ch01
to ch23 (142 ps) by about 40 ps and give back about 4 ps of OCV, so it was not built.
