Release 2.2 change in the metal layers
======================================

Release 2.2 adds the limit hold (CTRL bit 3) and ID 0x5054_0303 to the routed 2.1 top of run 53 with
its spare cells alone. ``make eco2-final`` applies ``eco/limit_hold.patch`` to a copy of the 2.1
sources, synthesizes it with the 2.1 settings, finds the change with ``scripts/eco_spares.py`` and
makes it with ``flow/pol_tracker_eco2.tcl`` on the 2.1 database. The tiles are those of 2.1. Run 54
was the first layout, run 55 the layout that was kept and its first sign-off, and runs 56 and 57 are
``make signoff`` from a clean checkout. The figures below are those of run 57.

.. figure:: pictures/pol_tracker_eco2_centre.png

   The centre of the 2.2 top (x 255 to 305 um, y 15 to 75 um), signal wires hidden. The six spares
   that the change uses are highlighted: three of group 17 in the lower cluster, at y 54 um (the new
   flop, the OAI21 on read data bit 3 and the NAND2 on bit 8), and three of group 1 about 9 um to the
   north (the two NOR2 gates and the BUFx4 of the adapt term).

The change
----------

The patched synthesis and the routed 2.1 netlist differ at eleven registers: the new
``limit_hold_q``, the eight copies ``adapt[0..7]`` and ``s_axi_rdata[3]`` and ``[8]``. For each, the
script tried every net up to 16 cells behind the registers as the cut and took the one that the
fewest spares serve, farthest from the registers. The closing simulation of the whole patched
netlist matched the synthesized one at every register input.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - registers
     - cut
     - spares and function
   * - ``limit_hold_q`` (new)
     - none
     - ``spare_17_flop_1``, D from ``_12572_`` (the next state of ``start_q[3]``), clock from the
       CTRL gate's tree ``clknet_0__06470_``, chained behind ``adapt_q``
   * - ``adapt[0..7]``
     - ``_07527_``, four loads
     - ``spare_1_nor_0`` (stop), ``spare_1_nor_1`` (adapt and not stop), ``spare_1_buf_1`` driving
       the four hold chains
   * - ``s_axi_rdata[3]``
     - ``_07592_``, one load
     - ``spare_17_oai``, OAI21 of ``~limit_hold``, ``~is_control`` and the bit's AND4 term
   * - ``s_axi_rdata[8]``
     - ``_07685_``, one load
     - ``spare_17_nand_0``, NAND2 of the bit's AND5 term and the inverse of bit 9's ID term

The cut at ``_07527_`` also fed ``_21655_/B2`` through the chain to ``adapt[0..4]``, and the CTRL read
multiplexer reaches no changed register, so B2 moves back to ``_07527_`` (review R47). The inverters
``_21718_`` and ``_21811_`` lose their only loads and stay in place.

Runs
----

Run 54 took all six spares from group 17 and routed 21 nets again on M2 to M7 with no router
violation. The router's own timing after extraction was that of 2.1 (+15.8 ps setup, +10.5 ps hold at
SS with its RC). It was not signed off, because the script that placed each spare read the cells'
places with a pattern that missed every cell that timing repair had written with a SOURCE attribute,
among them the four hold buffers that the adapt term drives, so the point for the adapt term's spares
left its loads out. With every cell read, group 1 is nearer to the four hold chains, and run 55 takes
its two NOR2 gates and its BUFx4.

Run 55 routed 22 nets whose pins changed and one more, ``_07528_``, whose wire on the read multiplexer
``_21655_`` stood beside the moved pin B2. Its sign-off passed 29 checks and failed three, none of them
on the layout:

::

   FAIL  design       13 of 14 items passed, 101 s
           fail bench/runs: 16 runs (at most 12)
   FAIL  levels       0 of 1 items passed, 0 s
           fail lane_tile: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 105 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        10 of 10 items passed, 0 s

The design description may hold twelve bench runs, so the four 2.1 cases that the change does not
reach (the feeder gaps and the two AXI reset cases) run as an extra bench of the configuration, which
counts for the bench and coverage checks. The levels check needs the tile's own sign-off run in the
same build, and the record check a run with ``--record``, which ``make signoff`` gives both. Without
the tile's run the power figure held the top alone (44.3 mW).

The spare check on the 2.2 database, with the change list, passes every 2.1 rule on the 384 spares
that are left and finds each of the six in use. Without the list it fails on the used spares, and with
an unused spare added to the list it fails on that one:

::

   ties         FAIL  806 spare inputs on 26 tie nets and the clock
   outputs      FAIL  390 spare outputs unloaded
   check_spares: FAIL ties outputs drivers
     spare_3_nand_1: listed as used, but its inputs are on the tie or its output drives nothing
   used         FAIL  7 spares listed as used by the change, each in use

Run 56 was ``make signoff`` from a clean checkout of a63b3c4, with the releases in three lanes side by
side (1.0 and 1.1, 2.0, and 2.1 with 2.2). It rebuilt the 2.1 top byte for byte equal to run 53 and
the 2.2 top equal to run 55, and 76 of the 77 steps it ran passed. The sign-off of
``pol_tracker_1200_eco2`` passed 30 checks and failed the levels check, because the 2.2 build had
rebuilt the 2.1 tile after the tile's own sign-off run, so that no run had judged the tile's new GDS.
The top's ECO stage sets the number of its rounds as a target variable of its stamp, and make passes
such a variable on to every prerequisite that the target reaches first. The 2.2 build reaches the
tile's stamps through the top's ECO stage, where they took the rounds into their content and differed
from the tile's own build. The variables are now private to their targets (7dabb26), and run 57 is the
run again. The run was stopped there, after 80 minutes, with the nine checks of 2.2 that follow its
sign-off not run.

Run 57 was ``make signoff`` from a clean checkout of 7dabb26 in the same three lanes. It passed all
84 steps in 88 minutes, with SIGNOFF PASS for all eight configurations, and the 2.2 databases equal to
run 55. Run 58, ``signoff run --release`` of ``pol_tracker_1200_eco2`` on that build, passed 32 checks
with every figure within the record (``runs/reports/pol_tracker_1200_eco2_release.txt``).

::

   PASS  frozen       12 of 12 items passed, 185 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS pol_tracker_1200_eco2: 31 passed; not applicable: antenna, faults, record
   PASS VDD: tile 0.883% + top 1.949% = 2.832% (at most 3%)
   signoff: 84 passed, 0 failed

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 2.1 (run 53)
     - 2.2 (run 57)
   * - setup, hold at sign-off
     - +22.6 ps, +10.2 ps
     - +22.6 ps, +10.2 ps
   * - power at the workload (estimate)
     - 151.8 mW
     - 151.8 mW
   * - static drop at the top, sum with the tile (estimates)
     - 1.95% / 1.79%, 2.83% / 2.73%
     - 1.95% / 1.79%, 2.83% / 2.73%
   * - flat setup at SS, hold at FF
     - +3.3 ps, +7.7 ps
     - +3.3 ps, +7.7 ps (run 55)
   * - clock spread at SS and FF
     - 36.3 ps, 30.9 ps
     - 36.3 ps, 30.9 ps (run 55)
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets routed again
     - 
     - 23 of 39,475
   * - spares
     - 390 in 26 groups
     - 384 left (1.13%), 6 used
   * - masks that differ from 2.1
     - 
     - M1 to M7 and V1 to V6 (13 of 42 layers)
   * - scan chain 19
     - 87 flops
     - 88 flops
   * - SLVT share
     - 11.63%
     - 11.63%

Unchecked
---------

The new paths were timed at sign-off only, with no run of the router's repair, since a change in the
metal layers can add no buffer. The two inverters left without loads are counted in power as they
switch. Removing only the wire stubs to the moved pins, which would have kept M6 and M7 of 2.1, was not
tried (review R49). The rebuilt 2.1 top is the start of the frozen check, and no record of the released
2.1 base layers beyond its views and spare map is compared (review R52).
