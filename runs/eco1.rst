Release 1.1 ECO
===============

Release 1.1 adds the ``tap_limit`` flag (STATUS bit 2) and the new ID as a functional ECO on the
routed 1.0 top of run 26. The stage ``pol_tracker_eco1`` (``make eco-final``) applies the patch in
``eco/`` to a copy of the sources, synthesizes it with the 1.0 settings, finds the changed cones by
simulating both netlists, and places and routes them on the 1.0 database with every 1.0 cell locked.
The tiles are reused as they are. The figures below are those of run 28 (``make signoff`` from a clean
checkout), which gave the same database as the trial runs that closed it.

.. figure:: pictures/pol_tracker_eco1_centre.png

   The centre of the 1.1 top between the feeder's and the delay line's register files (x 255 to
   305 um), signal wires hidden. The ECO's cells are highlighted. The dense group at the left is the
   read-data logic beside the AXI slave, the spread ones are the comparators beside the accumulators.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - source
   * - changed registers
     - 4
     - ``flag_q[2]`` (new), ``s_axi_rdata[2]``, ``[8]``, ``[9]``
   * - cells in the synthesized cones
     - 539
     - patched synthesis, cones of the four registers
   * - cells created from the cones
     - 277
     - the rest of the cones exists in 1.0 and is reused
   * - buffers for new loads on 1.0 nets
     - 14
     - nets whose 1.0 loads came within 40 ps of the period
   * - repair buffers, setup and slew
     - 22
     - on new and changed nets only
   * - hold buffers
     - 6
     - on new and changed nets only
   * - cells added (sign-off, frozen)
     - 319
     - goal at most 539
   * - cells removed
     - 57
     - old cones of read-data bits 2, 8 and 9 with their 12 hold buffers
   * - cells resized, cells moved
     - 0, 0
     - every 1.0 cell locked
   * - nets routed again
     - 1,348
     - sign-off count of nets whose wires changed, of 41,112
   * - scan chain 17
     - 545 to 546 flops
     - ``flag_q[2]`` between ``flag_q[1]`` and ``flag_q[0]``

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0 (run 26)
     - 1.1 (run 28)
     - goal
   * - sign-off setup slack, both modes, SS and FF
     - +26.8 ps
     - +26.2 ps
     - at least +21.8 ps
   * - sign-off hold slack, both modes, SS and FF
     - +10.4 ps
     - +10.4 ps
     - at least +5.4 ps
   * - the stage's own view, setup / hold
     - +20.2 / +10.8 ps
     - +15.4 / +10.8 ps
     -
   * - new paths: ``flag_q[2]`` setup, read data ``[8]``, ``[9]`` setup
     -
     - +31.4 ps, over +74 ps (stage's view)
     -

The worst path of 1.1 is the 1.0 path into ``u_gradient_reduce.u_eight.sum_q[148]`` (+26.2 ps, it
was +26.8 ps). The worst AXI paths are ``address_q[0]`` (+28.1 ps, unchanged) and
``s_axi_rdata[1]`` (+30.8 ps, +38.2 ps in 1.0), whose read path now carries one more comparator
load on each accumulator's low bits.

Report lines (run 28)::

   PASS  frozen       11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   figures: ... setup_slack_ns=0.026243 hold_slack_ns=0.010391 ...

How it was closed
-----------------

The first patch script matched nets by structure. The patched synthesis restructures logic far from
the change, so 2,837 register inputs looked changed. Nets are now matched by function, from
simulation of both netlists on the same 65,536 patterns, and the stage stops unless exactly the four
registers above change. One trial missed read-data bit 2 because its change shows only when the state,
the STATUS address and the flag meet (about one pattern in 1,024), and the patterns depended on the
order in which the script met the registers. Each register's patterns now follow from its name, and
more of them are even, so the result repeats and the change is found.

The first placement at the mean of the connected pins put the root gate of read-data bit 9 at
x = 198 um, beside a far input, and with no repair the read-data bits 8 and 9 missed setup by 582 ps in
the stage's view. Placing at the median and repairing timing fixed that to -17 ps, but the repair also
padded 95 1.0 paths for hold and pulled a 1.0 gradient path to +0.1 ps at sign-off. Every 1.0 net
that gained no pin is now held as well. The remaining miss (-13.9 ps at sign-off on read-data bit 8)
came from reusing a 1.0 net that computes the AXI reset behind three 1.0 hold buffers. Of several nets
with the same function the one with the fewest cells behind it is now used, which gave +14.6 ps. That
worst path was a 1.0 read path, ``s_axi_rdata[1]``, slowed from +38.2 ps by the comparator load on
``accumulator_q[1]``. Isolating every reused net that lost any slack added 452 buffers, too many for
the goal, so only nets whose 1.0 loads come within 40 ps of the period get a buffer for the new loads
(14 nets). That gave +26.2 ps.

Checks
------

In run 28 the sign-off command gave SIGNOFF PASS for ``pol_tracker_eco1``, the equivalence checker (tools/README.rst) proved the routed
1.1 netlist equal to the patched RTL (3,937 of 3,937 compare points, the tiles and register files at
their pins), the 1.1 bench passed on the RTL and the routed netlist in four-state logic, all 59
mutants of the new logic were caught, the scan shift passed through all 20 chains, and the 1.1 views
passed their checks with the LEF and pin order of 1.0. The sign-off DRC runs on a sample of windows,
as for 1.0. Power and the static drop rest on the abstract register-file model and are estimates.

Windows of the clear rule
-------------------------

The rule that an event wins over a clear in the same cycle was reached by one window of
``limit_saturation``, on the low rail. Four more windows now reach it, within the twelve runs of the
bench of release 1.1. ``limit_saturation`` is 80 idle lines longer, because the last updates of its
stimulus take three accumulators onto the high rail after line 1200. It holds a clear in the last
cycle on the high rail (cycle 1204, accumulators 19, 21 and 23) and one on the low rail with a single
accumulator (cycle 1056, accumulator 21). After a core reset, ``limit_regs`` writes the high rail at
accumulator 4 and the low rail at accumulator 9, and the first update of a stream takes each off its
rail in the cycle in which the clear acts (cycles 2556 and 2740). A tap write cannot do this, because
a tap write and a clear never act in the same cycle. Every such window is followed by a clear with no
accumulator on a rail, which must read 0. The generator stopped when the expected flag of the new
window at cycle 2556 was flipped, and when its clear was placed one AXI cycle late.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - before
     - after
   * - windows in which the event wins over a clear
     - 1
     - 5
   * - failing reads of the mutant in which the clear wins
     - 1, ``limit_saturation``
     - 5, ``limit_saturation`` and ``limit_regs``
   * - mutants of the 1.1 logic caught
     - 59 of 59
     - 59 of 59
   * - cycles of ``limit_saturation``, ``limit_regs``
     - 1200, 3400
     - 1280, 3400
   * - transactions of ``limit_saturation``, ``limit_regs``
     - 18, 229
     - 26, 241

With the new cases, the sign-off command gave SIGNOFF PARTIAL on lock, design and bench (2 of 2, 14 of
14 and 16 of 16 items, the bench in 14 s), and the bench passed all 27 runs in four-state logic. The
model tests passed (159 in ``model`` and ``tests``, 70 in the patched model). The scan shift test was
skipped because the routed tile was not built, and the 1.0 case files came out unchanged.

Report lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 14 s
   four-state: 27 passed, 0 failed
   unmutated bench passes; mutants: 59 caught
