Fencing the reduction into its channels
=======================================

The pair and quad sums were first fenced by exclusive regions written into the floorplan. Two faults
showed. The scan swap destroys and recreates every flop, which dropped it from its group, and a DEF cannot
carry an inclusive region, so the first fenced run held nothing. Once the swap kept group membership (run
6), only the registers were in the fences, while the adders before them, whose cells have no module name
after flat synthesis, were kept out of the exclusive channels:

.. code-block:: text

   u_gradient_reduce.u_pair_1.sum_q[271]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  821.9 2687.9 -1866.1 (VIOLATED)

The fences now take each register together with its data cone (registers, blocks and ports end the cone),
and they are inclusive, because the channels are also the only repeater sites along the strip. Since a DEF
cannot carry that type, the placement step makes the fences itself. Run 7 still lost 245 ps on the
delayed windows to tiles 4 to 6: legalization moved repair buffers up to 138 um (HPWL +25%). Design
repair now legalizes before timing repair, and timing repair is followed by small moves only. Run 9 has
0 um of displacement at its last legalization and -41.7 ps on the scan outputs of the far tiles; the worst
functional path (quad to eight-way sum) is at -2.1 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top WNS (ps)
     - last legalization, max move (um)
   * - 6
     - exclusive fences, registers only
     - -1,866.1
     - not recorded
   * - 7
     - inclusive fences with data cones
     - -244.8
     - 137.9
   * - 9
     - legalize before timing repair
     - -41.7
     - 0.0

The tile (run 8) placed at +31.2 ps and 54% utilization with its 1,416 slice registers exactly on their
sites. ``scripts/check_floorplan.py`` passes 11 checks on the tile and 17 on the top for these runs.
