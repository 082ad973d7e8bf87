Polarization tracker interface
==============================

The block has two clock domains. The core domain on ``clk`` carries the symbol stream, the taps and
the status flags. The AXI domain on ``axi_clk`` holds the AXI4-Lite slave and the settings. Cycle
and edge numbers follow the specification (``specification.rst``, core cycle n follows core edge n,
and AXI edge H is core edge h = 2H). Formats, packing and the arithmetic are given there as well.

Ports
-----

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``axi_clk``
     - in
     - 1
     - ``clk`` divided by two, rising edges on every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate, low in functional mode
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs (low in the RTL, chains built in layout)

.. list-table:: Symbol stream (``clk``)
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``in_valid``
     - in
     - 1
     - ``in_data`` holds a word in this cycle
   * - ``in_data``
     - in
     - 192
     - eight symbols, lane l at ``[24*l +: 24]`` = {Y.Q, Y.I, X.Q, X.I}, 6 bits each
   * - ``out_valid``
     - out
     - 1
     - ``out_data`` holds a new word in this cycle
   * - ``out_data``
     - out
     - 256
     - eight symbols, lane l at ``[32*l +: 32]`` = {Y.Q, Y.I, X.Q, X.I}, 8 bits each

.. list-table:: AXI4-Lite slave (``axi_clk``)
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``s_axi_awaddr``
     - in
     - 8
     - write byte address, bits [1:0] ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ignored, every write is whole-word
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 8
     - read byte address, bits [1:0] ignored
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - read response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake

Every ready and response output comes straight from a flop, with no combinational path from an
input.

Symbol stream
-------------

The input has no back-pressure. A word is taken in every cycle that ``in_valid`` is high and the
core is out of reset. Words wait in the elastic buffer until the fill reaches the start level, and
a word that finds the buffer full is dropped and flagged as overflow. ``out_valid`` is high in the
cycle in which ``out_data`` holds a new word. Between valid words ``out_data`` keeps the last word,
and after a core reset it is 0.

Register map
------------

Addresses are byte addresses. Bits [1:0] of the address and ``s_axi_wstrb`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 16 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x5054_0100 + ``TAPS``
     - constant (0x5054_0103 for ``TAPS`` = 3)
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0001
     - [0] adapt, [1] mode, [2] hold
   * - 0x08
     - STEP
     - RW
     - 0x0000_0008
     - [3:0] step shift s
   * - 0x0C
     - START
     - RW
     - 0x0000_0020
     - [5:0] start level S, 1 to 63
   * - 0x10
     - STATUS
     - RW1C
     - 0x0000_0000
     - [0] overflow, [1] underflow
   * - 0x40 + 4i
     - TAP i
     - RW
     - see below
     - accumulator i, i < 8 x ``TAPS`` (24)

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - field
     - meaning
   * - adapt
     - 1 lets the accumulators update every cycle by ``sum8 >>> s``
   * - mode
     - 0 selects the per-rail error, 1 the multi-radius error
   * - hold
     - 1 stops the feeder reading. No underflow is flagged and words collect in the buffer.
   * - s
     - the update is the eight-way gradient sum shifted right by s (0 is the largest step)
   * - S
     - the fill at which the feeder starts reading, and starts again after an underflow
   * - overflow
     - a word arrived when the buffer held 64 words
   * - underflow
     - the feeder had started, was not held and found the buffer empty
   * - TAP i
     - 18-bit accumulator with tap index i (see the specification), sign-extended to 32 bits
       on a read. The reset value is 65536 for the real part of the centre tap of xx and yy and
       0 for the others.

Register bits not listed read as 0. The status flags live in the core domain and are sticky. With
event(n) the overflow or underflow event of core cycle n and clear(n) the clear command acting in
cycle n, ``flag(n+1) = event(n) | (flag(n) & ~clear(n))``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - address
     - write
     - read
   * - ID
     - no change, SLVERR
     - the constant, OKAY
   * - CTRL, STEP
     - the fields are written, other bits ignored, OKAY
     - the fields, OKAY
   * - START
     - a value of 1 to 63 is written, OKAY. Any other 32-bit value leaves S unchanged, SLVERR
     - S, OKAY
   * - STATUS
     - each flag whose ``wdata`` bit is 1 is cleared, OKAY
     - the flags held in core cycle h+1, OKAY
   * - TAP i
     - accumulator i takes ``wdata[17:0]``, OKAY
     - accumulator i held in core cycle h+1, OKAY
   * - any other address
     - no change, DECERR
     - 0, DECERR

Response codes are OKAY 2'b00, SLVERR 2'b10 and DECERR 2'b11. Every address from 0x14 to 0x3C and
from 0x40 + 32 x ``TAPS`` to 0xFC is unmapped.

AXI timing
----------

The slave serves one transaction at a time, and reads and writes never overlap. If a write (both
``awvalid`` and ``wvalid``) and a read are pending when it is idle, the write goes first. An access
is allowed when the slave is idle, the AXI domain is out of reset and ``core_busy`` is low. The
table gives the AXI edges of an access whose valid signals are raised just after edge E0.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - AXI edge
     - write
     - read
   * - E0+1
     - ``awvalid`` and ``wvalid`` sampled high, ``awready`` and ``wready`` set
     - ``arvalid`` sampled high, ``arready`` set
   * - H = E0+2
     - handshake, address and data captured, CTRL, STEP or START written, or the command level of
       a TAP or STATUS write set for one AXI cycle, readies cleared
     - handshake, ``araddr`` captured, ``arready`` cleared
   * - H+1
     - ``bvalid`` set with ``bresp``, held until ``bready``
     - ``rvalid`` set with ``rdata`` and ``rresp``, held until ``rready``

The valid signals must stay high until the handshake, as AXI requires. The slave is idle again
after the B or R handshake, and an access whose valid signals are sampled at a later edge is served
as from idle. While ``core_busy`` is high the slave raises no ready for any address, and a waiting
access gets its ready at the first AXI edge at which ``core_busy`` is seen low.

Transfers between the clocks
----------------------------

No one-cycle pulse crosses between the domains. Core events are held as sticky flags in the core
domain and read as levels, and each AXI command acts in exactly one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - transfer
     - direction
     - rule
   * - settings (CTRL, STEP, START)
     - AXI to core
     - A core copy of each setting loads from the AXI register every core cycle. A setting written
       at AXI edge H is used by the core from core cycle h+1. The mode passes one more register in
       each tile and is used by the error units from core cycle h+2.
   * - commands (tap write, status clear)
     - AXI to core
     - The command is a level for exactly one AXI cycle, from H to H+1. The core acts on it in the
       one core cycle h that starts at an AXI edge, so its effect holds from core cycle h+1.
   * - tap and status read
     - core to AXI
     - ``rdata`` loads at AXI edge H+1 the value that the core register holds in core cycle h+1.
   * - ``core_busy``
     - core to AXI
     - The OR of ``~core_early_n`` and ``~core_rst_n``, the outputs of two core flops, goes
       straight into the slave's ready logic at each AXI edge.

The core finds the cycle that starts at an AXI edge from a phase bit. ``axi_tick`` is an AXI-domain
flop (reset 0) that toggles at every AXI edge while the AXI domain is out of reset, the core loads
``ph_q <= axi_tick`` every core cycle, and ``phase = ph_q ^ axi_tick`` is 1 exactly in the core
cycle that starts at an AXI edge. A command is taken when it is set and ``phase`` is 1. An AXI
reset clears every command level and stops ``axi_tick``, so no command acts, and a core reset
never creates one.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - tap write and accumulator update in one core cycle, same accumulator
     - The write wins. The accumulator holds ``wdata[17:0]`` in the next cycle and that cycle's
       update is lost for it. The other accumulators update normally.
   * - tap write or update and core reset in one core cycle
     - The reset wins and the accumulator takes its reset value.
   * - tap write while adapt is 0
     - The write acts as usual.
   * - status event and clear in one core cycle
     - The set wins and the flag stays 1.
   * - elastic buffer read and write of one entry
     - Never happens. The pointers differ by the fill modulo 64, a read needs a fill above 0 and a
       write a fill below 64. A word is read at the earliest one cycle after it is written.
   * - delay line read and write of one entry
     - Never happens. The read address is 4 entries behind the write address in every cycle.
   * - word arriving at a fill of 64 while a word is read
     - The word is dropped and overflow is flagged. The write decision uses the fill at the start
       of the cycle.
   * - word arriving at a fill of 0 after the feeder has started, not held
     - Underflow is flagged, the word is written and reading starts again when the fill reaches S.
   * - setting changed in mid-traffic
     - adapt and step act on the update in core cycle h+1, hold and S on the feeder in core cycle
       h+1, and the mode on the words at stage 7 from core cycle h+2.
   * - write and read pending together
     - The write is served first.
   * - access during a core reset
     - The access waits with its ready low and is served in the first allowed cycle after.
   * - access whose handshake falls as a core reset begins
     - See Resets below.
   * - AXI reset during a transfer
     - The transfer is abandoned. No register or command changes and no response is given.

Resets
------

Each domain can be reset alone. Both clocks must run throughout a reset, because every register
takes its reset synchronously. In the rules below e is the core edge at which ``rst_n`` is first
sampled low, r the one at which it is first sampled high, and a and a' the same AXI edges for
``axi_rst_n``.

A core reset returns the core to its reset state while the AXI settings keep their values:

* The top's core registers take their reset values at edge e+5 and the tiles' at edge e+6. The
  accumulators return to their reset taps, the status flags to 0, the feeder to an empty and
  unstarted buffer, every valid bit and ``out_valid`` to 0 and ``out_data`` to 0.
* Input words are discarded without an overflow flag while the core is in reset. The first word
  taken is the one sampled at edge r+5, when the top runs again. The tiles run from edge r+6.
* ``core_busy`` is the OR of the early and the late core reset, so it is high from core cycle e+1
  to core cycle r+3 and low from r+4. The slave raises no ready meanwhile, so a waiting access gets
  its ready at the first AXI edge at or after core edge r+5.
* An access whose ready was raised before ``core_busy`` was seen completes with OKAY. The last such
  handshake h is at core edge e+2 when e is even and e+3 when e is odd. A write acts at the next
  core edge (e+3 or e+4), before the reset values at e+5. A read returns the value held in cycle
  h+1, also before the reset. No acknowledged access is lost.

An AXI reset returns the AXI domain to its reset state while the core keeps running:

* At AXI edge a+2 the slave becomes idle with every ready and valid output low, CTRL, STEP and
  START take their reset values and the command levels and ``axi_tick`` are cleared.
* The core uses the reset settings (adapt 1, mode 0, hold 0, step 8, S 32) from core cycle
  2(a+2)+1, and the tiles' error units use mode 0 from the cycle after. Taps, flags, the feeder and
  the pipeline are not reset.
* A command set before the reset has already acted, and no command acts because of the reset.
* The AXI domain runs from AXI edge a'+2, where a waiting access can get its ready.

The AXI master must be reset by ``axi_rst_n`` as well. When both resets are applied, each domain
behaves as if reset alone, and their release may be in either order.

Each reset must stay low at the pin for a minimum time:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum low time
     - derivation
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The reduction pipeline has no reset and must be flushed with zero gradients before the
       accumulators update again. The tiles' valid bits are 0 from cycle e+6, ``grad_out``
       is 0 from cycle e+7, the pair sums from e+8, the quad sums from e+9 and the eight-way sum
       from e+10. The first update after release, at edge r+5, uses the eight-way sum of cycle
       r+4, so r must be at least e+6. That is 6 sampled edges, and the synchronizer can lose one
       edge at each end of an asynchronous pulse.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - One internal AXI edge clears the slave, the settings, the command levels and ``axi_tick``,
       and the core's phase bit follows ``axi_tick`` one core cycle later. A second edge is kept
       as margin to let the phase bit settle before the ticks restart. That is 2 sampled
       edges, and the synchronizer can lose one edge at each end.

The start level
---------------

S is 1 to 63, 32 after reset. A write of any other 32-bit value to START, 0 and 64 included, leaves
S unchanged and returns SLVERR. S is limited to 63 because at 64 reading would start only with a
full buffer, which drops the word arriving in that cycle, and above 64 it would never start.

Clock phase
-----------

The rising edge of ``axi_clk`` at its pin must lie within 50 ps before or after the coincident
rising edge of ``clk`` at its pin, at every corner. The constraints of both modes model the window,
and the paths between the clocks are closed at both ends of it.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - from
     - to
   * - word on ``in_data`` in core cycle t
     - on ``out_data`` in cycle t+8 when it is read in the first cycle it is counted in the fill
       (for example S = 1 with an empty buffer), one cycle later for every further cycle it waits.
       In a stream without gaps started from an empty buffer this is t+7+S.
   * - accumulator changed in core cycle n
     - first change caused by it in cycle n+14 (the tap-update loop)
   * - tap write with handshake at AXI edge H
     - accumulator from core cycle h+1, first output word filtered with it in cycle h+6
   * - setting write with handshake at AXI edge H
     - used from core cycle h+1, mode in the error units from h+2
   * - status event in core cycle c
     - flag held from cycle c+1, seen by a read whose handshake H has h+1 > c
   * - valid signals raised just after AXI edge E0, slave idle and allowed
     - handshake at AXI edge E0+2, response from E0+3
   * - ``rst_n`` first sampled low at core edge e
     - top's registers at their reset values from edge e+5, tiles' from e+6
   * - ``rst_n`` first sampled high at core edge r
     - top runs from edge r+5, tiles from r+6, a waiting access gets its ready at the first AXI
       edge at or after r+5
   * - ``axi_rst_n`` first sampled low at AXI edge a
     - AXI domain in reset from AXI edge a+2

Tile interface
--------------

``lane_tile`` is clocked by ``clk`` alone and its ``rst_n`` is a synchronous input. Its functional
inputs come from top registers and its functional outputs from its own registers.

.. list-table::
   :header-rows: 1
   :widths: 14 6 18 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, the top's registered copy of its core reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the test enable of the tile's clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs, stitched in layout
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, low in the RTL
   * - ``tap_in``
     - in
     - 8 x 4 x ``TAPS`` x 2 (192)
     - broadcast taps from the stage-1 register, tap index i at ``[8*i +: 8]``
   * - ``sym_valid``
     - in
     - 1
     - ``word_valid`` of the feeder (stage 1)
   * - ``sym_in``
     - in
     - 24 x ``TAPS`` (72)
     - lane window from ``word_q`` and ``prev_q``, x[k] at ``[24*k +: 24]`` = {Y.Q, Y.I, X.Q, X.I}
   * - ``dly_in``
     - in
     - 24 x ``TAPS`` (72)
     - lane window from ``dq`` and ``dprev``, packed as ``sym_in``
   * - ``cfg_mode``
     - in
     - 1
     - error mode, the top's core copy, registered again in the tile
   * - ``grad_out``
     - out
     - 12 x 4 x ``TAPS`` x 2 (288)
     - stage-10 gradients, component i at ``[12*i +: 12]``, 0 for an invalid word
   * - ``out_data``
     - out
     - 32
     - stage-5 output register of the lane
