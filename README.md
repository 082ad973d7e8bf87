# Kyneton-MIMO polarization tracker

A dual-polarization 2x2 multi-modulus equalizer for one digital subcarrier of a 600G coherent DSP. It
takes eight 6-bit complex symbols per clock for each polarization from the chromatic-dispersion
compensator, filters them with four adaptive complex 3-tap filters and hands eight 8-bit equalized symbols
per polarization to carrier-phase recovery. The taps adapt in a 14-cycle loop, per rail against fixed
radii for uniform 64-QAM or against nine ring radii for shaped 64-QAM. It is built in ASAP7 as a top,
`pol_tracker`, with eight hardened lane tiles, `lane_tile`, and six register-file macros, at 1.125 GHz
(releases 1.0 and 1.1) and as a 1.2 GHz grade in the same slot (releases 2.0 to 2.3). Release 2.2 adds
a limit-hold bit that stops adaptation by itself when a tap reaches a rail, made in the metal layers of
the routed 2.1 top with six of its spare cells. Release 2.3 lays out both levels of 2.2 anew for power
and rounds the step shift of the tap update half to even, which every earlier release floors.

![pol_tracker 2.3, routed strip of 568 x 89 um in two halves, west above east: tiles 0 to 7, the six register files at the centre, the channels' cells and the clock trunk](runs/pictures/pol_tracker_1200_lp_halves.png)

The design is specified in [doc/specification.rst](doc/specification.rst) and its ports and registers
in [doc/interface.rst](doc/interface.rst). The review table is [doc/design_review.rst](doc/design_review.rst),
the notes for the DSP top owner are [doc/integration.rst](doc/integration.rst), and every release, with
its figures, pictures and weaknesses, is described in [doc/release_notes.rst](doc/release_notes.rst).

## Status

**Signed off: release 2.3** (`lane_tile_1200_lp`, `pol_tracker_1200_lp`, ID 0x5054_0403, views in
`views/g1200_lp`), and releases 1.0, 1.1, 2.0, 2.1 and 2.2 before it (2.2: `pol_tracker_1200_eco2` on
the 2.1 tile `lane_tile_1200_spare`, views in `views/eco2` and `views/g1200_spare`). Release 2.3 is a
new layout of both levels for power with the pins and outline of 2.2, and its tap update rounds the step
shift half to even. Both levels give SIGNOFF PASS (run 82), and SIGNOFF PASS with `--release` (run 83). The tile
is that of run 78, unchanged byte for byte; the top was laid out again for the rounding. A 2.3 top
needs the DSP top to balance its clocks to the 2.3 insertion (integration notes, Release 2.3).

Releases 1.0 to 2.2 floor the step shift, so at the reset settings their taps walk away from a
converged solution and the output quality of a clean signal falls within a few thousand cycles (review
R74). They also carry a delay-line assertion that fires in simulation after a core reset of the minimum
length, with every output as specified (R75). Both stay as released.

`make signoff` from a clean checkout of 730d96c with an empty build folder (run 84) rebuilt all six
releases and finished all of its 108 steps in 89.3 min on 15 cores: 108 passed, 0 failed, with SIGNOFF
PASS for all ten configurations, and every figure that the sign-off runs record in `runs/signoff.csv`
equal to the committed one. The 2.3 levels rebuilt byte for byte equal to those of run 82. Later
commits change only records and documents.

The table gives the targets of the current release at SS (0.63 V, 100 C) unless a corner is named,
each marked closed or open, with the run and commit its figure comes from. The runs are listed in
[runs/runs.rst](runs/runs.rst), the 2.3 work in [runs/lp.rst](runs/lp.rst), the sign-off figures of
every level are recorded in `runs/signoff.csv`, and the targets of older releases are in the release
notes. Power and every drop figure rest on the abstract register files and are estimates.

| release, level | target | limit | status | measured | run | commit |
|---|---|---|---|---|---|---|
| 2.3 tile, top | sign-off | SIGNOFF PASS at 833.3 ps, and with `--release` | closed | tile SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30 checks (run 82); with `--release` tile SIGNOFF PASS, 29 checks, top SIGNOFF PASS, 31 checks, every figure within the record (run 83) | runs 82, 83 | 1da7df9 |
| 2.3 tile | power on the workload | at most 13.2 mW | closed | 12.68 mW (2.1 tile: 13.43 mW, runs 48 and 51) | run 82 | 1da7df9 |
| 2.3 top | power on the workload | at most 146.0 mW | closed | 145.95 mW with tiles and register files, 0.05 mW inside the goal (2.2: 151.8 mW, run 57) | run 82 | 1da7df9 |
| 2.3 tile, top | setup, hold at sign-off | at least +10 / +5 ps | closed | tile +21.2 / +7.8 ps, top +25.2 / +10.3 ps | run 82 | 1da7df9 |
| 2.3 hierarchy | flat timing | at least +10 ps setup at SS, +5 ps hold at FF, both modes | closed | +16.6 / +7.8 ps in `func`, +529.7 / +7.8 ps in `shift` | run 82 | 1da7df9 |
| 2.3 hierarchy | clock insertion at SS, spread | at most 500 ps; at most 100 ps (aim 50) | closed | `clk` 489.9 ps, `axi_clk` 479.2 ps; spread 31.7 / 39.3 ps (SS / FF) | run 82 | 1da7df9 |
| 2.3 top | static IR drop | 2% at the top, 3% with the tile | closed | top 1.86%, tile 0.83%, sum 2.69% | run 82 | 1da7df9 |
| 2.3 tile, top | SLVT share, tile utilization | at most 25%; 58% within a point | closed | tile 23.97%, top 14.11%; tile 58.8% | run 82 | 1da7df9 |
| 2.3 tile, top | spares | at least 1% of own cells; every register within 30 um of a group | closed | tile 240 in 16 groups (1.23%), worst 18.0 um; top 375 in 25 groups (1.16%), worst 27.6 um | run 82 | 1da7df9 |
| 2.3 tile, top | drop-in, scan | LEF and pin order of 1.0; tile outline of 1.0; every chain shifts | closed | LEF and pin order byte-equal to 1.0's; requirement 11 holds; 4 of 4 and 20 of 20 chains shift | run 82 | 1da7df9 |
| 2.3 top | loop, throughput, function, equivalence | at most 15 cycles; 8 symbols per clock; bit-exact; routed netlists equal to the RTL | closed | 14 cycles, 8 symbols per clock; 16 of 16 bench items at sign-off, 29 of 29 runs in four-state logic, 10 of 10 four-state runs of the routed top; 31 of 31 mutants of the patches caught; tile 395 of 395 and top 3,937 of 3,937 compare points proved | run 82 | 1da7df9 |
| 2.3 top | adaptation holds a converged solution | output quality of a clean 64-QAM stream at the reset settings within 0.5 of its start | closed | `converged_qam`: 1.589 at the start, 1.570 after 1,300 cycles (1.0 to 2.2: 16.470 in the model) | run 82 | 1da7df9 |
| all releases | make signoff | every step passes from a clean checkout, about two hours | closed | 108 of 108 steps pass, SIGNOFF PASS for all ten configurations, in 89.3 min on 15 cores (sign-off runs at five threads, three at once: 11 to 14 min a tile, 28 to 30 min a top) | run 84 | 730d96c |

## Open items

These are described in the release notes, under each release's known weaknesses.

- Releases 1.0 to 2.2 floor the step shift of the tap update, so their taps drift from a converged solution at the reset settings, and their delay-line assertion fires after a core reset of the minimum length (R74, R75; 2.3 mends both).
- The 2.3 top meets its power goal by 0.05 mW, an estimate on the abstract register files. The reduction's sum nets still carry repair buffers placed on the platform's mean wire at the placement stage (2.3).
- The long nets of the 2.3 top have no repeater plan: repeaters by plan, held on M6 and M7, overfilled global routing (2.3).
- The two new 2.3 cases run as an extra bench, which a release run leaves out, and the RTL with the rounded shift has not run at `TAPS` = 2 (2.3).
- Flat timing reads the router's parasitics, 8% heavier in wire capacitance than the sign-off command's; the hierarchy costs no slack against the tile's own sign-off on like parasitics (2.3).
- One mutant survives in the gradient's rounding, whose lower saturation no input reaches (1.0).
- The scan chains have no lock-up latches, and their hold between the trees of `clk` is closed by timing in shift mode (1.0).
- The sign-off command's DRC runs on a sample of windows, 103 of the top's 513 (1.0).
- The reset cases were generated for `TAPS` = 2 but run only at `TAPS` = 3 (1.0).
- The register files are the kit's abstracts, so power, drop and the macro paths are estimates (1.0).
- The sign-off command's rtl check of the tile rests on random cycles for 777 of 5,435 compare points, which the equivalence checker proves outside the command (1.0).
- The top's equivalence proofs run with the control rule off, leaving clock and reset glitches and the `clk` to `axi_clk` crossings to the crossing and timing checks (1.0).
- No case has a tap write take an accumulator off its rail as a clear of `tap_limit` acts (1.1).
- The 8 equivalent mutants of the settings copies rest on reasoning, not on a proof (2.0).
- The 2.0 grade keeps small margins (top setup 7.3 ps, tile hold 5.6 ps, VDD drop 1.96%) and the 1.0 clock trunk, with `out_data` buffers up to 122 um from their pins (R24).
- The 2.1 top's flat setup slack is 3.3 ps, its VDD drop 1.95% of the 2% share, and its hold buffer count varies from run to run.
- The 2.2 masks of M6 and M7 change although the change needs no wire there (R49).
- The 2.2 frozen start is the rebuilt 2.1 top, tied to the released base layers only by its views and spare map (R52).
- Four 2.1 bench cases run as an extra 2.2 bench, which a release run leaves out, and not in four-state logic.
- One of the 23 nets routed again in 2.2, `_07528_`, is explained in the record, not prevented.

## Building and testing

The test command is `make ci`, which `.ci/run` runs after it installs the Python packages that the tests
import. It runs the model and check-script tests (and those of the 2.3 model on its patched sources),
the bench of every release on its own sources (with coverage and mutants for 1.0, and in four-state
logic), and the levels of 1.0, 2.0, 2.1 and 2.3 through placement. Every placed level gets the early
constraint run of the sign-off command and the project's floorplan and scan check, and every tile's
placement checks its register slices. The other checks run on the levels that the table names.

| check | 1.0 | 2.0 | 2.1 | 2.3 |
|---|---|---|---|---|
| early constraint run, floorplan and scan | tile, top | tile, top | tile, top | tile, top |
| final utilization of the routed tile | | | | tile |
| SLVT share | tile, top | top | top | tile, top |
| placed netlist proved equal to the RTL | tile | | | tile, top |
| spare cells | | | tile, top | tile, top |
| scan shift of the routed tile | tile | | | |

The steps run as one schedule against the machine's cores (`scripts/schedule.py`), and
`scripts/ci_steps.sh --list` prints the plan. Each step prints its time, a failing step prints the end
of its log, and the run ends with a line `ci: N passed, M failed`. From a clean clone of 730d96c with an empty build folder and an empty HOME, `.ci/run` passed all 63 steps in 745 s (12.4 min) beside a whole `make signoff` on the same 15 cores, and at 50752ba in 465 s (7.7 min) on an otherwise idle machine. The placed netlists
of the 1.0 top and of the 2.0 and 2.1 levels, and the SLVT share of the 2.0 and 2.1 tiles, are not
checked in CI; `make signoff` checks them on the routed levels.

| command | what it builds |
|---|---|
| `make tile` | tile synthesis, floorplan, scan swap, register slices, placement (`build/lane_tile`) |
| `make tile-views` | the tile's LEF abstract and SS, TT and FF timing models, one corner a session |
| `make macro-model` | the register files' timing model without power tables (`build/macros`) |
| `make views` | the hand-off views in `build/views`; `make views-update` copies the small ones to `views/`, `make views-check` checks them |
| `make top` | top synthesis on the tile's views, floorplan, scan swap, fences, placement (`build/pol_tracker`) |
| `make top-groute` | the top's first global route and the M6 use over each tile |
| `make tile-final`, `make top-final` | each level through clock tree, routing, fill, extraction and (top) the ECO stage to GDS |
| `make tile-equivalence`, `make top-equivalence` | the placed netlists proved equal to the RTL |
| `make flat-timing` | both routed levels timed flat in each mode and corner, and the clock spread |
| `make eco-final` | release 1.1: the patch applied to a copy, patched synthesis, the ECO on the routed 1.0 top to GDS (`build/eco1`) |
| `make eco-views` | the 1.1 hand-off views in `build/eco1/views`; `make eco-views-check` checks them, `make eco-views-update` copies the small ones to `views/eco1/` |
| `make equivalence-tile-final`, `equivalence-top-final`, `equivalence-eco1` | the routed netlists proved equal to their RTL |
| `make grade-TARGET` | any target above for release 2.0, under `build/g1200` with the grade's sources, constraints and settings (`grade-top-final`, `grade-views`, `grade-pictures`, `grade-path-table`) |
| `make spare-TARGET` | any target above for release 2.1, under `build/g1200_spare` (`spare-top-final`, `spare-views`, `spare-spare-check`, `spare-pictures`) |
| `make eco2-TARGET` | release 2.2 under `build/eco2` (`eco2-src`, `eco2-synth`, `eco2-change` for the change list, `eco2-final` for the change on the routed 2.1 top to GDS, `eco2-equivalence`, `eco2-views`, `eco2-views-check`, `eco2-views-update`, `eco2-flat-timing`, `eco2-spare-check`, `eco2-bench-four-state`, `eco2-picture`) |
| `make lp-TARGET` | any target above for release 2.3, under `build/g1200_lp` (`lp-tile-final`, `lp-top-final`, `lp-views`, `lp-views-update`, `lp-views-check`, `lp-flat-timing`, `lp-spare-check`, `lp-pictures`, `lp-trunk-picture`, `lp-trunk-check`, `lp-halves-picture`) |
| `make signoff` | all six releases to GDS and the views, the equivalence proofs, the sign-off command on each of the ten configurations (recorded), and every project check, as one schedule against the machine's cores (`scripts/schedule.py`): sign-off runs at a third of the cores, three at once, each tile ahead of its tops; `scripts/signoff_steps.sh --list` prints the plan |
| `make bench-four-state` | the bench in four-state logic and from random start states |
| `make unit-counts` | each unit synthesized alone, for the cell counts in the release notes |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `make lp-src`, then `python3 build/g1200_lp/src/model/gen_cases.py --out tests/cases/step_rounding` | regenerates the 2.3 cases from the 2.3 model |

The project needs the machine's sign-off command, `signoff`, whose configurations and locked limits
are in `signoff/`. It also needs the ASAP7 platform of the OpenROAD flow in `$FLOW_HOME`, OpenROAD,
Verilator, Python 3 with NumPy (and Pillow for the labels of the 2.2 picture, ImageMagick's `convert`
for the 2.3 picture), and the synthesis,
layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst). `build/`
may be a link to a cache folder, and stages rerun when the content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench and the register-file model with the LEF's pins |
| `model/` | the NumPy reference model, its tests and the case generator |
| `tests/` | generated bench cases and the inputs and tests of the project's own checks |
| `eco/` | the release 1.1 patch of the RTL, model and testbench, the 2.0 grade's patch on top of it, the 2.2 limit-hold patch on top of both, and the three 2.3 patches (ID, tap clock gates, rounded step shift) on top of those |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | floorplan, pin, fence, power-grid, scan, slice, placement and routing scripts |
| `scripts/` | the project's own checks (floorplan and scan, slices, spare cells, Vt share) and CI steps |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels for the sign-off command |
| `runs/` | the run table, run records and layout pictures |
| `views/` | the committed hand-off views, generated by `make views` (1.1 in `views/eco1`, 2.0 in `views/g1200`, 2.1 in `views/g1200_spare`, 2.2 in `views/eco2`, 2.3 in `views/g1200_lp`) |
| `doc/` | specification, interface, review table, integration notes and release notes |
| `tools/` | everything that names a tool |
