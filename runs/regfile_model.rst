Register-file timing model
==========================

The six fakeregfile_64x64 macros of the top (three in the input feeder's elastic buffer, three in the
delay line) are timed and powered from a Liberty view. The project now builds its own view of the macro,
``build/macros/fakeregfile_64x64.lib`` (library ``fakeregfile_64x64_typical``), with the kit's timing and
no power groups. Timing through the macros is unchanged, and the block's power falls from 178.8 mW to
141.7 mW.

Cause
-----

The sign-off's power and ir checks add ``power.macro_mw`` (2 mW, the specification's figure for the
whole macro) to whatever the macro's Liberty states. The kit's abstract view carries internal power on
every input pin and 128.9 uW of leakage, which came to 6.2 mW a macro at the workload, so each
macro was counted at 8.2 mW.

Fix
---

``scripts/regfile_liberty.py`` reads the pins, directions and buses of the kit's LEF and parses the kit's
Liberty. It writes a new view from the parsed values with the same units, operating conditions, table
templates, bus types, pin capacitances, clock-to-output arcs and setup and hold constraints, and with no
``internal_power``, ``leakage_power`` or ``cell_leakage_power``. It stops with an error on any group or
attribute that it has no rule for, and on any pin, bus bit or direction where the LEF and the Liberty
disagree. ``make macro-model`` builds the view behind a content stamp. ``MACRO_LIB`` names it, so
synthesis and every layout stage of the top read it at every corner, and flat timing takes it through
``MACRO_LIB`` as well. The sign-off reads it as the macro's typical view.

The view is typical only, as the kit's was. The sign-off read the kit's file in the session of every
corner and noted that paths touching the macro are estimates because their views are typical only. Its
sdc check requires a 10% derate on such instances, and ``constraints/pol_tracker_func.sdc`` and
``pol_tracker_shift.sdc`` already set 0.90 and 1.10 on ``*/fakeregfile_64x64``. The layout stages read
the same constraints, so the flow already derates the macros as the sign-off does and
``flow/setup.tcl`` needs no derate of its own. The pattern matches the new library name too
(``fakeregfile_64x64_typical/fakeregfile_64x64`` in the sign-off's effective SDC), and the derate item
passes in both modes.

Results
-------

``flow/regfile_paths.tcl`` times the routed top of run 20 (``final.def`` and ``final.spef``) in
OpenROAD with the cell libraries of one corner as ``flow/setup.tcl`` reads them, the tile's views and
``constraints/pol_tracker_func.sdc`` with propagated clocks. It reports the worst paths into the macros'
data inputs and out of their read ports, for one view at one corner:

.. code-block:: sh

   CORNER=SS LABEL=new OUT_DIR=build/regfile_paths MACRO_LIB=build/macros/fakeregfile_64x64.lib \
   TILE_LEF=build/lane_tile/lane_tile.lef TILE_LIB=build/lane_tile/lane_tile_SS.lib \
   IN_DEF=build/pol_tracker/final.def IN_SPEF=build/pol_tracker/final.spef \
   FLOW_SDC=constraints/pol_tracker_func.sdc PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
   openroad -threads 2 -no_splash -exit flow/regfile_paths.tcl

Slacks in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - paths
     - kit view
     - new view
   * - SS
     - setup
     - into the macros
     - 365.25
     - 365.25
   * - SS
     - hold
     - into the macros
     - 79.75
     - 79.75
   * - SS
     - setup
     - out of the macros
     - 500.82
     - 500.82
   * - SS
     - hold
     - out of the macros
     - 164.00
     - 164.00
   * - FF
     - setup
     - into the macros
     - 578.77
     - 578.77
   * - FF
     - hold
     - into the macros
     - 11.11
     - 11.11
   * - FF
     - setup
     - out of the macros
     - 574.58
     - 574.58
   * - FF
     - hold
     - out of the macros
     - 170.64
     - 170.64

The worst setup and hold slack at each of the 1,236 macro pins (852 data inputs, 384 read outputs) is
the same under both views at both corners, and so are the full path reports. 390 pins are unconstrained
because they are tied (every ``wmask_in`` bit, and ``wen_in`` and ``ren_in`` of the delay line). The
derate shows on the clock-to-output arc, 218 ps in the view and 239.8 ps late at SS:

.. code-block:: text

          32.05    3.95  763.45 ^ u_input_feeder.u_buffer.u_bank_1/rclk (fakeregfile_64x64)
   2.13    7.74  239.80 1003.25 ^ u_input_feeder.u_buffer.u_bank_1/rdata_out[59] (fakeregfile_64x64)
                 -47.46 1555.13   library setup time
                         500.82   slack (MET)

The sign-off's timing group on the same layout with the new view gives the same 36 slack items as
run 20 (setup +3.9 ps, hold +9.7 ps), and its macros check finds the view's pins equal to the LEF's.

Power at the workload (TT), from the sign-off's power check:

.. list-table::
   :header-rows: 1

   * - figure
     - kit view
     - new view
   * - block power
     - 178.76 mW
     - 141.67 mW
   * - macro power (8 tiles and 6 register files)
     - 147.36 mW
     - 110.28 mW
   * - internal power
     - 53.76 mW
     - 17.45 mW
   * - leakage power
     - 0.880 mW
     - 0.107 mW
   * - each register file
     - 8.20 mW
     - 2.02 mW

Each register file now counts the 2 mW of the limits and the switching of its read-data nets (0.015 to
0.027 mW), which the analysis charges to the driving instance. Each tile still counts the 12.27 mW of its
own run.

.. code-block:: text

   PASS  power        4 of 4 items passed, 103 s
   figures: power_mw=141.67

The ir check at this power gives 1.963% on VSS (13.7 mV at rebuffer2236, which passes) in place of
2.98% at delay-line bank 1, and 2.132% on VDD at tile 2's feed, which stays over the top's 2%.

Not checked
-----------

Power, ir drop and the paths through the macros rest on the kit's abstract model of the register file,
whose delays and constraints are flat numbers with no corner behind them, so all three are estimates.
The comparison above was made on the layout of run 20 and did not rebuild it. Only the sign-off's power,
ir, macros and timing checks were run with the new view there. The top's synthesis stamp now hashes the
view, so a changed view rebuilds the top, and the layouts of runs 24 to 26 were built and signed off
with it. The OpenROAD build on this machine
cannot read the layout tool's ``final.odb`` (database schema 0.139 against 0.129), so the path reports read
``final.def`` of the same run with ``final.spef``, while the sign-off extracts its own parasitics.
