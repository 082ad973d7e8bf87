Top power grid
==============

Runs 19 and 20 rebuilt the top's M8 and M9 mesh, the register files' hook-up and the channels' M5
straps. The static drop fell from 12.4% to 2.1% on VDD and from 23.5% to 3.0% on VSS. Both stay over
the top's 2%, and the ir check stays open.

Cause
-----

The sign-off's drop of run 18 was traced from each worst point back to its bump with the layout
tool's own grid analysis, given the same feed points and instance powers (it gave 12.21% and 23.67%
on the layout of run 14, as the sign-off did):

.. list-table::
   :header-rows: 1

   * - worst point
     - drop
     - where it sits
   * - VSS, delay-line macro bank 0
     - 166.5 mV
     - M9 83 mV (13.5 um of strap from the bump down to the 0.5 um M8 strap), M8 46 mV (10 um of the
       0.5 um strap), the macro's hook-up 37 mV (M4 12, V4 7, V5 8, V6 5, V7 5)
   * - VDD, delay-line macro bank 2
     - 86.8 mV
     - M9 42 mV, the macro's hook-up 37 mV, M8 7 mV
   * - VSS, tile 4
     - 80 mV
     - tile M5 36 mV, M9 40 mV

The 0.5 um M8 straps and 1.6 um M9 straps were too narrow for point feeds, VSS had three M8 straps
against four for VDD, and the macros' 0.12 um M5 straps with one stack each could not carry their
current. The sign-off counts each register file at 8.2 mW: its Liberty's 6.2 mW at the workload plus
the 2 mW that the limits add to each instance. The requirements assume 2 mW per macro in all.

Fix
---

* M8: three 2 um straps a net, each beside a row of bumps, so both rails have the same count. The
  stacks down to M5 keep the cut arrays they had under the 0.5 um straps (7 x 1 in the channels and
  on the macros, 6 x 4 on the tiles), so their M6 and M7 pads take no more tracks over the tiles.
* A pair of 0.5 um M8 straps in the margins above and below the tiles, for the repeaters in the
  channels' end rows.
* M9: groups of 1.8 and 2 um straps, four a pitch for VSS and two for VDD, the bumps on the 2 um
  strap of each group (``scripts/bump_sources.py`` finds it by its width; the bump sites did not move).
* Register files: M5 straps of 0.408 um at 1.35 um pitch over each macro, a VSS strap on its centre line.
* Channels and centre: M5 straps at 1.35 um pitch in place of 5.4 um, since the M1 and M2 rails
  between straps carried most of the repeaters' drop, and 7 x 3 stacks on the register files.

Each step was judged with the sign-off's own ir check on a routed top:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst point
     - router violations
   * - run 18
     - 12.37%
     - 23.51%
     - delay-line macros
     - 0
   * - new M8, M9 and macro hook-up
     - 4.45%
     - 4.29%
     - repeaters at the west edge of ch45
     - 0
   * - and channel M5 at 2.7 um (run 19)
     - 2.83%
     - 3.99%
     - VDD: repeaters in ch45; VSS: delay-line macro bank 1
     - 0
   * - channel M5 at 1.35 um, 7 x 3 stacks on the macros (run 20)
     - 2.13%
     - 2.98%
     - VDD: tile 2's feed; VSS: delay-line macro bank 1
     - 0
   * - channel M5 0.216 um at 2.7 um, 7 x 3 stacks on the macros
     - 2.39%
     - 3.19%
     - repeaters in ch45; macro bank 1 (setup -14.8 ps after the ECO)
     - 0
   * - run 20 with 0.504 um M5 and 14 x 8 stacks on the macros
     - 2.13%
     - 2.91%
     - tile 2's feed; macro bank 1 (setup -1.7 ps after the ECO)
     - 0

On the floorplan of run 14, before the rows over the tiles were cut, the same mesh gave 4.11% and
4.15% and 4,517 router violations; moving the macro columns 5.6 um inward reached about 2.0 to 2.2%
in that grid analysis but 69,506 router violations, and denser M5 in the channels 25,000 to 66,000.
With the rows over the tiles cut (run 18 on), the channels' M5 at 2.7 um routes clean.

Run 20 is the kept layout. Wider M5 straps at 2.7 um cost setup, and heavier macro stacks gained
0.07% on VSS at a setup miss after the ECO, so neither was kept. Its whole sign-off passes 28 checks
and leaves only ir open (setup +3.9 ps, hold +9.7 ps, figures recorded in runs/signoff.csv).
Flat timing of both levels gives setup +3.0 ps at SS and hold +8.9 ps at FF, and the clock spread
over all 17,278 registers is 91.9 ps at SS and 43.3 ps at FF (run 19: 50.9 and 33.4 ps), the
centre's delay-line registers latest. The scan shift passes on all 20 top chains and the four-state
bench on both routed netlists.

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.1344 % (at most 2), 14.9 mV at u_tile_2 (166.752, 44.28)
           fail drop/VSS: 2.9814 % (at most 2), 20.9 mV at u_delay_line.u_delay.u_bank_1 (317.36, 44.16)
   SIGNOFF OPEN pol_tracker (not signed off): 28 passed; open: ir

Open
----

The VSS worst point is a register file at 8.2 mW; at the 2 mW of the requirements its share of the
drop would be about a quarter, by scaling. The VDD worst point is the feed of tile 2, which the
sign-off takes at the middle of the tile's M5 straps. The ir check and the total over both levels
(``scripts/ir_total.py``) stay in signoff/pending.
