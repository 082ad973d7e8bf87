Top clock tree and the crossing over the tiles
==============================================

Runs 15 to 18 took the top from 10,019 router violations and a clock spread of 236 ps to a clean
route, met timing at every corner and a spread of 71 ps. Run 18 passes every check of the sign-off
command but ir (reports/pol_tracker_signoff.txt). The static drop was not changed by these runs and
stays open.

Clock tree
----------

Flat timing of run 14 put the registers of ch23 up to 200 ps behind the rest. The tree had been
built with both corners loaded, and the same placement gave 84 ps of spread with the slow corner
alone and 152 ps with both. Setup repair then added skew on purpose to the channels' branches
(its last steps change the tree), which made the tiles' paths into the pair adders hold-critical:
the route stage put 2,659 hold buffers into ch23 alone, up to eleven on one path, and these set
the worst setup path (-72.7 ps, 417 ps of it in hold buffers).

The tree builder also put none of its buffers into the pair channels. The fences of the reduction
stages keep out every cell that is not in their group, so the channels' leaf buffers stood in the
rows above and below the tiles, up to 23 um from their registers.

The top's tree is now built by its own script. A trunk runs from the west pin through ch01 and
ch23 to a root in the centre, and branches run west through ch23 to ch12 and east through ch45 to
ch56. Each channel, the centre and each pair of tiles has a local root. The tree builder makes the
trees below the local roots of registers (gated branches first), with the slow corner alone, after
the fences are removed. Delay buffers ahead of the local roots balance the groups, a tile group
counted at its clock pin plus the tile's insertion delay of 167 ps. Setup repair runs with its last
steps left out, so the tree stays as built.

Placement wires priced the long branches over the tiles too high: once routed, the centre came
100 ps before the far channels (run 17, spread 126.8 ps at SS). The ECO stage therefore measures
the groups again on the extracted layout and adds delay where a group is early.

Crossing over tile 3
--------------------

With the tree fixed (run 16) the router still reported M6 over tile 3 filled in every gcell
(capacity 8, usage 9). Of the nets in those gcells, 587 did not cross the tile: 8,600 repeaters,
clock buffers and port buffers stood in the rows above and below the tiles, and their nets ran up
and over the tiles on M6. These rows are now cut away above and below every tile, so repeaters
stand only in the channels and the centre. The nets that cross a tile then run straight from
channel to channel.

Last misses
-----------

Run 17 left input hold misses on ``in_data`` (-25.5 ps at SS) and output hold misses on the AXI
read data (-46.9 ps at FF). The port budgets follow the tree through a reference pin, which the
route stage had taken from placement wires, and sign-off keeps both ends of the 50 ps ``axi_clk``
window on the AXI outputs, whose capture is a reference pin and not a clock path. The ECO stage
reads the constraints again on the extracted layout, shows the repair the window on the AXI
outputs, repairs setup and then hold, and routes the changed nets again.

.. code-block:: text

   clock groups: round 0, centre 656.9, ch12 672.6, ch01 764.6, ch23 734.2, ch45 669.3, ...
   eco: clock groups centre 778.4, ch12 787.4, ch01 765.0, ch23 753.6, ch45 762.9, ch67 763.5, ...
   eco: 2228 nets routed again
   worst slack max 1.5
   worst slack min 9.5

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 17
     - run 18
   * - router violations
     - 10,019
     - 0
     - 0
   * - setup, worst (sign-off)
     - -65.7 ps
     - +34.7 ps
     - +8.7 ps
   * - hold, worst (sign-off)
     - -47.6 ps
     - -46.9 ps (AXI output, FF)
     - +9.5 ps
   * - clock spread at SS / FF (flat)
     - 235.6 / 145.1 ps
     - 126.8 / 57.6 ps
     - 71.4 / 32.1 ps
   * - flat setup / hold
     - -72.7 / -12.0 ps
     - -2.7 / -12.3 ps
     - +2.2 / +8.9 ps
   * - pins over the slew limit
     - 1,281
     - 1 (trunk into ch23)
     - 0
   * - checks open at sign-off
     - 10
     - ir, slack, electrical
     - ir

Run 15 (the tree built with the slow corner alone, before the rows were cut) was stopped in
detailed routing with 20,192 violations left, and run 16 (rows cut, fences kept) routed clean but
with 8,300 hold buffers and setup at -429.6 ps, from a tree whose channel branches stood outside
the channels.
