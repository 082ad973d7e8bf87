# Kyneton-MIMO polarization tracker

A dual-polarization 2x2 multi-modulus equalizer for one digital subcarrier of a 600G coherent DSP. It
takes eight 6-bit complex symbols per clock for each polarization from the chromatic-dispersion
compensator, filters them with four adaptive complex 3-tap filters and hands eight 8-bit equalized symbols
per polarization to carrier-phase recovery. The taps adapt in a 14-cycle loop, per rail against fixed
radii for uniform 64-QAM or against nine ring radii for shaped 64-QAM. It is built in ASAP7 at 1.125 GHz
as a top, `pol_tracker`, with eight hardened lane tiles, `lane_tile`, and six register-file macros.

![pol_tracker routed strip, 568 x 89 um, tiles 0 to 7 west to east](runs/pictures/pol_tracker_routed.png)

The design is specified in [doc/specification.rst](doc/specification.rst) and its ports and registers
in [doc/interface.rst](doc/interface.rst). The review table is [doc/design_review.rst](doc/design_review.rst)
and the notes for the DSP top owner are [doc/integration.rst](doc/integration.rst).

## Status

Both levels are signed off. `make signoff` from a clean checkout of commit 6a740e5 (run 26) built both
levels to GDS and the hand-off views, ran the sign-off command on each and every project check, and gave
SIGNOFF PASS for `lane_tile` (27 checks) and `pol_tracker` (29 checks) with all 17 steps passing. Its
figures are recorded in `runs/signoff.csv`. The release runs (run 27, `signoff run --release` on each
level from commit 26080ee, the same layouts) gave SIGNOFF PASS at both levels. `signoff/pending` is
empty. Power, the static drop and the paths through the register files rest on the abstract
register-file model and are estimates. Every figure below names its run; the runs are listed in
[runs/runs.rst](runs/runs.rst) and the closure in [runs/closure.rst](runs/closure.rst).

![lane_tile routed, 55.08 x 84.24 um, pins on the east edge](runs/pictures/lane_tile_routed.png)

Every target of the specification is closed; the one open row is the estimate that rests on the abstract
register files, and the known weaknesses below the table stay listed.

| target (SS, 0.63 V, 100 C) | specification | measured | status | run | commit |
|---|---|---|---|---|---|
| sign-off, lane_tile | SIGNOFF PASS | PASS, 27 checks; setup +21.4 ps, hold +10.5 ps, 12.38 mW | closed | run 26 | 6a740e5 |
| sign-off, pol_tracker | SIGNOFF PASS | PASS, 29 checks; setup +26.8 ps, hold +10.4 ps, 141.9 mW (estimate) | closed | run 26 | 6a740e5 |
| release bars, both levels | SIGNOFF PASS with --release | PASS, 28 and 30 checks, figures within the record | closed | run 27 | 26080ee |
| core clock, top | 1.125 GHz | met over both modes at SS and FF | closed | run 26 | 6a740e5 |
| flat timing, both levels | met | setup +15.6 ps at SS, hold +10.8 ps at FF | closed | run 26 | 6a740e5 |
| skew over the hierarchy | at most 100 ps | 49.1 ps at SS, 27.9 ps at FF | closed | run 26 | 6a740e5 |
| static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.83% / 0.87%, top 1.81% / 1.66%, sum 2.64% / 2.53% (VDD / VSS, estimates) | closed | run 26 | 6a740e5 |
| tile utilization | 58% (within one point) | 58.2% after routing | closed | run 26 | 6a740e5 |
| outline | about 7:1, tiles in one row; tile at most 4,650 um2, top 50,400 um2 | tile 55.08 x 84.24 um (4,640 um2), top 567.756 x 88.56 um (50,280 um2, 6.4:1) | closed | run 26 | 6a740e5 |
| channels | at most 12 um | 11.88 um pair channels | closed | run 26 | 6a740e5 |
| SLVT share | at most 25% of cells | tile 21.99%, top 13.83%, routed | closed | run 26 | 6a740e5 |
| requirement 11 (slices) | within 1 um after routing | 1,416 of 1,416 registers on their sites | closed | run 26 | 6a740e5 |
| scan chains | every chain shifts | 4 of 4 tile chains, 20 of 20 top chains | closed | run 26 | 6a740e5 |
| equivalence | layout netlist equals RTL | the sign-off command's equiv and rtl checks pass at both levels; in the tile's rtl check 777 of 5,435 compare points rest on 20,000 random cycles, not a proof | closed | run 26 | 6a740e5 |
| throughput | 8 symbols per clock | 8 (bench, workload run) | closed | run 26 | 6a740e5 |
| tap-update loop | at most 15 cycles | 14, measured at the ports (bench) | closed | run 26 | 6a740e5 |
| bit-exact against the model | all outputs | 12 of 12 bench runs on the RTL, in four-state logic and from random starts; the sign-off command's gate-level runs and the four-state runs of both routed netlists pass | closed | run 26 | 6a740e5 |
| resets at minimum length, in each cycle of a transfer | tested | 128 scenarios of `reset_write` and `reset_read`, pass after R15 | closed | run 26 | 6a740e5 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass; one mutant survives (below) | closed | run 26 | 6a740e5 |
| hand-off views | LEF, Liberty, SDC, pin order equal to the rebuilt ones | `rebuilt` passes at both levels; model arcs within 2.2 ps of flat timing | closed | run 26 | 6a740e5 |
| figures on the abstract register files | marked as estimates | power, static drop and macro paths rest on the kit's abstract model | open (estimates until the register files have real views) | run 26 | 6a740e5 |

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
with no layout of their own.

RTL freeze: the RTL is frozen at commit f1f3e3a. It was first frozen at 0e0d18f, and its one change since
is the fix of review finding R15 in the AXI slave, found by the reset testbench. A later change of
function is made as an ECO, with the frozen RTL left as it is.

## Release 1.0

Release 1.0 is commit 26080ee, with the layouts of run 26 (built from commit 6a740e5; the later commits
change only the tile's feed points in its sign-off configuration, the record and the documents). Run
27 ran `signoff run --release` on both levels of that commit and gave SIGNOFF PASS at each, with every
figure within `runs/signoff.csv` (reports in `runs/reports/*_release.txt`). Both levels are signed off,
and nothing is listed in `signoff/pending`. The hand-off views are in `views/` (LEF, Liberty at SS and FF
for `func` and `shift`, SDC of each mode, pin order); the GDS, the routed netlist of both levels, the
parasitics and the limits file are built by `make views` into `build/views/`. Figures that rest on the
abstract register files (power, the static drop and the macro paths) are estimates.

## Building and testing

The test command is `make ci` (run by `.ci/run` after it installs pytest and NumPy). It runs the model and
check-script tests, the bench with coverage and mutants, the bench in four-state logic, the tile through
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
| `make signoff` | both levels to GDS and the views, the sign-off command on each (recorded), and every project check |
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
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | floorplan, pin, fence, power-grid, scan, slice, placement and routing scripts |
| `scripts/` | the project's own checks (floorplan and scan, slices, Vt share) and CI steps |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels for the sign-off command |
| `runs/` | the run table, run records and layout pictures |
| `views/` | the committed hand-off views, generated by `make views` |
| `doc/` | specification, interface, review table and integration notes |
| `tools/` | everything that names a tool |
