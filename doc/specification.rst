Polarization tracker specification
==================================

Design
------

The polarization tracker is a dual-polarization 2x2 adaptive equalizer for one digital subcarrier
of a 600G coherent DSP. It sits between the chromatic-dispersion compensator and carrier-phase
recovery. Every clock it takes eight symbols of each polarization, filters them with four complex
FIR filters (xx, xy, yx and yy) and hands eight equalized symbols of each polarization on. The taps
are adapted by the multi-modulus algorithm, either against per-rail radii for uniform 64-QAM or
against nine ring radii for shaped 64-QAM. The DSP carries eight of these blocks, one per
subcarrier at 9 GBd.

The block is built in ASAP7 for a core clock of 1.125 GHz, which is 9 GBd at eight symbols per
clock. It is hardened as two levels. The top, ``pol_tracker``, holds the feeder, the delay line,
the gradient reduction with the tap accumulators, the register file and six register-file macros.
The hardened partition ``lane_tile`` is placed eight times (``u_tile_0`` to ``u_tile_7``, lane l in
``u_tile_l``) and holds one lane's filter, error unit and gradient unit.

The parameter ``TAPS`` sets the taps per filter. It is 3, and 2 is also legal. Throughput does not
depend on it. Figures in this document are for ``TAPS`` = 3 unless a general form is given. The
NumPy reference model in ``model/`` follows this document bit for bit, and the RTL must match it on
every output bit.

The RTL is frozen at commit f1f3e3a. It was first frozen at commit 0e0d18f, and its one change
since is the fix of review finding R15 in the AXI slave, which the reset testbench found. The routed
layouts of both levels called for no RTL change. A change of function after the freeze keeps its RTL
and test changes as a patch that make applies to a copy. A released layout takes the change as an ECO
on its database (releases 1.1 and 2.2), and a layout not yet released is built again from the patched
copy (the 2.3 top and its rounded step shift).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - level
     - contents
   * - ``input_feeder``
     - top
     - input register, elastic buffer (64 x 192 in three fakeregfile_64x64), start-level control,
       word and previous-lanes registers from which the symbol windows are wired
   * - ``delay_line``
     - top
     - 64 x 192 circular buffer in three fakeregfile_64x64, read 4 entries behind the write, and
       its output and previous-lanes registers
   * - ``gradient_reduce``
     - top
     - pair sums and quad sums (in the channels), eight-way sum, 24 tap accumulators, tap rounding
       and the broadcast register
   * - ``axi_regfile``
     - top
     - AXI4-Lite slave, settings and their core copies, command path, status and tap read-back
   * - ``tap_filter``
     - tile
     - tap-input register, 2x2 complex filter with ``TAPS`` taps per filter, output rounding and
       the output register
   * - ``error_unit``
     - tile
     - modulus error in three stages, per-rail or multi-radius
   * - ``gradient_unit``
     - tile
     - 4 x ``TAPS`` complex products of error and conjugate input, 12-bit components
   * - ``clock_gate``, ``sync_2ff``, ``regfile_64x192``
     - both
     - wrappers for the kit's ICG, the two-flop synchronizer and the three macros of one buffer

Data formats and rounding
-------------------------

All values are two's complement. The tap, the output, the error and the gradient are narrowed as
in *Round 14 — Combined answers (Gemini · GPT · Claude)*, Part A, answer A10 (round-half-to-even
rounding), and the tap accumulators are sized as in answer A9 of that document (accumulator guard
bits). A result is rounded half to even first and saturated after, and the function is written
``rs(v, F, W)`` for dropping F fractional bits and saturating to W bits::

   q = floor(v / 2**F)
   r = v - q * 2**F
   if r > 2**(F-1) or (r == 2**(F-1) and q is odd): q = q + 1
   rs = min(max(q, -2**(W-1)), 2**(W-1) - 1)

The step shift of the accumulator update is narrowed in the same way, as ``rs(sum8, s, 15)``, so
that the accumulators gather no bias over many updates. Releases 1.0 to 2.2 floor it instead
(Release 2.3).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - quantity
     - bits
     - definition
   * - input component (X.I, X.Q, Y.I, Y.Q)
     - 6
     - integer
   * - tap accumulator ``acc``
     - 18
     - 8-bit tap with 10 guard bits below it
   * - broadcast tap ``tap8``
     - 8
     - ``rs(acc, 10, 8)``, unity gain is 64
   * - filter sum s
     - 18
     - exact sum of the complex products of one output polarization
   * - output component
     - 8
     - ``rs(s, 4, 8)``
   * - error component e
     - 8
     - ``rs(y * d, 12, 8)``
   * - gradient component
     - 12
     - ``rs(g, 3, 12)``
   * - pair, quad and eight-way sums
     - 13, 14, 15
     - exact

At unity gain an input level x leaves the filter as 4x. The 64-QAM levels 1, 3, 5 and 7 sit at
16, 48, 80 and 112 at the output, and the error unit adapts the gain until they do.

The accumulator spans exactly the range of the 8-bit tap (-131072/1024 = -128 and 131071/1024 rounds
to 128, which saturates to 127). Saturating the accumulator at 18 bits therefore never lets a tap
wrap. The 10 guard bits let updates smaller than one tap step accumulate. The largest eight-way sum
is 8 x 1024 = 8192, so at the default step shift of 8 no update exceeds 32, a thirty-second of a tap
step.

Tap index i = (f * ``TAPS`` + k) * 2 + part numbers the 4 x ``TAPS`` x 2 = 24 accumulators, with
f = 0 to 3 for xx, xy, yx and yy, k the tap and part 0 for the real and 1 for the imaginary part.
After reset the real part of the centre tap (kc = ``TAPS``/2 rounded down, which is 1 for both
legal values) of xx and yy holds 65536, which is unity, and every other accumulator holds 0.

Symbol windows
--------------

Lane l of a word holds ``in_data[24*l +: 24]`` packed {Y.Q, Y.I, X.Q, X.I}, X.I in the low bits,
and lane 0 is the oldest symbol. For lane l of word w the window is x[k] = symbol 8w + l - k for
k = 0 to ``TAPS``-1, across word boundaries. Lane 0 therefore uses lanes 7 and 6 of the previous
valid word, and lane 1 uses lane 0 of its own word and lane 7 of the previous valid word. The
previous valid word of the first word after reset is all zeros.

Input feeder
------------

The input register loads ``in_valid`` and ``in_data`` every cycle (``in_valid_q`` resets to 0).
Every valid word is written into the elastic buffer. Reading starts when the fill reaches the start
level S and then runs every cycle while the buffer holds a word. The S words are a cushion against
the compensator's gaps. Once the cushion is spent, the gap reaches the pipeline as an invalid word,
underflow is flagged and reading waits until the fill is back at S. Per core cycle c, with S and
hold taken from the core copies of the settings::

   go(c)              = started(c) | (fill(c) >= S)
   rd_en(c)           = go(c) & ~hold(c) & (fill(c) != 0)
   underflow_event(c) = started(c) & ~hold(c) & (fill(c) == 0)
   started(c+1)       = go(c) & ~underflow_event(c)
   wr(c)              = in_valid_q(c) & (fill(c) != 64)
   overflow_event(c)  = in_valid_q(c) & (fill(c) == 64)
   fill(c+1)          = fill(c) + wr(c) - rd_en(c)
   rd_valid(c+1)      = rd_en(c)
   word_valid(c+1)    = rd_valid(c)

A word that arrives when the fill is 64 is dropped and sets the overflow event. The write goes to
entry ``wptr`` at edge c+1 and ``wptr`` then advances. The read takes entry ``rptr``, the macro's
registered output holds it in cycle c+1, and ``rptr`` then advances. ``fill`` (7 bits),
``wptr``, ``rptr`` (6 bits each), ``started``, ``rd_valid`` and ``word_valid`` reset to 0.

The word register ``word_q`` (192 bits) and the previous-lanes register ``prev_q`` (lanes 6 and
7, 48 bits) reset to 0 and load only when ``rd_valid`` is set: ``word_q`` takes the buffer output
and ``prev_q`` takes lanes 6 and 7 of the old ``word_q``. In an idle cycle they therefore hold the
last valid word and its predecessor. They sit behind one clock gate whose enable is
``rd_valid`` or the core reset. Every lane's window is wired from these two registers, with no copy
per tile, and ``word_q`` with ``word_valid`` is stage 1 of the symbol path.

The buffer never reads an entry in the cycle it is written. The pointers differ by the fill modulo
64 and meet only at a fill of 0 (no read) or 64 (no write). This is why S is limited to 1 to
63. A word written at edge c+1 is counted from cycle c+1 and read at edge c+2 at the earliest.

Delay line
----------

The delay line returns each word to its lane's gradient unit at the stage of that word's error.
Its pointer ``dptr`` (6 bits) advances every cycle that the core is out of reset and is held at 0
in reset. The buffer is written every cycle, reset included, at ``dptr`` with ``word_q`` and read
every cycle at ``dptr - 4`` (modulo 64), four entries behind the write. The output register
``dq`` loads the macro output every cycle and ``dprev`` loads lanes 6 and 7 of ``dq``, neither with
a reset. This gives ``dq(c) = word_q(c-6)``, the word at stage 7.

Because ``word_q`` holds its value in idle cycles and the delay line stores it every cycle, the
entry before a valid word always holds the previous valid word, so ``dq`` and ``dprev`` form the
delayed windows exactly as ``word_q`` and ``prev_q`` form the feeder windows. After a reset the
first valid word is at least the fourth entry written, and the entry before it holds the reset value
of ``word_q`` (zeros), as ``prev_q`` does.

Pipeline and tap-update loop
----------------------------

After the feeder the pipeline advances every cycle and every word carries a valid bit. A gradient
of an invalid word is zero, and the accumulators update every cycle. The tap-update loop runs from
the accumulators through the broadcast, filter, error, gradient and reduction back to the
accumulators in 14 cycles, one fewer than the limit of 15. The stage numbers below
drive the RTL, the model, the delay line's offset and the ``out_valid`` pipeline alike. A stage
that is ever added goes on every path of its stage (all eight broadcasts, or all four pair-to-quad
runs) and never on some lanes only. If a cycle must be won back, the eight-way sum is merged into
the accumulator's add as a three-input saturating add.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - stage
     - register
     - place
   * - 0
     - tap accumulators ``acc`` (24 x 18 bits)
     - centre
   * - 1
     - broadcast register ``tap8`` (192 bits), feeder ``word_q``, ``prev_q``, ``word_valid``
     - centre
   * - 2
     - tap-input register ``tin`` (192), symbol window ``sym_q`` (72) and ``sym_valid_q``
     - tiles
   * - 3
     - filter products
     - tiles
   * - 4
     - filter sums (X and Y, complex, 18 bits)
     - tiles
   * - 5
     - output register ``out_q`` (32 bits, the ``out_data`` port)
     - tiles
   * - 6
     - error stage 1, squares
     - tiles
   * - 7
     - error stage 2, ring select and radius subtraction
     - tiles
   * - 8
     - error stage 3, error e with one copy per gradient group, delayed window ``dly_q`` (72)
     - tiles
   * - 9
     - gradient products
     - tiles
   * - 10
     - gradient output ``grad_out`` (288 bits)
     - tiles
   * - 11
     - pair sums (tiles 0+1, 2+3, 4+5, 6+7)
     - ch01, ch23, ch45, ch67
   * - 12
     - quad sums (tiles 0 to 3, 4 to 7)
     - ch23, ch45
   * - 13
     - eight-way sum
     - centre
   * - 14 = 0
     - accumulator update
     - centre

In the tiles ``sym_valid_q`` is carried from stage 2 to stage 9. The top keeps its own copy from
``word_valid`` to ``out_valid`` at stage 5. The error register is copied for each group of gradient
multipliers to avoid an error bit driving more than one group.

The arithmetic of each stage, for a word at stage s in the cycle named, is::

   stage 1   tap8_i(n+1) = rs(acc_i(n), 10, 8), every cycle
   stage 2   tin = tap8 (every cycle), sym_q = window of the lane, sym_valid_q = word_valid
   stage 3   p.re = h.re*x.re - h.im*x.im
             p.im = h.re*x.im + h.im*x.re
             (h from tin, x = sym_q[k] of pol X for xx and yx, of pol Y for xy and yy)
   stage 4   sX = sum over k of p(xx,k) + p(xy,k)
             sY = sum over k of p(yx,k) + p(yy,k)
   stage 5   out = rs(s, 4, 8) per component, loaded only for a valid word, reset 0
   stage 6   sq_re = y.re**2, sq_im = y.im**2 for each output pol (y = out_q)
   stage 7   mode 0   d_re = sq_re - R0, d_im = sq_im - R0
             mode 1   m = sq_re + sq_im, j = number of T[] with m >= T, d_re = d_im = m - RR[j]
   stage 8   e.re = rs(y.re * d_re, 12, 8), e.im = rs(y.im * d_im, 12, 8)
             dly_q = delayed window from dq and dprev
   stage 9   g.re = e.re*x.re + e.im*x.im
             g.im = e.im*x.re - e.re*x.im
             (e of output pol p, x = dly_q[k] of input pol q, filter pq)
   stage 10  grad(f,k) = rs(g, 3, 12) for a valid word, else 0
   stage 11  pair[j][i] = grad of tile 2j + grad of tile 2j+1
   stage 12  quad[h][i] = pair[2h][i] + pair[2h+1][i]
   stage 13  sum8[i]    = quad[0][i] + quad[1][i]
   stage 14  acc_i(n+1) = wdata[17:0]                              tap write acting in cycle n
                        = sat18(acc_i(n) - rs(sum8_i(n), step(n), 15))  else if adapt(n)
                        = acc_i(n)                                  otherwise

``sat18`` clamps to -131072 to 131071. The filter pairs are xx = (X, X), xy = (X, Y), yx = (Y, X)
and yy = (Y, Y) as (output pol, input pol). The mode at stage 7 is the tile's copy of the setting
in that cycle, and adapt and step at stage 14 are the core copies. A core reset in cycle n wins
over a tap write and over the update, and ``acc`` holds its reset value in cycle n+1. The
accumulators sit behind one clock gate whose enable is adapt, a tap write acting or the core reset.
A change of ``acc`` in cycle n first changes ``acc`` again in cycle n+14.

Error modes
-----------

Mode 0 is the per-rail modulus error for uniform 64-QAM. For rail levels a in {1, 3, 5, 7} the
radius that zeroes the mean error is E[a^4] / E[a^2] = 777 / 21 = 37 in level units. At the output
scale of 16 per level unit the squares grow by 256, which gives R0 = 37 x 256 = 9472.

Mode 1 is the multi-radius error for shaped 64-QAM. The nine rings of the constellation have
a^2 + b^2 in {2, 10, 18, 26, 34, 50, 58, 74, 98}. At the output scale the radii and thresholds
are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - table
     - values
   * - RR[0..8]
     - 512, 2560, 4608, 6656, 8704, 12800, 14848, 18944, 25088
   * - T[0..7]
     - 1536, 3584, 5632, 7680, 10752, 13824, 16896, 22016

Each threshold is the midpoint of two neighbouring radii. The ring is chosen by comparing m with
all eight thresholds at once and counting the thresholds passed, with no table. The
shaped-mode path (compares, ring select, 17-bit subtraction and an 8 x 17 product after the
squares) takes about 1,200 ps at SS against the 730 ps that one stage leaves, so the error unit
has three stages.

Clocks, cycles and resets
-------------------------

``clk`` runs at 1.125 GHz (0.8889 ns). ``axi_clk`` is ``clk`` divided by two outside the block,
and its rising edges coincide with every other rising edge of ``clk``. No clock is asynchronous.
The two clocks are related in timing, and paths between them are timed paths with no synchronizer.

Core edges are numbered n = 0, 1, 2 and so on, and core cycle n is the interval after edge n. A
register holds X in cycle n when it was loaded with X at edge n. AXI edge m coincides with core
edge 2m.

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each is synchronized by two
plain flops in its own domain and then used synchronously. No register has an asynchronous reset,
because the kit's scan flops have none. The core chain is::

   s1 <= rst_n, s2 <= s1              core_early_n = s2
   l1 <= s2, l2 <= l1, l3 <= l2       core_rst_n = l3, reset of the top's core registers
   tile_rst_n[t] <= core_rst_n        one flop per tile at the top, the tile's rst_n

With ``rst_n`` first sampled low at edge e, the top's core registers take their reset values at
edge e+5 and the tiles' at edge e+6. Release follows the same chain. The core reset lags the
synchronizer by three flops so that an access acknowledged just before the AXI slave sees the reset
still acts before it (interface document, Resets). The AXI chain is
``a1 <= axi_rst_n``, ``a2 <= a1``, and ``a2`` resets the AXI domain at the next AXI edge. Because
the reset pins are asynchronous, the path from each pin to the first flop of its synchronizer has a
maximum delay and no hold check.

Datapath registers have no reset. Control registers (valid bits, pointers, fill, flags, settings,
accumulators, the output register and ``out_valid``) have one. ``tap8``, ``tin``, the core copies of
the settings and the tiles' mode register load every cycle and have none. A register that has a
reset and sits behind a clock gate has its domain's reset in the gate's enable, because otherwise
the reset would not act while the gate is closed.

The AXI slave sees ``core_busy``, the OR of ``~core_early_n`` and ``~core_rst_n``, and raises no
ready while it is high. No access therefore starts on core state while the core is in reset. The
crossing of settings, commands and status between the clocks, the outcome of every collision, what
each reset does alone and each reset's minimum length are given in the interface document
(``interface.rst``).

Clock gating and scan
---------------------

Clock gates are the kit's ICGx1_ASAP7_75t_R behind ``clock_gate`` (ports ``clk``, ``enable``,
``test_enable``, ``gated_clk``), with ``test_enable`` on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - gated registers
     - enable
   * - feeder ``word_q`` and ``prev_q``
     - ``rd_valid`` or core reset
   * - tap accumulators
     - adapt, tap write acting or core reset
   * - AXI settings registers
     - write decode or AXI reset
   * - tile output register ``out_q``
     - valid at stage 4 or tile reset

Both levels have full scan. Each tile has four chains, stitched in layout. Top chain c (0 to 15)
belongs to pair p = c/4 and uses chain j = c mod 4 of each tile of the pair. It enters
``u_tile_{2p}.scan_in[j]`` from ``scan_in[c]``, continues from ``u_tile_{2p}.scan_out[j]`` into
``u_tile_{2p+1}.scan_in[j]``, and runs from ``u_tile_{2p+1}.scan_out[j]`` through the flops of the
pair's channel to ``scan_out[c]``. The tiles come first because the RTL already joins them in this
order, so the layout netlist leaves every tile pin as the RTL connects it and equivalence compares
the tile pins unchanged. Chains 16 to 19 hold the centre, with the AXI
domain on a chain of its own. No chain leaves its clock, so no lock-up latch is placed. Where a chain
passes from one tile's tree to the other's, or from a tile to the channel's registers, its hold is
closed by timing in shift mode at every corner, as the sign-off times it. In the RTL
the scan ports exist, the tiles' ``scan_out`` and the top's ``scan_out[19:16]`` are tied low, and
the chains are built in layout. In shift mode both clock ports run at 10 ns (100 MHz) with
``scan_en`` high.

Timing budgets
--------------

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 27 ps setup
and 8 ps hold uncertainty. TT is used for power and IR drop.

One core period is 889 ps. Less 27 ps of uncertainty and about 130 ps for the clock-to-output and
setup of the kit's flop at SS, a stage leaves about 730 ps for logic and wire. The three stages of
the error unit follow from this figure.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - path
     - outside
     - left inside the block
   * - ``in_*`` to input register
     - 400 ps
     - 889 - 400 - 27 = 462 ps, setup included
   * - ``out_*`` from the tiles' output registers
     - 355 ps
     - 889 - 355 - 27 = 507 ps from the register's clock
   * - ``s_axi_*`` in and out, on ``axi_clk``
     - 890 ps
     - 1778 - 890 - 27 = 861 ps each way
   * - ``clk`` to ``axi_clk`` and back
     - none
     - 889 - 27 - 50 = 812 ps setup, hold against 50 + 8 ps

The crossing paths have one core period because each is captured at the first edge of the other
clock after launch. The 50 ps is the phase window of ``axi_clk`` at the pins, modelled in the
constraints of both modes.

Floorplan
---------

The outline is a strip of 567.756 x 88.56 um (50,280 um², aspect 6.41) between the compensator on the south
and carrier-phase recovery on the north. The tiles stand in one row at y = 2.16 um in lane order
from west to east, with the centre between tiles 3 and 4::

   W | T0 > ch01 < T1 | ch12 | T2 > ch23 < T3 | centre | T4 > ch45 < T5 | ch56 | T6 > ch67 < T7 | E

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - region
     - width (um)
     - west edge x (um)
   * - west margin
     - 3.888
     - 0
   * - tiles 0 to 3
     - 55.08 each
     - 3.888, 70.848, 133.92, 200.88
   * - ch01, ch23
     - 11.88 each
     - 58.968, 189.0
   * - ch12
     - 7.992
     - 125.928
   * - centre
     - 57.672
     - 255.96
   * - tiles 4 to 7
     - 55.08 each
     - 313.632, 380.592, 443.664, 510.624
   * - ch45, ch67
     - 11.88 each
     - 368.712, 498.744
   * - ch56
     - 7.992
     - 435.672
   * - east margin
     - 2.052
     - 565.704

Tiles and register-file macros stand on a grid of 0.432 um in x and 2.16 um in y, the least common
multiple of the sites (0.054 um), the rows (0.27 um) and the M4 and M5 track pitch (0.048 um), so that
every pin of a tile or macro, mirrored or not, lies on one of the top's tracks. Each tile's west edge is
snapped down to the grid, so a channel can only narrow. The height is the 84.24 um tile with margins of
eight rows (2.16 um) on the north and south for the pin connections. The rows of these margins are cut
away above and below every tile, so that no repeater stands there. Repeaters in those rows pulled
their nets up and over the tiles on M6, which filled M6 over tile 3. The west margin lets the west pins
climb from M4 to the crossing layers before tile 0.

The tile size follows from the routed cell area and the specification's 58% utilization. The first
estimate was a tile of about 75 x 98 um for 27,000 cells, but the tile came out at 15,322 cells.
A routed tile holds about 2,590 um² of cells, taps and repair buffers, so 58% asks for a core of
about 4,465 um². The height is fixed at 84.24 um (312 rows of 0.27 um) by the M8 straps and stack
rows that the top lays over the tile, which leaves a core height of 83.16 um and a core width of
53.7 um. The core is 0.54 um inside the die on the west, south and north sides and 0.864 um inside
on the east side, where the pins are, so the die is 55.08 x 84.24 um (4,640 um², 1,020 sites wide)
and the core 53.676 x 83.16 um (4,464 um²). The strip is then eight tiles, four 11.88 um pair
channels, two 7.992 um plain channels, the 57.672 um centre and the margins, 567.756 um in all, with
the tiles in one row at an aspect of 6.4:1. The routed tile fills 58.2% of its core.

The tile's signal pins other than ``out_data`` are on its east edge on M4, with the clock pin at
mid-height. These are 637 pins on about 1,750 M4 tracks of that edge. ``out_data`` is on the
tile's north edge on M5, under the block's output pins. Even tiles are placed R0 and odd tiles MY,
so each pair faces one channel (``>`` and ``<`` above). The tap-input, filter and gradient
registers are placed in bit-ordered slices before global placement (see Register slices below).

Channels are at most 12 um wide. ch01, ch23, ch45 and ch67 (11.88 um) hold the pair sums (ch23 and
ch45 the quad sums too) and the drops of the tap and symbol nets. ch12 and ch56 (7.992 um) hold
clock buffers and repeaters only. Each reduction stage, its registers together with the adders in
their data cones, is fenced into its channel by a region made at the placement step. The regions
are inclusive, which keeps the channels open to repeaters, because the channels are also the only
repeater sites along the strip. The regions are removed once placement is done, because the clock
tree builder keeps its buffers out of them. Well-tap cells in the channels are placed by script, because
the channel rows are too short for the stock tap insertion.

The centre holds the feeder, the delay line, the accumulators, the register file and the eight-way
sum. The three elastic-buffer macros stack on its west side (MY) and the three delay-line macros on
its east side (R0), so each stack has its M4 pins facing the logic between the stacks. A macro is
8.36 x 28 um and the macros of a stack stand 28.08 um apart (13 grid steps), so a stack is 84.16 um tall
and fits the 87.48 um height of the top's core. With the
stacks 1.08 um in from the centre's edges, about 39 um of the 58 um is left for logic, and the hold
buffers of the macro pins are placed there next to the pins.

The reduction is split across the channels because M6 is the only horizontal layer that the top
may use over a tile. An 84.24 um tile has 84.24 / 0.064 = 1,316 M6 tracks, about 990 after the
router's usual 25% reserve. With the pair and quad sums in the channels the widest crossing, over
tile 3, is estimated as:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - nets over tile 3
     - count
   * - quad sum of tiles 0 to 3 (24 x 14)
     - 336
   * - broadcast taps
     - 192
   * - windows of lanes 0 to 3 and lanes 6, 7 of the previous word, feeder and delay line
     - 288
   * - AXI, reset and setting wires
     - about 110
   * - scan chains 8 to 19, in and out
     - 24
   * - total
     - about 950

On the 98 um tile first estimated that was 62% of 1,531 tracks. On the built tile it is 72% of the
1,316 tracks. Over tiles 1 and 2 it is about 850, with the 312 bits of one pair sum in place of
the quad sum, 192 window bits and 32 scan wires. The M8 power straps run along the strip and are
kept about 0.5 um wide. Each costs about 10 M6 tracks where its stacks land, and the seven straps
over a tile (three VDD and four VSS) cost about 70. That leaves about 1,246 tracks, or 935 after
the reserve, slightly fewer than the estimated 950 nets. The first global route of the top found
between 561 and 873 nets over each inner tile (see Placement results).

The pins are placed by edge:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - edge
     - where
     - ports
   * - west
     - M4
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``s_axi_*``, ``scan_en``, ``scan_in``,
       ``scan_out`` (143 pins on about 1,870 tracks)
   * - south
     - M5, under the centre
     - ``in_valid``, ``in_data[191:0]`` (193 pins over the 34 um between the macro stacks), next to
       the feeder's input registers
   * - north
     - M5
     - ``out_valid`` over the centre, ``out_data[32*l +: 32]`` over tile l

Register slices
~~~~~~~~~~~~~~~

The tap and gradient pipeline registers of the tile are placed by ``flow/register_slices.py``
before global placement. They stand in bit-ordered columns that run south to north and follow the
data flow from the east pin edge inward. Every register that the script places is FIXED, so global
placement, repair and detailed placement build the remaining logic around the columns, and every
other cell is left unplaced by the script.

The registers that load from a pin or drive one (``tap_q``, ``symbol_q``, ``delayed_q`` and
``grad_q``) are placed in three columns at the east edge, each register in the first free row at
or above its own pin. They therefore keep the pin order, with the tap byte and then the gradient
word of each tap index from south to north and the symbol and delayed windows in the middle band.
The filter and gradient products of tap index i are spread over the pin band of that index, which
runs from the first bit of its tap byte to the last bit of its gradient word. The multipliers are
then placed between the pin columns and the product columns at the height of their own taps. The
gradient products take the pair of columns nearer the edge because their rounding feeds ``grad_q``
back at the east edge. The sums lie further west, at about two thirds of the core's width from the
pin edge, and each component is centred on the six products that it adds, so the X sums are in the
south half and the Y sums in the north half. The error unit fills the west third behind the sums,
and its error fans out east to the gradient multipliers. The columns are spread this way so that the
logic between them takes the whole width of the tile at the placer's target density of 0.60, where
columns crowded at the pin edge had left the west quarter nearly empty.

Each slot is 28 sites (1.512 um) wide, which holds an SDFHx3 at any site, and no slot overlaps a
tap or endcap cell. Within a group of columns a row is filled from the east slot westward before
the next row is used. A column is given by the distance of its slot's west edge from the core's
east edge at x = 54.216 um, and its x is 54.216 um less that distance, rounded down to the 0.054 um
site grid. The table gives the 1,416 registers for ``TAPS`` = 3.

.. list-table:: Register slices of the lane tile
   :header-rows: 1
   :widths: 36 8 18 18 20

   * - register group
     - bits
     - distance (um)
     - column x (um)
     - order
   * - tap input ``u_filter.tap_q`` (stage 2)
     - 192
     - 1.620, 3.132, 4.644
     - 52.596, 51.084, 49.572
     - row of pin ``tap_in[b]``
   * - symbol window ``u_filter.symbol_q`` (stage 2)
     - 72
     - 1.620, 3.132, 4.644
     - 52.596, 51.084, 49.572
     - row of pin ``sym_in[b]``
   * - delayed window ``u_gradient.delayed_q`` (stage 8)
     - 72
     - 1.620, 3.132, 4.644
     - 52.596, 51.084, 49.572
     - row of pin ``dly_in[b]``
   * - gradient ``u_gradient.grad_q`` (stage 10)
     - 288
     - 1.620, 3.132, 4.644
     - 52.596, 51.084, 49.572
     - row of pin ``grad_out[b]``
   * - gradient product ``u_gradient.product_q`` (stage 9)
     - 360
     - 17.064, 18.576
     - 37.152, 35.640
     - band of tap index b / 15, bit 0 south
   * - filter product ``u_filter.product_q`` (stage 3)
     - 360
     - 21.600, 23.112
     - 32.616, 31.104
     - band of tap index b / 15, bit 0 south
   * - real sums ``u_filter.sum_q``, components 0 and 2 (stage 4)
     - 36
     - 35.100
     - 19.116
     - bit 0 south, X from y = 12.96 um, Y from y = 63.72 um
   * - imaginary sums ``u_filter.sum_q``, components 1 and 3 (stage 4)
     - 36
     - 36.612
     - 17.604
     - bit 0 south, X from y = 15.66 um, Y from y = 66.42 um

The script writes every site (instance, x and y in um, orientation) to a CSV file.
``scripts/check_slices.py`` compares the DEF of any later stage with that file. It fails if a
listed register is missing or unplaced, or if it lies more than 1.0 um from its site.

Layers
------

Tiles route on M1 to M5 and carry their supply straps on M5. The top routes signals on M1 to M7
and crosses the tiles on M6 (horizontal) and M7 (vertical). M8 and M9 carry the top's power mesh.

Clock tree
----------

``clk`` runs from the west pin through repeaters in ch01 and ch23 to a root buffer in the centre.
From the root, one branch runs west through a repeater in ch23 to a buffer in ch12 and one east
through ch45 to ch56. The buffers in ch12 and ch56 drive the pair channels on both sides over equal
lengths. Every clock pin belongs to one group, and each group has a local root at mid-height of its
channel or of the centre:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - clock pins
   * - ``tiles_ch01`` to ``tiles_ch67``
     - the clock pins of the two tiles of a pair, driven by the local root directly
   * - ``ch01`` to ``ch67``
     - the registers of a channel, under a tree built by the tree builder
   * - ``centre``
     - the registers, clock gates and macros of the centre, the gated branches built first

Each tile builds its own tree with an insertion delay of 167 ps at SS, read from the tile's timing
model. A tile group counts its registers at the arrival on the tile's clock pin plus that delay.
The groups are balanced by delay buffers ahead of their local roots until each lies within 12 ps of
the latest group. This is done on placement wires when the tree is built and again on the routed
wires in the ECO stage, because the estimate prices the long branches over the tiles too high. The
tree is built with the slow corner alone. ``axi_clk`` gets its tree from its pin and buffers at its
root until its mean arrival lies within 15 ps of that of ``clk``. The spread is measured over all
registers of the hierarchy from flat timing at SS and FF.

Power grid and IR drop
----------------------

There is one supply domain (VDD, VSS). The tiles' M5 straps and the channels' M5 straps (0.12 um at
1.35 um pitch) are joined to the top's M8 straps through via stacks, and M8 to M9. Each rail has two
2 um M8 rows in every 25 um, six in all, the first of each pair beside a row of bump sites and the
second 2.2 um beyond it, and a 0.5 um M8 strap in each margin above and below the tiles. The stacks
from M5 to M8 are held to 7 x 1 cuts in the channels, 7 x 3 cuts on the macros and 6 x 4 cuts on the
tiles, so that their M6 and M7 pads take few tracks over the tiles. M9 carries groups of three straps a
net in every 25 um (1.8, 2 and 1.8 um), and the bump sites lie on the 2 um strap of each group. The
second M8 row and the third M9 strap of VDD came with the narrower strip: with one row a net and two
VDD straps the top's VDD drop was 2.30% at the tiles' mid-height, between bump rows 50 um apart. M5 straps of 0.408 um at 1.35 um pitch run over the
macros and drop to their M4 supply pins. Each rail is
fed from M9 at points 25 um apart over the centre and 50 um apart over the tiles, counted from each
end of the strip so that the outer tiles have a feed near the ends. These feed points
are the top's power sources at sign-off, and the tile's own run takes as its sources the M5 points
where the top's stacks land. The strap length between stacks is then counted at the tile level.

The static drop limit of 3% per rail is split as 1% inside a tile and 2% at the top, because the
drops of the two levels add. At TT (0.70 V) that is 7 mV and 14 mV.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - estimate
   * - centre density
     - 6 macros x 2 mW on 57.67 x 88.56 um = 12 mW / 0.0051 mm² = 2.3 W/mm², about 3.1 W/mm²
       with 4 mW of logic
   * - tile density
     - 8 mW, the figure of the first 27,000-cell estimate kept as a bound, on 55.08 x 84.24 um
       = 1.7 W/mm²
   * - mesh drop with point feeds
     - grows with density x feed pitch², so the centre at 25 um gives 3.1 x 625 = 1,940 against
       1.7 x 2,500 = 4,250 for a tile at 50 um, about 0.46 of the tiles' top-level drop
   * - tile M5 strap between stacks
     - 8 mW / 0.70 V = 11.4 mA on 10 VDD straps of 83 um is 13.7 uA/um, and at about 3.9 ohm/um
       a span of 25 um drops 13.7e-6 x 3.9 x 25² / 8 = 4.2 mV (0.60%), against 16.7 mV (2.4%)
       at 50 um

The tile's ten M5 strap pairs (0.312 um, 5.4 um pitch) are centred on its core, so that about 2 um
lies between the last strap and the core edge at each end. With the last pair 4.1 um from the east
core edge, where the port registers stand, the tile's drop was 1.01% on VDD and 1.05% on VSS.

The macro power of 2 mW each is the specification's assumption for the abstract register files. The
kit's abstract timing view of the register file carries its own internal power (about 6.2 mW a macro
on the workload), which sign-off would count on top of the 2 mW. The flow and sign-off therefore read
a timing model of the project's own, written by ``scripts/regfile_liberty.py`` from the macro's LEF
pins and the abstract's timing figures and pin capacitances, with no power tables. Each macro then
counts exactly the 2 mW, and its timing is unchanged (``runs/regfile_model.rst``). Power, the static
drop and the paths through the macros rest on the abstract model and are estimates.

Size
----

The sizes below were measured at the first synthesis, at SS and 0.8889 ns. The block is smaller
than planned, at about 137,000 cells against 234,000.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 12 42

   * - level
     - planned (cells)
     - measured (cells)
     - registers
     - contents
   * - ``lane_tile``
     - 27,000 each
     - 15,322 each
     - 1,705
     - 96 small multipliers, error squares and products
   * - ``pol_tracker`` own
     - 18,000
     - 14,784
     - 3,725
     - reduction adders, 432 accumulator flops, feeder, delay-line control, register file, with
       the 8 tile and 6 macro instances counted as cells
   * - total
     - 234,000
     - about 137,000
     - 17,365
     - 8 x 15,322 + 14,770, plus six fakeregfile_64x64

Each unit synthesized alone gives:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - unit
     - level
     - cells
   * - ``tap_filter``
     - tile
     - 6,286
   * - ``error_unit``
     - tile
     - 2,416
   * - ``gradient_unit``
     - tile
     - 6,541
   * - ``input_feeder``
     - top
     - 1,222
   * - ``delay_line``
     - top
     - 514
   * - ``gradient_reduce``
     - top
     - 12,332
   * - ``axi_regfile``
     - top
     - 605
   * - ``reset_control``
     - top
     - 31

``TAPS`` was to be set after the first synthesis to come nearest 27,000 cells per tile, because it
moves the tile size most and leaves the throughput unchanged. ``TAPS`` = 3, the larger legal value,
comes nearest. No logic is added to make up the difference.

Placement results
-----------------

Both levels are placed at SS with scan flops, clock gates, on-chip variation and the setup
uncertainty, and with ideal clocks. The SLVT share is taken over the placed cells against the
specification's limit of 25%.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - level
     - worst setup slack
     - SLVT share
   * - ``lane_tile``
     - +31.2 ps
     - 18.2%
   * - ``pol_tracker``
     - -41.7 ps on the ``scan_out`` ports in functional mode, -2.1 ps on functional logic
     - 17.2%

The first global route of the top runs on the tile abstracts. No layer is used beyond its raw
capacity. The M6 nets that cross the middle of each inner tile are:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - tile
     - M6 nets
     - tracks
     - use
   * - ``u_tile_1``
     - 660
     - 1,316
     - 50%
   * - ``u_tile_2``
     - 873
     - 1,316
     - 66%
   * - ``u_tile_3``
     - 772
     - 1,316
     - 59%
   * - ``u_tile_4``
     - 698
     - 1,316
     - 53%
   * - ``u_tile_5``
     - 784
     - 1,316
     - 60%
   * - ``u_tile_6``
     - 561
     - 1,316
     - 43%

This is below the estimate of about 950 nets (62% of the 1,531 tracks of the 98 um tile first
estimated), and the most is over tile 2, not tile 3. The router still reports local overflow,
mostly over tiles 2 and 5. It is worst near x = 194 um at the east end of tile 2, where the demand
reaches 143% of what detailed routing can fill, and detailed routing has yet to clear it. The worst setup slack at global
route, before any repair, is -190 ps. It lies on long wires along the strip (scan outputs, the
per-tile reset copies and the AXI read data to the west pins), which clock-tree and post-route
repair must close.

Routed results
--------------

Both levels give SIGNOFF PASS in one ``make signoff`` from a clean checkout (run 26). The figures
below come from that run, and run 28 rebuilt the same databases. Power, the static drop and the paths through the register files rest on the
abstract register-file model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``lane_tile``
     - ``pol_tracker``
   * - die
     - 55.08 x 84.24 um, 58.2% of the core used
     - 567.756 x 88.56 um
   * - setup and hold slack, both modes, SS and FF
     - +21.4 ps, +10.5 ps
     - +26.8 ps, +10.4 ps
   * - power on the workload
     - 12.38 mW
     - 141.9 mW, the tiles included
   * - static drop, VDD and VSS
     - 0.83%, 0.87% (limit 1%)
     - 1.81%, 1.66% (limit 2%)
   * - SLVT share of the cells
     - 21.99%
     - 13.83%

Flat timing of both levels gives +15.6 ps of setup at SS and +10.8 ps of hold at FF, and the clock
arrivals at all 17,278 registers of ``clk`` spread over 49.1 ps at SS and 27.9 ps at FF. The drops of
the two levels add to 2.64% on VDD and 2.53% on VSS against 3%. The run records in ``runs/`` give the
causes of the earlier misses and the changes that closed them.

Release 1.1
-----------

Release 1.1 adds a sticky status flag, ``tap_limit``, that is set when adaptation or a tap write has
driven any tap accumulator to its rail. Without it, firmware must read every tap register to find a
step that is too large for the channel or a loop that diverges. Release 1.1 also changes bits 15:8 of
ID from 1 to 2, so software can tell the two register maps apart. The flag's rule, the new ID and what
a 1.0 layout returns are given with the register map in the interface document (Register map).
Nothing else changes at the ports in functional mode: the outputs, the 14-cycle loop, the throughput
and every other register are those of release 1.0. In shift mode, scan chain 17 holds one more flop
(546 instead of 545), so ``scan_out[17]`` delivers its data one shift cycle later, and the data of
every flop ahead of the new one on that chain arrives inverted once more, because the scan flop has
only an inverted output.

The change is made as an ECO on the routed 1.0 database of ``pol_tracker``, and the tiles do not
change. The RTL, model and testbench of release 1.0 stay as released, so make still rebuilds the 1.0
databases of both levels. The changes to them are one patch in ``eco/``, which make applies to a copy
under ``build/eco1/src``. Only ``axi_regfile`` changes in the RTL.

The ECO runs as its own stage (``flow/pol_tracker_eco1.tcl``) on the routed 1.0 top:

* The patched RTL is synthesized with the 1.0 settings. The registers whose next state changes are
  found by simulating both netlists on the same random patterns from registers, ports and macro pins
  forward (``scripts/eco_patch.py``). They are the new flag (``u_axi_regfile.flag_q[2]``) and
  read-data bits 2, 8 and 9, and the stage stops if it finds any others. The fan-in cone of each is
  taken from the new netlist down to nets whose function the 1.0 layout already carries, whatever
  their cells' flavour, drive, buffering or pin order. Of several such nets, the one with the fewest
  cells behind it is used, so that no new path starts behind 1.0 hold buffers. Register names match
  between the netlists, gate and net names do not.
* The old cones of read-data bits 2, 8 and 9, hold buffers included, lose their loads. Every gate
  left without a load is removed, repeatedly, until none remains.
* The new cells are placed at the median of the pins they connect to, which is beside the
  accumulators for the comparators and beside the AXI read path for the read-data gates. A 1.0 net
  whose other loads lose slack to the new ones and come within 40 ps of the period drives the new
  loads through a buffer of its own. Timing is then repaired at SS and FF with every 1.0 cell and
  every 1.0 net that gained no pin held fixed, so only new cells and buffers on the changed nets are
  added. Every 1.0 cell is locked while the new ones are legalized.
* The new flag is a scan flop (SDFHx1) on the same clock leaf and scan enable as ``flag_q[1]``, and it
  is stitched into chain 17 between ``flag_q[1]`` and ``flag_q[0]``.
* The nets whose pins changed are routed again by incremental global routing and detailed routing.
  Fill is inserted again, with the names and places of 1.0 wherever the rows did not change, and the
  stage writes the extracted parasitics. The GDS is merged with the tile's as for 1.0.

The ECO has its own sign-off configuration, ``pol_tracker_eco1``, with the limits of the top. It
holds the ports, pins, pin order and outline, the placement of every 1.0 cell outside the change,
the clock tree apart from the new flop, and the M8 and M9 grid, to the 1.0 database. Its own goals
are no more cells than the synthesized cones of the changed registers hold (539) and setup and hold
slack within 5 ps of the 1.0 top's sign-off margins (+26.8 ps and +10.4 ps). The run record
``runs/eco1.rst`` gives the figures.

Release 2.0, the 1200 MHz grade
-------------------------------

Release 2.0 is a speed grade of release 1.1 for a DSP that runs each subcarrier at 9.6 GBd, which at
eight symbols per clock is a core clock of 1.2 GHz. Its function is that of release 1.1 (register map,
ID 0x5054_0203, the outputs, the 14-cycle loop and eight symbols per clock), and its outline, pins,
pin order and supply points are those of release 1.0, so either grade can be placed in the same slot.
Both levels are implemented anew with their own constraints and settings, under the level names
``lane_tile_1200`` and ``pol_tracker_1200``; the modules keep their names.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clock
     - release 1.0 and 1.1
     - release 2.0
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - 833.3 ps (1.2 GHz)
   * - ``axi_clk``
     - 1,777.8 ps
     - 1,666.6 ps
   * - scan shift, both clocks
     - 10 ns
     - 10 ns

The AXI period in the grade's constraints is exactly twice the core period. At 1,666.7 ps the timer
finds no common edge of the two clocks within reach and times each crossing against the 0.1 ps
between their edges. Uncertainty, derates, the port budgets of the neighbours and every other target
are those of 1.0, in the same units.

Budgets at 833.3 ps
~~~~~~~~~~~~~~~~~~~

Less 27 ps of uncertainty and about 130 ps for the clock-to-output and setup of the kit's flop at SS,
a stage leaves about 676 ps for logic and wire, 56 ps less than at 1.125 GHz.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - path
     - outside
     - left inside the block
   * - ``in_*`` to input register
     - 400 ps
     - 833.3 - 400 - 27 = 406.3 ps, setup included
   * - ``out_*`` from the tiles' output registers
     - 355 ps
     - 833.3 - 355 - 27 = 451.3 ps from the register's clock
   * - ``s_axi_*`` in and out, on ``axi_clk``
     - 890 ps
     - 1,666.6 - 890 - 27 = 749.6 ps each way
   * - ``clk`` to ``axi_clk`` and back
     - none
     - 833.3 - 27 - 50 = 756.3 ps setup, hold against 50 + 8 ps
   * - top to tile inputs (``tap_in``, symbols, ``dly_in``, ``cfg_mode``, ``rst_n``)
     - 450 ps in the top
     - 833.3 - 450 - 27 = 356.3 ps in the tile
   * - tile ``grad_out`` to the pair sums (stage 11)
     - 600 ps in the top
     - 833.3 - 600 - 27 = 206.3 ps in the tile
   * - tile ``out_data`` to the die pin
     - 400 ps in the top
     - 833.3 - 400 - 27 = 406.3 ps in the tile

The tile's ``grad_out`` budget is set from the placed top, whose pair adders need the gradient about
160 ps after the tile's clock. At 1.0's 450 ps the tile could have used 150 ps more than the top can
give without failing its own check.

Pipeline and settings copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage table of 1.0 stands, and the loop is 14 cycles. The grade's first placement failed in the
output path, the pair, quad and eight-way sums and the accumulators, on adder form, wire and fanout
rather than on logic that another stage would split better (``runs/grade_1200.rst``). The spare cycle
and the three-input saturating add are kept in reserve. One change is made in the RTL, as the grade's
own patch (``eco/grade_1200.patch``) on top of the 1.1 patch. The core copies of ``adapt`` and
``step`` become ``SETTING_COPIES`` = 8 copies each, loaded from ``adapt_q`` and ``step_q`` in the same
cycle as the single copy of 1.0. Accumulator i reads copy i x 8 / (8 x ``TAPS``), so each copy drives
the shifters of three accumulators, and the accumulators' clock gate takes copy 0. All copies hold the
same value in every cycle, so the model, the cases and the bench of release 1.1 serve the grade
unchanged. Each copy is a scan flop, so chains 16 to 18 of the top hold more flops than in 1.1 and
deliver their data correspondingly later (integration notes, Scan chains).

Implementation
~~~~~~~~~~~~~~

The grade reuses the 1.0 floorplan, pins, power grid, fences, register slices and clock structure
scripts, driven by the grade's constraints, and builds under ``build/g1200`` (``make grade-TARGET``
runs any target of the Makefile for the grade). Its settings differ from 1.0 in three places. The
top is synthesized with a setup margin of 150 ps instead of 60 ps, because the reduction's sums cross
up to 150 um of the strip after synthesis, which the estimate does not see. The tile's SLVT recovery
after routing aims at 24% instead of 22%, with no setup margin by the router's own extraction, which
read about 20 ps less slack than sign-off on the grade tile. The tile's ``grad_out`` budget is the one
above.

Release 2.1, the 1200 MHz grade with spare cells
------------------------------------------------

Release 2.1 is release 2.0 with spare cells at both levels, so that a late fix can be made in the
metal layers alone while every cell and its place stay as taped out. Its function, register map
(ID 0x5054_0203), clocks, outline, pins, pin order and supply points are those of release 2.0, and
its sources are the 2.0 sources unchanged. Both levels are implemented anew under the level names
``lane_tile_1200_spare`` and ``pol_tracker_1200_spare``, with every target of 2.0, and build under
``build/g1200_spare`` (``make spare-TARGET``). Releases 1.0, 1.1 and 2.0 are not changed.

Changes that spares must serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - late change
     - cells it needs
   * - a settings bit in the AXI register file
     - a flop on ``axi_clk``, a NAND2 or AOI21 for its write enable, a NAND2 or NOR2 into the read
       multiplexer
   * - a status flag
     - a flop on ``clk`` (flags are sticky in the core domain and read as levels), a NAND2 or AOI21
       for the set and clear terms, a gate into the read multiplexer
   * - a gating or enable term in the settings path to the accumulators
     - a NAND2 or NOR2 with an inverter, or an AOI21 or OAI21, and a flop on ``clk`` where the term
       must be registered to keep the loop's timing
   * - a polarity or reset value
     - an inverter, an XOR2 or XNOR2 to make the polarity programmable, a NAND2 or NOR2 for a reset
       term
   * - a term in a tile's error or gradient control
     - an AOI21 or OAI21, an XOR2 and a flop on ``clk``
   * - a hold or slew fix on a port path
     - a hold cell for a short path, a BUFx2 or BUFx4 for a long or heavily loaded one

A group serves a change of about ten gates and two flops within its reach. A change the size of the
1.1 flag (539 cells) needs the base layers.

Spare groups
~~~~~~~~~~~~

A spare group holds the cells below, all in RVT, whose leakage is the lowest of the three flavours.
A change in the metal layers cannot change a flavour, and the fixes above sit on paths with slack or
are hold fixes, which want slow cells. The 15 cells of a group are counted as spares and the tie cell
is not. The composition is defined once, in ``flow/spare_group.csv``, which both the layout and the
check read.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - kind
     - cell
     - use
   * - ``flop_0``, ``flop_1``
     - SDFHx1 (scan flop)
     - a new register bit, flag or registered enable
   * - ``inv_0``, ``inv_1``
     - INVx1, INVx2
     - polarity, a constant 1 from the tie, or a buffer pair with drive
   * - ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``
     - NAND2x1, NOR2x1
     - enable, set, clear and reset terms
   * - ``aoi``, ``oai``
     - AOI21x1, OAI21x1
     - a term and a select in one cell
   * - ``xor``, ``xnor``
     - XOR2x1, XNOR2x1
     - programmable polarity, a compare bit
   * - ``buf_0``, ``buf_1``
     - BUFx2, BUFx4
     - slew and load fixes
   * - ``hold``
     - HB2xp67
     - about 24 ps at FF and 50 ps at SS on a detour of 15 um at most, since its slew reaches the
       160 ps limit at about 7 fF at SS
   * - ``tie``
     - TIELOx1
     - ties every input of the group

The spare flops are scan flops, but they are not stitched into the chains. Their D, SI and SE inputs
are tied low and QN is left open. Full scan still holds, because a spare's output drives nothing, so
no fault of the functional logic needs the spare to be observed or controlled, and the chain lengths
of 2.0 stand. The floorplan check and the scan shift test leave out exactly the spare flops (names
``spare_N_flop_K``) and fail on any other flop off the chains and on a spare flop on one. A spare
that a fix uses is joined to its nearest chain in the same metal change: the chain net between two
neighbouring flops on the same clock leaf is cut and routed through SI and QN, and SE goes to the
scan enable, which needs no base-layer change because the spare is already a scan flop. The scan
shift test and the shift-mode hold check then run on the new chain.

Ties, clocks and the optimizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is on its group's tie net, which carries nothing else, and every spare output is
left open. The combinational spares, the tie cells and the tie nets are marked dont_touch as soon as
they are created, so that no repair sizes, buffers or removes them. A tie net carries 29 inputs
within about 4 by 2 um, some 27 fF. The spare flops are not marked, because the tree builder does not
accept a dont_touch sink. Their clock pins are connected to the clock root before the tree is built,
so the tree includes them, and a fix in the metal layers never changes the tree. In the tile both
flops are on ``clk``. At the top the first flop of a group takes the clock of the register nearest to
the group centre, and the second takes ``axi_clk`` wherever an AXI register lies within 30 um, so
that a settings bit has a spare flop on its clock next to the register file.

Number and spread
~~~~~~~~~~~~~~~~~

Each level carries spares of at least 1% of its own logic cells, and every register of its own logic
lies within 30 um, Manhattan, from its cell centre to the centre of a group (the mean of the group's
spare cell centres). Own logic cells are the routed level's standard cells without spares, fill,
decaps, taps and ties, which is how the spare check counts them. The routed 2.0 levels had 20,288 in
the tile and 35,243 at the top. The flow sizes the groups at 1.2% of the cells at placement, which
leaves room for the buffers that repair adds later.

The tile takes a designed grid of 2 by 8 groups over its core, one group at the centre of each cell
of the grid. The grid cells are 26.5 by 10.3 um, so no point of the core is more than 18.4 um from a
group centre, which leaves about 10 um for legalization and covers every corner of the core whether
logic is placed there or not. The 16 groups hold 240 spares.

At the top the logic lies in the centre, in channels of up to 12 um between the tiles and in strips a
few rows wide around them, so the groups follow the registers instead of a grid. After global
placement, candidate points are taken on a 3 um grid over the core and 1 um inside each core edge,
outside every tile and register file with a margin of 1 um across and 0.3 um along the rows. The
point that brings the most uncovered registers within 24 um of it takes a group, until every
register is covered, and further groups go to the points with the most registers within 24 um until
the share is reached. The 6 um between 24 and 30 um is left for legalization.

Groups are created after global placement and the scan stitch, ahead of the first repair, so that
repair and the tree see them. Each cell is put at its group's point and detailed placement makes it
legal with the rest, so spares keep out of the register slices of requirement 11, which are fixed
before global placement, and out of the macro halos, which are placement blockages.

The spare check (``scripts/check_spares.py``) runs on the placed and the routed database of each
level: the composition of every group, the count against the share, every spare input on its tie
net and every output open, the distance rule, and on the routed database that no spare input is
driven by functional logic. It writes the spare map (instance, cell, place and group), which is a
hand-off view.

Minimum input budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.0 to 2.0 the tile's inputs had a minimum delay of 0 at the mean clock arrival of the tile's
registers. Every functional tile input is launched by a register of the top on the same tree, and
crosses the top's wire, so the top guarantees more. For each tile input the guarantee is the
earliest data arrival at the pin at FF, less the mean clock arrival of that tile's registers, in the
flat timing of the routed 2.0 hierarchy. That difference holds the top's shortest clock-to-output and
wire and the spread of the clock between the launching register and the tile.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - inputs
     - pins
     - least guarantee (ps)
     - median (ps)
   * - ``tap_in``
     - 1,536
     - 48.8
     - 112.5
   * - ``dly_in``
     - 576
     - 52.9
     - 132.4
   * - ``rst_n``
     - 8
     - 56.2
     - 64.8
   * - ``sym_in``
     - 576
     - 63.3
     - 128.2
   * - ``cfg_mode``, ``sym_valid``
     - 16
     - 74.5
     - 136.8

The tile of 2.1 takes a minimum input delay of 30 ps on all of these inputs in both modes, 18.8 ps
below the least guarantee, which leaves room for the rebuilt top's tree and placement. The scan
inputs keep 0, since in shift mode they come from the previous chain through no logic. Two checks hold
the top to the budget: the top's timing against the tile's models, whose hold figures at the tile pins
now carry the budget, so the top pads any pin that it reaches too early, and the flat timing of the
hierarchy at FF, which fails on any negative slack.

Hold cells
~~~~~~~~~~

Hold repair in 2.0 took BUFx4 and BUFx2, the only buffers that the platform's rules leave for it. The
kit's hold cells give more delay per area and leak far less, at FF and at a load of 1 fF:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - cell (RVT)
     - area (um2)
     - delay at FF (ps)
     - ps per um2
     - leakage (rel.)
   * - BUFx2
     - 0.073
     - 14.7
     - 202
     - 3.1
   * - BUFx4
     - 0.102
     - 20.0
     - 196
     - 5.4
   * - HB1xp67
     - 0.058
     - 16.2
     - 278
     - 1.2
   * - HB2xp67
     - 0.073
     - 24.2
     - 333
     - 1.0
   * - HB3xp67
     - 0.087
     - 33.2
     - 380
     - 1.0
   * - HB4xp67
     - 0.102
     - 43.2
     - 423
     - 1.0

Hold repair in 2.1 may use only HB1xp67 to HB4xp67 in RVT. At SS they are about twice as slow as at
FF, which the repair sees, since it checks setup at both corners before it pads a path, and setup
repair may later size one up to a buffer. Their slew limits them to short nets, which is where hold
repair puts them. The platform bars fractional drives for pin access, and these four routed with no
violation at both levels.

Hold at the top
~~~~~~~~~~~~~~~

At the 2.0 top, 1,249 hold buffers stand behind the input ports, whose minimum delay of 0 is the
specification's and stays. Of the others, the clock tree stage at FF shows four causes:

- crossings from ``axi_clk`` into ``clk`` registers (447 endpoints, down to -77 ps), from the AXI
  clock window of 100 ps and the derate on two trees with no common path, both the specification's.
  The balance of ``axi_clk`` is made at SS, where its root's buffer chain matches the ``clk`` trunk,
  and at FF the chain is faster than the trunk's wires, so ``axi_clk`` leads there;
- the register files' inputs, which need 50 ps of hold in the kit's model, while the files took
  their clock from leaves about 57 ps after the feeder registers that write them;
- the tiles' ``grad_out`` into the pair adders and the quads into the eight-way sum, between trees
  whose only common part is the trunk, so the derate acts on 300 ps or more of latency on each side;
- the centre's other registers, where registers behind clock gates come out about 50 ps after the
  free ones under a skew bound of 70 ps.

In 2.1 the register files hang on their group's local root, each through one BUFx12f beside its
clock pins, ahead of the leaves, which removes the second cause and starts the reads earlier. The
crossings, the tree-to-tree paths and the gated registers keep hold repair, now with hold cells. A
skew bound of 30 ps and a later ``axi_clk`` were tried and withdrawn (``runs/spare_1200.rst``).

Scan outputs
~~~~~~~~~~~~

The scan outputs are tied when the ports get their buffers, so the chain's last flop drove its
``scan_out`` port and its own loads on one net, and only a buffer from repair kept 2.0 within the
port-buffer rule. In 2.1 the stitch puts a BUFx2 between the last flop and each ``scan_out`` port.

Tile placement
~~~~~~~~~~~~~~

The routed 2.0 tile leaves a corner of about 13 by 23 um in the south-west with no logic, and the
west edge is thin elsewhere too. Global placement runs before repair, when the movable cells need a
density of only 0.50 over the free rows (the placer's minimum feasible density), and its target of
0.60 is an upper bound, so about a sixth of the free rows may stay empty. The empty part gathers where
nothing pulls: the pins are on the north and east edges and the register slices stand in columns at
15 to 55 um. Repair then grows the cells to 57% of the core where they already are. A target of 0.58
with a tighter overflow (0.05 instead of 0.10) left the corner empty. The 2.1 tile is placed at a
target of 0.52, just above the minimum feasible density, which spreads the logic over the whole core
ahead of repair, and the spare grid covers the corner either way. Utilization is the floorplan
check's figure, cell area with taps over the core.

Release 2.2, the limit hold
---------------------------

Release 2.2 lets adaptation stop by itself when an accumulator reaches a rail, so that a filter is not
left running on a saturated tap until software next reads STATUS. CTRL bit 3, ``limit_hold``, is a
read-write bit with reset value 0. While ``limit_hold`` and STATUS ``tap_limit`` are both 1, every
core copy of adapt is 0, so no accumulator takes an update, exactly as if adapt were 0. Tap writes
still act, the outputs keep flowing with the held taps, and the AXI register ``adapt`` keeps the value
written to it and reads back so. Adaptation resumes when ``tap_limit`` is cleared with no accumulator
left on a rail, or when ``limit_hold`` is written 0. ID reads 0x5054_0300 + ``TAPS`` (0x5054_0303),
and with ``limit_hold`` at 0 the block behaves exactly as release 2.1. The outputs, the 14-cycle loop
and the throughput of eight symbols a clock do not change.

Stop and resumption
~~~~~~~~~~~~~~~~~~~

The core copies of adapt load every core cycle from the AXI registers and the flag::

   adapt_c(n+1) = adapt(n) & ~(limit_hold(n) & tap_limit(n))

Here ``adapt(n)`` and ``limit_hold(n)`` are the AXI registers as they stand in core cycle n,
``tap_limit(n)`` is the flag held in cycle n, and stage 14 uses ``adapt_c(n)`` in place of the adapt
copy of release 2.1. With the flag's rule ``tap_limit(n+1) = event(n) | (tap_limit(n) & ~clear(n))``
this gives the cycles below, for ``limit_hold`` at 1 unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - cause
     - effect on the updates
   * - limit event in core cycle n (an accumulator on a rail)
     - The updates of cycles n and n+1 still act, two after the event. The copies are 0 from cycle
       n+2, and the accumulators hold from cycle n+3.
   * - tap write of a rail value acting in cycle h
     - The accumulator is on the rail in cycle h+1, which is the limit event, so the updates of h+1
       and h+2 act and the copies are 0 from h+3.
   * - clear of ``tap_limit`` acting in cycle h, no accumulator on a rail in cycle h
     - ``tap_limit`` is 0 in cycle h+1 and the first update acts in cycle h+2.
   * - clear of ``tap_limit`` acting in cycle h, an accumulator still on a rail in cycle h
     - The event of cycle h sets the flag again, so the copies stay 0 and nothing resumes.
   * - ``limit_hold`` written 0 at AXI edge H (core edge h)
     - The first update acts in cycle h+1, as for a write of adapt.
   * - ``limit_hold`` written 1 at AXI edge H while ``tap_limit`` is 1
     - The update of cycle h still acts and the copies are 0 from cycle h+1.

While held, the accumulators do not move, so an accumulator that was on a rail stays there and the
limit event repeats every cycle. Software resumes by writing the taps off the rails, or by writing
``limit_hold`` 0, and then clearing ``tap_limit``. A tap write acting in cycle h moves its accumulator
from cycle h+1, so a clear acting in a later cycle finds it off the rail.

A core reset clears ``tap_limit`` at edge e+5 and leaves ``limit_hold`` as written, so the copies
follow adapt again from cycle e+6, while the accumulators hold their reset taps until the reset ends.
An AXI reset returns ``limit_hold`` to 0 and adapt to 1 at AXI edge a+2, with the other CTRL fields,
and the core adapts from core cycle 2(a+2)+1 while ``tap_limit`` keeps its value. A mode or step
change while held takes effect as in release 2.1: the error units use the new mode from cycle h+2 and
the outputs follow it, and the new step is used by the first update that acts after resumption.

Gate-level change
~~~~~~~~~~~~~~~~~

Release 2.2 is made in the metal layers of the routed 2.1 top (``pol_tracker_1200_spare``) with its
spare cells, and the tiles are those of 2.1. The sources of 2.1 stay as taped out, and the change is
one patch of its own (``eco/limit_hold.patch``), which make applies on top of the 1.1 and 2.0 patches
to a copy under ``build/eco2/src``. The patched RTL is synthesized with the 2.1 settings, for the
equivalence check and to find the change. The layout takes only cells that the 2.1 top already holds.

The change is found by ``scripts/eco_spares.py``. Both netlists are simulated on the same random
patterns, with register outputs, ports and macro outputs as inputs. The registers whose next state
differs are the new ``limit_hold_q``, the eight copies ``adapt[0..7]`` and ``s_axi_rdata[3]`` and
``[8]``, and the stage stops if it finds any others. The functions that the change may use are the
nets at the edge of the new netlist's changed cones that the routed netlist carries, in either
polarity. Every net up to 16 cells behind a group of changed registers is tried as the cut, whose
loads towards the group then take a new net. The pattern that the new net must carry follows from
simulating the group's cone with the cut at 0 and at 1. The cut that the fewest spares can drive wins,
and among those the one farthest from the registers, so the cells between the cut and the registers
stay on the path, hold buffers included. XOR2 and XNOR2 are used only where no other gate serves,
because they pass a term that only the patterns show to be exclusive. Each spare is the nearest unused
one of the 2.1 spare map, and a flop is taken from the tree of its register's clock. A spare gate
drives two loads at most, and more go behind the group's BUFx4. Logic behind a cut that leads to no
changed register keeps its old input, from a net that carries the same pattern ahead of the cut. The
whole patched netlist is then simulated again and must equal the synthesized one at every register
input.

.. list-table:: The change, in spare groups 17 and 1 at the centre
   :header-rows: 1
   :widths: 24 22 54

   * - function
     - spare
     - connections
   * - ``limit_hold`` register
     - ``spare_17_flop_1`` (SDFHx1)
     - D from the net that already carries ``data_q[3]`` and the AXI reset (the next state of
       ``start_q[3]``). The clock moves from an AXI leaf that clocks only spares to the CTRL
       registers' gated clock, as ``limit_hold_q`` is clocked in the RTL. QN carries the inverse.
   * - stop, ``limit_hold & tap_limit``
     - ``spare_1_nor_0`` (NOR2)
     - the QN of ``flag_q[2]`` and of the new register
   * - ``adapt & ~stop``
     - ``spare_1_nor_1`` (NOR2) and ``spare_1_buf_1`` (BUFx4)
     - the QN of ``adapt_q`` and the stop, driving the four hold chains to ``adapt[0..7]``, which are
       cut from the inverter on ``adapt_q``. The CTRL read keeps that inverter on both of its inputs.
   * - CTRL bit 3 read
     - ``spare_17_oai`` (OAI21)
     - the new register's QN, the inverse of the CTRL decode and the AND4 term of read data bit 3.
       It replaces that term's inverter at the read multiplexer, giving ``read_value[3] |
       (is_control & limit_hold)``.
   * - ID bit 8
     - ``spare_17_nand_0`` (NAND2)
     - the AND5 term of read data bit 8 and the inverse of the ID term that bit 9 already uses, so
       bit 8 reads that term too. It replaces an inverter at the head of the hold chain into
       ``s_axi_rdata[8]``.

The new flop joins scan chain 19 behind ``adapt_q``, ahead of ``clear_command``, in the same metal
change. Its SE takes ``adapt_q``'s scan enable. The chain holds one flop more, and the data of every
flop ahead of the new one arrives inverted once more, since the scan flop has only an inverted
output. Two inverters lose their loads and stay in place, since they are in the base layers. Their
inputs keep switching with the read path, so they add a few femtofarads and their leakage, and they
do not join the spare map, because their inputs are functional nets.

The stage (``flow/pol_tracker_eco2.tcl``) reads the routed 2.1 database, checks that each spare is
unused, makes the connections of the change list, and stops if any cell is added, removed, moved or
swapped. Every net whose pins changed is routed again by incremental global routing and detailed
routing on M2 to M7, since two of the nets that the change cuts ran on M6 and M7 in 2.1. The supply
grid on M8 and M9 and the vias V7 and V8 do not change. Fill stays as it is.

The change has its own sign-off configuration, ``pol_tracker_1200_eco2``, which includes the limits of
2.1 unchanged. Its frozen check holds the ports, pins, pin order, outline, placement, base layers and
clock tree to the routed 2.1 top, except the clock of the used spare flop, and the layers V7 to M9.
Its own goals are no cell added, removed, moved or resized, setup and hold within 5 ps of the 2.1 top's
sign-off margins (at least +17.6 ps and +5.2 ps) and power within 1% of 2.1's 151.8 mW (153.3 mW).

Release 2.3, the low-power base of the grade
--------------------------------------------

Release 2.3 builds both levels of the 1.2 GHz grade anew (``lane_tile_1200_lp``,
``pol_tracker_1200_lp``) with the register map, clocks, outline, pins, pin order and supply points of
release 2.2, and takes back power and margin. ID reads 0x5054_0400 + ``TAPS``
(0x5054_0403), so that software can tell it from 2.2. The loop is 14 cycles and the throughput eight
symbols a clock. The sources are those of 2.2 with three patches of their own: the new ID with its
cases, the clock gates of the tap registers below, and the rounded step shift.

Releases 1.0 to 2.2 take ``acc - (sum8 >>> s)`` at stage 14, a shift that rounds towards minus
infinity. On average it subtracts half an LSB too little in every update whose shifted-out bits are
not all zero, and the gradient that pulls an accumulator back is scaled by 2^-s, so an accumulator
comes to rest only where the mean gradient sum is about 2^(s-1). At the reset step of 8 that is
several tap steps from the solution, and a converged, clean 64-QAM signal loses its quality within a
few thousand cycles. Release 2.3 rounds the shift half to even, and the round-up enters the existing
subtraction as its carry, so the stage keeps its timing. Its outputs equal those of 2.2 until the
first update whose rounding differs.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The table gives the power of the 2.1 tile and of the 2.2 top's own cells on the workload, as the
sign-off power check computes it (typical corner, extracted wires), by kind. Repair buffers are the
buffers that timing and design repair add, port buffers those on the ports, and hold cells the hold
delay cells. The top's register files are 2.0 mW each by the specification, and each tile counts with
its own run. The full tables, by unit and by repaired net, are kept in the run record.

.. list-table:: Power on the workload in mW, 2.1 tile and 2.2 top (estimates)
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - kind
     - tile cells
     - tile mW
     - top cells
     - top mW
   * - clock tree
     - 86
     - 1.08
     - 458
     - 4.56
   * - registers
     - 1,705
     - 3.88
     - 3,761
     - 7.96
   * - logic
     - 13,962
     - 6.22
     - 12,730
     - 3.57
   * - repair buffers
     - 3,103
     - 1.85
     - 14,690
     - 15.35
   * - hold cells
     - 158
     - 0.02
     - 2,365
     - 0.33
   * - port buffers
     - 570
     - 0.33
     - 345
     - 0.36
   * - spares and ties
     - 256
     - 0.05
     - 416
     - 0.07
   * - total of own cells
     -
     - 13.43
     -
     - 32.33
   * - eight tiles and six register files
     -
     -
     -
     - 119.5

Leakage is 0.04 mW of the tile and 0.08 mW of the top at the typical corner, so the threshold voltage
counts only through speed and capacitance. At the top, repair buffers carry nearly half of the power:
4,514 repaired nets hold 14,690 of them. The reduction's own nets (pair sums into the quad adders
across 130 um, quad sums into the centre) hold 4,328 with 7.1 mW, and the nets from the delay line and
the feeder to the tiles, up to 440 um long, hold 3,700 with 5.6 mW, about nine a net. Each of these
nets crosses the tiles on M6, the only horizontal layer over them, yet the repairs priced them with the
average signal wire (32 ohm/um) at placement and buffered them for it. The tap broadcast holds 2,459
buffers but only 0.06 mW, because the taps seldom move. In the tile, the tap-input register (192
flops) takes 0.28 mW, all of it clock power, for the same reason.

Plan
~~~~

Each step and its expected saving, with the derivation:

Tap registers on gated clocks
   The tiles' tap-input register and the centre's tap broadcast register load only when their input
   differs from what they hold, through a clock gate whose enable is that compare (and reset). The
   compare's inputs move as seldom as the taps, so it costs little. Saving about 0.25 mW a tile and
   0.25 mW at the top, 2.3 mW at the top with its tiles. The enable path into the tile starts at the
   ``tap_in`` budget (450 ps) and adds about 130 ps of compare at SS, within the 833 ps period.

Top clock trunk
   The trunk runs from the west pin along the strip on M6, with M7 for its turns, at twice the
   width and spacing, and its repeaters are BUFx12f. At SS, BUFx12f gives 20.7 ps plus 0.555 ps/fF,
   with 2.2 fF at its input; M6 gives 11.9 ohm/um and 0.176 fF/um. A stage of length L then takes
   about 21.9 + 0.098 L + 7.9e-4 L^2 ps, so the best reach is 166 um at 0.36 ps/um, and anything
   from 120 to 200 um is within 2% of it. Repeaters can stand only in the channels and the centre, so
   the stages are: a repeater beside the pin, one in ch12 (128 um), two side roots in the centre (155
   um), one in ch12 and one in ch56 (155 um), and from these the local roots of ch01, ch12 and ch23, or
   ch45, ch56 and ch67, 65 um away. Every pair root and every channel root is then at the same depth
   and length from the pin. Estimated insertion at SS: 25 ps at the port, 47, 56, 56 and 44 ps for the
   stages, 25 ps to the tile pins, 255 ps in all, and with the tile's own 166 ps about 420 ps to the
   tiles' registers (2.1: 613 to 649 ps). The trunk is built before the tree builder, its repeaters are
   held, its nets keep to M6 and M7, and the channel and centre groups are balanced to the tiles with
   delay cells at their local roots as in 2.1. The 2.1 trunk carried 5 slew-repair buffers and up to
   two delay cells on each pair root; the planned one carries none, which saves about 0.3 mW in delay
   cells and in the AXI balance that follows the shorter core insertion.

Long nets
   The long nets between the centre, the pair channels and the tiles get repeaters by plan: BUFx6f
   (1.16 ps/fF, 1.1 fF in) at the channel nearest to each 130 um of the way, on M6 and M7. Such a stage
   takes about 47 ps plus 13 ps of wire, so the widest net (440 um) needs three repeaters and about 250
   ps, and a pair sum into its quad adder one repeater in ch12 or ch56. The nets keep these layers in
   the estimates of every repair, so that timing repair sees the wire that they will have. Expected:
   the 14,690 repair buffers fall to about 7,000, which saves about half of their internal power (6.0
   mW) and a tenth of their switching (9.3 mW), about 4 mW. The reduction's pair and quad adders stay
   in their channels (the fences of 2.0), which is the data flow.

Sizing and threshold voltage
   With the slack that the trunk returns, cells with slack are made smaller after routing, and SLVT
   cells go back to LVT until each level is at most 24% SLVT (limit 25%). Expected 0.1 to 0.2 mW a tile.

Hold cells and spares
   Hold cells stay at their cause as in 2.1 (HB1 to HB4, register files on the local roots), and both
   levels keep the 2.1 spare plan: its composition, at least 1% of own cells, every register within 30
   um of a group, with the spare check.

.. list-table:: Power budget in mW (estimates)
   :header-rows: 1
   :widths: 40 15 15 15

   * - step
     - tile
     - top, own cells
     - top, total
   * - 2.1 tile and 2.2 top
     - 13.43
     - 32.33
     - 151.8
   * - tap registers on gated clocks
     - -0.25
     - -0.25
     - -2.25
   * - top clock trunk and balance
     -
     - -0.3
     - -0.3
   * - long-net repeaters
     -
     - -4.0
     - -4.0
   * - sizing and threshold voltage
     - -0.15
     - -0.3
     - -1.5
   * - expected
     - 13.03
     - 27.5
     - 143.8
   * - goal
     - 13.2
     -
     - 146.0

Changes after the review
~~~~~~~~~~~~~~~~~~~~~~~~

The review of the plan (review table, R55 to R68) changed four things before the first layout. The
tile has a clock gate for each of its 24 taps, with an 8-bit compare each, since one gate behind a
compare of all 192 bits misses its enable setup by 85 to 185 ps at SS. The centre's broadcast keeps
its free clock, since the enable behind the rounding would miss by 180 to 290 ps and a late enable
breaks the bit-exact outputs. The trunk's nets are held as well as its repeaters, and only the
balance's delay cells at the local roots are let onto its branches. The insertion is the arrival
midway between early and late, free of derates and of the ``axi_clk`` window, as the port budgets
take it.

As built
~~~~~~~~

The trials that decided the flow are in the run record. The long-net plan did not hold: with its nets
kept to M6 and M7, global routing was over capacity on 28% of the die (147% near the centre) and the
route stage added 28,634 slew buffers, and without the layers the repairs added more buffers around
the repeaters than they took away. Pricing the placement wires on M5 cut the placement's buffers by a
third, but the later stages put them back (14,470 repair buffers, 33.3 mW of own cells). Pricing
placement and repairs by the workload's activity saved 0.22 mW in the tile and 0.23 mW at the top, but
the top then missed setup. Power recovery after the clock tree made no change at a 20 ps margin. The
flow that was kept is the plan's trunk, the tap gates, the tile priced by the workload with its clock
leaves at a 60 ps slew aim (78 clock buffers in place of 98), a spare reach of 26 um at the top's
placement, and an ECO step that takes a long run of slew-repair buffers off a path that misses setup
and buffers its net afresh. The trunk brings the clock to the tiles' pins at 334 to 346 ps and to every
register by 484.1 ps at SS (2.2: 613 to 649 ps), with a spread of 40.1 ps, and it carries its six
repeaters and the balance's delay cells alone.

.. list-table:: Power on the workload in mW, before and after (estimates)
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - kind
     - tile 2.1
     - tile 2.3
     - top 2.2, own cells
     - top 2.3, own cells
   * - clock tree
     - 1.08
     - 1.12
     - 4.56
     - 4.39
   * - registers
     - 3.88
     - 3.57
     - 7.96
     - 8.00
   * - logic
     - 6.22
     - 6.31
     - 3.57
     - 3.75
   * - repair buffers
     - 1.85
     - 1.87
     - 15.35
     - 15.27
   * - hold cells, port buffers and spares
     - 0.40
     - 0.41
     - 0.76
     - 0.62
   * - pins of the tiles and register files
     -
     -
     - 0.13
     - 0.11
   * - total
     - 13.43
     - 13.27
     - 32.33
     - 32.13
   * - goal
     -
     - 13.2
     -
     -

With its tiles and register files the 2.3 top comes to about 150.3 mW (2.2: 151.8 mW, goal 146.0 mW),
and both power goals were open on that layout. The gates take 0.31 mW of register power out of each tile, but the
tile's new synthesis has 930 more logic cells and the gates add 0.04 mW of clock tree, so the tile
gains 0.16 mW, and its route stage moves it by 0.15 mW from run to run. At the top, the repair buffers
that timing closure needs carry 15 to 16 mW in every attempt. The tile's utilization is 61%, over the 58% within
one point of the floorplan target, for the same synthesis.

The release was finished on that flow with three changes (review table, R69 to R73). The tile is
synthesized at high effort, which maps the same RTL to the 2.1 tile's 2,139 um2 where the default
effort gave 2,219 um2, and it reads 58.8% utilization with the tap gates kept, since without them it
would read 13.22 mW. Flat timing of the hierarchy is held to +10 ps of setup at SS and +5 ps of hold at
FF on the router's parasitics, which carry 8% more wire capacitance than the sign-off command's. The
top's placement and tree stages can price signal wires on one layer; on M6 that saved 2.1 mW of the
top's own cells but took the clock insertion over 500 ps, so no release sets it.

With the step shift rounded (Release 2.3 above) the taps hold still on a converged signal, so the
tile's tap gates and filter switch less, and the top was laid out again for the rounding logic.

.. list-table:: Power on the workload in mW of the finished 2.3 levels (run 82, estimates)
   :header-rows: 1
   :widths: 40 20 20

   * - kind
     - tile
     - top, own cells
   * - clock tree
     - 0.95
     - 4.09
   * - registers
     - 3.44
     - 7.99
   * - logic
     - 5.82
     - 4.08
   * - repair buffers
     - 2.07
     - 15.62
   * - hold cells, port buffers and spares
     - 0.40
     - 0.58
   * - pins of the tiles and register files
     -
     - 0.13
   * - total
     - 12.68
     - 32.49
   * - goal
     - 13.2
     -

With its tiles and register files the finished top comes to 145.95 mW against its goal of 146.0 mW,
and both goals are met. The hierarchy's flat setup is +16.6 ps at SS and its hold +7.8 ps at FF, the
clock reaches the latest ``clk`` register at 489.9 ps at SS, and the sign-off reads +21.2 ps of setup
and +7.8 ps of hold at the tile and +25.2 ps and +10.3 ps at the top.
