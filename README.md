# Kyneton-MIMO polarization tracker

A dual-polarization 2x2 multi-modulus equalizer for one digital subcarrier of a 600G coherent DSP. It
takes eight 6-bit complex symbols per clock for each polarization from the chromatic-dispersion
compensator, filters them with four adaptive complex 3-tap filters and hands eight 8-bit equalized symbols
per polarization to carrier-phase recovery. The taps adapt in a 14-cycle loop, per rail against fixed
radii for uniform 64-QAM or against nine ring radii for shaped 64-QAM. It is built in ASAP7 at 1.125 GHz
as a top, `pol_tracker`, with eight hardened lane tiles, `lane_tile`, and six register-file macros.

![pol_tracker placed strip, 586 x 90 um, tiles 0 to 7 west to east](runs/pictures/pol_tracker_placed.png)

The design is specified in [doc/specification.rst](doc/specification.rst) and its ports and registers
in [doc/interface.rst](doc/interface.rst). The review table is [doc/design_review.rst](doc/design_review.rst)
and the notes for the DSP top owner are [doc/integration.rst](doc/integration.rst).

## Status

Both levels are synthesized, floorplanned, scan-swapped, stitched and placed at the specification's clock,
and the top is globally routed on the tile's placed abstract. No level has a clock tree, detailed routing,
GDS or a whole sign-off run yet, so nothing is signed off. Figures are from commit e3e6480 and the runs
named in [runs/runs.rst](runs/runs.rst).

| target (SS, 0.63 V, 100 C) | specification | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz (0.8889 ns) | tile placed WNS +31.2 ps; top placed WNS -41.7 ps (scan outputs), -2.1 ps on logic | runs 8, 9 |
| top at first global route | no overflow | no edge over raw capacity; WNS -190 ps before repair | run 10 |
| M6 over a tile (R2) | within the tracks | worst 873 of 1,316 tracks (66%, tile 2) | run 10 |
| throughput | 8 symbols per clock | 8 (bench, workload run) | CI bench |
| tap-update loop | at most 15 cycles | 14, measured at the ports (bench) | CI bench |
| bit-exact against the model | all outputs | 10 of 10 runs, 0 mismatches; also in four-state and from random starts | CI bench |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass; 49 of 50 caught | CI bench |
| tile utilization | 58% | 54.0% after placement (before clock tree and repair) | run 8 |
| outline | about 7:1, tiles in one row | 586.09 x 89.64 um (6.54:1), one row | run 9 |
| channels | at most 12 um | 11.988 um pair channels, 8.046 um others | run 9 |
| SLVT share | at most 25% of cells | tile 18.2%, top 17.2% | runs 8, 9 |
| requirement 11 (slices) | within 1 um after routing | 1,416 registers on their sites after placement; routing not run | run 8 |
| equivalence | layout netlist equals RTL | placed tile proved equal | CI |
| skew, static IR drop, AXI window, hold at FF | 100 ps; 3% a rail; ±50 ps | not run | |
| SIGNOFF PASS at both levels | required | not run | |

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

Open items: clock trees (the matched top trunk of R4), routing, GDS, the tile's routed views, whole
sign-off of both levels, flat timing across the hierarchy with the `axi_clk` window (R8), IR drop with the
bump sites as sources (R5, R11), the shift-chain simulation and the four-state simulation of the routed
top. Known weaknesses of the tests: the bench cannot express an AXI reset that lands between a handshake
and its response, so the cycle in which a transfer's valids rise and the one before are not covered by
the AXI-reset scenarios of `reset_min`; one mutant survives in the gradient's rounding, where the lower
saturation cannot be reached by any input.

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
| `make tile-equivalence` | the placed tile netlist proved equal to the RTL |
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
