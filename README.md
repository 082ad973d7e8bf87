# Kyneton-MIMO polarization tracker

A dual-polarization 2x2 multi-modulus equalizer for one digital subcarrier of a 600G coherent DSP. It
takes eight 6-bit complex symbols per clock for each polarization from the chromatic-dispersion
compensator, filters them with four adaptive complex 3-tap filters and hands eight 8-bit equalized symbols
per polarization to carrier-phase recovery. The taps adapt in a 14-cycle loop, per rail against fixed
radii for uniform 64-QAM or against nine ring radii for shaped 64-QAM. It is built in ASAP7 at 1.125 GHz
as a top, `pol_tracker`, with eight hardened lane tiles, `lane_tile`, and six register-file macros, and
as a 1.2 GHz grade of the same block (release 2.0), which release 2.1 carries with spare cells for
changes in the metal layers alone. Release 2.2 is the first such change: a limit-hold bit that stops
adaptation by itself when a tap reaches a rail, made in the metal layers of the routed 2.1 top with six
of its spares.

![pol_tracker routed strip, 568 x 89 um, tiles 0 to 7 west to east](runs/pictures/pol_tracker_routed.png)

The design is specified in [doc/specification.rst](doc/specification.rst) and its ports and registers
in [doc/interface.rst](doc/interface.rst). The review table is [doc/design_review.rst](doc/design_review.rst)
and the notes for the DSP top owner are [doc/integration.rst](doc/integration.rst).

## Status

Release 2.2, the limit hold (CTRL bit 3, ID 0x5054_0303), is a change in the metal layers of the routed
2.1 top (`pol_tracker_1200_eco2`): no cell added, removed, moved or resized, six spares of groups 17 and
1 used, 23 nets routed again, new masks for M1 to M7 and V1 to V6 only. It gives SIGNOFF PASS (run 57) and SIGNOFF PASS with `--release` (run 58), with setup +22.6 ps, hold +10.2 ps and 151.8 mW (estimate), as 2.1. Its figures are
those of run 57 (make signoff at 7dabb26) and its record is [runs/eco2.rst](runs/eco2.rst).

Releases 1.0 and 1.1 are signed off, release 2.0, a 1.2 GHz grade of release 1.1 in the same slot,
gives SIGNOFF PASS at both of its levels, and release 2.1, the 2.0 grade with spare cells for changes
in the metal layers alone, gives SIGNOFF PASS at both of its levels (run 48). Release 1.1 adds the
`tap_limit` status flag and ID 0x5054_0203 as a functional ECO on the routed 1.0 top
(`pol_tracker_eco1`), with the tiles unchanged. Release 2.0 builds both levels anew at 833.3 ps
(`lane_tile_1200`, `pol_tracker_1200`) with the function of 1.1 and the outline, pins and pin order of
1.0. Release 2.1 builds them anew again (`lane_tile_1200_spare`, `pol_tracker_1200_spare`) with 240
spares in 16 groups in each tile and 390 in 26 groups at the top, hold cells in place of hold buffers
and a tile input budget set from what the top guarantees. `make signoff` from a clean checkout of
commit 3e845d6 (run 39) rebuilt 1.0, 1.1 and 2.0 and gave SIGNOFF PASS for all five of their levels
(51 of 51 steps). `make signoff` from a clean checkout of commit 484eb13 (run 51) rebuilt all four
releases, the 2.1 levels byte for byte equal to run 48, and passed 68 of 69 steps, with SIGNOFF PASS for
six of the seven configurations; `pol_tracker_1200` failed only its rebuilt check, by 0.1 ps in its
views, because the ECO stage's new rounds moved 2.0's parasitics. After the fix (commit cd85440) 1.0,
1.1 and 2.0 rebuild to their released databases byte for byte, and the whole sign-offs of the 2.0 tile and top pass
again (run 52). `make signoff` from a clean checkout of e0316de (run 53) then passed all 69 steps with
SIGNOFF PASS for all seven configurations, every figure equal to the table's, in 90 minutes. Run 52 also ran
`signoff run --release` on both 2.1 levels, and run 58 on the 2.2 top. The 2.1 figures below are those of run 48 (commit c374176
for the layout, 4118d5b for the record), reproduced by run 51. The figures are recorded in
`runs/signoff.csv`. `tb/pending` is empty. Every figure
below names its run; the runs are listed in [runs/runs.rst](runs/runs.rst), the 1.0 closure in
[runs/closure.rst](runs/closure.rst), the ECO in [runs/eco1.rst](runs/eco1.rst), the grade in
[runs/grade_1200.rst](runs/grade_1200.rst) and the grade with spares in
[runs/spare_1200.rst](runs/spare_1200.rst).

![lane_tile routed, 55.08 x 84.24 um, pins on the east edge](runs/pictures/lane_tile_routed.png)

Every target of the specification is closed at all five releases. `make signoff` from a clean checkout of 7dabb26 (run 57) rebuilt all five releases and gave SIGNOFF PASS for all eight configurations with every step passing. The known weaknesses
below the table stay listed.

| target (SS, 0.63 V, 100 C) | specification | measured | status | run | commit |
|---|---|---|---|---|---|
| sign-off, lane_tile | SIGNOFF PASS | PASS, 28 checks; setup +21.4 ps, hold +10.5 ps, 12.38 mW | closed | run 28 | 9a1d201 |
| sign-off, pol_tracker (1.0) | SIGNOFF PASS | PASS, 30 checks; setup +26.8 ps, hold +10.4 ps, 141.9 mW (estimate) | closed | run 28 | 9a1d201 |
| sign-off, pol_tracker_eco1 (1.1) | SIGNOFF PASS | PASS, 31 checks; setup +26.2 ps, hold +10.4 ps, 142.0 mW (estimate) | closed | run 28 | 9a1d201 |
| release bars | SIGNOFF PASS with --release | 1.0: PASS at both levels (run 27, 26080ee); 1.1: PASS, 32 checks, every figure within the record; 2.0: PASS, 29 checks (tile) and 31 (top), every figure within the record (run 40); 2.1: PASS, 29 checks (tile) and 31 (top), every figure within the record (run 52); 2.2: PASS, 32 checks, every figure within the record (run 58) | closed | runs 27, 29, 40, 52, 58 | 26080ee, 9a1d201, 3e845d6, cd85440, 7dabb26 |
| sign-off, lane_tile_1200 (2.0) | SIGNOFF PASS at 833.3 ps | PASS, 28 checks; setup +20.0 ps, hold +5.6 ps, 13.51 mW | closed | runs 38, 39, 52 | 3e845d6, cd85440 |
| sign-off, pol_tracker_1200 (2.0) | SIGNOFF PASS at 833.3 ps | PASS, 30 checks; setup +7.3 ps, hold +10.4 ps, 153.6 mW (estimate) | closed | runs 38, 39, 52 | 3e845d6, cd85440 |
| 2.0: flat timing and skew | met; at most 100 ps | setup +4.3 ps at SS, hold +5.8 ps at FF; spread 59.5 / 29.7 ps (SS / FF) | closed | runs 38, 39 | 3e845d6 |
| 2.0: static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.89% / 0.95%, top 1.96% / 1.80%, sum 2.85% / 2.75% (VDD / VSS, estimates) | closed | runs 38, 39 | 3e845d6 |
| 2.0: SLVT share, tile utilization | at most 25%; 58% within a point | tile 23.99%, top 20.94%; tile 58.9% | closed | runs 38, 39 | 3e845d6 |
| 2.0: drop-in | outline, pins and pin order of 1.0 | LEF and pin order byte-equal to 1.0's; requirement 11 holds (1,416 of 1,416 registers on their sites) | closed | runs 38, 39 | 3e845d6 |
| 2.0: loop, throughput, function | at most 15 cycles; 8; bit-exact | 14 cycles, 8 symbols per clock; 12 of 12 runs on the RTL and both routed netlists, in four-state logic too; equivalence proved at both levels; 57 of 65 mutants of the settings copies caught, 8 equivalent | closed | runs 38, 39 | 3e845d6 |
| sign-off, lane_tile_1200_spare (2.1) | SIGNOFF PASS at 833.3 ps | PASS, 28 checks; setup +12.2 ps, hold +7.5 ps, 13.43 mW (2.0: 13.51) | closed | runs 48, 51 | 4118d5b, 484eb13 |
| sign-off, pol_tracker_1200_spare (2.1) | SIGNOFF PASS at 833.3 ps | PASS, 30 checks; setup +22.6 ps, hold +10.2 ps, 151.8 mW (estimate; 2.0: 153.6) | closed | runs 48, 51 | 4118d5b, 484eb13 |
| 2.1: spares | at least 1% of own cells; every register within 30 um of a group | tile 240 in 16 groups (1.23% of 19,579), worst 18.1 um; top 390 in 26 groups (1.15% of 33,958), worst 23.5 um, 9 spare flops on `axi_clk`; every input tied, every output open, none driven by logic | closed | runs 48, 51 | 4118d5b, 484eb13 |
| 2.1: hold buffers | found at their cause; cells by delay per area and power | tile 729 to 73 (70.2 to 4.3 um2), top 3,306 to 2,253 (270.1 to 148.7 um2); hold repair takes HB1 to HB4 only; the register files clocked from the local root; tile inputs at 30 ps | closed | runs 48, 51 | 4118d5b, 484eb13 |
| 2.1: flat timing and skew | met; at most 100 ps | setup +3.3 ps at SS, hold +7.7 ps at FF; spread 36.3 / 30.9 ps (SS / FF) | closed | runs 48, 51 | 4118d5b, 484eb13 |
| 2.1: static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.88% / 0.94%, top 1.95% / 1.79%, sum 2.83% / 2.73% (VDD / VSS, estimates) | closed | runs 48, 51 | 4118d5b, 484eb13 |
| 2.1: SLVT share, tile utilization | at most 25%; 58% within a point | tile 23.97%, top 11.63%; tile 58.2%, its south-west corner now filled | closed | runs 48, 51 | 4118d5b, 484eb13 |
| 2.1: drop-in, function | outline, pins and pin order of 1.0; loop 15, 8 symbols | LEF and pin order byte-equal to 1.0's; requirement 11 holds; 14 cycles, 8 symbols per clock; bench passes on both routed netlists in four-state logic; equivalence proved at both levels, spares included; 4 of 4 and 20 of 20 chains shift | closed | runs 48, 51 | 4118d5b, 484eb13 |
| make signoff, releases 1.0 to 2.1 | every step passes from a clean checkout | run 53 at e0316de: 69 of 69 steps, SIGNOFF PASS for all seven configurations, every figure equal to runs 28, 38 and 48, 90 minutes with the levels signed off one after another | closed | run 53 | e0316de |
| make signoff, all releases with 2.2 | every step passes from a clean checkout, about two hours | run 57 at 7dabb26: 84 of 84 steps, SIGNOFF PASS for all eight configurations, in 88 minutes with the releases in three lanes side by side; run 56 at a63b3c4 stopped at the 2.2 levels check (the 2.1 tile rebuilt behind its own run, fixed at 7dabb26) | closed | runs 56, 57 | a63b3c4, 7dabb26 |
| sign-off, pol_tracker_1200_eco2 (2.2) | SIGNOFF PASS at 833.3 ps, and with --release | PASS, 31 checks; setup +22.6 ps, hold +10.2 ps, 151.8 mW (estimate); frozen passes with the one listed clock exception; `--release` PASS, 32 checks, every figure within the record (run 58) | closed | runs 57, 58 | 7dabb26 |
| 2.2: change in the metal layers | no cell added, removed or moved; nets routed again no more than the change needs; only spares | 0 added, 0 removed, 0 resized, 0 moved; 23 nets routed again: the 22 whose pins the change moves and one whose wire blocked a moved pin; 6 spares (a flop, two NOR2, a BUFx4, an OAI21, a NAND2); 384 left (1.13%), each held to the 2.1 rules; masks M1 to M7 and V1 to V6 | closed | runs 55, 57 | 7dabb26 |
| 2.2: slack, flat timing, skew | at least +17.6 / +5.2 ps; met; at most 100 ps | +22.6 / +10.2 ps at sign-off (2.1: +22.6 / +10.2); flat setup +3.3 ps at SS, hold +7.7 ps at FF; spread 36.3 / 30.9 ps, as 2.1 | closed | runs 55, 57 | 7dabb26 |
| 2.2: power, drop | at most 1% over 2.1 (153.3 mW); 2% a rail at the top | 151.8 mW (2.1: 151.8, estimates); drop 1.95% at the top, sum with the tile 2.83% / 2.73% (VDD / VSS, estimates), as 2.1 | closed | run 57 | 7dabb26 |
| 2.2: function | bit-exact; loop 15, 8 symbols; 2.1 cases unchanged but for ID | 16 of 16 bench runs on the patched RTL (12 of the design description and 4 as an extra bench), 34 of 34 in four-state logic; 8 of 8 four-state runs on the routed 2.2 netlist; 14 cycles, 8 symbols per clock; the new cases fail on the 2.1 RTL; 38 of 38 mutants of the patch's lines caught; equivalence proved (3,937 of 3,937 compare points); chain 19 of 88 flops shifts with the other 19 | closed | runs 55, 57 | 7dabb26 |
| ECO: cells added | at most the synthesized cones (539) | 319 added, 57 removed, 0 resized or moved, 1,348 nets routed again | closed | run 28 | 9a1d201 |
| ECO: slack | within 5 ps of 1.0's +26.8 / +10.4 ps | +26.2 / +10.4 ps | closed | run 28 | 9a1d201 |
| ECO: frozen | ports, pins, pin order, outline, 1.0 placement, clock tree, M8 and M9 | unchanged but for the 57 removed cells and the new flop, listed with their reason | closed | run 28 | 9a1d201 |
| core clock, top | 1.125 GHz | met over both modes at SS and FF, both releases | closed | run 28 | 9a1d201 |
| flat timing, both levels | met | 1.0: setup +15.6 ps at SS, hold +10.8 ps at FF; 1.1: +15.4 / +10.8 ps | closed | run 28 | 9a1d201 |
| skew over the hierarchy | at most 100 ps | 1.0: 49.1 / 27.9 ps; 1.1: 49.7 / 27.9 ps (SS / FF) | closed | run 28 | 9a1d201 |
| static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.83% / 0.87%, top 1.81% / 1.66% (1.1: 1.81% / 1.66%), sum within 3% (VDD / VSS, estimates) | closed | run 28 | 9a1d201 |
| tile utilization | 58% (within one point) | 58.2% after routing | closed | run 28 | 9a1d201 |
| outline | about 7:1, tiles in one row; tile at most 4,650 um2, top 50,400 um2 | tile 55.08 x 84.24 um (4,640 um2), top 567.756 x 88.56 um (50,280 um2, 6.4:1), both releases | closed | run 28 | 9a1d201 |
| channels | at most 12 um | 11.88 um pair channels | closed | run 28 | 9a1d201 |
| SLVT share | at most 25% of cells | tile 21.99%, top 13.83% (1.1: 13.73%), routed | closed | run 28 | 9a1d201 |
| requirement 11 (slices) | within 1 um after routing | 1,416 of 1,416 registers on their sites | closed | run 28 | 9a1d201 |
| scan chains | every chain shifts | 4 of 4 tile chains, 20 of 20 top chains at both releases (chain 17 of 1.1 holds 546 flops) | closed | run 28 | 9a1d201 |
| equivalence | layout netlist equals RTL | the sign-off command's equiv and rtl checks pass at all three; the equivalence checker (tools/README.rst) proves the routed netlists of both 1.0 levels equal to the released RTL and the 1.1 top equal to the patched RTL, every compare point decided | closed | run 28 | 9a1d201 |
| throughput | 8 symbols per clock | 8 (bench, workload run), both releases | closed | run 28 | 9a1d201 |
| tap-update loop | at most 15 cycles | 14, measured at the ports (bench), both releases | closed | run 28 | 9a1d201 |
| bit-exact against the model | all outputs | 12 of 12 bench runs of each release on its RTL, in four-state logic and from random starts; the gate-level runs and the four-state runs of the routed netlists pass | closed | run 28 | 9a1d201 |
| resets at minimum length, in each cycle of a transfer | tested | 128 scenarios of `reset_write` and `reset_read`, pass after R15; the 1.1 flag read after each reset alone and both | closed | run 28 | 9a1d201 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass at both releases; 59 of 59 mutants of the 1.1 logic caught; one 1.0 mutant survives (below) | closed | run 28 | 9a1d201 |
| hand-off views | LEF, Liberty, SDC, pin order equal to the rebuilt ones | `rebuilt` passes at all three; every model arc within 10 ps of flat timing, the scan ports included; the 1.1 LEF and pin order equal 1.0's | closed | run 28 | 9a1d201 |
| figures on the abstract register files | marked as estimates | power, static drop and the macro paths are marked as estimates wherever they stand; they stay estimates because the register files are the kit's abstracts with no layout or power data, and each counts the 2 mW of the specification | met | run 28 | 9a1d201 |

Cell counts at first synthesis (TAPS = 3, the larger legal value): `lane_tile` 15,322 cells, the top's
own logic 14,784 (with its 8 tile and 6 macro instances), about 137,000 in all against the 234,000
planned. The design is smaller than the estimate with `TAPS` set; nothing was added to reach it. By unit
(`make unit-counts`):

| level | unit | cells |
|---|---|---|
| lane_tile | tap_filter | 6,286 |
| lane_tile | error_unit | 2,416 |
| lane_tile | gradient_unit | 6,541 |
| pol_tracker | input_feeder | 1,222 |
| pol_tracker | delay_line | 514 |
| pol_tracker | gradient_reduce | 12,332 |
| pol_tracker | axi_regfile | 605 |
| pol_tracker | reset_control | 31 |

Known weaknesses: one mutant survives in the gradient's rounding, where the lower saturation cannot be
reached by any input. The scan chains have no lock-up latches: where a chain passes between the trees of
`clk` (tile to tile, tile to channel), its hold is closed by timing in shift mode, which passes at every
corner. The sign-off command's DRC runs on a sample of windows (103 of the top's 513). The reset cases
were generated for `TAPS` = 2 but run only at `TAPS` = 3. The register files are the kit's abstracts,
with no layout of their own. The sign-off command's rtl check of the tile still rests on random cycles
for 777 of its 5,435 compare points; the equivalence checker proves those points, outside the command. The top's
equivalence proofs run with the control rule off, so glitches on clocks and resets and the crossings between
`clk` and `axi_clk` are left to the sign-off command's crossing and timing checks. The 1.1 flag's rule
that an event wins over a clear in the same cycle is reached by five windows, three in `limit_saturation`
on rails reached by updates and two in `limit_regs` on rails reached by tap writes. A tap write and a
clear never act in the same cycle, so no case has a tap write take an accumulator off its rail as a
clear acts.

The 1200 MHz grade keeps less in hand than 1.0: its top's setup slack at sign-off is 7.3 ps on AXI
inputs that carry the whole clock insertion, its flat setup slack 4.3 ps, its tile's hold slack 5.6 ps,
and its top's VDD drop 1.96% of the 2% share (an estimate). Its clock trunk is that of 1.0, with about
715 ps of insertion at SS, and its `out_data` port buffers stand in the channels up to 122 um from their
pins (review finding R24); both were left as they are because the routed grade met its targets with
them. The 8 equivalent mutants of the settings copies rest on reasoning (the copies have no reset and
load the same value at every edge), not on a proof: the equivalence checker left all eight undecided,
and so did a bounded search and an unbounded proof with open tools, which found no difference in the
first 9 core cycles after reset (runs/grade_1200.rst).

Release 2.1 keeps little in hand where 2.0 did: its flat setup slack is 3.3 ps on the AXI inputs, whose
hold padding on shared control nets the ECO stage answers with later clocks at the captures, and its
top's VDD drop is 1.95% of the 2% share (an estimate). Its tile's setup slack fell from 20.0 to 12.2 ps
now that the tile is spread over its whole core. The top's hold buffer count varies with each run's
placement (2,253 to 4,559 over runs 42 to 48). Release 2.2 is the first change made on the spares.

Release 2.2 keeps the margins of 2.1, since its paths to the new logic are short and its timing
at sign-off equals 2.1's. The change's nets that ran on M6 and M7 in 2.1 are routed again whole, so
those masks change although the change needs no wire there (review R49), and the frozen start is the
rebuilt 2.1 top, which only its views and spare map tie to the released base layers (review R52). The
four 2.1 bench cases that the change does not reach run as an extra bench, which the sign-off command
leaves out of a release run, and not in four-state logic. The goal of 23 nets routed again is the 22
whose pins the change moves and one, `_07528_`, whose wire the router moved to reach a moved pin beside
it; that extra net is explained in the record, not prevented.

RTL freeze: the RTL is frozen at commit f1f3e3a. It was first frozen at 0e0d18f, and its one change since
is the fix of review finding R15 in the AXI slave, found by the reset testbench. The change of release
1.1 is a patch in `eco/` that make applies to a copy under `build/eco1/src`, and release 2.0 adds its own
patch on top of it in a copy under `build/g1200/src`; `rtl/`, `tb/` and `model/` stay as released and
are held by the lock. Release 2.1 uses the 2.0 sources unchanged, and release 2.2 adds its own patch
(`eco/limit_hold.patch`) on top of them in a copy under `build/eco2/src`.

## Release 1.0

Release 1.0 is commit 26080ee, with the layouts of run 26 (built from commit 6a740e5; the later commits
change only the tile's feed points in its sign-off configuration, the record and the documents). Run
27 ran `signoff run --release` on both levels of that commit and gave SIGNOFF PASS at each, with every
figure within `runs/signoff.csv` (reports in `runs/reports/*_release.txt`). `make` still rebuilds the
same 1.0 databases (run 28). The hand-off views are in `views/` (LEF, Liberty at SS and FF for `func`
and `shift`, SDC of each mode, pin order); the GDS, the routed netlist of both levels, the parasitics
and the limits file are built by `make views` into `build/views/`. The functional Liberty models were
rewritten after release 1.0 so that every arc is the block's own constraint (see `views/README.rst`).

## Release 1.1

Release 1.1 adds STATUS bit 2, `tap_limit`, a sticky flag set when an accumulator holds either rail, and
reads ID as 0x5054_0203. The 1.1 register map is in [doc/interface.rst](doc/interface.rst) and the ECO in
the specification's Release 1.1 section. It is made as an ECO on the routed 1.0 top, with the tiles
unchanged, and its record is [runs/eco1.rst](runs/eco1.rst).

![pol_tracker 1.1, centre with the ECO's cells highlighted](runs/pictures/pol_tracker_eco1_centre.png)

Release 1.1 is commit 9a1d201, with the ECO layout of run 28. Run 29 ran `signoff run --release` on
`pol_tracker_eco1` of that commit with the record of run 28 and gave SIGNOFF PASS (32 checks, every
figure within the record; report in `runs/reports/pol_tracker_eco1_release.txt`). The later commits add
the record, the documents, a test of the patch script and the removal of an unused procedure from the
ECO stage. The hand-off views of 1.1 are built by `make eco-views` into `build/eco1/views/`; the
Liberty models and SDC are committed in `views/eco1/`, and the LEF and pin order equal those of 1.0 in
`views/`. Figures that rest on the abstract register files are estimates.

## Release 2.0

Release 2.0 is a 1.2 GHz grade of release 1.1 for a DSP that runs each subcarrier at 9.6 GBd: core clock
833.3 ps, AXI clock at its synchronous half, with the function and register map of 1.1 and the outline,
pins, pin order and supply points of 1.0, so that either grade goes into the same slot. Both levels are
built anew under `build/g1200` (`make grade-TARGET` runs any target for the grade) from a copy of the
sources with the 1.1 patch and the grade's own patch, `eco/grade_1200.patch`, which gives the core's
`adapt` and `step` registers eight copies each. The loop stays at 14 cycles. The grade's settings, its
budgets at 833.3 ps and its changes are in the specification's Release 2.0 section, and its runs from
the first placement (WNS -83.9 ps at 68 endpoints) to sign-off in [runs/grade_1200.rst](runs/grade_1200.rst).

![pol_tracker_1200 routed, 568 x 89 um](runs/pictures/pol_tracker_1200_routed.png)

The grade's Liberty models and SDC, and the tile's LEF and models, are committed in `views/g1200/`; the
top's LEF and pin order are those of 1.0 in `views/`. `make grade-views` builds the GDS, netlists and
parasitics into `build/g1200/views/`. Figures that rest on the abstract register files are estimates.
The top's setup margin at sign-off is 7.3 ps, on AXI inputs that carry the whole clock insertion of about
715 ps with its 5% OCV and the 100 ps window of `axi_clk`; its VDD drop is 1.96% of the 2% share.

## Release 2.1

Release 2.1 is the 2.0 grade with spare cells at both levels, as the base for changes in the metal
layers alone: the function, register map (ID 0x5054_0203), clocks, outline, pins, pin order and supply
points of 2.0. Both levels are built anew under `build/g1200_spare` (`make spare-TARGET`). A spare
group holds two scan flops off the chains, inverters, NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, two
buffers and a hold cell, tied to one TIELO, placed after global placement on a 2 by 8 grid in the tile
and on a cover of the registers at the top. The plan, the tile's 30 ps input budget and the choice of
hold cells are in the specification's Release 2.1 section, the runs in
[runs/spare_1200.rst](runs/spare_1200.rst), and the spare maps and the method of a metal change in the
integration notes.

![pol_tracker_1200_spare routed, spare groups highlighted](runs/pictures/pol_tracker_1200_spare_routed.png)

The Liberty models, SDC, the tile's LEF and models and both spare maps are committed in
`views/g1200_spare/`; the top's LEF and pin order are those of 1.0 in `views/`. `make spare-views`
builds the GDS, netlists and parasitics into `build/g1200_spare/views/`. Figures that rest on the
abstract register files are estimates.

## Release 2.2

Release 2.2 adds CTRL bit 3, `limit_hold`: while it and STATUS `tap_limit` are both 1, no accumulator
takes an update, and adaptation resumes when `tap_limit` is cleared with no tap on a rail or when the
bit is written 0. The cycles of the stop and the resumption are in the specification's Release 2.2
section, and every case in which a limit event, a clear, a CTRL write and a tap write meet is in the
interface document. The change is found from the patched synthesis by `scripts/eco_spares.py`, which
simulates both netlists, cuts each changed register's cone where the fewest spares serve and takes the
nearest unused spares from the 2.1 spare map, and is made on the routed 2.1 top by
`flow/pol_tracker_eco2.tcl` (`make eco2-final`). The tiles are those of 2.1.

![pol_tracker_eco2 centre, used spares highlighted](runs/pictures/pol_tracker_eco2_centre.png)

The Liberty models, SDC, the spare map that remains, the change list and the list of masks are
committed in `views/eco2/`; the LEF and pin order are those of 1.0. `make eco2-views` builds the GDS,
netlist and parasitics into `build/eco2/views/`.

## Building and testing

The test command is `make ci` (run by `.ci/run` after it installs pytest and NumPy). It runs the model and
check-script tests, the bench with coverage and mutants, the bench in four-state logic, the release 1.1
bench on the patched sources (also in four-state logic), the 2.0 grade's bench (also in four-state logic)
and both grade levels through placement with their early constraint runs, both 2.1 levels through
placement with their early runs and the spare check, the tile through
placement with its slice, floorplan, threshold-voltage and equivalence checks, the top through placement
on the tile's views, and the early constraint runs of both levels. It ends with a line `ci: N passed,
M failed`.

| command | what it builds |
|---|---|
| `make tile` | tile synthesis, floorplan, scan swap, register slices, placement (`build/lane_tile`) |
| `make tile-views` | the tile's LEF abstract and SS, TT and FF timing models, one corner a session |
| `make macro-model` | the register files' timing model without power tables (`build/macros`) |
| `make views` | the hand-off views in `build/views`; `make views-update` copies the small ones to `views/`, `make views-check` checks them |
| `make top` | top synthesis on the tile's views, floorplan, scan swap, fences, placement (`build/pol_tracker`) |
| `make top-groute` | the top's first global route and the M6 use over each tile |
| `make tile-final`, `make top-final` | each level through clock tree, routing, fill, extraction and (top) the ECO stage to GDS |
| `make tile-equivalence` | the placed tile netlist proved equal to the RTL |
| `make flat-timing` | both routed levels timed flat in each mode and corner, and the clock spread |
| `make eco-final` | release 1.1: the patch applied to a copy, patched synthesis, the ECO on the routed 1.0 top to GDS (`build/eco1`) |
| `make eco-views` | the 1.1 hand-off views in `build/eco1/views`; `make eco-views-check` checks them, `make eco-views-update` copies the small ones to `views/eco1/` |
| `make equivalence-tile-final`, `equivalence-top-final`, `equivalence-eco1` | the routed netlists proved equal to their RTL |
| `make grade-TARGET` | any target above for the 1200 MHz grade, under `build/g1200` with the grade's sources, constraints and settings (`make grade-top-final`, `make grade-views`, `make grade-pictures`, `make grade-path-table`) |
| `make spare-TARGET` | any target above for release 2.1, under `build/g1200_spare` (`make spare-top-final`, `make spare-views`, `make spare-spare-check`, `make spare-pictures`) |
| `make eco2-TARGET` | release 2.2 under `build/eco2`: `eco2-src`, `eco2-synth`, `eco2-change` (the change list), `eco2-final` (the change on the routed 2.1 top to GDS), `eco2-equivalence`, `eco2-views`, `eco2-views-check`, `eco2-views-update`, `eco2-flat-timing`, `eco2-spare-check`, `eco2-bench-four-state`, `eco2-picture` |
| `make signoff` | all five releases to GDS and the views, the equivalence proofs, the sign-off command on each of the eight configurations (recorded), and every project check, in three lanes side by side (1.0 and 1.1, 2.0, 2.1 and 2.2) |
| `make bench-four-state` | the bench in four-state logic and from random start states |
| `make unit-counts` | each unit synthesized alone, for the cell counts above |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

The project needs the machine's sign-off command, `signoff` (its configurations are in `signoff/`, with
the locked limits), the ASAP7 platform of the OpenROAD flow in `$FLOW_HOME`, OpenROAD, Verilator, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder; stages rerun when the
content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench and the register-file model with the LEF's pins |
| `model/` | the NumPy reference model, its tests and the case generator |
| `tests/` | generated bench cases and the inputs and tests of the project's own checks |
| `eco/` | the release 1.1 patch of the RTL, model and testbench, the 2.0 grade's patch on top of it, and the 2.2 limit-hold patch on top of both |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | floorplan, pin, fence, power-grid, scan, slice, placement and routing scripts |
| `scripts/` | the project's own checks (floorplan and scan, slices, spare cells, Vt share) and CI steps |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels for the sign-off command |
| `runs/` | the run table, run records and layout pictures |
| `views/` | the committed hand-off views, generated by `make views` (1.1 in `views/eco1`, 2.0 in `views/g1200`, 2.1 in `views/g1200_spare`, 2.2 in `views/eco2`) |
| `doc/` | specification, interface, review table and integration notes |
| `tools/` | everything that names a tool |
