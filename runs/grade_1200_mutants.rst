Mutants of the setting copies
-----------------------------

The grade patch gives the core's ``adapt`` and ``step`` registers eight copies each
(``SETTING_COPIES``), all loaded from ``adapt_q`` and ``step_q`` at every core edge. Accumulator i
takes copy i * 8 / 24, and the accumulators' clock gate takes ``adapt[0]``.
``scripts/grade_mutants.py`` changes one copy, index, enable or loop bound at a time in the grade's
copy of ``axi_regfile`` and ``tap_accumulators`` and runs the twelve runs of the grade's testbench on
each mutant at the grade's period of 0.8333 ns, with eight builds at a time. A mutant is caught when
a run fails or hangs. A mutant that survives is run again in four-state logic through
``tools/bench_four_state.sh``, from its own sources and a design file that names them, and is caught
when a run fails there with the bench's own verdict (``BENCH FAIL``). The unmutated bench is run in
four-state logic beside them and must pass, and a run that ends without the bench's verdict, or a
four-state bench that breaks or runs past 30 minutes, fails the step rather than catching the mutant.

The script stops before any build when the text of a mutant is not found exactly once. It exits with 1
unless the unmutated bench passes in both forms, every mutant marked equivalent survives both and every
other mutant is caught. It runs as the step ``g1200_mutants`` of ``make signoff`` and took 5 min 21 s
for 65 mutants, of which the four-state runs of the ten survivors took about 20 s each, eight at a
time.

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
     - 10
     - 0
     - 0
   * - ``step`` copies 0, 4 and 7 loaded from START, each bit cleared or inverted, neighbouring bits
       swapped, copy 4 loaded from copy 3
     - 37
     - 37
     - 0
     - 0
   * - copy index of the accumulators and width of their ``step`` select
     - 9
     - 4
     - 5
     - 0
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
     - 57
     - 8
     - 0

The last lines of the run::

    unmutated bench passes, in four-state logic passes; mutants: 57 caught, 8 equivalent
    caught in four-state logic only: copy_index_minus_one copy_index_plus_one

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - bench
     - caught
     - equivalent
     - survived
     - time
   * - twelve runs with ``settings``, two-state only
     - 53
     - 8
     - 4
     - 4 min 20 s
   * - twelve runs with ``settings_copies``, survivors again in four-state logic
     - 57
     - 8
     - 0
     - 5 min 21 s

The weakest catches are ``adapt`` copies 3 and 7 stuck at 1 (``settings_copies`` alone fails), the
copy index plus and minus one (caught in four-state logic alone), a ``step`` copy with bit 0 cleared
(shaped, settings_copies, reset_write and reset_read fail) and ``adapt`` copy 4 loaded a cycle late
from copy 3 (settings_copies and reset_write fail).

Stuck ``adapt`` copies
~~~~~~~~~~~~~~~~~~~~~~

While ``adapt`` is 0 the gate is closed unless a tap write acts, so a copy other than copy 0 that is
stuck at 1 shows only in the cycle of a tap write, when its three accumulators take an update that
they must not take. Copy 0 stuck at 1 is caught because it holds the gate open. In the earlier bench
only reset_write had tap writes with ``adapt`` at 0 and nonzero sums (14 writes at step shifts 6 to 8).
Their updates were at most 28, under a thirtieth of a tap step, and every accumulator that they moved
was written again or reset before it was read, so copies 3 and 7 stuck at 1 survived.

The grade's generator now writes ``settings_copies``, which is ``settings`` with a window added to its
100 cycles of traffic with CTRL at 0. A tap write to accumulator 0 acts in cycle 614 and writes back the
value the accumulator holds. Accumulators 1, 3, 6, 10, 12, 15, 18 and 21, one of each copy, are then
read at a pitch of 10 cycles, the last read ending in cycle 698, before ``adapt`` returns in cycle 705.
Tap reads return all 18 bits, so any update shows. The generator checks that ``sum8 >>> step`` is
nonzero at each read accumulator in cycle 614 and would move it, and it picks the read accumulator of
each copy from those that move (accumulator 9 of copy 3 has a sum of 0 there). It also checks that
the outputs, the accumulators and every transaction of ``settings`` are unchanged, so the grade's bench
runs ``settings_copies`` in place of ``settings`` and keeps twelve runs. Both stuck copies now fail
that run at the read of their accumulator::

    ERROR cycle 657: transaction 8 (read 0x68): rdata 000001b4, expected 000001bc

A scratch copy of the generator that takes the first accumulator of each copy, whatever its sum,
stops on the check::

    AssertionError: settings_copies: accumulator 9 does not move under a stuck copy (sum8 >>> step is 0 at 614)

Copies that do not exist
~~~~~~~~~~~~~~~~~~~~~~~~

The copy index plus and minus one read copy 8 at accumulators 21 to 23 and copy -1 at accumulators 0
to 2, which do not exist, so they are not equivalent. The bench's two-state simulator reads a bit
outside a vector modulo its width (``adapt[8]`` as ``adapt[0]``, ``adapt[-1]`` as ``adapt[7]``), which
makes them act as the wrapped mutants there. In four-state logic the select is X, and all twelve runs
of each fail, the workload run from cycle 69 with X in ``out_data``. The 15 runs from random start
states pass, because those runs simulate the block in two states.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Eight mutants only make an accumulator or the clock gate read another existing copy. They are the copy
index wrapped up or down by one, every accumulator on copy 0, every accumulator on copy 7, the index
i mod 8, and the gate enable from ``adapt[4]``, from ``adapt[7]`` or from the OR of all copies. The
copies have no reset and load the same register at every core edge, so they can differ only before
the first core edge after power-up. The core reset reaches the accumulators at least five edges after
that (Polarization tracker specification, section Clocks, cycles and resets) and sets every one of
them, with the gate open. No input sequence that starts with the reset can therefore tell these
mutants from the design. All eight survived the two-state bench and passed all 27 four-state runs,
as they must.

Not checked
~~~~~~~~~~~

The eight equivalent mutants are argued above and were not given to the equivalence checker. Mutants
of the copies on the synthesized or routed netlists were not run, and only the survivors of the
two-state bench were run in four-state logic.
