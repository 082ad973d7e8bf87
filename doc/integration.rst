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

.. list-table:: Outline, run 26
   :header-rows: 1
   :widths: 36 64

   * - item
     - value
   * - outline
     - 567.756 x 88.56 um
   * - core box, which holds every cell
     - 1.08 um inside the west and east edges, 0.54 um inside the north and south edges
       (565.596 x 87.48 um, 49,478 um²)
   * - supply straps
     - at least 0.32 um inside the outline
   * - tiles
     - eight, 55.08 x 84.24 um each, in one row in lane order from west to east, with the register
       files in the 57.672 um between tiles 3 and 4

The block is placed R0, with the symbol input facing the compensator, the output facing
carrier-phase recovery and the register interface facing west. Its origin is placed on a grid of
0.432 um in x and 2.16 um in y, the least common multiple of the kit's site (0.054 um), row
(0.27 um) and M4 and M5 track pitch (0.048 um). Every pin then lies on a track of the DSP top and
the block's rows line up with the DSP top's, as the block itself places its tiles and macros.

.. list-table:: Edges, run 26
   :header-rows: 1
   :widths: 10 20 40 30

   * - edge
     - neighbour
     - pins
     - rule
   * - south
     - compensator
     - ``in_valid`` and ``in_data`` on M5 from x = 267.948 to 301.98 um, under the centre
     - abutted, no channel
   * - north
     - carrier-phase recovery
     - ``out_data`` on M5 from x = 5.82 to 563.772 um, lane l over tile l, and ``out_valid`` at
       x = 284.988 um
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

The pin order file ``views/pol_tracker_pins.csv`` gives every pin with its edge, layer, position
and interface. Along each edge the order is:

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
ports on a clock that arrives with the block's own insertion delay. The SDC files in ``views/`` add
these means to the budgets at the pins.

.. list-table:: Clock insertion delay from the pin to the registers, flat timing of run 26
   :header-rows: 1
   :widths: 30 35 35

   * - clock
     - SS (0.63 V, 100 C)
     - FF
   * - ``clk``, 17,278 registers
     - mean 702.1 ps, 663.8 to 712.9 ps
     - mean 377.1 ps, 355.8 to 383.7 ps
   * - ``axi_clk``, 87 registers
     - mean 693.6 ps, 691.2 to 696.4 ps
     - mean 365.6 ps, 359.6 to 372.3 ps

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
* The AXI master that drives ``s_axi_*`` must be reset by ``axi_rst_n`` as well, at the pin or at
  any AXI edge up to a+2, where a is the AXI edge at which ``axi_rst_n`` is first sampled low. A
  master that is reset later can see a handshake that gets no response.
* While the core domain is in reset the slave holds every access waiting, and symbol words on
  ``in_data`` are discarded.

The interface document derives the minimum lengths and gives what each reset does alone.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. Its static IR drop is signed off at TT
(0.70 V) with ideal supplies at the bump sites. Each rail must be fed on M9 at every bump site,
25 um apart over the centre and 50 um apart over the tiles, 26 sites for ``VDD`` and 29 for
``VSS``. The sites are listed as the power sources in ``signoff/pol_tracker.toml``, and the LEF's
supply pins stand on them. A feed that leaves out sites or moves them is not covered by the
sign-off.

.. list-table:: Bump sites on M9, run 26
   :header-rows: 1
   :widths: 24 52 24

   * - rail and region
     - x (um)
     - y (um)
   * - VDD, tiles
     - 18.58 + 50k and 343.58 + 50k for k = 0 to 4
     - 19.28, 69.28
   * - VDD, centre
     - 268.58, 293.58
     - 19.28, 44.28, 69.28
   * - VSS, tiles
     - 6.08 + 50k and 356.08 + 50k for k = 0 to 4
     - 19.28, 69.28
   * - VSS, centre
     - 256.08, 281.08, 306.08
     - 19.28, 44.28, 69.28

.. list-table:: Power mesh, run 26
   :header-rows: 1
   :widths: 10 50 40

   * - layer
     - straps
     - use
   * - M5
     - in each tile ten pairs of 0.312 um straps at 5.4 um pitch, centred on the tile's core, and
       0.12 um straps at 1.35 um pitch in the channels and the centre, 0.408 um over the register
       files
     - carries the tiles' and the channels' rails up to M8
   * - M8
     - six 2 um straps a rail along the strip, two in every 25 um (VDD at y = 12.58 to 14.58 and
       16.78 to 18.78 um, VSS at 19.78 to 21.78 and 23.98 to 25.98 um, and the same 25 and 50 um
       higher), so that each row of bump sites lies between a VDD and a VSS strap, and a 0.5 um
       strap a rail in each margin north and south of the tiles
     - joins the M5 straps through stacks of 6 x 4 cuts on the tiles, 7 x 1 in the channels and
       7 x 3 on the register files
   * - M9
     - straps across the strip in groups of three a rail every 25 um, 1.8, 2 and 1.8 um wide
       (VSS centred at x = 1.98, 6.08 and 10.18 um, VDD at 14.28, 18.58 and 22.68 um, plus 25k).
       The last VDD group is cut short by the east edge and keeps only its first strap.
     - carries the feed, each bump site on the 2 um strap of its group

The specification's limit of 3% a rail is split as 1% inside a tile and 2% at the top, because the
drops of the two levels add. The top's run is fed at the bump sites. The tile's run is fed on its
M5 straps at every point where the top's M5-to-M8 stacks land, six points a strap. The drop in the DSP top up to the bump sites comes on top of the 3%.

.. list-table:: Static drop at TT, run 26
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - level
     - limit
     - VDD
     - VSS
     - state
   * - ``lane_tile``
     - 1%
     - 0.83%
     - 0.87%
     - met
   * - ``pol_tracker``
     - 2%
     - 1.81%
     - 1.66%
     - met
   * - both levels
     - 3%
     - 2.64%
     - 2.53%
     - met

On both rails the top's worst point lies at the tiles' mid-height (y = 44.28 um), midway between
the two rows of bump sites over the tiles. On VDD it lies over tile 4 at x = 341.44 um, beside the
column at x = 343.58 um, and on VSS over tile 5 at x = 408.53 um.

The block draws 141.9 mW on the workload at TT, of which each tile takes 12.38 mW and each register
file the 2 mW that the limits assign it. By the specification's estimate the centre is the densest
region, at about 3.1 W/mm².

Scan
----

Both levels have full scan, with 20 chains from ``scan_in[19:0]`` to ``scan_out[19:0]`` on the west
edge. The chains shift at 100 MHz. In shift mode both clock pins run at 10 ns in phase with
``scan_en`` high, and ``scan_in`` and ``scan_out`` have 3.0 ns outside the block. In functional mode
``scan_en`` must be held low, because it is also the test enable of every clock gate.

.. list-table:: Scan chains, run 26
   :header-rows: 1
   :widths: 14 66 20

   * - chains
     - path
     - flops
   * - 0 to 15
     - chain c enters tile 2p on its chain j, continues through chain j of tile 2p+1 and ends in
       the flops of the pair's channel (p = c/4, j = c mod 4)
     - 924 to 1,020 (925 to 1,018 in release 2.0)
   * - 16 to 18
     - core-domain flops of the centre
     - 543 to 545 (chain 17 holds 546 in release 1.1, chains 16 to 18 hold 554 to 556 in release 2.0)
   * - 19
     - AXI-domain flops, on ``axi_clk``
     - 87

The longest chain takes 10.2 us to load at 100 MHz. The chains have no lock-up latches. Where a
chain passes from one clock tree to another (tile to tile, tile to channel), its hold is closed by
timing in shift mode at every corner.

Hand-off views
--------------

``make views`` builds every view into ``build/views/`` from the routed and extracted layouts of
run 26, the tile and the top after the second repair round of its ECO stage. The small views are
committed in ``views/``, each marked on its first line as generated with the script that made it,
and ``make views-update`` copies them there after a new layout. The GDS, the netlist and the
parasitics stay in ``build/views/`` and are never committed. ``views/README.rst`` describes the
views and their checks in full.

.. list-table::
   :header-rows: 1
   :widths: 16 46 20 18

   * - view
     - content and how it is made
     - check
     - kept in
   * - LEF abstract
     - ``pol_tracker.lef``, the outline, the pins on their edges and layers as routed, M1 to M7
       closed over the block, the M8 and M9 straps as obstructions, and ``VDD`` and ``VSS`` pins
       at the bump sites
     - against the routed DEF and the bump sites
     - ``views/``
   * - Liberty
     - ``pol_tracker_{func,shift}_{SS,FF}.lib``, timing models of the block's ports for each mode
       and corner, each written in a session of its own from the routed top with its parasitics
       and the tile's own timing models, from constraints without a driving cell
     - against flat timing, within 10 ps
     - ``views/``
   * - SDC
     - ``pol_tracker_func.sdc`` and ``pol_tracker_shift.sdc``, the constraints of each mode at the
       block's pins (clocks, the ``axi_clk`` window and the port budgets with the mean insertion
       of the chosen corner), generated from ``constraints/``
     - by the views' own tests
     - ``views/``
   * - pin order
     - ``pol_tracker_pins.csv``, every pin with its edge, layer, position and interface, from the
       routed DEF
     - by the views' own tests and the LEF check
     - ``views/``
   * - tile views
     - ``lane_tile.lef`` and ``lane_tile_{SS,TT,FF}.lib``, the abstract and timing models of the
       tile as the top's flow reads them
     - the LEF against the tile's routed DEF, the models through the top's
     - ``views/``
   * - GDS
     - ``pol_tracker.gds``, both levels merged, the top's routed DEF streamed with the kit's cell
       layouts and the tile's own GDS
     - the sign-off runs
     - ``build/views/``
   * - netlist
     - ``pol_tracker.v``, the routed Verilog of ``lane_tile`` followed by that of ``pol_tracker``
     - the sign-off runs
     - ``build/views/``
   * - SPEF
     - ``pol_tracker.spef`` and ``lane_tile.spef``, one extraction of each routed level. The kit
       has one set of extraction rules, so each file serves the slow and the fast corner alike.
       ``lane_tile.spef`` is read once for each tile instance.
     - the flat timing
     - ``build/views/``
   * - limits
     - ``pol_tracker.limits.toml``, a copy of the specification's limits that the block is signed
       off against
     - none
     - ``build/views/``

Every whole sign-off run rebuilds the views and compares the committed copies with the rebuilt
ones. In run 26 every committed view equals the rebuilt one, the LEF abstracts match the routed
layouts of both levels, and the timing models agree with flat timing within 2.2 ps.

Estimates
---------

The six register files are the kit's ``fakeregfile_64x64``, an abstract macro with a LEF, a typical
timing view only and no layout. Every figure that rests on them is an estimate:

* Macro timing. The flow and the sign-off read a timing model of the project's own, written by
  ``scripts/regfile_liberty.py`` from the abstract's timing figures and pin capacitances with no
  power tables (``runs/regfile_model.rst``). The constraints give the macros a derate of 0.90 and
  1.10 where the cells have 0.95 and 1.05, and the sign-off marks every path that touches them as
  an estimate.
* Power and IR drop. Each register file counts the 2 mW that the limits assign it, the
  specification's assumption for the macro. The block's power and the top's drop are therefore
  estimates.
* Layout checks. The GDS holds each register file as an empty cell of its name, to be replaced by
  the memory's own layout. DRC does not see inside them, and LVS takes them as their LEF pins.

Sign-off state
--------------

Run 28 is ``make signoff`` from a clean checkout of commit 9a1d201. It builds both levels of release
1.0 to GDS and the ECO of release 1.1 on the routed top, proves the routed netlists of all three equal
to their RTL, runs the sign-off command on each and then the project's own checks, and nothing in it
fails. The 1.0 databases are those of run 26.

.. list-table:: Sign-off, run 28
   :header-rows: 1
   :widths: 44 56

   * - run
     - verdict
   * - sign-off command, ``lane_tile``
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
   * - sign-off command, ``pol_tracker``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
   * - sign-off command, ``pol_tracker_eco1``
     - SIGNOFF PASS, 31 checks passed, 3 not applicable
   * - ``make signoff``
     - 32 steps passed, 0 failed
   * - release runs of 1.0 (run 27, ``signoff run --release``, commit 26080ee)
     - SIGNOFF PASS at both levels, 28 and 30 checks passed

The project's own steps include the drop of both levels, the SLVT share (21.99% of the tile's
routed cells, 13.83% of the 1.0 top's and 13.73% of the 1.1 top's, against 25%), flat timing (worst
setup slack +15.6 ps at SS and worst hold slack +10.8 ps at FF for 1.0, +15.4 ps and +10.8 ps for 1.1),
the views' checks and a scan shift through every chain of both levels and of the 1.1 top. A check is
not applicable where it has nothing to judge (the kit has no antenna rules, for example). The DRC deck
of the sign-off command runs on a sample of windows, 36 of the tile's 54 and 103 of the top's 513. The
figures that rest on the register-file abstracts remain estimates (see Estimates).

Release 1.1
-----------

Release 1.1 is placed exactly as release 1.0. Its outline, pins, pin order, LEF abstract, power grid,
bump sites and clock structure are those of 1.0, and the tiles are the same hardened blocks. Software
sees STATUS bit 2 (``tap_limit``) and ID 0x5054_0203 (interface document, Register map). In shift mode
chain 17 holds one more flop, so a pattern for that chain is one shift longer, and the 1.1 pattern set
must be made from the 1.1 netlist. The views of 1.1 are built by ``make eco-views`` into
``build/eco1/views``, and its Liberty models and SDC are committed in ``views/eco1``. The clock
insertion and the port timing of 1.1 differ from 1.0 by no more than the models' own tolerance, and the
top must be timed with the models of the release it places.

.. list-table:: Sign-off of release 1.1, run 28
   :header-rows: 1
   :widths: 44 56

   * - run
     - verdict
   * - sign-off command, ``pol_tracker_eco1``
     - SIGNOFF PASS, 31 checks passed
   * - release run (run 29, ``signoff run --release``)
     - PASS, 32 checks, every figure within the record
   * - equivalence of the routed 1.1 netlist with the patched RTL
     - proved, 3,937 of 3,937 compare points

Release 2.0, the 1200 MHz grade
-------------------------------

Release 2.0 runs the core clock at 1.2 GHz (833.3 ps) and the AXI clock at its synchronous half, for
a DSP that runs each subcarrier at 9.6 GBd. It has the function and register map of release 1.1 (ID
0x5054_0203). It goes into the same slot as release 1.0. The outline, pins, pin order, LEF abstract,
bump sites and supply points are those of 1.0, and ``make grade-views-check`` compares the grade's LEF
and pin order with the committed ones byte for byte. The neighbours' budgets stay in picoseconds (400 ps
on ``in_*``, 355 ps on ``out_*``, 890 ps on AXI), so the compensator and carrier recovery see the same
port timing at the faster clock. The tiles of the grade are hardened anew, and a grade's top must be
placed with its own tiles.

.. list-table:: Views by release
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - releases 1.0 and 1.1
     - release 2.0
   * - LEF abstract and pin order of the top
     - ``views/pol_tracker.lef``, ``views/pol_tracker_pins.csv``
     - the same files
   * - Liberty at SS and FF, ``func`` and ``shift``, and SDC
     - ``views/`` (1.0), ``views/eco1/`` (1.1)
     - ``views/g1200/``
   * - tile LEF and Liberty (SS, TT, FF)
     - ``views/``
     - ``views/g1200/`` (the LEF equals 1.0's)
   * - GDS, netlist, parasitics of both levels, limits
     - ``build/views/``, ``build/eco1/views/``
     - ``build/g1200/views/`` (``make grade-views``)

The Liberty models of a grade carry that grade's clock-to-output and setup figures at its own period,
and the top must be timed with the models of the grade it places. In shift mode chains 16 to 18 hold
the settings copies of the grade and are longer than in 1.1 (Scan chains), so the grade's pattern set
must be made from its own netlist.

Release 2.1, spare cells
------------------------

Release 2.1 is release 2.0 with spare cells at both levels, as the base for changes in the metal
layers alone. Its function, register map (ID 0x5054_0203), clocks, outline, pins, pin order, LEF
abstract and supply points are those of 2.0, and ``make spare-views-check`` compares the LEF and pin
order with the committed 1.0 files byte for byte. Its tiles are hardened anew, and its top must be
placed with its own tiles. The tiles' minimum input delay is 30 ps, which the top meets by its own
paths and, where it does not, by its own hold cells, so a 2.1 tile must not be placed under another
top.

.. list-table:: Views of release 2.1
   :header-rows: 1
   :widths: 40 60

   * - view
     - where
   * - LEF abstract and pin order of the top
     - ``views/pol_tracker.lef``, ``views/pol_tracker_pins.csv`` (those of 1.0)
   * - Liberty at SS and FF, ``func`` and ``shift``, and SDC
     - ``views/g1200_spare/``
   * - tile LEF and Liberty (SS, TT, FF)
     - ``views/g1200_spare/``
   * - spare maps of both levels
     - ``views/g1200_spare/lane_tile_spares.csv``, ``views/g1200_spare/pol_tracker_spares.csv``
   * - GDS, netlist, parasitics of both levels, limits
     - ``build/g1200_spare/views/`` (``make spare-views``)

The chains of 2.1 have the ports and order of 1.0, and their lengths come from its own stitch, so its
pattern set must be made from its own netlist. The scan shift test of run 48 gives 427, 427, 427 and
424 flops for the tile's chains, and for the top's (tile chains included) 952 (chains 0 to 2), 944 (3),
1,017 (4 to 6), 1,009 (7), 1,019 (8 to 10), 1,012 (11), 934 (12 to 14), 927 (15), 552 (16 to 18) and 87
(19). The spare flops are on no chain.

Spare cells
~~~~~~~~~~~

Each level holds groups of 15 spare cells and a tie cell (specification, Release 2.1). The spare map
lists every spare with its cell, kind, group, place (cell centre in um) and orientation, and the
centre of its group. The tile's map is the same in all eight tiles, whose instance names are prefixed
by the tile (``u_tile_3/spare_5_nand_0``). At the top, ``flop_1`` of a group within 30 um of an AXI
register is on ``axi_clk``, and every other spare flop is on ``clk``.

A change in the metal layers is made as follows:

1. Synthesize the changed logic with only the spare cells' kinds allowed, and list its gates and
   flops with the registers and nets that they join.
2. Take spares from the groups nearest to those nets by the map, a group's flops only for registers
   of their clock, and its hold cell only within 15 um of the net that it pads (BUFx2 beyond that).
3. On the routed database, disconnect each used spare's inputs from its tie net and its output from
   nothing, connect them as the change needs, and route only those nets and the ones that were cut.
   Every cell keeps its place and master, so the base layers are those taped out. A used spare
   keeps its instance name. The frozen check of the change needs an exception only for a spare flop
   whose clock moves to another branch.
4. A used spare flop joins the nearest chain on its own clock leaf: the net between two neighbouring
   chain flops is cut and routed through its SI and QN, and its SE goes to ``scan_en``. The scan
   shift test, shift-mode hold and the chain lengths in the scan table are then rerun and restated.
5. Run the spare check on the changed database with the change list (``--used``). The used spares
   are then held to be in use, and every other spare to the rules of 2.1.

A group serves a change of about ten gates and two flops within its reach. A larger change, such as
the release 1.1 flag (539 cells), needs the base layers.

Release 2.2, the limit hold
---------------------------

Release 2.2 is the routed 2.1 top with a change in its metal layers, and it is placed exactly as 2.1,
with the 2.1 tiles. Every cell, its master and its place, the fill, the outline, pins, pin order, LEF
abstract, power grid and supply points are those of 2.1, so the base layers are the masks of 2.1.
Software sees CTRL bit 3 (``limit_hold``) and ID 0x5054_0303 (interface document, Release 2.2). A
2.2 top must be timed with the models of 2.2, since the CTRL read and the adapt copies have new
paths, and a 2.2 top takes the tiles of 2.1.

.. list-table:: Views of release 2.2
   :header-rows: 1
   :widths: 40 60

   * - view
     - where
   * - LEF abstract and pin order of the top
     - ``views/pol_tracker.lef``, ``views/pol_tracker_pins.csv`` (those of 1.0)
   * - Liberty at SS and FF, ``func`` and ``shift``, and SDC
     - ``views/eco2/``
   * - tile LEF, Liberty and spare map
     - those of 2.1 in ``views/g1200_spare/``
   * - spare map of the top after the change, without the used spares
     - ``views/eco2/pol_tracker_spares.csv``
   * - change list: each used spare, its function, inputs, output and loads
     - ``views/eco2/pol_tracker_change.csv``
   * - layers that differ between the 2.1 and 2.2 GDS, the masks of the change
     - ``views/eco2/pol_tracker_masks.txt``
   * - GDS, netlist, parasitics and limits
     - ``build/eco2/views/`` (``make eco2-views``)

The change needs new masks for M1 to M7 and V1 to V6 and no others. M1 changes only by the landing
pads of the new V1 vias. V7, M8, V8, M9 and every base layer are those of 2.1.

The AXI chain (19) of the top holds 88 flops in 2.2, one more than in 2.1, because the new
``limit_hold`` register is a used spare flop joined behind ``adapt_q``. The data of every flop ahead
of it on that chain arrives one shift cycle later and inverted once more. The other chains are those
of 2.1, and the 2.2 pattern set must be made from the 2.2 netlist.

Six of the 390 spares of the 2.1 top are used, three in group 17 and three in group 1. The 384 that are
left are listed in the 2.2 spare map and still meet every rule of 2.1 (specification, Release 2.1),
1.13% of the top's logic cells. Groups 1 and 17 keep their other spares.

Release 2.3, the low-power base
-------------------------------

Release 2.3 is a new layout of both levels with the clocks, pins, pin order, outline and supply points
of 2.2, and with the step shift of the tap update rounded (below). It goes into the slot of 2.2 with the LEF abstract and pin order of 1.0, and
software tells it from 2.2 by ID 0x5054_0403 (interface document, Release 2.3). Every cell, net and
place is new, so a 2.3 top takes the 2.3 tiles and its own masks, pattern set and spare map.

.. list-table:: Views of release 2.3
   :header-rows: 1
   :widths: 40 60

   * - view
     - where
   * - LEF abstract and pin order of the top
     - ``views/pol_tracker.lef``, ``views/pol_tracker_pins.csv`` (those of 1.0)
   * - Liberty at SS and FF, ``func`` and ``shift``, and SDC
     - ``views/g1200_lp/``
   * - tile LEF, Liberty and spare map
     - ``views/g1200_lp/lane_tile*``
   * - spare map of the top
     - ``views/g1200_lp/pol_tracker_spares.csv``
   * - GDS, netlist, parasitics and limits
     - ``build/g1200_lp/views/`` (``make lp-views``)

The top's clock now runs on a designed trunk, so its insertion is much shorter than in 2.2. The port
budgets count from the block's mean insertion, which the 2.3 constraint files give:

.. list-table:: Mean clock insertion at the registers in ps
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - release
     - clk at SS
     - axi_clk at SS
     - clk at FF
     - axi_clk at FF
   * - 2.1 and 2.2
     - 632.9
     - 632.0
     - 341.5
     - 333.1
   * - 2.3
     - 477.6
     - 474.7
     - 285.4
     - 253.7

2.3 is therefore a drop-in for 2.2 only once the DSP top balances its clocks to the 2.3 constraint
files: a DSP top still clocked for 2.2 would leave the 400 ps ``in_*`` budget at about 245 ps at SS.
The top holds 375 spares in 25 groups (1.16% of its logic cells) and each tile 240 in 16 groups
(1.23%), with every register within 30 um of a group, to the rules of 2.1. The latest ``clk`` register
is reached at 489.9 ps at SS, within the release's limit of 500 ps.

The 2.3 top rounds the step shift of the tap update half to even, where 2.2 and every earlier release
floor it (interface document, Release 2.3), so only 2.3 holds a converged solution at the reset step.
With an earlier release the output quality of a clean signal falls within a few thousand cycles, and
a DSP that keeps such a release can stop adaptation (CTRL adapt 0) once the taps have converged.
