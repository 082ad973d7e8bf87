1200 MHz grade
==============

Release 2.0 is the 1.1 block built anew at 1.2 GHz (833.3 ps), in the outline and with the pins of
1.0. Both levels are made by the 1.0 rules under ``build/g1200`` (``make grade-TARGET``) from a copy of
the sources with the 1.1 patch and the grade's own patch (``eco/grade_1200.patch``), with the grade's
constraints (``constraints/*_1200_*.sdc``). Figures are at SS with scan flops, clock gates, 5% OCV and
the specification's uncertainty. Placed figures are under ideal clocks, after the placement step's
repair and its SLVT recovery.

.. figure:: pictures/pol_tracker_1200_routed.png

   The routed grade top of run 37, 567.756 x 88.56 um, tiles 0 to 7 west to east.

.. figure:: pictures/lane_tile_1200_routed.png

   The routed grade tile of run 36, 55.08 x 84.24 um.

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

Runs 38 and 39: sign-off of both grade levels
----------------------------------------------

Run 38 ran the sign-off command with ``--record`` on both routed grade levels of run 37, the tile
first so that the top counts the tile's own power and drop. Run 39 is ``make signoff`` from a clean
checkout of commit 3e845d6, which rebuilt 1.0, the 1.1 ECO and both grade levels and gave SIGNOFF
PASS at all five levels with 51 of 51 steps passing (``runs/reports/make_signoff.txt``); its grade
databases are byte-equal to those of run 38, and its figures equal them. Run 40 ran ``signoff run
--release`` on both grade levels of that commit with the record of run 38 and gave SIGNOFF PASS, 29
checks for the tile and 31 for the top, every figure within the record
(``runs/reports/*_1200_release.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``lane_tile_1200``
     - ``pol_tracker_1200``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack at SS, hold slack (worst corner)
     - +20.0 ps, +5.6 ps
     - +7.3 ps, +10.4 ps
   * - power (workload run)
     - 13.51 mW
     - 153.6 mW, estimate
   * - static drop VDD / VSS
     - 0.89% / 0.95% (share 1%)
     - 1.96% / 1.80% (share 2%), estimate
   * - synthesized cells, cell area
     - 15,789, 2,604 um2
     - 16,061 of its own, 4,931 um2
   * - SLVT share (``scripts/vt_share.py``)
     - 23.99%
     - 20.94%
   * - bench: loop, symbols per clock
     - 14 cycles, 8
     - 14 cycles, 8

The drops of the two levels add to 2.85% on VDD and 2.75% on VSS (``scripts/ir_total.py``), within 3%.
Flat timing of the grade's hierarchy read +4.3 ps setup at SS and +5.8 ps hold at FF in ``func`` and
+524.1 ps and +5.8 ps in ``shift``, with a clock spread of 59.5 ps at SS and 29.7 ps at FF over all
17,314 registers of ``clk``. The equivalence checker proved both routed grade netlists equal to the
grade's RTL (the top with 3,937 of 3,937 compare points). All 4 tile chains and 20 top chains shift;
chains 16 to 18 hold 554 to 556 flops. The grade's LEF and pin order are byte-equal to those of 1.0,
and every model arc of the grade's Liberty views lies within 10 ps of flat timing.

Mutants of the setting copies
-----------------------------

The grade patch gives the core's ``adapt`` and ``step`` registers eight copies each
(``SETTING_COPIES``), all loaded from ``adapt_q`` and ``step_q`` at every core edge. Accumulator i
takes copy i * 8 / 24, and the accumulators' clock gate takes ``adapt[0]``.
``scripts/grade_mutants.py`` changes one copy, index, enable or loop bound at a time in the grade's
copy of ``axi_regfile`` and ``tap_accumulators`` and runs the twelve runs of the grade's testbench on
each mutant at the grade's period of 0.8333 ns, with eight builds at a time. A mutant is caught when
a run fails or hangs. A mutant that survives is run again in four-state logic through
``tools/bench_four_state.sh``, from its own sources and a design file that names them, and is caught
when a run fails there with the bench's own verdict (``BENCH FAIL``). The unmutated bench is run in
four-state logic beside them and must pass, and a run that ends without the bench's verdict, or a
four-state bench that breaks or runs past 30 minutes, fails the step rather than catching the mutant.

The script stops before any build when the text of a mutant is not found exactly once. It exits with 1
unless the unmutated bench passes in both forms, every mutant marked equivalent survives both and every
other mutant is caught. It runs as the step ``g1200_mutants`` of ``make signoff`` and took 5 min 21 s
for 65 mutants, of which the four-state runs of the ten survivors took about 20 s each, eight at a
time.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - group
     - mutants
     - caught
     - equivalent
     - survived
   * - ``adapt`` copies 0, 3 and 7 held, stuck at 0 or stuck at 1, copy 4 loaded from copy 3
     - 10
     - 10
     - 0
     - 0
   * - ``step`` copies 0, 4 and 7 loaded from START, each bit cleared or inverted, neighbouring bits
       swapped, copy 4 loaded from copy 3
     - 37
     - 37
     - 0
     - 0
   * - copy index of the accumulators and width of their ``step`` select
     - 9
     - 4
     - 5
     - 0
   * - enable of the accumulators' clock gate
     - 4
     - 1
     - 3
     - 0
   * - copy loop that leaves out copy 0, copy 7, copies 4 to 7, copies 1 to 7 or the odd copies
     - 5
     - 5
     - 0
     - 0
   * - total
     - 65
     - 57
     - 8
     - 0

The last lines of the run::

    unmutated bench passes, in four-state logic passes; mutants: 57 caught, 8 equivalent
    caught in four-state logic only: copy_index_minus_one copy_index_plus_one

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - bench
     - caught
     - equivalent
     - survived
     - time
   * - twelve runs with ``settings``, two-state only
     - 53
     - 8
     - 4
     - 4 min 20 s
   * - twelve runs with ``settings_copies``, survivors again in four-state logic
     - 57
     - 8
     - 0
     - 5 min 21 s

The weakest catches are ``adapt`` copies 3 and 7 stuck at 1 (``settings_copies`` alone fails), the
copy index plus and minus one (caught in four-state logic alone), a ``step`` copy with bit 0 cleared
(shaped, settings_copies, reset_write and reset_read fail) and ``adapt`` copy 4 loaded a cycle late
from copy 3 (settings_copies and reset_write fail).

Stuck ``adapt`` copies
~~~~~~~~~~~~~~~~~~~~~~

While ``adapt`` is 0 the gate is closed unless a tap write acts, so a copy other than copy 0 that is
stuck at 1 shows only in the cycle of a tap write, when its three accumulators take an update that
they must not take. Copy 0 stuck at 1 is caught because it holds the gate open. In the earlier bench
only reset_write had tap writes with ``adapt`` at 0 and nonzero sums (14 writes at step shifts 6 to 8).
Their updates were at most 28, under a thirtieth of a tap step, and every accumulator that they moved
was written again or reset before it was read, so copies 3 and 7 stuck at 1 survived.

The grade's generator now writes ``settings_copies``, which is ``settings`` with a window added to its
100 cycles of traffic with CTRL at 0. A tap write to accumulator 0 acts in cycle 614 and writes back the
value the accumulator holds. Accumulators 1, 3, 6, 10, 12, 15, 18 and 21, one of each copy, are then
read at a pitch of 10 cycles, the last read ending in cycle 698, before ``adapt`` returns in cycle 705.
Tap reads return all 18 bits, so any update shows. The generator checks that ``sum8 >>> step`` is
nonzero at each read accumulator in cycle 614 and would move it, and it picks the read accumulator of
each copy from those that move (accumulator 9 of copy 3 has a sum of 0 there). It also checks that
the outputs, the accumulators and every transaction of ``settings`` are unchanged, so the grade's bench
runs ``settings_copies`` in place of ``settings`` and keeps twelve runs. Both stuck copies now fail
that run at the read of their accumulator::

    ERROR cycle 657: transaction 8 (read 0x68): rdata 000001b4, expected 000001bc

A scratch copy of the generator that takes the first accumulator of each copy, whatever its sum,
stops on the check::

    AssertionError: settings_copies: accumulator 9 does not move under a stuck copy (sum8 >>> step is 0 at 614)

Copies that do not exist
~~~~~~~~~~~~~~~~~~~~~~~~

The copy index plus and minus one read copy 8 at accumulators 21 to 23 and copy -1 at accumulators 0
to 2, which do not exist, so they are not equivalent. The bench's two-state simulator reads a bit
outside a vector modulo its width (``adapt[8]`` as ``adapt[0]``, ``adapt[-1]`` as ``adapt[7]``), which
makes them act as the wrapped mutants there. In four-state logic the select is X, and all twelve runs
of each fail, the workload run from cycle 69 with X in ``out_data``. The 15 runs from random start
states pass, because those runs simulate the block in two states.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Eight mutants only make an accumulator or the clock gate read another existing copy. They are the copy
index wrapped up or down by one, every accumulator on copy 0, every accumulator on copy 7, the index
i mod 8, and the gate enable from ``adapt[4]``, from ``adapt[7]`` or from the OR of all copies. The
copies have no reset and load the same register at every core edge, so they can differ only before
the first core edge after power-up. The core reset reaches the accumulators at least five edges after
that (Polarization tracker specification, section Clocks, cycles and resets) and sets every one of
them, with the gate open. No input sequence that starts with the reset can therefore tell these
mutants from the design. All eight survived the two-state bench and passed all 27 four-state runs,
as they must.

Sequential checks of the equivalent mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight was given to the equivalence checker as a sequential check from reset
(``tools/mutant_equivalence.py``). The grade's top is synthesized with the mutant, with the tiles and
register files as boxes, and the netlist is compared with the unmutated grade RTL at the outputs and the
box pins, after both pin resets and with ``scan_en`` at 0. Each check ran on two threads with 180 s of
wall time. As controls, the unmutated netlist was proved in 6 s (3,937 of 3,937 compare points) and
``adapt_copy_0_stuck_0`` was found not equal in 22 s, at ``s_axi_rdata[0]``. None of the eight was
decided. The checker takes the golden copies 1 to 7 as merged with copy 0, but finds no relation between
the registers of the two designs within its time. Runs of ``copy_index_all_first`` for 300 s on four
threads, and for 240 s with unset registers powering up alike in both designs, ended the same way.

Each mutant was then checked with the open formal tools (``scripts/grade_mutant_proofs.py``). Yosys
builds a miter of the unmutated and the mutated grade RTL of the top, in which the tile and the
register-file macro are boxes whose inputs are compared and whose outputs are shared, and merges the
registers that both designs hold with the same inputs. The kit's clock gate is modelled as a latch that
is open while the clock is low. Both designs run on ``clk`` and on ``axi_clk`` at half its rate with
coincident rising edges, both pin resets are held for the first eight core edges, and from then on every
output and box pin must agree. A bounded search (ABC's ``bmc3``) and an unbounded proof (ABC's ``pdr``)
run side by side for 150 s each, two mutants at a time. As the control, ``step_copy_0_bit_3_inverted``
(shift 0 instead of 8 for accumulators 0 to 2) was found not equal by the bounded search at step 29, the
15th core edge, in 31 s.

.. list-table::
   :header-rows: 1
   :widths: 28 22 8 34 8

   * - mutant
     - equivalence checker
     - s
     - open tools
     - s
   * - ``copy_index_wrapped_up``
     - undecided
     - 162
     - undecided, no difference in 36 steps
     - 155
   * - ``copy_index_wrapped_down``
     - undecided
     - 163
     - undecided, no difference in 36 steps
     - 154
   * - ``copy_index_all_first``
     - undecided
     - 170
     - undecided, no difference in 36 steps
     - 156
   * - ``copy_index_all_last``
     - undecided
     - 168
     - undecided, no difference in 36 steps
     - 156
   * - ``copy_index_interleaved``
     - undecided
     - 165
     - undecided, no difference in 35 steps
     - 155
   * - ``gate_from_copy_4``
     - undecided
     - 165
     - undecided, no difference in 36 steps
     - 155
   * - ``gate_from_last_copy``
     - undecided
     - 163
     - undecided, no difference in 36 steps
     - 155
   * - ``gate_from_any_copy``
     - undecided
     - 165
     - undecided, no difference in 35 steps
     - 155

Neither tool decided any of the eight. The bounded search reached 35 or 36 steps, which is the 17th or
18th core edge and nine or ten edges after the reset, and the unbounded proof did not close within 150 s.
The eight therefore still rest on the argument above, and no difference was found in their first nine
core cycles after the reset.

Not checked
~~~~~~~~~~~

None of the eight equivalent mutants was proved equivalent by either tool, and the open tools tried
only the one phase of ``axi_clk`` that the constraints give. Mutants of the copies on the synthesized or
routed netlists were not run, and only the survivors of the two-state bench were run in four-state
logic.
