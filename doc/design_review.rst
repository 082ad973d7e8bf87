Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. R14 was found while the design was built, and R15 by the reset testbench after RTL freeze. Every finding below was shown with a failing
case. Its fix is part of the specification and the interface document, and the last column names
the testbench run, the assertion or the layout result that covers it. A check marked still open has
been run and does not meet its target yet. R47 to R54 come from a review of the release 2.2 change
before its first layout, made apart from its plan, with each case worked on the routed 2.1 top and
the change list applied. R55 to R68 come from a review of the release 2.3 plan before its first
layout, made apart from the plan, with each case worked on the routed 2.1 levels, the libraries and
the model. R69 to R73 were found on the built 2.3 levels, each with the run that shows it. R74 and
R75 are faults of the specified function and of an assertion, found on the 2.3 sources with the case
named, and R76 and R77 were found on the top laid out again for them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Word A, one idle cycle, word B. A delay line that stores every cycle holds the idle entry
       between A and B, so the delayed windows of lanes 0 and 1 of B take that entry instead of
       lanes 6 and 7 of A, and the gradients leave the model.
     - high
     - The feeder's word register loads only on a read and is written to the delay line every
       cycle, reset included. The windows on both sides are wired from a word register and its
       predecessor.
     - ``gaps_s1``, ``gaps_s63``, and the assertion in ``pol_tracker`` that every valid delayed
       window equals the feeder window six cycles earlier
   * - R2
     - Windows built per tile in the centre put about 1,214 nets over tile 3 against 1,530 raw M6
       tracks (about 1,150 after the router's reserve), before the M6 pads of the power stacks.
     - high
     - The windows are wired from the feeder's and the delay line's registers with no copy per
       tile, which gives about 950 nets, and the M8 straps over the tiles are narrow.
     - first global route of the top with tile abstracts: 561 to 873 M6 nets over each inner tile
       against 1,316 tracks. Repeaters in the rows above and below the tiles later filled M6 over
       tile 3, and those rows are cut away. The top then routes with no violation (runs 18 to 20), closed
   * - R3
     - The core reset acts on a core edge between two AXI edges after ``awready`` has been
       committed, so a tap write completes with OKAY while the core is in reset and is lost.
     - high
     - The slave takes ``core_busy`` from the synchronizer's second flop, ahead of the core reset
       and until the core has left it, and raises no ready while it is high. An access already
       committed acts before the first reset edge (see R14).
     - ``core_reset``
   * - R4
     - Tile flops sit about 200 ps below the tile clock pin and channel flops about 50 ps below
       the same channel buffer, a spread of 150 ps against 100 ps.
     - high
     - A designed trunk feeds one local root for each channel, the centre and each pair of tiles.
       Delay buffers ahead of the local roots balance the groups, the tiles counted with their
       insertion delay, once on placement wires and again on the routed layout in the ECO stage.
     - clock-spread check over all registers of the hierarchy from flat timing: 49.1 ps at SS and
       27.9 ps at FF (run 26), closed
   * - R5
     - The six macros give the centre about 2 W/mm². Fed at points 50 um apart like the tiles, its
       drop scales to about 4.6% against the top's 2%.
     - high
     - Each rail is fed at points 25 um apart over the centre and 50 um over the tiles. The points
       are sign-off's power sources and an integration requirement.
     - the top's ir check with the bump sites as sources: 1.81% on VDD and 1.66% on VSS (run 26),
       closed, after the register files were given a model without power tables (each counts the
       2 mW of the requirements), the bump columns beside the centre were counted from each end of the
       strip, and the mesh gained a second M8 row and a third M9 strap a net
   * - R6
     - At SS a stage leaves about 730 ps, and the shaped-mode error after the squares needs about
       1,200 ps.
     - medium
     - The error unit has three stages, the loop is 14 cycles of 15 and the delay line's offset is
       one longer.
     - ``workload`` (loop figure), tile placed at SS with +31.2 ps of setup slack
   * - R7
     - A repeater stage added on the broadcast to some tiles only makes two lanes filter one word
       with different taps when a tap changes.
     - medium
     - A stage that is added goes on every path of its stage, and one set of stage counts drives
       the RTL, the model, the delay offset and ``out_valid``.
     - ``shaped`` (step 0), ``workload`` (loop figure)
   * - R8
     - A divide-by-two outside the block delays ``axi_clk`` by about 89 ps at SS and 43 ps at FF,
       so a ``clk`` to ``axi_clk`` path with 10 ps of hold slack under aligned edges fails at FF.
     - medium
     - ``axi_clk`` must rise within 50 ps of ``clk`` at the pins. The window is modelled in the
       constraints of both modes and stated in the integration notes.
     - sign-off timing and flat timing at SS and FF with the window: hold +10.4 ps at sign-off and
       +10.8 ps flat at FF (run 26), closed
   * - R9
     - An underflow pulse on a core edge that coincides with an AXI edge is missed by both AXI
       edges, and a one-AXI-cycle strobe acts on two core edges, applying a tap write twice.
     - medium
     - Flags are held in the core domain and read as levels. Each command acts in exactly one core
       cycle. A set wins over a clear and a tap write over the update.
     - ``settings``
   * - R10
     - Settings registers behind a clock gate enabled by the write decode see no clock during
       ``axi_rst_n``, so their synchronous reset never acts and the mode stays wrong from a random
       start.
     - medium
     - Every gated register with a reset has its domain's reset in the gate's enable.
     - ``reset_min``, which reads back every register after reset with no traffic
   * - R11
     - A tile of about 8 mW with its M5 straps fed every 50 um drops about 10 mV (1.4%) at
       mid-span, which neither the tile's run nor the top's run measures.
     - medium
     - The M8 straps over the tiles are about 25 um apart, and the tile's run is fed only at the
       M5 points where the top's stacks land.
     - tile ir check fed at the stack landing points: 0.83% on VDD and 0.87% on VSS (run 26) with the
       strap pairs centred on the core (1.01% and 1.05% before), closed; tile and top together 2.64%
       and 2.53% against 3%
   * - R12
     - With S = 64 the first read of entry 0 meets the write of word 64 to entry 0, and above 64
       reading never starts.
     - low
     - S is 1 to 63. Any other value written leaves S unchanged and returns SLVERR.
     - ``gaps_s1``, ``gaps_s63``, ``regs``
   * - R13
     - With commands sent as toggles, a reset of one clock domain alone returns its toggle to 0
       while the other domain keeps its copy, which acts as a tap write that was never requested.
     - high
     - A command is a level for one AXI cycle, acted on in the core cycle marked by the core's
       phase bit. An AXI reset clears the levels and stops the phase ticks.
     - ``axi_reset``, ``core_reset``
   * - R14
     - With two lag stages after the synchronizer, a tap write acknowledged just before the slave
       saw the reset acted on the same edge as the reset and was lost.
     - high
     - The core reset lags the synchronizer by three core flops, so every acknowledged write acts
       before the reset values.
     - ``core_reset``, ``reset_min``, ``model/test_model.py``
   * - R15
     - A master reset at the ``axi_rst_n`` pin drops ``awvalid`` and ``wvalid`` after the slave has
       raised its readies and before the slave's synchronized reset arrives. The slave took the
       write at the handshake edge without looking at the valids, so a tap that no handshake wrote
       changed (``reset_write`` scenarios 52 and 54: tap 3 took -20908, tap 13 likewise).
     - high
     - The write acts only if both valids are high at the handshake edge, and the slave returns to
       idle with no response otherwise. The RTL was changed for this after freeze.
     - ``reset_write``, ``reset_read`` (64 scenarios each, every reset alone and together in every
       cycle of the transfer), closed

Release 1.1
-----------

The plan of the 1.1 ECO (specification, Release 1.1) was reviewed in the same way before the patch,
against the requirements, the specification, the interface document and the routed 1.0 top. The
function itself held in every case worked through: a rail written at handshake h sets the flag from
cycle h+2, a clear meeting an event leaves it set, a STATUS read returns the flag of cycle h+1, a
core reset clears it and an AXI reset alone keeps it, and only read-data bits 2, 8 and 9 and the new
flag change their next state. The faults below were found in the first version of the plan, and
the plan above is the fixed one.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - The D nets of read-data bits 2, 8 and 9 end in 12 hold buffers of the 1.0 repair, which the
       sweep removes with the old cones, and the plan had no timing repair. The new paths from the
       AXI domain into the flag and the read data had no hold buffers, and each of the 432
       accumulator nets gained a load on crossing paths with 34 ps of setup slack
       (``s_axi_rdata[1]``).
     - high
     - A repair round at SS and FF on new cells and changed nets only, with every 1.0 cell and
       unchanged net held. A 1.0 net whose other loads lose slack to the new ones and come within
       40 ps of the period drives the new loads through its own buffer (14 nets). Shared logic is
       taken from the net with the fewest cells behind it, never behind 1.0 hold buffers.
     - slack of ``pol_tracker_eco1`` in both modes at SS and FF (setup +26.2 ps, hold +10.4 ps in
       run 28), flat timing of the 1.1 top, closed
   * - R17
     - The cases ``regs`` and ``reset_min`` expect ID 0x5054_0103 and fail on the patched RTL, no
       case read STATUS after a rail, and the bench already had the twelve runs that sign-off allows.
     - medium
     - The patch adds the 1.1 model and case generator. Three 1.1 runs (``limit_saturation``,
       ``limit_reset_min``, ``limit_regs``) replace ``saturation``, ``reset_min`` and ``regs`` in the
       1.1 design file, with the flag read after each rail, clear and reset.
     - the 1.1 bench (12 runs), 59 mutants of the new logic all caught (``scripts/eco_mutants.py``)
   * - R18
     - The [frozen] check counts every removed start cell and the new clock sink, and the plan had
       no exception for either. It also removed fill only where needed, while the stage refills the
       whole die.
     - medium
     - The 57 removed cells and the new flop are listed under ``except`` with their reason. Fill is
       removed and inserted again, and it keeps its 1.0 names and places wherever a row did not
       change, so the placement check finds no other change.
     - [frozen] of ``pol_tracker_eco1``, cells added, removed, resized and moved in ``runs/eco1.rst``
   * - R19
     - The ECO configuration had no targets of its own, and ``make signoff`` did not run it.
     - medium
     - Goals on the cells added (at most the 539 of the synthesized cones) and on setup and hold
       (within 5 ps of +26.8 ps and +10.4 ps). ``make signoff`` builds the ECO, proves it against
       the patched RTL and signs it off.
     - goals of ``pol_tracker_eco1``, ``make signoff``
   * - R20
     - Release 1.1 had no views, so the handed-off netlist would return the 1.0 ID.
     - medium
     - ``make eco-views`` builds every view from the ECO database into ``build/eco1/views``. The
       LEF and pin order must equal those of 1.0.
     - ``make eco-views-check``, rebuilt check of ``pol_tracker_eco1``
   * - R21
     - In shift mode ``scan_out[17]`` delivers its data one cycle later (546 flops instead of 545),
       and the new QN-only flop inverts every flop ahead of it once more, which "every other port
       as in 1.0" did not say.
     - low
     - Stated in the specification and in the scan table of the integration notes.
     - scan shift through every chain of the 1.1 top
   * - R22
     - A structural match that sets aside only buffers and drive strength misses the 1.0 gates
       whose flavour, clone or pin order repair changed, so existing logic is built again.
     - low
     - Nets are matched by function, from simulation of both netlists on the same patterns. The
       stage stops if other registers than the four named ones change, and the result is proved
       equal to the patched RTL.
     - equivalence of the 1.1 netlist with the patched RTL (``make equivalence-eco1``)
   * - R23
     - The flag rule and the 1.0 behaviour were stated twice, "24 accumulators" is wrong for
       ``TAPS`` = 2, and "ECO stage" already named the 1.0 top's own repair stage.
     - low
     - The rule stands once with the register map, the count is 8 x ``TAPS``, and the 1.1 stage
       has its own name (``pol_tracker_eco1``).
     - reading of the documents

Release 2.0
-----------

The plan of the 1200 MHz grade (specification, Release 2.0) was reviewed after the first two
placements at 833.3 ps and before the settings were fixed, against the requirements, the
specification and the placed and routed grade. The settings copies held in every case worked through:
all copies load the same value at every edge, reads return the AXI-side registers, and the loop stays
at 14 cycles. The 150 ps synthesis margin grows the top's own logic by 8% and fills no channel beyond
62%. The AXI period of 1,666.6 ps is exactly twice the core period and inside the limit.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - ``out_data[225]`` missed by 24.3 ps at the placed top. The tile's pin is reached at 294.8 ps
       (its 449.6 ps arc at 22.7 fF), and five buffers in ch56 and 122 um of wire back to the die pin
       add 180.8 ps, because the port buffers stand in the channels, far from their pins. The
       tile's 20 fF output load changed its arc by 3 ps, since the tile met its own budget with
       111 ps to spare.
     - high
     - The 20 fF load was withdrawn. The clock tree and routing closed the output paths, so no
       buffer row was built in the north margin.
     - slack of ``pol_tracker_1200`` at ``out_data`` in both modes at SS and FF, flat timing
   * - R25
     - The tile's ``grad_out`` budget of 450 ps let the tile deliver up to 356 ps after its clock,
       where the placed top's pair adders need the gradient about 160 ps after it. A tile that used
       its budget would fail the top while passing its own check.
     - medium
     - ``grad_out`` gets an output delay of 600 ps in the grade tile, so the tile keeps 206 ps.
     - slack of ``lane_tile_1200`` at ``grad_out``, stage-11 paths of ``pol_tracker_1200``
   * - R26
     - The routed grade tile held 6,068 SLVT cells of 20,995 (28.9%, limit 25%) and 59.9% of its
       core (target 58% within a point). The recovery after routing keeps 10 ps of slack and swapped
       nothing at +5.6 ps.
     - high
     - Recovery after routing aims at 24% with no margin. A setup margin at global route covers
       what the multipliers lose to extraction, and the hold margin after the clock tree is 6 ps.
     - ``scripts/vt_share.py`` and ``scripts/check_floorplan.py --final`` on the routed grade tile
   * - R27
     - The plan booked no clock OCV. Between ch23 and the centre only the trunk from the pin to the
       centre's root is common, and each side carries 330 to 420 ps of its own latency, which costs
       33 to 42 ps at 5% either way, where placement left +8.8 ps on stage 13.
     - medium
     - Repair after the clock tree and at global route runs on propagated clocks with
       reconvergence credit, as in 1.0. The trunk was not changed, since the routed top met with
       this tree.
     - slack of ``pol_tracker_1200`` at SS and FF, flat timing and the clock spread of the grade
   * - R28
     - The power grid is kept with no estimate. Dynamic power grows by 1,200 / 1,125 = 1.067, which
       takes the 1.1 drops to about 1.93% at the top (limit 2%), 0.93% in the tile (limit 1%) and
       2.82% for both (limit 3%).
     - medium
     - The drop is measured by the sign-off command on both grade levels, with the tile's recorded
       power in the top's run, and summed by ``scripts/ir_total.py``.
     - ir of ``lane_tile_1200`` and ``pol_tracker_1200``, ``g1200_ir_total`` in make signoff
   * - R29
     - The 40 settings copies replace 5 flops, so chains 16 to 18 grow by about 12 to 15 flops and
       their ``scan_out`` data arrives that many shift cycles later than in 1.1. The plan did not
       say so.
     - low
     - Stated in the specification and in the scan table of the integration notes.
     - scan shift through every chain of both grade levels

Release 2.1
-----------

The spare plan, the tile's input budgets and the hold measures of release 2.1 (specification,
Release 2.1) were reviewed independently of their making, before the first 2.1 layout was judged,
against the requirements, the specification, the plan and the routed 2.0 databases. The review
found the electrical load of a group's tie net (29 inputs, about 27 fF) and the spares' power (about
0.3% of the tile) harmless, and found no risk to the structure, equivalence and RTL checks from flops
whose D is tied low, which 2.0 already had. R46 was found by the sign-off command on the first 2.1
tile.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R30
     - 61 top registers (the AXI address, data and state registers, the reset synchronizers and four
       ``dprev`` bits) sit at x = 1.2 to 2.6 um in the 3.9 um margin west of tile 0, and the first
       free candidate was 61 um away in ch01, so the spare step stopped.
     - high
     - Candidate points also stand 1 um inside each core edge, and blocks keep a margin of 1 um
       across and 0.3 um along the rows, so the strips around the tiles take groups.
     - spare check (distance) on the placed and routed top
   * - R31
     - A cover by the nearest register gives every top group a flop on ``clk``: the 33 AXI registers
       of the centre lie among about 1,666 ``clk`` registers. A new settings bit would need the base
       layers.
     - high
     - The second flop of a group is on ``axi_clk`` wherever an AXI register lies within 30 um.
     - spare map of the top (clock of each spare flop)
   * - R32
     - The plan gave a status flag an ``axi_clk`` flop, where the architecture keeps flags sticky in
       the core domain and reads them as levels.
     - medium
     - The change table has a row for a settings bit (``axi_clk``) and one for a status flag
       (``clk``).
     - reading of the specification
   * - R33
     - The floorplan check required every scan flop on one chain, so the 32 tile spares failed it
       (1,705 of 1,737), and the scan shift test only noted flops off the chains, so it would have
       hidden a functional flop left off.
     - high
     - Both leave out exactly the spare flops by name and fail on any other flop off the chains and
       on a spare flop on one.
     - ``tests/test_check_floorplan.py``, ``tests/test_scan_shift.py``, both levels in make signoff
   * - R34
     - The share was stated on the synthesized count (15,789), the flow counted the placement, and a
       2 by 6 grid gives 0.92% of the routed tile's own cells.
     - medium
     - The share is counted on the routed level's own cells by the spare check. The tile takes a
       2 by 8 grid and the flow sizes the groups at 1.2% of the placed cells.
     - spare check (count) on both routed levels
   * - R35
     - Flat timing wrote its summary and never failed, so a negative hold at a tile pin after the
       30 ps budget would have passed.
     - high
     - ``scripts/flat_slack.py`` fails the flat timing target on any negative setup or hold slack or
       a missing run.
     - ``tests/test_flat_slack.py``, flat timing of 1.0, 1.1, 2.0 and 2.1 in make signoff
   * - R36
     - The 2.0 tile configuration bounds the minimum input delay at 0, so the 30 ps budget would fail
       the sign-off's constraint check.
     - medium
     - The 2.1 tile configuration states 0.03 ns for the functional inputs.
     - sdc of ``lane_tile_1200_spare``
   * - R37
     - A skew bound of 30 ps does not remove the centre's offset between gated and free registers:
       the tile's tree builder reports clock gates reached about 56 ps before their last register
       within a bound of 30 ps.
     - medium
     - Confirmed by layout: the bound left 347 ``clk`` endpoints under 10 ps at FF against 348 and
       was withdrawn. The register files, the larger share of that class, take their clock from the
       local root instead.
     - ``runs/spare_1200.rst``, runs 41 to 45
   * - R38
     - Hold cells on the crossings cost setup at SS where the same pins have long paths, and a later
       ``axi_clk`` costs the AXI side about 50 ps.
     - medium
     - A later ``axi_clk`` (gap of -50 ps) cut the crossing endpoints from 447 to 105 but lengthened
       the root chain by ten buffers, whose derate took 13 ps from the AXI inputs at sign-off, so it
       was withdrawn. Hold repair checks setup at both corners before it pads.
     - slack of ``pol_tracker_1200_spare``
   * - R39
     - Hold cells reach the 160 ps slew limit at about 7 fF at SS, so a spare hold cell 30 um from
       its net breaks the limit.
     - medium
     - The plan limits a spare hold cell to a detour of 15 um and names BUFx2 for longer ones.
     - electrical check after a metal change
   * - R40
     - The only late change so far (the 1.1 flag) took 539 cells, more than a level's pool, and the
       plan had no way to map a change to spares.
     - medium
     - The specification states the change served, and the integration notes give the mapping: the
       fix is synthesized with only the spare cells allowed, and spares are taken by distance.
     - integration notes, Spare cells
   * - R41
     - A used spare keeps its name, which the frozen and equivalence checks pair by, and a chain cut
       through a spare on another clock leaf changes shift-mode hold.
     - low
     - The integration notes give the renaming and frozen-check rules and prefer a spare on the
       chain neighbours' leaf, with shift hold timed again.
     - integration notes, Spare cells
   * - R42
     - A group has no TIEHI, and the router warns once a tie about its fanout (RSZ-9918).
     - low
     - A constant 1 costs the group's inverter, stated in the plan. The warning stands for the
       spare ties, which are dont_touch.
     - reading of the route logs
   * - R43
     - Spares count in the SLVT share's denominator (24.0% with, 24.3% without in the trial tile),
       and their clock pins add about 40 uW to the tile.
     - low
     - The share and power are measured with the spares, as the specification counts cells, and
       both stay within their limits.
     - ``scripts/vt_share.py``, power of both 2.1 levels
   * - R44
     - Utilization was quoted two ways (58.2% and 58.95% for the same 2.0 tile).
     - low
     - The specification quotes the floorplan check's figure, cell area with taps over the core.
     - ``scripts/check_floorplan.py --final``
   * - R45
     - The hold cells are fractional drives, which the platform bars for pin access, and only the
       router had passed them.
     - low
     - The sign-off DRC and LVS of both 2.1 levels pass with them.
     - drc and lvs of both 2.1 levels
   * - R46
     - ``scan_out[1]`` of the trial tile was driven by the last flop of its chain on the same net as
       the flop's functional loads, which the port-buffer rule fails. In 2.0 a buffer from repair had
       happened to stand there.
     - medium
     - The stitch puts a BUFx2 ahead of each ``scan_out`` port in 2.1.
     - electrical of both 2.1 levels
   * - R47
     - The read multiplexer of CTRL bit 0 (``_21655_``, OA332) takes adapt twice, from the inverter
       output ``_07527_`` and from ``net12254`` inside the hold chain to ``adapt[0..4]``. Once the
       chain head moves to the new gate, a core-clock path from ``flag_q[2]`` through both new gates
       and the chain reaches ``s_axi_rdata[0]`` in one core period, -73 ps at SS with pin loads
       alone. The other branch masks it logically, but the timer still times it.
     - high
     - Every load behind a cut that leads to no changed register moves to a net that carries its old
       pattern ahead of the cut, so ``_21655_/B2`` moves to ``_07527_`` in the same metal change.
     - setup at SS in the 2.2 sign-off, and the change script's closing simulation
   * - R48
     - A NOR2x1 driving the four hold-chain heads, spread over about 19 by 14 um, reaches a slew of
       about 154 ps at SS against the 160 ps limit, and setup to ``adapt[2]`` falls by about 110 ps.
     - medium
     - A spare gate drives two loads at most. More go behind the nearest spare BUFx4, so the change takes
       six spares.
     - electrical and slack checks of the 2.2 sign-off
   * - R49
     - ``_07527_`` loses pins, so its wires are routed again, and in 2.1 they climb to M6 and M7. A
       frozen V5 to M9 would fail on the removed shapes although nothing new is routed there.
     - high
     - V7 to M9 are frozen, the nets that the change touches are routed on M2 to M7, and the list of
       layers that differ between the 2.1 and 2.2 GDS gives the masks. Removing only the stubs to
       the lost pins, which would keep M6 and M7, is not done.
     - frozen check of ``pol_tracker_1200_eco2``, ``views/eco2/pol_tracker_masks.txt``
   * - R50
     - The scan shift test and the floorplan check fail on any spare flop on a chain, but the used
       flop must be on one. The AXI chain grows by one flop and one inversion.
     - medium
     - Both scripts take the change list and accept exactly its spare flops on a chain. make signoff
       runs the shift test and the floorplan check of 2.2, and the integration notes give the chain.
     - ``eco2_scan_shift`` and ``eco2_floorplan`` of make signoff
   * - R51
     - ``spare_17_flop_0`` sits on a core-clock leaf that also clocks 12 ``tap_q`` flops, so taking it
       reroutes a functional clock net. ``spare_17_flop_1``, 1 um away, is on an AXI clock leaf
       that clocks only spares.
     - medium
     - The change script takes the nearest spare flop whose clock has the same root as the new
       register's clock, so ``spare_17_flop_1`` moves from its leaf to the CTRL registers' gated
       clock. The frozen clock-tree check lists it as the one exception.
     - frozen ``clock_tree``, flat hold at FF
   * - R52
     - The frozen start is the 2.1 top as make rebuilds it, and only the spare map ties it to the
       released base layers. A rebuild that differed would pass the frozen check and still need new
       base layers.
     - low
     - Open. The rebuilt checks of 2.1 compare its views, spare map and SPEF-derived models, not a
       record of every instance.
     - not covered
   * - R53
     - The OAI21 on the read path of ``s_axi_rdata[3]`` takes setup there from about +84 ps to about
       +48 ps at SS with estimated wires.
     - low
     - The routed slack is read in the run record. The goal is met with margin, so no nearer spare
       is needed.
     - setup at SS in the 2.2 sign-off
   * - R54
     - The written plan named three NOR2 gates, and a group holds two. The change list uses the NAND2
       for ID bit 8 and gives the OAI21 the term itself.
     - low
     - The specification and the run record describe the change as the change list makes it.
     - ``views/eco2/pol_tracker_change.csv``
   * - R55
     - The tile's tap gate as planned takes one enable from a compare of all 192 tap bits. Behind the
       ``tap_in`` budget (port buffer output at 662.5 ps at SS) the XOR and a five-level reduction
       take 198 to 286 ps, and the gate's enable setup (55 to 71 ps) and its clock, about 80 ps ahead
       of 192 leaves, leave about 155 ps: a miss of 85 to 185 ps.
     - high
     - A gate for each tap: 24 gates, each with an 8-bit compare of 135 to 165 ps, about +40 to +70
       ps, for 0.03 mW of gate clock pins a tile.
     - ``eco/tap_gate.patch``; setup at SS in the 2.3 tile's sign-off; mutants ``tap_gate_*``
   * - R56
     - The centre's broadcast gate compares the rounded accumulators with ``tap_q``. The rounding
       path is 617 ps at SS, and the compare, the gate's setup and its earlier clock add about 415
       ps: a miss of 180 to 290 ps. A late enable gives one cycle of wrong taps, which breaks the
       bit-exact outputs.
     - high
     - No gate on the broadcast register; the budget loses 0.25 mW.
     - the budget table of the specification
   * - R57
     - With the extracted M6 resistance (15.3 ohm/um, one width in the extraction rules), the tile
       pins come at about 300 ps, and with the tile's 166 ps the registers at 460 to 500 ps. The late
       arrival adds the 1.05 derate and, for ``axi_clk``, the 50 ps window, 505 to 560 ps.
     - high
     - The insertion is the arrival midway between early and late, free of derates and of the
       ``axi_clk`` window, as the port budgets take it; the plan is derived with the extracted
       resistance.
     - ``clock_spread.py --max-insertion 500`` in ``make lp-flat-timing``
   * - R58
     - The route stage's slew repair (128 ps with its margin) put five buffers on the 2.1 trunk; the
       planned stage from ch12 to the centre reaches about 135 ps at its far end, and each buffer
       adds 35 to 45 ps of insertion.
     - high
     - The trunk's repeaters and nets are held, and only the balance's delay cells at the local
       roots are let onto the branch nets, in the tree and ECO stages.
     - the trunk's cells listed after routing in the run record
   * - R59
     - The centre and channel groups still need about 23 delay cells against the tiles, so the trunk
       saves about 0.07 mW, not 0.3.
     - low
     - The budget takes 0.07 mW.
     - delay cells and clock power in the 2.3 run record
   * - R60
     - Every long net needs a source buffer behind its SDFHx1 or inverter, and the script as first
       written left the 130 um pair sums without a repeater. Repair would rebuild unprotected
       repeaters.
     - medium
     - Repeaters from 100 um on, held; the budget takes 2.5 mW for the long nets.
     - buffer counts by source in the 2.3 run record
   * - R61
     - Threshold-voltage recovery saves nothing at 0.04 mW of leakage a tile, and the expected total
       is 145.5 to 147.5 mW against 146.0.
     - medium
     - The budget is derived again with the review's figures, and the sizing step gives slack to
       smaller cells after the clock trees.
     - power at sign-off of both 2.3 levels
   * - R62
     - Hold at FF on ``tap_in``, ``dly_in`` and ``sym_in`` was +43.6, +42.2 and +50.6 ps in 2.1, and a
       branch with one buffer fewer to the nearest tiles costs 20 to 40 ps.
     - low
     - Hold cells at FF as in 2.1.
     - flat hold at FF and the hold-cell count of the 2.3 top
   * - R63
     - The AXI ports and the crossings between the clocks carry derate in proportion to the
       insertion, about 63 ps in 2.1.
     - note
     - None; the shorter insertion gains about 20 ps.
     - flat timing of the AXI ports
   * - R64
     - The hand-off insertion falls by about 200 ps at SS and 100 ps at FF, so a DSP top clocked for
       2.2 would leave the ``in_*`` budget at about 190 ps.
     - medium
     - The integration notes state that 2.3 is a drop-in once the DSP top balances its clock to the
       2.3 constraint files.
     - ``views/g1200_lp/pol_tracker_func.sdc``; integration notes
   * - R65
     - Forcing the long nets onto M6 needs 814 tracks at x = 100 um and 910 at x = 250 um, against
       1,217 usable.
     - note
     - None.
     - congestion report of the 2.3 top
   * - R66
     - The worst VDD point (1.95%) sits over tile 4 and follows the tiles' current.
     - note
     - None; lower tile power lowers it.
     - ``ir`` of the 2.3 top
   * - R67
     - The spare share rises as the own cells fall; registers keep their reach.
     - note
     - None.
     - spare check of both 2.3 levels
   * - R68
     - The gates are exact in two-state logic; an X at power-up clears two edges into reset. Glitches
       of the compare are not seen by the zero-delay power estimate. A gate for each tap must not
       deepen the tile's tree.
     - note
     - None; the tile's insertion is read in the run record.
     - four-state bench; flat timing of the 2.3 hierarchy
   * - R69
     - At the default synthesis effort the 2.3 tile maps to 2,219 um2 against 2,139 um2 in 2.1: the tap
       gates take 43 um2, and 37 um2 more spread over filter, gradient and error logic that the gates
       do not touch; with 474 more repair buffers the tile reads 60.6% utilization (target 57% to 59%).
     - major
     - The 2.3 tile is synthesized at high effort: 2,139 um2, 58.8%. The gates stay, since without them
       the tile reads 57.4% and 13.22 mW, over its 13.2 mW goal (runs 72, 73).
     - tile floorplan check of run 78
   * - R70
     - Flat setup of the hierarchy reads +6.2 ps where the tile's own sign-off reads +15.0 ps on the
       same path. The hierarchy costs nothing: flat timing with the sign-off command's parasitics reads
       +15.0 ps (run 74), and the router's parasitics carry 8% more wire capacitance.
     - minor
     - Flat timing stays on the router's parasitics, the stricter, and fails below +10 ps of setup at SS
       and +5 ps of hold at FF; the run 72 tile reads +13.8 ps by the router.
     - ``make lp-flat-timing`` in run 78
   * - R71
     - The top's reduction nets (95 to 133 um, 75% on M6) carry 3.1 repair buffers each, 86% of them
       placed at the placement stage, where global placement and the slew repair price every wire at
       the platform's mean 32.3 ohm/um; setup leaves +225 ps of median slack on them.
     - major
     - None kept. Pricing placement and tree-stage wires on M6 saves 2.1 mW of the top's own cells but
       reaches 146.9 mW, over the goal, and 505.8 ps of insertion (run 77); without global placement's
       buffering the spare reach fails (run 75). The goal stays in the pending list.
     - ``scripts/repair_causes.py``; power check of the 2.3 top
   * - R72
     - ``make signoff`` in four fixed lanes of three sign-off threads did not finish its ten sign-off
       runs in the time given (run 71).
     - major
     - One schedule of every step against the machine's thread budget, sign-off runs at a third of
       the cores, three at once, each tile ahead of its tops. All 108 steps finish, in 2 h 44 min on
       15 cores in run 78 and in 89.3 min in run 84.
     - runs 78, 84
   * - R73
     - The latest ``clk`` register of the 2.3 hierarchy, in tile 3's filter, is reached at 499.97 ps at
       SS, 0.03 ps inside the 500 ps insertion limit.
     - note
     - None; a layout that moves the tile's tree must read the limit again.
     - ``scripts/clock_spread.py`` in run 78
   * - R74
     - Clean 64-QAM at the reset settings (adapt 1, step 8), no rotation, so the reset taps are the
       solution. Stage 14 took ``acc - (sum8 >>> s)``, which subtracts on average half an LSB too
       little in every update whose shifted-out bits are not all zero, and the gradient that pulls an
       accumulator back is scaled by 2^-s. The output quality (mean squared distance to the nearest
       level) goes from 1.589 to 16.470 within 1,800 cycles in the model (11.396 at ``TAPS`` = 2).
     - high
     - Release 2.3 takes ``acc - rs(sum8, s, 15)``, the round-up entering the subtraction as its
       carry, and holds 1.570. Releases 1.0 to 2.2 keep the floored shift (release notes).
     - ``converged_qam``; nine mutants of the rounding
   * - R75
     - ``rst_n`` low for six cycles (r = e+6) while a word enters in every cycle. The assertion
       ``delayed_window_aligned`` looked back six cycles across the core reset, to a word that the
       delay line never stored, and fired in cycle r+4. Every port gave the specified values.
     - minor
     - The antecedent needs the core out of reset six cycles earlier and at the sampled edge (2.3).
     - ``core_reset_min``, also from random start states in four-state logic
   * - R76
     - The 2.3 top laid out with R74's fix met setup after routing, but the ECO stage's clock balance
       delayed the tile 7 group by 24 ps, and ``out_data[233]`` ended at -17.1 ps behind eight top
       buffers along the margin north of tile 7, which the stage's run check had judged before the
       balance and broken at a wire-length buffer (run 80).
     - major
     - Runs of repair buffers are judged once the balance's clock nets are routed, and wire buffers
       count: +20.0 ps at the ECO stage, +16.6 ps flat (run 81).
     - flat timing of runs 81 and 82
   * - R77
     - A hold cell (HB1xp67) of the ECO stage's hold repair drove 67 um of a tap broadcast net at
       260 ps of slew against the 160 ps limit (sign-off of run 81).
     - major
     - The 2.3 ECO rounds repair design rules after hold (run 82).
     - electrical check of run 82
