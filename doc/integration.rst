Integration notes
=================

The polarization tracker is a hard block of 585.04 x 88.56 um in ASAP7, one per subcarrier of the
DSP. It is placed between the chromatic-dispersion compensator on its south edge and carrier-phase
recovery on its north edge, and its register interface, clocks, resets and scan enter on the west
edge. The block is meant to drop into that place with no change to the DSP top beyond the
requirements below. The interface document (``interface.rst``) gives its behaviour at the ports.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``s_axi_*``, ``scan_en``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
   * - south
     - M5
     - ``in_valid`` and ``in_data[191:0]``, under the centre of the block
   * - north
     - M5
     - ``out_valid`` over the centre, ``out_data[32*l +: 32]`` over lane tile l

The pin order file gives the position of every pin. The block uses every layer up to M9 (signals on
M1 to M7, power on M8 and M9), so the DSP top routes no signal across it.

Clocks
------

Both clocks are made outside the block. ``clk`` runs at 1.125 GHz. ``axi_clk`` must be ``clk``
divided by two, with its rising edges on every other rising edge of ``clk``. The paths between the
two clocks inside the block are timed, with no synchronizer, and their phase is a requirement on the
DSP top. The rising edge of ``axi_clk`` at its pin must lie within 50 ps before or after the
coincident rising edge of ``clk`` at its pin, at every corner. The block is timed at both ends of
that window and not beyond it. In scan shift both clock pins run at 10 ns with ``scan_en`` high, and
``scan_en`` must be low in functional mode.

The port budgets are the specification's. ``in_*`` arrive up to 400 ps after the ``clk`` edge,
``out_*`` must be valid 355 ps before the next ``clk`` edge, and ``s_axi_*`` have 890 ps outside the
block in each direction against ``axi_clk``. The ports are characterized with a BUFx4 driver and a
4 fF load. The budgets count from the mean clock arrival at the block's registers, as the block's
constraints set it with a reference pin, so the DSP top must launch and capture the block's ports on
a clock that arrives with the block's own insertion delay:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clock, pin to registers
     - SS (0.63 V, 100 C)
     - FF
   * - ``clk``, 17,278 registers
     - mean 692.3 ps, 679.5 to 771.4 ps
     - mean 369.6 ps, 358.0 to 401.3 ps
   * - ``axi_clk``, 87 registers
     - mean 694.9 ps, 692.3 to 697.1 ps
     - mean 362.3 ps, 359.4 to 367.3 ps

These come from flat timing of both routed levels (run 20).

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and may be
asserted and released asynchronously, in any order and independently of each other.

* ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk``
  cycles.
* Both clocks must run during either reset, because the block applies its resets synchronously.
* The AXI master that drives ``s_axi_*`` must be reset by ``axi_rst_n`` as well.
* While the core domain is in reset the slave holds every access waiting, and symbol words on
  ``in_data`` are discarded.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. Each rail must be fed on M9 at the block's bump
sites, which are points 25 um apart over the centre of the block (the 58 um between lane tiles 3
and 4) and 50 um apart over the tiles. These sites are the power sources of the block's IR sign-off,
and its static drop limit of 3% per rail is counted from them. The drop in the DSP top up to the
sites comes on top of it. A feed that leaves out sites or moves
them is not covered by that sign-off. The centre is the densest region, at about 3.1 W/mm² with
each of its six register-file macros counted at 2 mW.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - view
     - content
     - state
   * - GDS
     - the block's layout with both levels merged (``make top-final``)
     - built, run 18
   * - netlist
     - Verilog netlists of ``pol_tracker`` and of ``lane_tile`` (``final.v`` of each level)
     - built, run 18
   * - SPEF
     - parasitics of the top level and of the tile (``final.spef`` of each level)
     - built, run 18
   * - SDC
     - the block's port constraints, clocks and the ``axi_clk`` window (``constraints/``)
     - in the repository
   * - LEF
     - abstract of the whole block with pins and obstructions
     - not yet built
   * - Liberty, SS and FF
     - timing models of the block's ports in functional and shift modes
     - not yet built
   * - pin order
     - every pin with its edge, layer and position
     - in the top's DEF; no separate file yet
   * - limits file
     - the specification's targets (``signoff/pol_tracker.limits.toml``)
     - in the repository

Not yet available
-----------------

The block's own LEF abstract and Liberty models have not been built. The block is not signed off:
its static IR drop exceeds the limit (2.1% on VDD and 3.0% on VSS against the top's 2%, see the
README). The power and IR figures rest on the abstract
register-file models and the 2 mW per macro assumption and are therefore estimates.
