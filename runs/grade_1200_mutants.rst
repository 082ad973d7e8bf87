Mutants of the setting copies
-----------------------------

The grade patch gives the core's ``adapt`` and ``step`` registers eight copies each
(``SETTING_COPIES``), all loaded from ``adapt_q`` and ``step_q`` at every core edge. Accumulator i
takes copy i * 8 / 24, and the accumulators' clock gate takes ``adapt[0]``.
``scripts/grade_mutants.py`` changes one copy, index, enable or loop bound at a time in the grade's
copy of ``axi_regfile`` and ``tap_accumulators`` and runs the twelve runs of the grade's testbench on
each mutant at the grade's period of 0.8333 ns, with eight builds at a time. A mutant is caught when
a run fails or hangs. The script stops before any build when the text of a mutant is not found exactly
once. It exits with 1 unless the unmutated bench passes, every mutant marked equivalent survives and
every other mutant is caught. It runs as the step ``g1200_mutants`` of ``make signoff`` and took
4 min 20 s for 65 mutants.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - group
     - mutants
     - caught
     - equivalent
     - survived
   * - ``adapt`` copies 0, 3 and 7 held, stuck at 0 or stuck at 1, copy 4 loaded from copy 3
     - 10
     - 8
     - 0
     - 2
   * - ``step`` copies 0, 4 and 7 loaded from START, each bit cleared or inverted, neighbouring bits
       swapped, copy 4 loaded from copy 3
     - 37
     - 37
     - 0
     - 0
   * - copy index of the accumulators and width of their ``step`` select
     - 9
     - 2
     - 5
     - 2
   * - enable of the accumulators' clock gate
     - 4
     - 1
     - 3
     - 0
   * - copy loop that leaves out copy 0, copy 7, copies 4 to 7, copies 1 to 7 or the odd copies
     - 5
     - 5
     - 0
     - 0
   * - total
     - 65
     - 53
     - 8
     - 4

The weakest catches are a ``step`` copy with bit 0 cleared (shaped, settings, reset_write and
reset_read fail) and ``adapt`` copy 4 loaded a cycle late from copy 3 (settings and reset_write fail).

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Eight mutants only make an accumulator or the clock gate read another existing copy. They are the copy
index wrapped up or down by one, every accumulator on copy 0, every accumulator on copy 7, the index
i mod 8, and the gate enable from ``adapt[4]``, from ``adapt[7]`` or from the OR of all copies. The
copies have no reset and load the same register at every core edge, so they can differ only before
the first core edge after power-up. The core reset reaches the accumulators at least five edges after
that (Polarization tracker specification, section Clocks, cycles and resets) and sets every one of
them, with the gate open. No input sequence that starts with the reset can therefore tell these
mutants from the design. All eight survived the bench, as they must.

Survivors
~~~~~~~~~

``adapt`` copy 3 and copy 7 stuck at 1 are not equivalent. While ``adapt`` is 0 the gate is closed
unless a tap write acts, so a stuck copy other than copy 0 shows only in the cycle of a tap write,
when its three accumulators take an update that they must not take. Only reset_write has tap writes
with ``adapt`` at 0 and nonzero sums (14 writes at step shifts 6 to 8). Their updates are at most 28,
under a thirtieth of a tap step, and every accumulator that they move is written again or reset
before it is read, so no read and no output changes. Copy 0 stuck at 1 is caught because it holds
the gate open. The settings run is the
one that would see them. It has 100 cycles of traffic with ``adapt`` at 0 (CTRL 0 from cycle 600 to
700), and it needs a tap write in that window followed by a read of one accumulator of each other
copy before ``adapt`` returns. Tap reads return all 18 bits, so any update shows. The generator must
check that ``sum8 >>> step`` is nonzero at every read index in the cycle of the write. Eight accesses
at 16 cycles each do not fit in the present window, so it must be lengthened and the tap writes at
cycle 740 moved after it. The settings case is also a case of releases 1.0 and 1.1, so this change
is not made in the grade alone, and the step fails with these two survivors until it is made.

The copy index plus one and minus one read copy 8 at accumulators 21 to 23 and copy -1 at
accumulators 0 to 2, which do not exist, so they are not equivalent. The bench's two-state simulator
reads a bit outside a vector modulo its width (``adapt[8]`` as ``adapt[0]``, ``adapt[-1]`` as
``adapt[7]``), which makes them act as the wrapped mutants, and no case can catch them there. In
four-state logic the select is X, and the workload run of each fails from cycle 69 with X in
``out_data``. They need the four-state bench, or a check that counts an out-of-range select reported
by the bench's build as caught.

Not checked
~~~~~~~~~~~

The mutants ran in two-state logic only, apart from the workload run of the two index mutants in
four-state logic. The eight equivalent mutants are argued above and were not given to the equivalence
checker. Mutants of the copies on the synthesized or routed netlists were not run.
