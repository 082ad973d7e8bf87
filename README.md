# Kyneton-MIMO polarization tracker

A dual-polarization 2x2 multi-modulus equalizer for one digital subcarrier of a 600G coherent DSP. It
takes eight 6-bit complex symbols per clock for each polarization from the chromatic-dispersion
compensator, filters them with four adaptive complex 3-tap filters and hands eight 8-bit equalized symbols
per polarization to carrier-phase recovery. The taps adapt in a 14-cycle loop, per rail against fixed
radii for uniform 64-QAM or against nine ring radii for shaped 64-QAM. It is built in ASAP7 as a top,
`pol_tracker`, with eight hardened lane tiles, `lane_tile`, and six register-file macros, at 1.125 GHz
(releases 1.0 and 1.1) and as a 1.2 GHz grade in the same slot (releases 2.0 to 2.3). Release 2.2 adds
a limit-hold bit that stops adaptation by itself when a tap reaches a rail, made in the metal layers of
the routed 2.1 top with six of its spare cells. Release 2.3 lays out both levels of 2.2 anew for power.

![pol_tracker 2.3, routed strip of 568 x 89 um in two halves, west above east: tiles 0 to 7, the six register files at the centre, the channels' cells and the clock trunk](runs/pictures/pol_tracker_1200_lp_halves.png)

The design is specified in [doc/specification.rst](doc/specification.rst) and its ports and registers
in [doc/interface.rst](doc/interface.rst). The review table is [doc/design_review.rst](doc/design_review.rst),
the notes for the DSP top owner are [doc/integration.rst](doc/integration.rst), and every release, with
its figures, pictures and weaknesses, is described in [doc/release_notes.rst](doc/release_notes.rst).

## Status

**Signed off: release 2.2** (`pol_tracker_1200_eco2` on the 2.1 tile `lane_tile_1200_spare`, views in
`views/eco2` and `views/g1200_spare`), and releases 1.0, 1.1, 2.0 and 2.1 before it. A DSP top that
needs a signed-off block takes the 2.2 views.

**Current release: 2.3** (`lane_tile_1200_lp`, `pol_tracker_1200_lp`, ID 0x5054_0403, views in
`views/g1200_lp`), a new layout of both levels of the grade for power with the function, pins and
outline of 2.2. Its tile is signed off (SIGNOFF PASS, and with `--release`, run 79). Its top is not: every check
passes but the power goal, 146.0 mW, which reads 149.0 mW after four attempts and stands in
`tb/pending` with its cause, so the top's run ends SIGNOFF OPEN and `signoff run --release` cannot pass
on it. A 2.3 top also needs the DSP top to balance its clocks to the 2.3 insertion (integration notes,
Release 2.3).

`make signoff` from a clean checkout of 8837bdf with an empty build folder (run 78) rebuilt all six
releases and finished all of its 108 steps in 2 h 44 min (163.6 min) at a mean load of 16.3 on 15 cores: 108 passed, 0 failed, with SIGNOFF PASS for `lane_tile`, `pol_tracker`, `pol_tracker_eco1`, `lane_tile_1200`, `pol_tracker_1200`, `lane_tile_1200_spare`, `pol_tracker_1200_spare`, `pol_tracker_1200_eco2` and `lane_tile_1200_lp`, and SIGNOFF OPEN for `pol_tracker_1200_lp` on its power goal alone. Releases 1.0 to 2.2 rebuilt byte for byte (final DEFs equal to run 71's) with every recorded figure unchanged. Later commits change only
records and documents.

The table gives the targets of the current release at SS (0.63 V, 100 C) unless a corner is named,
each marked closed or open, with the run and commit its figure comes from. The runs are listed in
[runs/runs.rst](runs/runs.rst), the 2.3 work in [runs/lp.rst](runs/lp.rst), the sign-off figures of
every level are recorded in `runs/signoff.csv`, and the targets of older releases are in the release
notes. Power and every drop figure rest on the abstract register files and are estimates.

| release, level | target | limit | status | measured | run | commit |
|---|---|---|---|---|---|---|
| 2.3 tile | sign-off | SIGNOFF PASS at 833.3 ps, and with `--release` | closed | SIGNOFF PASS, 28 checks (run 78); with `--release` SIGNOFF PASS, 29 checks, every figure within the record (run 79) | runs 78, 79 | 8837bdf |
| 2.3 top | sign-off | SIGNOFF PASS at 833.3 ps, and with `--release` | open | SIGNOFF OPEN: 29 checks pass, the power goal is open; `--release` not run, since it cannot pass while a goal is open | run 78 | 8837bdf |
| 2.3 tile | power on the workload | at most 13.2 mW | closed | 13.05 mW (2.1: 13.43 mW) | run 78 | 8837bdf |
| 2.3 top | power on the workload | at most 146.0 mW | open | 149.0 mW with tiles and register files (2.2: 151.8 mW); 146.9 mW in the fourth attempt, not kept (run 77, the flow of 869d2a6 with `TOP_PLACE_WIRE_LAYER=M6`) | run 78 | 8837bdf |
| 2.3 tile, top | setup, hold at sign-off | at least +10 / +5 ps | closed | tile +21.2 / +7.8 ps, top +26.9 / +7.6 ps | run 78 | 8837bdf |
| 2.3 hierarchy | flat timing | at least +10 ps setup at SS, +5 ps hold at FF, both modes | closed | +16.6 / +7.8 ps in `func`, +523.3 / +7.8 ps in `shift` | run 78 | 8837bdf |
| 2.3 hierarchy | clock insertion at SS, spread | at most 500 ps; at most 100 ps (aim 50) | closed | `clk` 500.0 ps (499.97), `axi_clk` 478.1 ps (2.2: 613 to 649); spread 39.4 / 38.9 ps (SS / FF) | run 78 | 8837bdf |
| 2.3 top | static IR drop | 2% at the top, 3% with the tile | closed | top 1.91%, tile 0.88%, sum 2.79% | run 78 | 8837bdf |
| 2.3 tile, top | SLVT share, tile utilization | at most 25%; 58% within a point | closed | tile 23.97%, top 14.50%; tile 58.8% | run 78 | 8837bdf |
| 2.3 tile, top | spares | at least 1% of own cells; every register within 30 um of a group | closed | tile 240 in 16 groups (1.23%), worst 18.0 um; top 360 in 24 groups (1.14%), worst 28.3 um | run 78 | 8837bdf |
| 2.3 tile, top | drop-in, scan | LEF and pin order of 1.0; tile outline of 1.0; every chain shifts | closed | LEF and pin order byte-equal to 1.0's; requirement 11 holds; 4 of 4 and 20 of 20 chains shift | run 78 | 8837bdf |
| 2.3 top | loop, throughput, function, equivalence | at most 15 cycles; 8 symbols per clock; bit-exact; routed netlists equal to the RTL | closed | 14 cycles, 8 symbols per clock; 16 of 16 bench items at sign-off, 24 of 24 runs in four-state logic, 8 of 8 four-state runs of the routed top; 21 of 21 mutants of the patches caught; tile 395 of 395 and top 3,937 of 3,937 compare points proved | run 78 | 8837bdf |
| 2.2 top | sign-off | SIGNOFF PASS at 833.3 ps, and with `--release` | closed | PASS, 31 checks; `--release` PASS, 32 checks (run 58, 7dabb26) | run 78 | 8837bdf |
| all releases | make signoff | every step passes from a clean checkout, about two hours | open | 108 of 108 steps pass, every release signed off as above, in 2 h 44 min at a mean load of 16.3 on 15 cores (open on time: the ten sign-off runs are 20 min a tile and 56 to 62 min a top at five threads, three at once) | run 78 | 8837bdf |

## Open items

These are described in the release notes, under each release's known weaknesses.

- The 2.3 top's power goal stays open after four attempts: 149.0 mW against 146.0 mW. The reduction's sum nets carry repair buffers placed on the platform's mean wire at the placement stage; pricing them on M6 reached 146.9 mW and broke the clock insertion limit (2.3).
- The long nets of the 2.3 top have no repeater plan: repeaters by plan, held on M6 and M7, overfilled global routing (2.3).
- The 2.3 hierarchy's latest `clk` register is reached 0.03 ps inside the 500 ps insertion limit (2.3).
- Flat timing reads the router's parasitics, 8% heavier in wire capacitance than the sign-off command's; the hierarchy costs no slack against the tile's own sign-off on like parasitics (2.3).
- `make signoff` finishes every step in 2 h 44 min, not about two hours: at a mean load of 16.3 it does about 44 core-hours of work, most of it in the ten sign-off runs, which 15 cores cannot fit into two hours (all releases).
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
import. It runs the model and check-script tests, the bench of every release on its own sources (with
coverage and mutants for 1.0, and in four-state logic), and the levels of 1.0, 2.0, 2.1 and 2.3 through
placement with their early constraint runs and the project's floorplan, threshold-voltage, slice,
equivalence and spare checks. It ends with a line `ci: N passed, M failed`.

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
| `make grade-TARGET` | any target above for release 2.0, under `build/g1200` with the grade's sources, constraints and settings (`grade-top-final`, `grade-views`, `grade-pictures`, `grade-path-table`) |
| `make spare-TARGET` | any target above for release 2.1, under `build/g1200_spare` (`spare-top-final`, `spare-views`, `spare-spare-check`, `spare-pictures`) |
| `make eco2-TARGET` | release 2.2 under `build/eco2` (`eco2-src`, `eco2-synth`, `eco2-change` for the change list, `eco2-final` for the change on the routed 2.1 top to GDS, `eco2-equivalence`, `eco2-views`, `eco2-views-check`, `eco2-views-update`, `eco2-flat-timing`, `eco2-spare-check`, `eco2-bench-four-state`, `eco2-picture`) |
| `make lp-TARGET` | any target above for release 2.3, under `build/g1200_lp` (`lp-tile-final`, `lp-top-final`, `lp-views`, `lp-views-update`, `lp-views-check`, `lp-flat-timing`, `lp-spare-check`, `lp-pictures`, `lp-trunk-picture`, `lp-trunk-check`, `lp-halves-picture`) |
| `make signoff` | all six releases to GDS and the views, the equivalence proofs, the sign-off command on each of the ten configurations (recorded), and every project check, as one schedule against the machine's cores (`scripts/schedule.py`): sign-off runs at a third of the cores, three at once, each tile ahead of its tops; `scripts/signoff_steps.sh --list` prints the plan |
| `make bench-four-state` | the bench in four-state logic and from random start states |
| `make unit-counts` | each unit synthesized alone, for the cell counts in the release notes |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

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
| `eco/` | the release 1.1 patch of the RTL, model and testbench, the 2.0 grade's patch on top of it, the 2.2 limit-hold patch on top of both, and the two 2.3 patches (ID, tap clock gates) on top of those |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | floorplan, pin, fence, power-grid, scan, slice, placement and routing scripts |
| `scripts/` | the project's own checks (floorplan and scan, slices, spare cells, Vt share) and CI steps |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels for the sign-off command |
| `runs/` | the run table, run records and layout pictures |
| `views/` | the committed hand-off views, generated by `make views` (1.1 in `views/eco1`, 2.0 in `views/g1200`, 2.1 in `views/g1200_spare`, 2.2 in `views/eco2`, 2.3 in `views/g1200_lp`) |
| `doc/` | specification, interface, review table, integration notes and release notes |
| `tools/` | everything that names a tool |
