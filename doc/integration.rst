Integration notes
=================

The polarization tracker is a hard block in ASAP7, one per subcarrier of the DSP. It is placed
between the chromatic-dispersion compensator on its south edge and carrier-phase recovery on its
north edge, and its register interface, clocks, resets and scan enter on the west edge. It is meant
to drop into that place with no change to the DSP top beyond the rules below. Its behaviour at the
ports, the port budgets and the register map are given in the interface document
(``interface.rst``).

Placing the block
-----------------

.. list-table:: Outline, run 20
   :header-rows: 1
   :widths: 36 64

   * - item
     - value
   * - outline
     - 585.04 x 88.56 um
   * - core box, which holds every cell
     - 1.08 um inside the west and east edges, 0.54 um inside the north and south edges
       (50,990 um²)
   * - supply straps
     - at least 0.32 um inside the outline
   * - tiles
     - eight, 57.24 x 84.24 um each, in one row in lane order from west to east

The block is placed R0, with the symbol input facing the compensator, the output facing
carrier-phase recovery and the register interface facing west. Its origin is placed on a grid of
0.432 um in x and 2.16 um in y, the least common multiple of the kit's site (0.054 um), row
(0.27 um) and M4 and M5 track pitch (0.048 um). Every pin then lies on a track of the DSP top and
the block's rows line up with the DSP top's, as the block itself places its tiles and macros.

.. list-table:: Edges, run 20
   :header-rows: 1
   :widths: 10 20 40 30

   * - edge
     - neighbour
     - pins
     - rule
   * - south
     - compensator
     - ``in_valid`` and ``in_data`` on M5 from x = 276.588 to 310.62 um, under the centre
     - abutted, no channel
   * - north
     - carrier-phase recovery
     - ``out_data`` on M5 from x = 5.82 to 581.052 um, lane l over tile l, and ``out_valid`` at
       x = 293.628 um
     - abutted, no channel
   * - west
     - DSP top
     - 143 pins on M4 from y = 2.892 to 85.644 um, 0.576 or 0.624 um apart
     - a routing channel of the DSP top brings the AXI bus, clocks, resets and scan
   * - east
     - any
     - none
     - may be abutted

The port budgets leave 400 ps outside the block for ``in_*`` and 355 ps for ``out_*``, which is
meant for neighbours that abut these edges with their registers near the pins. The DSP top places no
cell inside the outline. No halo is needed beyond the kit's spacing rules, because the block keeps
its cells in its core box and its supply straps inside the outline, and only its signal pins
(0.24 um long) touch the outline.

The pin order file in ``views/`` gives every pin with its edge, layer, position and interface. Along
each edge the order is:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - order
   * - west, south to north
     - ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_in[19]``, ``scan_out[19]``, then
       ``scan_en``, ``s_axi_awaddr[0:7]``, ``s_axi_wdata[0:31]``, ``s_axi_wstrb[0:3]``,
       ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``, ``axi_rst_n``,
       ``axi_clk``, ``clk``, ``rst_n``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[0:1]``,
       ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rready``,
       ``s_axi_rresp[0:1]``, ``s_axi_araddr[0:7]``, ``s_axi_rdata[0:31]``
   * - south, west to east
     - ``in_valid``, ``in_data[0]`` to ``in_data[191]``
   * - north, west to east
     - ``out_data[32*l +: 32]`` over tile l for lanes 0 to 7, bit 0 of the lane at the west end of
       even tiles and at the east end of odd (mirrored) tiles, and ``out_valid`` over the centre

The block routes its signals on M1 to M7 over the whole outline and carries its power mesh on M8
and M9. The LEF abstract closes M1 to M7 over the block and shows the M8 and M9 straps as
obstructions. The DSP top may therefore cross the block only on M8 (along the strip) and M9 (across
it), between the block's straps and clear of the bump sites. Its supply reaches the block from above
M9 at the bump sites (see Power).

Clocks
------

Both clocks are made outside the block. ``clk`` runs at 1.125 GHz. ``axi_clk`` must be ``clk``
divided by two, with its rising edges on every other rising edge of ``clk``. The paths between the
two clocks inside the block are timed, with no synchronizer, so their phase is a requirement on the
DSP top. The rising edge of ``axi_clk`` at its pin must lie within 50 ps before or after the
coincident rising edge of ``clk`` at its pin, at every corner. The block is timed at both ends of
that window and not beyond it. In shift mode both clock pins run at 10 ns in phase, and the window
still applies.

The port budgets count from the mean clock arrival at the block's registers, as the block's
constraints set it with a reference pin. The DSP top must therefore launch and capture the block's
ports on a clock that arrives with the block's own insertion delay:

.. list-table:: Clock insertion delay from the pin to the registers, flat timing of run 20
   :header-rows: 1
   :widths: 30 35 35

   * - clock
     - SS (0.63 V, 100 C)
     - FF
   * - ``clk``, 17,278 registers
     - mean 692.3 ps, 679.5 to 771.4 ps
     - mean 369.6 ps, 358.0 to 401.3 ps
   * - ``axi_clk``, 87 registers
     - mean 694.9 ps, 692.3 to 697.1 ps
     - mean 362.3 ps, 359.4 to 367.3 ps

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and may be
asserted and released asynchronously, in any order and independently of each other.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - minimum low time at the pin
   * - ``rst_n``
     - 8 ``clk`` cycles
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles

* Both resets must be applied at power-up, because the registers have no defined state before
  them.
* Both clocks must run during either reset, because the block applies its resets synchronously.
* The AXI master that drives ``s_axi_*`` must be reset by ``axi_rst_n`` as well.
* While the core domain is in reset the slave holds every access waiting, and symbol words on
  ``in_data`` are discarded.

The interface document derives the minimum lengths and gives what each reset does alone.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. Its static IR drop is signed off at TT
(0.70 V) with ideal supplies at the bump sites. Each rail must be fed on M9 at every bump site,
25 um apart over the centre (the 58 um between lane tiles 3 and 4) and 50 um apart over the tiles.
The sites are listed as the power sources in ``signoff/pol_tracker.toml``, and the LEF's supply pins
stand on them. A feed that leaves out sites or moves them is not covered by the sign-off.

.. list-table:: Bump sites on M9, run 20
   :header-rows: 1
   :widths: 24 52 24

   * - rail and region
     - x (um)
     - y (um)
   * - VDD, tiles
     - 18.58 + 50k for k = 0 to 4, 368.58 + 50k for k = 0 to 4
     - 19.28, 69.28
   * - VDD, centre
     - 268.58, 293.58, 318.58
     - 19.28, 44.28, 69.28
   * - VSS, tiles
     - 6.08 + 50k for k = 0 to 5, 356.08 + 50k for k = 0 to 4
     - 19.28, 69.28
   * - VSS, centre
     - 281.08, 306.08
     - 19.28, 44.28, 69.28

The specification's limit of 3% a rail is split as 1% inside a tile and 2% at the top, because the
drops of the two levels add. The tile's run is fed at the M5 points where the top's stacks land,
and the top's run at the bump sites. The drop in the DSP top up to the bump sites comes on top of
the 3%.

.. list-table:: Static drop, runs 11 (tile) and 20 (top)
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - level
     - limit
     - VDD
     - VSS
     - state
   * - ``lane_tile``
     - 1%
     - 0.86%
     - 0.65%
     - met
   * - ``pol_tracker``
     - 2%
     - 2.13%
     - 2.98%
     - open
   * - both levels
     - 3%
     - 2.995%
     - 3.63%
     - open on VSS

.. list-table:: Power mesh, run 20
   :header-rows: 1
   :widths: 10 50 40

   * - layer
     - straps
     - use
   * - M8
     - three 2 um straps a rail along the strip, 25 um apart, each beside a row of bump sites, and
       a 0.5 um strap a rail in each margin north and south of the tiles
     - joins the M5 straps through stacks of 6 x 4 cuts on the tiles, 7 x 1 in the channels and
       7 x 3 on the register files
   * - M9
     - straps across the strip in groups every 25 um, four of 1.8 and 2 um for VSS and two for VDD
     - carries the feed, each bump site on the 2 um strap of its group

The block draws 178.8 mW on the workload (run 20). The centre is the densest region, at about
3.1 W/mm² with each of its six register files counted at 2 mW.

Scan
----

Both levels have full scan, with 20 chains from ``scan_in[19:0]`` to ``scan_out[19:0]`` on the west
edge. The chains shift at 100 MHz. In shift mode both clock pins run at 10 ns in phase with
``scan_en`` high, and ``scan_in`` and ``scan_out`` have 3.0 ns outside the block. In functional mode
``scan_en`` must be held low, because it is also the test enable of every clock gate.

.. list-table:: Scan chains, run 20
   :header-rows: 1
   :widths: 14 66 20

   * - chains
     - path
     - flops
   * - 0 to 15
     - chain c enters tile 2p on its chain j, continues through chain j of tile 2p+1 and ends in
       the flops of the pair's channel (p = c/4, j = c mod 4)
     - 925 to 1,017
   * - 16 to 18
     - core-domain flops of the centre
     - 548 to 549
   * - 19
     - AXI-domain flops, on ``axi_clk``
     - 87

The longest chain takes 10.2 us to load at 100 MHz. The chains have no lock-up latches. Where a
chain passes from one clock tree to another (tile to tile, tile to channel), its hold is closed by
timing in shift mode at every corner.

Hand-off views
--------------

``make views`` writes every view from the current layouts, the routed and extracted top of run 20
with the tile of run 11. The small views are committed in ``views/``, each marked on its first line
as generated with the script that made it. The GDS, the netlist and the SPEF are built into
``build/views/`` and never committed.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - view
     - content and how it is made
     - kept in
   * - GDS
     - both levels merged, the top's routed DEF streamed with the kit's cell layouts and the tile's
       own GDS
     - ``build/views/``
   * - LEF abstract
     - outline, pins on their edges and layers as routed, M1 to M7 closed over the block, the M8
       and M9 straps as obstructions, ``VDD`` and ``VSS`` pins at the bump sites
     - ``views/``
   * - Liberty
     - timing models of the block's ports at SS and at FF, for the functional and the shift mode,
       each written in a session of its own from the routed top with its SPEF and the tile's own
       timing models, from constraints without a driving cell
     - ``views/``
   * - netlist
     - routed Verilog of ``pol_tracker`` with that of ``lane_tile``
     - ``build/views/``
   * - SPEF
     - parasitics of the routed top at the slow and the fast extraction corner. The kit has one set
       of extraction rules, so both carry the same parasitics.
     - ``build/views/``
   * - SDC
     - the constraints of each mode as seen from outside the block (clocks at the block pins, the
       ``axi_clk`` window and the port budgets), generated from ``constraints/``
     - ``views/``
   * - pin order
     - CSV of every pin with its edge, layer, position and interface, from the routed DEF
     - ``views/``
   * - limits file
     - the specification's limits that the block is signed off against
       (``signoff/pol_tracker.limits.toml``)
     - ``views/``

Estimates
---------

The six register files are the kit's ``fakeregfile_64x64``, an abstract macro with a LEF, a
Liberty with a typical view only and no layout. Every figure that rests on them is an estimate:

* Macro timing. The constraints give the macros a derate of 0.90 and 1.10 where the cells have
  0.95 and 1.05, and the sign-off marks every path that touches them as an estimate.
* Power and IR drop. The sign-off counts each register file at 8.2 mW, its Liberty's 6.2 mW on the
  workload plus the 2 mW that the limits add, where the specification assumes 2 mW a macro. The
  block's power and both levels' drop are therefore estimates.
* Layout checks. The GDS holds each register file as an empty cell of its name, to be replaced by
  the memory's own layout. DRC does not see inside them, and LVS takes them as their LEF pins.

The block is not signed off. Its whole sign-off run (run 20) passes every check but the top
level's static drop, which is over its 2% share (see Power).
