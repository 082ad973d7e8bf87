# Kyneton-MIMO polarization tracker

A dual-polarization 2x2 multi-modulus equalizer for one digital subcarrier of a 600G coherent DSP. It
takes eight 6-bit complex symbols per clock for each polarization from the chromatic-dispersion
compensator, filters them with four adaptive complex 3-tap filters and hands eight 8-bit equalized symbols
per polarization to carrier-phase recovery. The taps adapt in a 14-cycle loop, per rail against fixed
radii for uniform 64-QAM or against nine ring radii for shaped 64-QAM. It is built in ASAP7 at 1.125 GHz
as a top, `pol_tracker`, with eight hardened lane tiles, `lane_tile`, and six register-file macros.

![pol_tracker routed strip, 585 x 89 um, tiles 0 to 7 west to east](runs/pictures/pol_tracker_routed.png)

The design is specified in [doc/specification.rst](doc/specification.rst) and its ports and registers
in [doc/interface.rst](doc/interface.rst). The review table is [doc/design_review.rst](doc/design_review.rst)
and the notes for the DSP top owner are [doc/integration.rst](doc/integration.rst).

## Status

`lane_tile` is signed off: its whole sign-off run gives SIGNOFF PASS (26 checks, run 11, recorded in
`runs/signoff.csv`). The top, `pol_tracker`, routes clean and meets timing at every mode and corner,
and its whole run (run 20, recorded in `runs/signoff.csv`) passes every check but the static IR drop
(2.1% on VDD and 3.0% on VSS against 2%), which is listed in `signoff/pending` with its cause. The
block is therefore not signed off. The RTL is frozen (see below). Every figure names its run in
[runs/runs.rst](runs/runs.rst) and the commit whose scripts built it; CI figures come from the CI run
on commit 5b81132.

![lane_tile routed, 57.24 x 84.24 um, pins on the east edge](runs/pictures/lane_tile_routed.png)

| target (SS, 0.63 V, 100 C) | specification | measured | status | run | commit |
|---|---|---|---|---|---|
| sign-off, lane_tile | SIGNOFF PASS | PASS, 26 checks; setup +19.0 ps, hold +7.9 ps, 12.3 mW | closed | run 11 | 113087f |
| sign-off, pol_tracker | SIGNOFF PASS | every check passes but ir | open | run 20 | b744740 |
| core clock, top | 1.125 GHz | setup +3.9 ps, hold +9.7 ps, over every mode and corner | closed | run 20 | b744740 |
| flat timing, both levels | met | setup +3.0 ps at SS, hold +8.9 ps at FF and +23.3 ps at SS | closed | run 20 | b744740 |
| skew over the hierarchy | at most 100 ps | 91.9 ps at SS, 43.3 ps at FF | closed | run 20 | b744740 |
| static IR drop | 3% a rail (tile 1%, top 2%) | tile VDD 0.86%, VSS 0.65%; top VDD 2.13%, VSS 2.98% (macros counted at 8.2 mW); sum VDD 2.995%, VSS 3.63% | open (tile share closed) | runs 11, 20 | 113087f, b744740 |
| M6 over a tile (R2) | within the tracks | 0 router violations | closed | run 20 | b744740 |
| throughput | 8 symbols per clock | 8 (bench, workload run) | closed | CI bench | 5b81132 |
| tap-update loop | at most 15 cycles | 14, measured at the ports (bench) | closed | CI bench | 5b81132 |
| bit-exact against the model | all outputs | 10 of 10 runs, RTL, four-state, random starts and both routed netlists | closed | CI, run 20 | 5b81132, b744740 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass; 49 of 50 caught | closed | CI bench | 5b81132 |
| tile utilization | 58% | 55.8% after routing | closed (within 3 points) | run 11 | 113087f |
| outline | about 7:1, tiles in one row | 585.0 x 88.6 um (6.6:1), one row | closed | run 20 | b744740 |
| channels | at most 12 um | 11.88 um pair channels | closed | run 20 | b744740 |
| SLVT share | at most 25% of cells | tile 18.2% after placement, top 16.6% routed | closed | runs 8, 20 | f423b70, b744740 |
| requirement 11 (slices) | within 1 um after routing | 1,416 of 1,416 registers on their sites | closed | run 11 | 113087f |
| scan chains | every chain shifts | 4 of 4 tile chains, 20 of 20 top chains | closed | runs 12, 20 | 417bbce, b744740 |
| equivalence | layout netlist equals RTL | proved at both levels by the sign-off command | closed | runs 11, 20 | 113087f, b744740 |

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

The top's static drop is the open item: with point feeds at the bump sites the mesh drops 2.13% on
VDD (at tile 2's feed) and 2.98% on VSS (a delay-line register file) against the top's 2%. The sign-off counts each register file at 8.2 mW, its Liberty's 6.2 mW plus the 2 mW that the
locked limits add, where the requirements assume 2 mW a macro; that limit is listed as misstating
the requirement in `signoff/pending`. Known weaknesses of the tests: the bench cannot express an AXI reset that lands between a handshake and its response,
so the cycle in which a transfer's valids rise and the one before are not covered by the AXI-reset
scenarios of `reset_min`; one mutant survives in the gradient's rounding, where the lower saturation
cannot be reached by any input. The scan chains have no lock-up latches: where a chain passes between
the trees of `clk` (tile to tile, tile to channel), its hold is closed by timing in shift mode.

RTL freeze: the RTL is frozen at commit 0e0d18f, its last change. The layout runs since then called
for no RTL change. A later change of function is made as an ECO, with the frozen RTL left as it is.
The measured outline for the limits is a tile die of 57.24 x 84.24 um (core 55.836 x 83.16 um) and a
top die of 585.04 x 88.56 um (core 50,990 um2).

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
| `make top` | top synthesis on the tile's views, floorplan, scan swap, fences, placement (`build/pol_tracker`) |
| `make top-groute` | the top's first global route and the M6 use over each tile |
| `make tile-final`, `make top-final` | each level through clock tree, routing, fill, extraction and (top) the ECO stage to GDS |
| `make tile-equivalence` | the placed tile netlist proved equal to the RTL |
| `make flat-timing` | both routed levels timed flat in each mode and corner, and the clock spread |
| `make signoff` | both levels to GDS, the sign-off command on each, and every project check |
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
| `doc/` | specification, interface, review table and integration notes |
| `tools/` | everything that names a tool |
