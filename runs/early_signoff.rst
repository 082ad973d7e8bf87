Early sign-off runs
===================

``signoff run --early`` judges the constraints and the taps of a placed level at every mode and corner.
Both levels pass on the current placements (lock, placement taps, exceptions, constrained and sdc).

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL pol_tracker (not signed off)

The first tile run failed its sdc check because the tile, whose port budgets the specification leaves to
the block, had no port entries in its configuration; the tile's budgets (450 ps for inputs from the top and
for grad_out, 400 ps for out_data) now stand in signoff/lane_tile.toml. The first top run failed because
the tile's views had no typical corner, and then on the scan ports and the shift-mode budgets, which are
now given there too.

The bench, coverage and mutants pass on the top (``--only lock,design,bench,coverage,mutants``): 10 runs,
tap loop 14 cycles, 8 symbols per clock, and 49 of 50 mutants caught. The survivor inverts a bit of the
lower saturation constant of the gradient's 12-bit rounding, which no input can reach, because the
gradient's rounded value lies within 1,024 in magnitude.
