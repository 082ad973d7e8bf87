Runs
====

Every layout run that decided something, in order. Figures are at SS (0.63 V, 100 C) with scan flops,
clock gates, 5% OCV and the specification's uncertainty, under ideal clocks, as the placement step
reports them (runs 1 to 10: ideal clocks, hold before any repair); runs 11 to 18 are routed and give the
sign-off command's figures or, for runs 15 and 16, the router's own. Area is the cell area with taps.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 9 9 9 10 9 22

   * - run
     - level, stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - tile, placed
     - +8.5
     - 0
     - -7.0
     - not run
     - not run
     - 2,630
     - first_placement.rst
   * - 2
     - top, placed
     - -443.4
     - -96,853
     - -84.9
     - not run
     - not run
     - 65,079
     - first_placement.rst
   * - 3
     - top, placed
     - -185.8
     - -4,200
     - -90.3
     - not run
     - not run
     - 65,543
     - first_placement.rst
   * - 4
     - top, placed
     - -13.8
     - -144
     - -69.8
     - not run
     - not run
     - 65,079
     - first_placement.rst
   * - 5
     - tile, placed
     - +16.9
     - 0
     - +9.6
     - not run
     - not run
     - 2,366
     - tile_resize.rst
   * - 6
     - top, placed
     - -1,866.1
     - -210,104
     - -72.7
     - not run
     - not run
     - 45,048
     - reduction_fences.rst
   * - 7
     - top, placed
     - -244.8
     - -2,403
     - -63.1
     - not run
     - not run
     - 44,613
     - reduction_fences.rst
   * - 8
     - tile, placed
     - +31.2
     - 0
     - +16.7
     - not run
     - not run
     - 2,505
     - reduction_fences.rst
   * - 9
     - top, placed
     - -41.7
     - -96.5
     - -69.2
     - not run
     - not run
     - 44,994
     - reduction_fences.rst
   * - 10
     - top, global route
     - -190.4
     - -4,239
     - -69.1
     - none over raw capacity
     - not run
     - 44,994
     - first_global_route.rst

   * - 11
     - tile, routed, whole sign-off
     - +19.0
     - 0
     - +7.9
     - none
     - 0
     - 2,566
     - first_full_pass.rst
   * - 12
     - top, routed, whole sign-off
     - -47.9
     - -1,653
     - -48.8
     - local, pair channels
     - 20,290 router, 8 deck rules
     - 5,726 (own cells)
     - first_full_pass.rst
   * - 13
     - top, routed, stronger mesh
     - -113.6
     - -25,752
     - -7.2
     - local, pair channels
     - 58,748 router
     - not recorded
     - first_full_pass.rst

   * - 14
     - top, routed, stack cut pitch, whole sign-off
     - -65.7
     - -1,740
     - -47.6
     - local, pair channels
     - 10,019 router, 9 deck rules
     - 5,323 (own cells)
     - first_full_pass.rst

   * - 15
     - top, routed, tree with the slow corner alone
     - not reached
     - not reached
     - not reached
     - M6 over tile 3
     - 20,192 router (stopped)
     - not recorded
     - clock_and_crossing.rst
   * - 16
     - top, routed, rows over the tiles cut
     - -429.6
     - -71,390
     - -117.8
     - 388 gcell edges
     - 0 router
     - not recorded
     - clock_and_crossing.rst
   * - 17
     - top, routed, designed trunk, whole sign-off
     - +34.7
     - 0
     - -46.9
     - 1 gcell edge
     - 0 router, 0 deck rules
     - 4,651 (own cells)
     - clock_and_crossing.rst
   * - 18
     - top, routed and ECO, whole sign-off
     - +8.7
     - 0
     - +9.5
     - 1 gcell edge
     - 0 router, 0 deck rules
     - 4,858 (own cells)
     - clock_and_crossing.rst

   * - 19
     - top, routed and ECO, new power grid, whole sign-off
     - +4.9
     - 0
     - +10.1
     - 7 gcell edges
     - 0 router, 0 deck rules
     - 4,855 (own cells)
     - top_power_grid.rst

   * - 20
     - top, routed and ECO, denser channel M5, whole sign-off
     - +3.9
     - 0
     - +9.7
     - 10 gcell edges
     - 0 router, 0 deck rules
     - 4,896 (own cells)
     - top_power_grid.rst

   * - 21
     - tile at 55.08 um, routed, whole sign-off
     - +26.7
     - 0
     - +10.3
     - not kept
     - 0 router, 0 deck rules
     - 2,570
     - closure.rst

   * - 22
     - top, register-file model, ir check alone
     - not run
     - not run
     - not run
     - not kept
     - 0 router
     - not recorded
     - closure.rst

   * - 23
     - top, R15 and second ECO round, flow's own timing
     - +13.5
     - 0
     - +10.2
     - not kept
     - 0 router
     - not recorded
     - closure.rst

   * - 24
     - both, make signoff at c87ea88
     - +22.9
     - 0
     - +9.8
     - not kept
     - 0 router, 0 deck rules
     - 4,694 (own cells)
     - closure.rst

   * - 25
     - both, make signoff at 619c29c
     - +28.0
     - 0
     - +10.3
     - not kept
     - 0 router, 0 deck rules
     - 4,865 (own cells)
     - closure.rst

   * - 26
     - both, make signoff at 6a740e5
     - +26.8
     - 0
     - +10.4
     - tile 339 gcells, 1,169 over; top 1, 1 over
     - 0 router, 0 deck rules
     - 4,872 (own cells)
     - closure.rst

   * - 27
     - both, release runs at 26080ee
     - +26.8
     - 0
     - +10.4
     - as run 26
     - 0 router, 0 deck rules
     - 4,872 (own cells)
     - closure.rst

   * - 28
     - both and the 1.1 ECO, make signoff at 9a1d201
     - +26.2 (1.1), +26.8 (1.0)
     - 0
     - +10.4
     - as run 26; 1.1 top 1, 1 over
     - 0 router, 0 deck rules
     - 4,899 (1.1 own cells)
     - eco1.rst

   * - 29
     - 1.1 ECO, release run at 9a1d201
     - +26.2
     - 0
     - +10.4
     - as run 28
     - 0 router, 0 deck rules
     - 4,899 (own cells)
     - eco1.rst

   * - 30
     - grade tile, routed; grade top, placed (833.3 ps)
     - +1.4 tile, -83.9 top
     - 0, -1,522
     - +10.2 tile
     - not kept
     - 0 router (tile)
     - 2,583 tile, not recorded top
     - grade_1200.rst

   * - 31
     - grade, both routed (copies, margin)
     - +5.6 tile, +19.9 top
     - 0
     - +9.3
     - not kept
     - 0 router
     - 2,675 tile
     - grade_1200.rst

   * - 32
     - grade, both routed (tile SLVT recovery)
     - +0.7 tile (sign-off +10.7), +19.6 top
     - 0
     - +8.8 tile (sign-off)
     - not kept
     - 0 router
     - 2,635 tile
     - grade_1200.rst

   * - 33
     - grade, both routed (tile outputs at 4 fF)
     - -21.1 tile, +20.4 top
     - -84.1 tile
     - +9.6
     - not kept
     - 0 router
     - not recorded
     - grade_1200.rst

   * - 34, 35
     - grade tile, routed (margins at global route)
     - +21.4, +23.5
     - 0
     - not recorded
     - not kept
     - 0 router
     - 2,660, 2,640
     - grade_1200.rst

   * - 36
     - grade, both routed (tile margins 5 and 6 ps)
     - +13.6 tile, -5.4 top (sign-off -1.3)
     - -5.4 top
     - +10.5
     - not kept
     - 0 router
     - 2,629 tile
     - grade_1200.rst

   * - 37
     - grade top, ECO stage with a clock buffer
     - +4.3 (sign-off +7.3)
     - 0
     - +10.5 (sign-off +10.4)
     - not kept
     - 0 router
     - not recorded
     - grade_1200.rst


   * - 38
     - grade, both levels, sign-off with --record
     - +20.0 tile, +7.3 top
     - 0
     - +5.6 tile, +10.4 top
     - tile 385 gcells, 1,278 over; top 26, 26 over
     - 0 router, 0 deck rules
     - 2,604 tile, 4,931 top (own cells)
     - grade_1200.rst

   * - 39
     - all levels, make signoff at 3e845d6, 51 of 51 steps
     - as runs 28 and 38
     - 0
     - as runs 28 and 38
     - as runs 28 and 38
     - 0 router, 0 deck rules
     - as runs 28 and 38
     - grade_1200.rst

   * - 40
     - grade, release runs at 3e845d6
     - +20.0 tile, +7.3 top
     - 0
     - +5.6 tile, +10.4 top
     - as run 38
     - 0 router, 0 deck rules
     - as run 38
     - grade_1200.rst

   * - 41
     - 2.1, tile routed and sign-off; top placed and routed (skew bound 30 ps, later axi_clk)
     - +18.8 tile, -12.7 top
     - 0, -86.6 top
     - +6.6 tile, -5.1 top
     - tile 381 gcells, 1,009 over
     - 0 router
     - 2,560 tile
     - spare_1200.rst

   * - 42 to 45
     - 2.1 top, register files' clock (root, leaves, one buffer, a buffer a file)
     - run 42 and 45 pass at sign-off, run 43 -51.4 (router)
     - not recorded
     - pass (runs 42, 45)
     - not kept
     - 0 router
     - not recorded
     - spare_1200.rst

   * - 46, 47
     - 2.1 top, room for the groups and fences; ECO rounds 3 and 4
     - -37.4 (46), +2.0 (47); flat -6.5 (47)
     - -219.8 (46)
     - +8.3 (46), +7.2 (47)
     - not kept
     - 0 router
     - not recorded
     - spare_1200.rst

   * - 48
     - 2.1, both levels at tile density 0.52, whole sign-off with --record
     - +12.2 tile, +22.6 top; flat +3.3
     - 0
     - +7.5 tile, +10.2 top; flat +7.7
     - tile 328 gcells, 820 over; top 21, 21 over
     - 0 router, 0 deck rules
     - 2,573 tile
     - spare_1200.rst

   * - 49
     - all levels, make signoff at 4118d5b
     - stopped after 7 steps, all passing, to give the 2.1 tile its own design description
     - not run
     - not run
     - not kept
     - not run
     - not run
     - spare_1200.rst

   * - 50
     - all levels, make signoff at c009409
     - stopped after the 2.0 tile's sign-off: equivalence_g1200_lane_tile failed on a race of two builds on the grade's source stamp
     - not run
     - not run
     - not kept
     - not run
     - not run
     - spare_1200.rst

   * - 51
     - all levels, make signoff at 484eb13, 68 of 69 steps
     - as runs 28, 38 and 48; 2.1 databases byte-equal to run 48
     - 0
     - as runs 28, 38 and 48
     - as runs 28, 38 and 48
     - 0 router, 0 deck rules
     - as runs 28, 38 and 48
     - spare_1200.rst

   * - 52
     - 2.1 release runs; 2.0 top sign-off again at cd85440
     - +12.2 tile, +22.6 top (2.1); +7.3 (2.0 top)
     - 0
     - +7.5 tile, +10.2 top (2.1); +10.4 (2.0 top)
     - as runs 38 and 48
     - 0 router, 0 deck rules
     - as runs 38 and 48
     - spare_1200.rst
   * - 53
     - all levels, make signoff at e0316de, 69 of 69 steps in 90 minutes
     - as runs 28, 38 and 48
     - 0
     - as runs 28, 38 and 48
     - as runs 28, 38 and 48
     - 0 router, 0 deck rules
     - as runs 28, 38 and 48
     - eco2.rst
   * - 54
     - 2.2 top, change routed, six spares of group 17
     - +15.8 (router)
     - 0
     - +10.5 (router)
     - not kept
     - 0 router
     - as run 53
     - eco2.rst
   * - 55
     - 2.2 top, change routed and signed off, spares of groups 17 and 1
     - +22.6
     - 0
     - +10.2
     - 21 gcells / 21, as 2.1
     - 0 router, 0 deck rules
     - as run 53
     - eco2.rst
   * - 56
     - all levels with 2.2, make signoff at a63b3c4 in three lanes, stopped after 77 steps
     - as runs 53 and 55
     - 0
     - as runs 53 and 55
     - as runs 53 and 55
     - 0 router, 0 deck rules
     - as runs 53 and 55
     - eco2.rst
   * - 57
     - all levels with 2.2, make signoff at 7dabb26 in three lanes, 84 of 84 steps in 88 minutes
     - as runs 53 and 55
     - 0
     - as runs 53 and 55
     - as runs 53 and 55
     - 0 router, 0 deck rules
     - as runs 53 and 55
     - eco2.rst
   * - 58
     - 2.2 top, release run on run 57's build
     - +22.6
     - 0
     - +10.2
     - as run 55
     - 0 router, 0 deck rules
     - as run 53
     - eco2.rst
   * - 59
     - 2.3 tile, routed, a gate for each tap (22f92c0)
     - +18.7
     - 0
     - +7.5
     - not read
     - not run
     - 2,709
     - lp.rst
   * - 60
     - 2.3 top, placed, repeaters by plan on M6 and M7 (22f92c0)
     - -264.9
     - -46,766
     - -72.7
     - 28% of the die at route
     - not run
     - 44,034
     - lp.rst
   * - 61
     - 2.3 top, placed, long nets on M6 and M7 alone
     - -418.0
     - -61,501
     - -71.7
     - not run
     - not run
     - 43,918
     - lp.rst
   * - 62
     - 2.3 top, placed, trunk alone
     - -118.5
     - -430
     - -66.9
     - not run
     - not run
     - 43,492
     - lp.rst
   * - 63
     - 2.3 top, routed, placement wires on M5
     - +7.5
     - 0
     - +10.2
     - not read
     - not run
     - 43,171 placed
     - lp.rst
   * - 64
     - 2.3 top, placed, repeaters by plan without layers
     - -85.7
     - -617
     - -79.7
     - not run
     - not run
     - 43,598
     - lp.rst
   * - 65
     - 2.3 tile, routed, priced by the workload
     - +14.2
     - 0
     - +8.8
     - not read
     - not run
     - 2,707
     - lp.rst
   * - 66
     - 2.3 top, routed, runs 60, 63 and 65 together
     - -28.6
     - not read
     - -2.3
     - not read
     - not run
     - not read
     - lp.rst
   * - 67
     - 2.3 tile, routed, run 65 and clock leaves at 60 ps (4 threads)
     - +24.8
     - 0
     - +7.2
     - not read
     - not run
     - 2,707
     - lp.rst
   * - 68
     - 2.3 top, routed, trunk priced by the workload
     - -3.8
     - not read
     - +10.1
     - not read
     - not run
     - not read
     - lp.rst
   * - 69
     - 2.3 top, routed, trunk alone
     - +23.3
     - 0
     - +10.4
     - not read
     - not run
     - 43,492 placed
     - lp.rst
   * - 70
     - 2.3 tile and top, spare reach 28 um (25315d7)
     - +15.0 tile, +8.6 top
     - 0
     - +8.0 tile, +10.0 top
     - 392 / 1,234 tile, 2 / 2 top
     - 0 router
     - 2,704 tile, 43,605 top
     - lp.rst
   * - 71
     - all levels with 2.3, make signoff at 485d5bc in four lanes (see lp.rst for the steps not finished)
     - +15.0 tile, +25.6 top (2.3)
     - 0
     - +8.0 tile, +10.2 top (2.3)
     - 6 / 6 top (2.3)
     - 0 router, 0 deck rules
     - 2,677 tile, 4,838 top own (2.3)
     - lp.rst
   * - 72
     - 2.3 tile, routed, synthesis at high effort (router)
     - +13.8
     - 0
     - +7.8
     - not read
     - 0 router
     - 2,625
     - lp.rst
   * - 73
     - 2.3 tile, routed, high effort without the tap gates (router)
     - +10.7
     - 0
     - +7.6
     - not read
     - 0 router
     - 2,560
     - lp.rst
   * - 74
     - 2.3 hierarchy of 485d5bc, flat timing on the sign-off command's parasitics
     - +15.0 flat
     - 0
     - not read
     - not read
     - not run
     - not read
     - lp.rst
   * - 75
     - 2.3 top, placement wires on M6, global placement without buffering; stopped at the spare groups
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - lp.rst
   * - 76
     - 2.3 top, routed, placement wires on M6 (router)
     - +19.5
     - 0
     - +10.3
     - not read
     - 0 router
     - not read
     - lp.rst
   * - 77
     - 2.3 top, routed, placement and tree-stage wires on M6 (router)
     - +20.2
     - 0
     - +10.4
     - not read
     - 0 router
     - not read
     - lp.rst
   * - 78
     - all levels with 2.3, make signoff at 8837bdf in one schedule
     - +21.2 tile, +26.9 top (2.3)
     - 0
     - +7.8 tile, +7.6 top (2.3)
     - not read
     - 0 router, 0 deck rules
     - 2,625 tile (2.3)
     - lp.rst
   * - 79
     - 2.3 tile, ``signoff run --release`` on the build of run 78
     - +21.2
     - 0
     - +7.8
     - not read
     - 0 router, 0 deck rules
     - 2,625
     - lp.rst
   * - 80
     - 2.3 top on the rounded step shift, flow of 2b66b04 (router, and flat)
     - -17.1 top, -10.8 flat
     - -17.1
     - +10.3 top, +7.8 flat
     - 6 / 6
     - 0 router
     - 43,663 top
     - lp.rst
   * - 81
     - 2.3 top on the rounded step shift, runs of repair buffers judged after the balance (9a5783d)
     - +20.0 top, +16.6 flat
     - 0
     - +10.4 top, +7.8 flat
     - 6 / 6
     - 0 router; sign-off slew failed on 2 pins
     - 43,663 top
     - lp.rst
   * - 82
     - 2.3 tile and top, slew repaired after the ECO stage's hold cells (b1c9f67), signed off
     - +21.2 tile, +25.2 top, +16.6 flat
     - 0
     - +7.8 tile, +10.3 top, +7.8 flat
     - 6 / 6 top
     - 0 router, 0 deck rules
     - 2,625 tile, 4,930 top own
     - lp.rst
   * - 83
     - 2.3 tile and top, ``signoff run --release`` on the build of run 82
     - +21.2 tile, +25.2 top
     - 0
     - +7.8 tile, +10.3 top
     - not read
     - 0 router, 0 deck rules
     - 2,625 tile, 4,930 top own
     - lp.rst
   * - 84
     - all levels with 2.3 and its rounded step shift, make signoff at 730d96c in one schedule
     - +21.2 tile, +25.2 top (2.3)
     - 0
     - +7.8 tile, +10.3 top (2.3)
     - not read
     - 0 router, 0 deck rules
     - 2,625 tile, 4,930 top own (2.3)
     - lp.rst


Overflow is the global router's count of congested gcells and the sum of their overflow in its last
congestion report (``scripts/overflow.py``); detailed routing clears it in every routed run. The router's
logs and reports of runs before 38 were not kept, but for the 1.0 and 1.1 layouts, which run 39 rebuilt
byte for byte. Runs 41 to 48 build release 2.1, and runs 49 to 52 sign off all levels (spare_1200.rst).

Runs 30 to 37 build the 1200 MHz grade (release 2.0), whose figures are the router's own where no
sign-off figure is named; run 38 signs it off, run 39 rebuilds every level of all three releases in one
make signoff, and run 40 is the release run of both grade levels. Runs 21 and 24 to 26 give the sign-off command's figures for the top (the tile's in run 21). Run 22
ran the ir check alone, which left out the workload's activity and the tiles' own power, and read
1.35% and 1.20% of drop, where the whole run of the next layout (run 24) read 2.76% and 1.93%. Runs 24 and 25 failed
on the top's drop (2.76% and 2.30% on VDD), run 24 also on the tile's SLVT share (26.55%). Run 26 is
the current layout: both levels give SIGNOFF PASS in one make signoff from a clean checkout. Run 27
is the release run on that layout (``signoff run --release`` on each level, with the tile fed at all
60 stack points a net): SIGNOFF PASS at both levels, and every figure within the record. The
early sign-off runs on the placed levels (``signoff run --early``) pass at both levels; see
early_signoff.rst. Runs 22 to 26 also have their own records: regfile_model.rst and reset_cases.rst.

Run 28 rebuilt both 1.0 levels from a clean checkout, identical to run 26, and the release 1.1 ECO on
the routed top, and gave SIGNOFF PASS for ``lane_tile``, ``pol_tracker`` and ``pol_tracker_eco1`` with
all 32 steps of make signoff passing. Run 29 is the release run of ``pol_tracker_eco1`` on that layout.
The trial runs of the ECO that decided its method are described in eco1.rst.
