Release notes
=============

The polarization tracker is a top, ``pol_tracker``, with eight hardened lane tiles and six
register-file macros in one outline of 567.756 x 88.56 um. Releases 1.0 and 1.1 run at 1.125 GHz.
Releases 2.0 to 2.3 are a 1.2 GHz grade of the same block (833.3 ps), which keeps the outline, pins,
pin order and supply points of 1.0, so that either grade goes into the same slot.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 22 22 12 10 18 8

   * - release
     - top
     - tile
     - ID
     - core clock
     - made as
     - step shift
   * - 1.0
     - ``pol_tracker``
     - ``lane_tile``
     - 0x5054_0103
     - 1.125 GHz
     - the first layout of both levels
     - floored
   * - 1.1
     - ``pol_tracker_eco1``
     - ``lane_tile`` of 1.0
     - 0x5054_0203
     - 1.125 GHz
     - a functional ECO on the routed 1.0 top
     - floored
   * - 2.0
     - ``pol_tracker_1200``
     - ``lane_tile_1200``
     - 0x5054_0203
     - 833.3 ps
     - both levels built anew with the function of 1.1
     - floored
   * - 2.1
     - ``pol_tracker_1200_spare``
     - ``lane_tile_1200_spare``
     - 0x5054_0203
     - 833.3 ps
     - both levels built anew with spare cells
     - floored
   * - 2.2
     - ``pol_tracker_1200_eco2``
     - ``lane_tile_1200_spare`` of 2.1
     - 0x5054_0303
     - 833.3 ps
     - a change in the metal layers of the routed 2.1 top, on its spares
     - floored
   * - 2.3
     - ``pol_tracker_1200_lp``
     - ``lane_tile_1200_lp``
     - 0x5054_0403
     - 833.3 ps
     - both levels built anew for power, with a designed top clock trunk
     - rounded

Every target of the specification is closed at releases 1.0 to 2.2; release 2.3 leaves the targets
listed in its own section open.

Every released build, 1.0 to 2.2, floors the step shift of the tap update (``acc - (sum8 >>> s)``).
At the reset settings their taps walk away from a converged solution, and the output quality of a
clean 64-QAM stream falls within a few thousand cycles (review R74). Release 2.3 rounds the shift half
to even. The same releases carry an assertion, ``delayed_window_aligned``, that fires in simulation
after a core reset of the minimum length while words flow, although every output is as specified
(review R75); 2.3 mends it. Figures are at SS (0.63 V, 100 C)
unless a corner is named, every figure names its run (`Runs <../runs/runs.rst>`_) and the commit it
comes from, and the sign-off figures of each level are recorded in ``runs/signoff.csv``. Figures that
rest on the abstract register files are estimates.

Release 1.0
-----------

Release 1.0 is commit 26080ee, with the layouts of run 26 (built from commit 6a740e5). The later
commits change only the tile's feed points in its sign-off configuration, the record and the
documents. Run 27 ran ``signoff run --release`` on both levels of that commit and gave SIGNOFF PASS at
each, with every figure within ``runs/signoff.csv`` (reports in ``runs/reports/*_release.txt``).
``make`` still rebuilds the same 1.0 databases (run 28). The closure of the layout is described in
`Closure at the 58% outline <../runs/closure.rst>`_.

.. figure:: ../runs/pictures/lane_tile_routed.png

   ``lane_tile`` routed, 55.08 x 84.24 um, pins on the east edge.

The hand-off views are in ``views/`` (LEF, Liberty at SS and FF for ``func`` and ``shift``, SDC of each
mode, pin order). The GDS, the routed netlist of both levels, the parasitics and the limits file are
built by ``make views`` into ``build/views/``. The functional Liberty models were rewritten after
release 1.0 so that every arc is the block's own constraint (see ``views/README.rst``).

Cell counts
~~~~~~~~~~~

At first synthesis (``TAPS`` = 3, the larger legal value) ``lane_tile`` has 15,322 cells and the top's
own logic 14,784 (with its 8 tile and 6 macro instances), about 137,000 in all against the 234,000
planned. The design is smaller than the estimate with ``TAPS`` set, and nothing was added to reach it.
The counts by unit come from ``make unit-counts``.

.. list-table:: Cells by unit at first synthesis
   :header-rows: 1
   :widths: 30 40 30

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

Known weaknesses
~~~~~~~~~~~~~~~~

One mutant survives in the gradient's rounding, where the lower saturation cannot be reached by any
input. The scan chains have no lock-up latches. Where a chain passes between the trees of ``clk``
(tile to tile, tile to channel), its hold is closed by timing in shift mode, which passes at every
corner. The sign-off command's DRC runs on a sample of windows (103 of the top's 513). The reset cases
were generated for ``TAPS`` = 2 but run only at ``TAPS`` = 3. The register files are the kit's
abstracts, with no layout of their own.

The sign-off command's rtl check of the tile still rests on random cycles for 777 of its 5,435 compare
points. The equivalence checker proves those points, outside the command. The top's equivalence proofs
run with the control rule off, so glitches on clocks and resets and the crossings between ``clk`` and
``axi_clk`` are left to the sign-off command's crossing and timing checks.

Release 1.1
-----------

Release 1.1 adds STATUS bit 2, ``tap_limit``, a sticky flag set when an accumulator holds either rail,
and reads ID as 0x5054_0203. The 1.1 register map is in the interface document and the ECO in the
specification's Release 1.1 section. It is made as an ECO on the routed 1.0 top
(``pol_tracker_eco1``), with the tiles unchanged, and its record is
`Release 1.1 ECO <../runs/eco1.rst>`_.

.. figure:: ../runs/pictures/pol_tracker_eco1_centre.png

   ``pol_tracker_eco1``, the centre with the ECO's cells highlighted.

Release 1.1 is commit 9a1d201, with the ECO layout of run 28. Run 29 ran ``signoff run --release`` on
``pol_tracker_eco1`` of that commit with the record of run 28 and gave SIGNOFF PASS (32 checks, every
figure within the record, report in ``runs/reports/pol_tracker_eco1_release.txt``). The later commits
add the record, the documents, a test of the patch script and the removal of an unused procedure from
the ECO stage. The hand-off views of 1.1 are built by ``make eco-views`` into ``build/eco1/views/``.
The Liberty models and SDC are committed in ``views/eco1/``, and the LEF and pin order equal those of
1.0 in ``views/``.

Targets of 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~

Run 28 built both 1.0 levels again and the 1.1 ECO on the routed top, and gives the figures of both
releases.

.. list-table:: Targets of releases 1.0 and 1.1 (SS, 0.63 V, 100 C)
   :header-rows: 1
   :widths: 14 16 38 6 8 18

   * - target
     - specification
     - measured
     - status
     - run
     - commit
   * - sign-off, lane_tile
     - SIGNOFF PASS
     - PASS, 28 checks; setup +21.4 ps, hold +10.5 ps, 12.38 mW
     - closed
     - run 28
     - 9a1d201
   * - sign-off, pol_tracker (1.0)
     - SIGNOFF PASS
     - PASS, 30 checks; setup +26.8 ps, hold +10.4 ps, 141.9 mW (estimate)
     - closed
     - run 28
     - 9a1d201
   * - sign-off, pol_tracker_eco1 (1.1)
     - SIGNOFF PASS
     - PASS, 31 checks; setup +26.2 ps, hold +10.4 ps, 142.0 mW (estimate)
     - closed
     - run 28
     - 9a1d201
   * - release runs
     - SIGNOFF PASS with --release
     - 1.0: PASS at both levels (run 27, 26080ee); 1.1: PASS, 32 checks, every figure within the
       record
     - closed
     - runs 27, 29
     - 26080ee, 9a1d201
   * - ECO: cells added
     - at most the synthesized cones (539)
     - 319 added, 57 removed, 0 resized or moved, 1,348 nets routed again
     - closed
     - run 28
     - 9a1d201
   * - ECO: slack
     - within 5 ps of 1.0's +26.8 / +10.4 ps
     - +26.2 / +10.4 ps
     - closed
     - run 28
     - 9a1d201
   * - ECO: frozen
     - ports, pins, pin order, outline, 1.0 placement, clock tree, M8 and M9
     - unchanged but for the 57 removed cells and the new flop, listed with their reason
     - closed
     - run 28
     - 9a1d201
   * - core clock, top
     - 1.125 GHz
     - met over both modes at SS and FF, both releases
     - closed
     - run 28
     - 9a1d201
   * - flat timing, both levels
     - met
     - 1.0: setup +15.6 ps at SS, hold +10.8 ps at FF; 1.1: +15.4 / +10.8 ps
     - closed
     - run 28
     - 9a1d201
   * - skew over the hierarchy
     - at most 100 ps
     - 1.0: 49.1 / 27.9 ps; 1.1: 49.7 / 27.9 ps (SS / FF)
     - closed
     - run 28
     - 9a1d201
   * - static IR drop
     - 3% a rail (tile 1%, top 2%)
     - tile 0.83% / 0.87%, top 1.81% / 1.66% (1.1: 1.81% / 1.66%), sum within 3% (VDD / VSS,
       estimates)
     - closed
     - run 28
     - 9a1d201
   * - tile utilization
     - 58% (within one point)
     - 58.2% after routing
     - closed
     - run 28
     - 9a1d201
   * - outline
     - about 7:1, tiles in one row; tile at most 4,650 um2, top 50,400 um2
     - tile 55.08 x 84.24 um (4,640 um2), top 567.756 x 88.56 um (50,280 um2, 6.4:1), both releases
     - closed
     - run 28
     - 9a1d201
   * - channels
     - at most 12 um
     - 11.88 um pair channels
     - closed
     - run 28
     - 9a1d201
   * - SLVT share
     - at most 25% of cells
     - tile 21.99%, top 13.83% (1.1: 13.73%), routed
     - closed
     - run 28
     - 9a1d201
   * - requirement 11 (slices)
     - within 1 um after routing
     - 1,416 of 1,416 registers on their sites
     - closed
     - run 28
     - 9a1d201
   * - scan chains
     - every chain shifts
     - 4 of 4 tile chains, 20 of 20 top chains at both releases (chain 17 of 1.1 holds 546 flops)
     - closed
     - run 28
     - 9a1d201
   * - equivalence
     - layout netlist equals RTL
     - the sign-off command's equiv and rtl checks pass at all three; the equivalence checker proves
       the routed netlists of both 1.0 levels equal to the released RTL and the 1.1 top equal to the
       patched RTL, every compare point decided
     - closed
     - run 28
     - 9a1d201
   * - throughput
     - 8 symbols per clock
     - 8 (bench, workload run), both releases
     - closed
     - run 28
     - 9a1d201
   * - tap-update loop
     - at most 15 cycles
     - 14, measured at the ports (bench), both releases
     - closed
     - run 28
     - 9a1d201
   * - bit-exact against the model
     - all outputs
     - 12 of 12 bench runs of each release on its RTL, in four-state logic and from random starts;
       the gate-level runs and the four-state runs of the routed netlists pass
     - closed
     - run 28
     - 9a1d201
   * - resets at minimum length, in each cycle of a transfer
     - tested
     - 128 scenarios of ``reset_write`` and ``reset_read``, pass after R15; the 1.1 flag read after
       each reset alone and both
     - closed
     - run 28
     - 9a1d201
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - pass at both releases; 59 of 59 mutants of the 1.1 logic caught; one 1.0 mutant survives
       (Release 1.0, Known weaknesses)
     - closed
     - run 28
     - 9a1d201
   * - hand-off views
     - LEF, Liberty, SDC, pin order equal to the rebuilt ones
     - ``rebuilt`` passes at all three; every model arc within 10 ps of flat timing, the scan ports
       included; the 1.1 LEF and pin order equal 1.0's
     - closed
     - run 28
     - 9a1d201
   * - figures on the abstract register files
     - marked as estimates
     - power, static drop and the macro paths are marked as estimates wherever they stand; they stay
       estimates because the register files are the kit's abstracts with no layout or power data,
       and each counts the 2 mW of the specification
     - met
     - run 28
     - 9a1d201

Known weaknesses
~~~~~~~~~~~~~~~~

The weaknesses of 1.0 hold for 1.1. The 1.1 flag's rule that an event wins over a clear in the same
cycle is reached by five windows, three in ``limit_saturation`` on rails reached by updates and two in
``limit_regs`` on rails reached by tap writes. A tap write and a clear never act in the same cycle, so
no case has a tap write take an accumulator off its rail as a clear acts.

Release 2.0
-----------

Release 2.0 is a 1.2 GHz grade of release 1.1 for a DSP that runs each subcarrier at 9.6 GBd. Its core
clock is 833.3 ps and its AXI clock runs at the synchronous half. It has the function and register map
of 1.1 and the outline, pins, pin order and supply points of 1.0. Both levels are built anew under
``build/g1200`` (``make grade-TARGET`` runs any target for the grade) as ``lane_tile_1200`` and
``pol_tracker_1200``, from a copy of the sources with the 1.1 patch and the grade's own patch,
``eco/grade_1200.patch``, which gives the core's ``adapt`` and ``step`` registers eight copies each.
The loop stays at 14 cycles. The grade's settings, its budgets at 833.3 ps and its changes are in the
specification's Release 2.0 section, and its runs from the first placement (WNS -83.9 ps at 68
endpoints) to sign-off in `1200 MHz grade <../runs/grade_1200.rst>`_.

.. figure:: ../runs/pictures/pol_tracker_1200_routed.png

   ``pol_tracker_1200`` routed, 568 x 89 um.

The grade's Liberty models and SDC, and the tile's LEF and models, are committed in ``views/g1200/``.
The top's LEF and pin order are those of 1.0 in ``views/``. ``make grade-views`` builds the GDS,
netlists and parasitics into ``build/g1200/views/``. Release 2.0 gives SIGNOFF PASS at both of its
levels, and run 40 ran ``signoff run --release`` on both.

.. list-table:: Targets of release 2.0 (SS, 0.63 V, 100 C)
   :header-rows: 1
   :widths: 14 16 38 6 8 18

   * - target
     - specification
     - measured
     - status
     - run
     - commit
   * - sign-off, lane_tile_1200
     - SIGNOFF PASS at 833.3 ps
     - PASS, 28 checks; setup +20.0 ps, hold +5.6 ps, 13.51 mW
     - closed
     - runs 38, 39, 52
     - 3e845d6, cd85440
   * - sign-off, pol_tracker_1200
     - SIGNOFF PASS at 833.3 ps
     - PASS, 30 checks; setup +7.3 ps, hold +10.4 ps, 153.6 mW (estimate)
     - closed
     - runs 38, 39, 52
     - 3e845d6, cd85440
   * - release run
     - SIGNOFF PASS with --release
     - PASS, 29 checks (tile) and 31 (top), every figure within the record
     - closed
     - run 40
     - 3e845d6
   * - flat timing and skew
     - met; at most 100 ps
     - setup +4.3 ps at SS, hold +5.8 ps at FF; spread 59.5 / 29.7 ps (SS / FF)
     - closed
     - runs 38, 39
     - 3e845d6
   * - static IR drop
     - 3% a rail (tile 1%, top 2%)
     - tile 0.89% / 0.95%, top 1.96% / 1.80%, sum 2.85% / 2.75% (VDD / VSS, estimates)
     - closed
     - runs 38, 39
     - 3e845d6
   * - SLVT share, tile utilization
     - at most 25%; 58% within a point
     - tile 23.99%, top 20.94%; tile 58.9%
     - closed
     - runs 38, 39
     - 3e845d6
   * - drop-in
     - outline, pins and pin order of 1.0
     - LEF and pin order byte-equal to 1.0's; requirement 11 holds (1,416 of 1,416 registers on
       their sites)
     - closed
     - runs 38, 39
     - 3e845d6
   * - loop, throughput, function
     - at most 15 cycles; 8; bit-exact
     - 14 cycles, 8 symbols per clock; 12 of 12 runs on the RTL and both routed netlists, in
       four-state logic too; equivalence proved at both levels; 57 of 65 mutants of the settings
       copies caught, 8 equivalent
     - closed
     - runs 38, 39
     - 3e845d6

Known weaknesses
~~~~~~~~~~~~~~~~

The 1200 MHz grade keeps less in hand than 1.0. Its top's setup slack at sign-off is 7.3 ps, on AXI
inputs that carry the whole clock insertion of about 715 ps with its 5% OCV and the 100 ps window of
``axi_clk``. Its flat setup slack is 4.3 ps, its tile's hold slack 5.6 ps, and its top's VDD drop
1.96% of the 2% share (an estimate). Its clock trunk is that of 1.0, with about 715 ps of insertion at
SS, and its ``out_data`` port buffers stand in the channels up to 122 um from their pins (review
finding R24). Both were left as they are because the routed grade met its targets with them.

The 8 equivalent mutants of the settings copies rest on reasoning (the copies have no reset and load
the same value at every edge), not on a proof. The equivalence checker left all eight undecided, and
so did a bounded search and an unbounded proof with open tools, which found no difference in the
first 9 core cycles after reset (`1200 MHz grade <../runs/grade_1200.rst>`__).

Release 2.1
-----------

Release 2.1 is the 2.0 grade with spare cells at both levels, as the base for changes in the metal
layers alone. It has the function, register map (ID 0x5054_0203), clocks, outline, pins, pin order and
supply points of 2.0. Both levels are built anew under ``build/g1200_spare`` (``make spare-TARGET``) as
``lane_tile_1200_spare`` and ``pol_tracker_1200_spare``, with 240 spares in 16 groups in each tile
and 390 in 26 groups at the top, hold cells in place of hold buffers and a tile input budget set from
what the top guarantees. A spare group holds two scan flops off the chains, inverters, NAND2, NOR2,
AOI21, OAI21, XOR2, XNOR2, two buffers and a hold cell, tied to one TIELO. The groups are placed after
global placement on a 2 by 8 grid in the tile and on a cover of the registers at the top. The plan,
the tile's 30 ps input budget and the choice of hold cells are in the specification's Release 2.1
section, the runs in `1200 MHz grade with spare cells <../runs/spare_1200.rst>`_, and the spare maps
and the method of a metal change in the integration notes.

.. figure:: ../runs/pictures/pol_tracker_1200_spare_routed.png

   ``pol_tracker_1200_spare`` routed, spare groups highlighted.

The Liberty models, SDC, the tile's LEF and models and both spare maps are committed in
``views/g1200_spare/``. The top's LEF and pin order are those of 1.0 in ``views/``. ``make
spare-views`` builds the GDS, netlists and parasitics into ``build/g1200_spare/views/``.

Release 2.1 gives SIGNOFF PASS at both of its levels (run 48), and run 52 ran ``signoff run
--release`` on both. The figures below are those of run 48 (commit c374176 for the layout, 4118d5b for
the record), reproduced by run 51.

.. list-table:: Targets of release 2.1 (SS, 0.63 V, 100 C)
   :header-rows: 1
   :widths: 14 16 38 6 8 18

   * - target
     - specification
     - measured
     - status
     - run
     - commit
   * - sign-off, lane_tile_1200_spare
     - SIGNOFF PASS at 833.3 ps
     - PASS, 28 checks; setup +12.2 ps, hold +7.5 ps, 13.43 mW (2.0: 13.51)
     - closed
     - runs 48, 51
     - 4118d5b, 484eb13
   * - sign-off, pol_tracker_1200_spare
     - SIGNOFF PASS at 833.3 ps
     - PASS, 30 checks; setup +22.6 ps, hold +10.2 ps, 151.8 mW (estimate; 2.0: 153.6)
     - closed
     - runs 48, 51
     - 4118d5b, 484eb13
   * - release run
     - SIGNOFF PASS with --release
     - PASS, 29 checks (tile) and 31 (top), every figure within the record
     - closed
     - run 52
     - cd85440
   * - spares
     - at least 1% of own cells; every register within 30 um of a group
     - tile 240 in 16 groups (1.23% of 19,579), worst 18.1 um; top 390 in 26 groups (1.15% of
       33,958), worst 23.5 um, 9 spare flops on ``axi_clk``; every input tied, every output open,
       none driven by logic
     - closed
     - runs 48, 51
     - 4118d5b, 484eb13
   * - hold buffers
     - found at their cause; cells by delay per area and power
     - tile 729 to 73 (70.2 to 4.3 um2), top 3,306 to 2,253 (270.1 to 148.7 um2); hold repair takes
       HB1 to HB4 only; the register files clocked from the local root; tile inputs at 30 ps
     - closed
     - runs 48, 51
     - 4118d5b, 484eb13
   * - flat timing and skew
     - met; at most 100 ps
     - setup +3.3 ps at SS, hold +7.7 ps at FF; spread 36.3 / 30.9 ps (SS / FF)
     - closed
     - runs 48, 51
     - 4118d5b, 484eb13
   * - static IR drop
     - 3% a rail (tile 1%, top 2%)
     - tile 0.88% / 0.94%, top 1.95% / 1.79%, sum 2.83% / 2.73% (VDD / VSS, estimates)
     - closed
     - runs 48, 51
     - 4118d5b, 484eb13
   * - SLVT share, tile utilization
     - at most 25%; 58% within a point
     - tile 23.97%, top 11.63%; tile 58.2%, its south-west corner now filled
     - closed
     - runs 48, 51
     - 4118d5b, 484eb13
   * - drop-in, function
     - outline, pins and pin order of 1.0; loop 15, 8 symbols
     - LEF and pin order byte-equal to 1.0's; requirement 11 holds; 14 cycles, 8 symbols per clock;
       bench passes on both routed netlists in four-state logic; equivalence proved at both levels,
       spares included; 4 of 4 and 20 of 20 chains shift
     - closed
     - runs 48, 51
     - 4118d5b, 484eb13

Known weaknesses
~~~~~~~~~~~~~~~~

Release 2.1 keeps little in hand where 2.0 did. Its flat setup slack is 3.3 ps on the AXI inputs,
whose hold padding on shared control nets the ECO stage answers with later clocks at the captures, and
its top's VDD drop is 1.95% of the 2% share (an estimate). Its tile's setup slack fell from 20.0 to
12.2 ps now that the tile is spread over its whole core. The top's hold buffer count varies with each
run's placement (2,253 to 4,559 over runs 42 to 48).

Release 2.2
-----------

Release 2.2 adds CTRL bit 3, ``limit_hold``, and reads ID as 0x5054_0303. While the bit and STATUS
``tap_limit`` are both 1, no accumulator takes an update, and adaptation resumes when ``tap_limit`` is
cleared with no tap on a rail or when the bit is written 0. Adaptation thus stops by itself when a tap
reaches a rail. The cycles of the stop and the resumption are in the specification's Release 2.2
section, and every case in which a limit event, a clear, a CTRL write and a tap write meet is in the
interface document.

Release 2.2 is the first change made on the spares. It is a change in the metal layers of the routed
2.1 top (``pol_tracker_1200_eco2``), in which no cell is added, removed, moved or resized. Six spares
of groups 17 and 1 are used, 23 nets are routed again, and only the masks of M1 to M7 and V1 to V6 are
new. The change is found from the patched synthesis by ``scripts/eco_spares.py``, which simulates both
netlists, cuts each changed register's cone where the fewest spares serve and takes the nearest unused
spares from the 2.1 spare map. It is made on the routed 2.1 top by ``flow/pol_tracker_eco2.tcl``
(``make eco2-final``). The tiles are those of 2.1. Its record is
`Release 2.2 change in the metal layers <../runs/eco2.rst>`_.

.. figure:: ../runs/pictures/pol_tracker_eco2_centre.png

   ``pol_tracker_1200_eco2``, the centre with the used spares highlighted.

The Liberty models, SDC, the spare map that remains, the change list and the list of masks are
committed in ``views/eco2/``. The LEF and pin order are those of 1.0. ``make eco2-views`` builds the
GDS, netlist and parasitics into ``build/eco2/views/``.

Release 2.2 gives SIGNOFF PASS (run 57) and SIGNOFF PASS with ``--release`` (run 58), with setup
+22.6 ps, hold +10.2 ps and 151.8 mW (estimate), as 2.1. Its figures are those of run 57 (``make
signoff`` at 7dabb26).

.. list-table:: Targets of release 2.2 (SS, 0.63 V, 100 C)
   :header-rows: 1
   :widths: 14 16 38 6 8 18

   * - target
     - specification
     - measured
     - status
     - run
     - commit
   * - sign-off, pol_tracker_1200_eco2
     - SIGNOFF PASS at 833.3 ps, and with --release
     - PASS, 31 checks; setup +22.6 ps, hold +10.2 ps, 151.8 mW (estimate); frozen passes with the
       one listed clock exception; ``--release`` PASS, 32 checks, every figure within the record
       (run 58)
     - closed
     - runs 57, 58
     - 7dabb26
   * - change in the metal layers
     - no cell added, removed or moved; nets routed again no more than the change needs; only spares
     - 0 added, 0 removed, 0 resized, 0 moved; 23 nets routed again: the 22 whose pins the change
       moves and one whose wire blocked a moved pin; 6 spares (a flop, two NOR2, a BUFx4, an OAI21,
       a NAND2); 384 left (1.13%), each held to the 2.1 rules; masks M1 to M7 and V1 to V6
     - closed
     - runs 55, 57
     - 7dabb26
   * - slack, flat timing, skew
     - at least +17.6 / +5.2 ps; met; at most 100 ps
     - +22.6 / +10.2 ps at sign-off (2.1: +22.6 / +10.2); flat setup +3.3 ps at SS, hold +7.7 ps at
       FF; spread 36.3 / 30.9 ps, as 2.1
     - closed
     - runs 55, 57
     - 7dabb26
   * - power, drop
     - at most 1% over 2.1 (153.3 mW); 2% a rail at the top
     - 151.8 mW (2.1: 151.8, estimates); drop 1.95% at the top, sum with the tile 2.83% / 2.73%
       (VDD / VSS, estimates), as 2.1
     - closed
     - run 57
     - 7dabb26
   * - function
     - bit-exact; loop 15, 8 symbols; 2.1 cases unchanged but for ID
     - 16 of 16 bench runs on the patched RTL (12 of the design description and 4 as an extra
       bench), 34 of 34 in four-state logic; 8 of 8 four-state runs on the routed 2.2 netlist; 14
       cycles, 8 symbols per clock; the new cases fail on the 2.1 RTL; 38 of 38 mutants of the
       patch's lines caught; equivalence proved (3,937 of 3,937 compare points); chain 19 of 88
       flops shifts with the other 19
     - closed
     - runs 55, 57
     - 7dabb26

Known weaknesses
~~~~~~~~~~~~~~~~

Release 2.2 keeps the margins of 2.1, since its paths to the new logic are short and its timing at
sign-off equals 2.1's. The change's nets that ran on M6 and M7 in 2.1 are routed again whole, so those
masks change although the change needs no wire there (review R49). The frozen start is the rebuilt
2.1 top, which only its views and spare map tie to the released base layers (review R52). The four 2.1
bench cases that the change does not reach run as an extra bench, which the sign-off command leaves
out of a release run, and not in four-state logic. The goal of 23 nets routed again is the 22 whose
pins the change moves and one, ``_07528_``, whose wire the router moved to reach a moved pin beside
it. That extra net is explained in the record, not prevented.

Release 2.3
-----------

Release 2.3 is a new base of the 1.2 GHz grade for power. It has the register map, clocks, outline,
pins, pin order and supply points of 2.2, and reads ID 0x5054_0403. Its tiles gate the clock of each of
their 24 tap registers by a change of the tap and are synthesized at high effort, and its top has a
clock trunk designed from the west pin on M6 and M7 (specification, Release 2.3). Its tap update rounds
the step shift half to even, where 1.0 to 2.2 floor it, so that the taps hold a converged solution
(review R74), and its delay-line assertion no longer looks back across a core reset (R75). The plan,
its review (R55 to R77), the trial runs and the layout are recorded in
`runs/lp.rst <../runs/lp.rst>`_. The tile is that of commit 8837bdf (run 78), unchanged byte for byte,
and the top was laid out again for the rounding at commit b1c9f67; both were signed off in run 82 at
commit 1da7df9, and with ``--release`` in run 83.

.. figure:: ../runs/pictures/pol_tracker_1200_lp_halves.png

   The routed 2.3 top, west half above east half: tiles 0 to 7, the six register files at the centre,
   the channels' cells, and the clock trunk (highlighted).

.. list-table:: Targets of release 2.3 (run 82, commit 1da7df9)
   :header-rows: 1
   :widths: 34 30 36

   * - target
     - limit
     - measured
   * - sign-off
     - SIGNOFF PASS at both levels, and with ``--release``
     - tile SIGNOFF PASS, 28 checks, top SIGNOFF PASS, 30 checks (run 82); with ``--release`` tile SIGNOFF PASS, 29 checks, and top SIGNOFF PASS, 31 checks, every figure within the record (run 83)
   * - power, tile
     - at most 13.2 mW
     - 12.68 mW
   * - power, top with tiles and register files
     - at most 146.0 mW
     - 145.95 mW (2.2: 151.8 mW), 0.05 mW inside the goal
   * - static IR drop
     - 2% at the top, 3% with the tile
     - top 1.86%, tile 0.83%, sum 2.69%
   * - setup / hold at sign-off, tile
     - at least +10 / +5 ps
     - +21.2 / +7.8 ps
   * - setup / hold at sign-off, top
     - at least +10 / +5 ps
     - +25.2 / +10.3 ps
   * - flat timing of the hierarchy
     - at least +10 ps setup at SS, +5 ps hold at FF
     - +16.6 / +7.8 ps in ``func``, +529.7 / +7.8 ps in ``shift``
   * - clock insertion at SS, spread
     - at most 500 ps; at most 100 ps (aim 50)
     - ``clk`` 489.9 ps, ``axi_clk`` 479.2 ps; spread 31.7 ps at SS, 39.3 ps at FF
   * - SLVT share
     - at most 25% at each level
     - tile 23.97%, top 14.11%
   * - spares
     - at least 1% of own cells, every register within 30 um of a group
     - tile 240 in 16 groups (1.23%), worst 18.0 um; top 375 in 25 groups (1.16%), worst 27.6 um
   * - drop-in
     - LEF and pin order of 1.0, tile outline of 1.0, requirement 11, tile utilization 58% within
       a point, channels at most 12 um, every chain shifts
     - LEF and pin order byte-equal; tile outline and requirement 11 hold; tile utilization 58.8%;
       4 of 4 and 20 of 20 chains shift
   * - function
     - bit-exact to the 2.3 model on the RTL and both routed netlists, in four-state logic; 14
       cycles, 8 symbols per clock; both routed netlists proved equal to the RTL
     - 14 cycles, 8 symbols per clock; 16 of 16 bench items at sign-off, 29 of 29 runs in four-state
       logic, 10 of 10 four-state runs of the routed top; 31 of 31 mutants of the patches caught;
       tile 395 of 395 and top 3,937 of 3,937 compare points proved
   * - views
     - GDS, netlists, parasitics, Liberty at SS and FF for both modes within 10 ps of flat timing,
       SDC, LEF, pin order, spare maps
     - built by ``make lp-views``; every arc within 10 ps (14 of 14 groups); in ``views/g1200_lp``

Known weaknesses
~~~~~~~~~~~~~~~~

The top meets its power goal by 0.05 mW, on the abstract register files, so the figure is an estimate
and its margin is smaller than the tile's run-to-run spread. The reduction's 1,443 sum nets still carry
about 4,500 repair buffers placed at the placement stage on the platform's mean wire, nearly three times
as resistive as the M6 that the nets take (review R71). The two new cases run as an extra bench, which
``signoff run --release`` leaves out, and the RTL has not been run at ``TAPS`` = 2 with the rounded shift
(the model holds its quality there). The tile's synthesis runs at high effort, so its netlist is not
comparable cell for cell with the tiles of 2.0 and 2.1. Flat timing reads the router's parasitics, which
carry 8% more wire capacitance than the sign-off command's, so the hierarchy's flat setup is about 9 ps
under what the sign-off extraction would give.

Rebuilds of every release
-------------------------

``make signoff`` rebuilds every release from a clean checkout and runs the sign-off command on each
configuration. From commit 3e845d6 (run 39) it rebuilt 1.0, 1.1 and 2.0 and gave SIGNOFF PASS for all
five of their levels (51 of 51 steps). From commit 484eb13 (run 51) it rebuilt all four releases, the
2.1 levels byte for byte equal to run 48, and passed 68 of 69 steps, with SIGNOFF PASS for six of the
seven configurations. ``pol_tracker_1200`` failed only its rebuilt check, by 0.1 ps in its views,
because the ECO stage's new rounds moved 2.0's parasitics. After the fix (commit cd85440) 1.0, 1.1
and 2.0 rebuild to their released databases byte for byte, and the whole sign-offs of the 2.0 tile and
top pass again (run 52). Run 52 also ran ``signoff run --release`` on both 2.1 levels.

.. list-table:: Whole rebuilds
   :header-rows: 1
   :widths: 14 16 38 6 8 18

   * - target
     - specification
     - measured
     - status
     - run
     - commit
   * - make signoff, releases 1.0 to 2.1
     - every step passes from a clean checkout
     - run 53 at e0316de: 69 of 69 steps, SIGNOFF PASS for all seven configurations, every figure
       equal to runs 28, 38 and 48, 90 minutes with the levels signed off one after another
     - closed
     - run 53
     - e0316de
   * - make signoff, all releases with 2.2
     - every step passes from a clean checkout, about two hours
     - run 57 at 7dabb26: 84 of 84 steps, SIGNOFF PASS for all eight configurations, in 88 minutes
       with the releases in three lanes side by side; run 56 at a63b3c4 stopped at the 2.2 levels
       check (the 2.1 tile rebuilt behind its own run, fixed at 7dabb26)
     - closed
     - runs 56, 57
     - a63b3c4, 7dabb26
   * - make signoff, all releases with 2.3
     - every step passes from a clean checkout, about two hours
     - run 78 at 8837bdf: 108 of 108 steps, SIGNOFF PASS for all nine configurations of 1.0 to 2.2 and
       the 2.3 tile, SIGNOFF OPEN for the 2.3 top on its power goal alone, in 2 h 44 min as one
       schedule on 15 cores; run 71 at 485d5bc in four lanes was stopped after 71 of 104 steps
     - open (time)
     - runs 71, 78
     - 485d5bc, 8837bdf
   * - make signoff, all releases with 2.3 and its rounded step shift
     - every step passes from a clean checkout, about two hours
     - run 84 at 730d96c: 108 of 108 steps, SIGNOFF PASS for all ten configurations, every recorded
       figure equal to the committed one and the 2.3 levels byte for byte those of run 82, in
       89.3 min as one schedule on 15 cores
     - closed
     - run 84
     - 730d96c

Run 58 then ran ``signoff run --release`` on the 2.2 top of run 57's build.

Sources and patches
-------------------

The RTL is frozen at commit f1f3e3a. It was first frozen at 0e0d18f, and its one change since is the
fix of review finding R15 in the AXI slave, found by the reset testbench. ``rtl/``, ``tb/`` and
``model/`` stay as released and are held by the lock. Each later release is a patch that make applies
to a copy of the sources.

.. list-table:: Patches
   :header-rows: 1
   :widths: 10 40 50

   * - release
     - patch
     - copy
   * - 1.1
     - ``eco/tap_limit.patch``
     - ``build/eco1/src``
   * - 2.0
     - ``eco/grade_1200.patch`` on top of the 1.1 patch
     - ``build/g1200/src``
   * - 2.1
     - none, the 2.0 sources unchanged
     - ``build/g1200/src``, that of 2.0
   * - 2.2
     - ``eco/limit_hold.patch`` on top of the 2.0 sources
     - ``build/eco2/src``
   * - 2.3
     - ``eco/low_power.patch`` (ID and its cases), ``eco/tap_gate.patch`` and
       ``eco/step_rounding.patch`` (rounded step shift, delay-line assertion, cases in
       ``tests/cases/step_rounding``) on top of the 2.2 sources
     - ``build/g1200_lp/src``; the tile's workload activity is taken from
       ``build/g1200_lp/tile_src``, the same sources without the step rounding
