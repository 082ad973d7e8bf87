Polarization tracker interface
==============================

The block has two clock domains. The core domain on ``clk`` carries the symbol stream, the taps and
the status flags. The AXI domain on ``axi_clk`` holds the AXI4-Lite slave and the settings. Cycle
and edge numbers follow the specification (``specification.rst``): core cycle n follows core edge n,
and AXI edge H is core edge h = 2H. Formats, packing and the arithmetic of every stage are given
there as well. The module that gives each behaviour below is named with it.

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
     - scan chain inputs, unused while ``scan_en`` is low
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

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
     - eight symbols, lane l at ``[24*l +: 24]`` = {Y.Q, Y.I, X.Q, X.I}, 6 bits each, lane 0 the
       oldest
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
input. In the RTL ``scan_out`` is tied low. In the layout netlist each ``scan_out`` bit follows the
last flop of its chain, so it toggles in functional mode and carries no function there.

Port timing
~~~~~~~~~~~

The budgets are the time that the logic outside the block takes. They count from the mean arrival
of the port's clock at the block's registers, and they assume a BUFx4_ASAP7_75t_R driving every
input and 4 fF on every output. The minimum input and output delays are 0, so an input must stay
stable until the clock edge and an output changes no earlier than it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - ports
     - clock
     - budget outside the block
   * - ``axi_clk``
     - ``clk``
     - rising edge within 50 ps before or after the coincident rising edge of ``clk`` at the
       pins, at every corner
   * - ``in_valid``, ``in_data``
     - ``clk``
     - arrive up to 400 ps after the edge
   * - ``out_valid``, ``out_data``
     - ``clk``
     - 355 ps before the next edge
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - arrive up to 890 ps after the edge
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - 890 ps before the next edge
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 3.0 ns each way in shift mode. In functional mode 50 ps, and ``scan_out`` has no setup
       check there.
   * - ``scan_en``
     - none
     - constant, 0 in functional mode and 1 in shift mode
   * - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous, at most 600 ps from the pin to the first flop of the synchronizer, no hold
       check

In shift mode both clocks run at 10 ns in phase and the functional ports keep their budgets.

Symbol stream
-------------

The input has no back-pressure. ``in_valid`` and ``in_data`` are sampled into the input register at
every ``clk`` edge, and a sampled word is written into the elastic buffer in the next cycle. A word
that finds 64 words in the buffer is dropped and flagged as overflow. While the core is in reset,
words are discarded with no flag (``input_feeder``).

Reading starts when the fill reaches the start level S and then runs every cycle while the buffer
holds a word and hold is 0. When the buffer runs empty after reading has started, underflow is
flagged and reading waits until the fill is back at S. The gap reaches the output as cycles with
``out_valid`` low. Words leave in the order in which they arrived. Until a core reset, every word
written into the buffer appears once on ``out_data`` with ``out_valid`` high, and a dropped word
never appears. A word that arrives while reading waits for S leaves once the fill reaches S. The
feeder sustains one word per cycle.

``out_valid`` is high for one cycle per word, and between words ``out_data`` keeps the last word.
All eight lanes of a word are filtered with the same taps. The word on ``out_data`` in cycle t is
filtered with the taps rounded from the accumulators held in cycle t-5. Lane l of word w takes the
window x[k] = symbol 8w + l - k across word boundaries, with zeros before the first word after a
core reset.

After a core reset ``out_valid`` and ``out_data`` are 0. The top clears ``out_valid`` one edge before
the tiles clear their output registers (edges e+5 and e+6, see Resets), so ``out_data`` can take one
more word at edge e+5 with ``out_valid`` low. That word is not delivered.

Register map
------------

The map below is that of release 1.1. Release 1.0 differs in two fields: its ID reads
0x5054_0100 + ``TAPS`` (0x5054_0103), and its STATUS has no bit 2, which reads as 0 and ignores a
write. Addresses are byte addresses. Bits [1:0] of the address and ``s_axi_wstrb`` are ignored, so
0x05 reaches CTRL.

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
     - 0x5054_0200 + ``TAPS``
     - constant (0x5054_0203 for ``TAPS`` = 3), bits 15:8 the register map's release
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
     - [0] overflow, [1] underflow, [2] tap_limit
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
     - 1 lets every accumulator take ``acc - rs(sum8, s, 15)``, saturated to 18 bits, each cycle
       (``acc - (sum8 >>> s)`` in releases 1.0 to 2.2, see Release 2.3)
   * - mode
     - 0 selects the per-rail error, 1 the multi-radius error
   * - hold
     - 1 stops the feeder reading. No underflow is flagged and words collect in the buffer.
   * - s
     - the update is the eight-way gradient sum shifted right by s and rounded half to even (0 is
       the largest step)
   * - S
     - the fill at which the feeder starts reading, and starts again after an underflow
   * - overflow
     - a word arrived when the buffer held 64 words
   * - underflow
     - the feeder had started, was not held and found the buffer empty
   * - tap_limit
     - an accumulator held 131071 or -131072, after an update or a tap write
   * - TAP i
     - 18-bit accumulator with tap index i, sign-extended to 32 bits on a read

Register bits not listed read as 0. The status flags live in the core domain and are sticky. With
event(n) the flag's event in core cycle n and clear(n) the clear command acting in cycle n,
``flag(n+1) = event(n) | (flag(n) & ~clear(n))`` (``axi_regfile``). The limit event of cycle n is
that any of the 8 x ``TAPS`` accumulators holds 131071 or -131072 in cycle n. While an accumulator
stays on a rail, the limit event repeats every cycle and a clear of tap_limit has no lasting effect.

Tap index i = (f x ``TAPS`` + k) x 2 + part, with filter f = 0 to 3 for xx, xy, yx and yy, tap k and
part 0 for the real and 1 for the imaginary part. The real part of the centre tap (k = 1 for both
legal values of ``TAPS``) of xx and yy resets to 65536 (read as 0x0001_0000) and every other
accumulator to 0.

.. list-table:: Tap addresses for ``TAPS`` = 3
   :header-rows: 1
   :widths: 16 28 28 28

   * - filter
     - tap 0, real and imaginary
     - tap 1
     - tap 2
   * - xx
     - 0x40, 0x44
     - 0x48 (reset 65536), 0x4C
     - 0x50, 0x54
   * - xy
     - 0x58, 0x5C
     - 0x60, 0x64
     - 0x68, 0x6C
   * - yx
     - 0x70, 0x74
     - 0x78, 0x7C
     - 0x80, 0x84
   * - yy
     - 0x88, 0x8C
     - 0x90 (reset 65536), 0x94
     - 0x98, 0x9C

.. list-table:: Access outcomes
   :header-rows: 1
   :widths: 16 46 38

   * - address
     - write
     - read
   * - ID
     - no change, SLVERR
     - the constant, OKAY
   * - CTRL, STEP
     - the fields are written and other bits ignored, OKAY
     - the fields, OKAY
   * - START
     - a value of 1 to 63 is written, OKAY. Any other 32-bit value leaves S unchanged, SLVERR.
     - S, OKAY
   * - STATUS
     - each flag whose ``wdata`` bit is 1 is cleared, other bits ignored, OKAY
     - the flags held in core cycle h+1, OKAY
   * - TAP i
     - accumulator i takes ``wdata[17:0]``, OKAY. Bits [31:18] are ignored, so a value outside
       -131072 to 131071 reads back as its low 18 bits sign-extended.
     - accumulator i held in core cycle h+1, OKAY
   * - any other address
     - no change, DECERR
     - 0, DECERR

Response codes are OKAY 2'b00, SLVERR 2'b10 and DECERR 2'b11. Every address from 0x14 to 0x3C and
from 0x40 + 32 x ``TAPS`` to 0xFC is unmapped. Reads of CTRL, STEP and START return the AXI-domain
registers, not the core copies.

Release 2.2
~~~~~~~~~~~

Release 2.2 adds the limit hold, which stops adaptation while an accumulator has reached a rail. Its
map is that of release 1.1 with two registers changed:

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
     - 0x5054_0300 + ``TAPS``
     - constant (0x5054_0303 for ``TAPS`` = 3)
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0001
     - [0] adapt, [1] mode, [2] hold, [3] limit_hold

While ``limit_hold`` and tap_limit are both 1 the block is held, and no accumulator takes an update.
The adapt bit keeps the value written to it and reads back so. Tap writes act while held and the
outputs keep flowing on the held taps. With ``limit_hold`` at 0 the block behaves as release 2.1.

The core copies of adapt load every core cycle from the AXI registers and the flag
(``axi_regfile``)::

   adapt_c(n+1) = adapt(n) & ~(limit_hold(n) & tap_limit(n))

The update of stage 14 acts in cycle n when ``adapt_c(n)`` is 1. A CTRL write whose handshake is at
AXI edge H holds its new fields in core cycle h, and a tap write or a status clear acts in cycle h.
Successive handshakes are at least four AXI cycles apart, so two accesses never act in one cycle.

The table gives the outcome of every case in which a limit event, a clear of tap_limit, a CTRL write
and a tap write meet, with ``limit_hold`` at 1 and adapt at 1 unless a row says otherwise. A limit
event is in cycle n, and tap_limit is 0 in n unless the row says it is set.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - requests
     - outcome
     - updates
   * - limit event
     - tap_limit is 1 from cycle n+1 and the copies are 0 from n+2. The accumulators then hold, so an
       accumulator that an update put on a rail stays there.
     - last in n+1
   * - limit event with ``limit_hold`` at 0
     - As release 2.1. tap_limit is 1 from cycle n+1 and adaptation goes on.
     - none lost
   * - tap write of a rail value acting in h
     - The accumulator is on the rail from cycle h+1, which is a limit event. The updates of h+1 and
       h+2 act on it too and can take it off the rail, which leaves tap_limit and the hold as they
       are.
     - last in h+2
   * - ``limit_hold`` written 1 while tap_limit is 1
     - The update of cycle h still acts.
     - last in h
   * - ``limit_hold`` written 1 while tap_limit is 0
     - Nothing changes until the next limit event, which stops the updates as in the first row.
     - none lost
   * - ``limit_hold`` written 1 in cycle n or n+1 of a limit event
     - tap_limit is still 0 in cycle n, so the stop is that of the event in both cases.
     - last in n+1
   * - ``limit_hold`` written 0 while held
     - Adaptation resumes, and tap_limit keeps its value.
     - first in h+1
   * - ``limit_hold`` written 0 in cycle h, with a limit event in n and h at or after n
     - For h = n or n+1 no update is lost. For a later h the updates of n+2 to h are lost.
     - first in h+1 for h > n+1
   * - adapt written 0 while held, alone or with ``limit_hold`` 0
     - No update acts. Neither a clear nor ``limit_hold`` written 0 resumes adaptation until adapt is
       written 1.
     - none
   * - adapt written 0 in cycle n of a limit event
     - The adapt write ends the updates one cycle before the event would.
     - last in h
   * - adapt written 1 while held
     - Nothing resumes until the hold ends by a clear or by ``limit_hold`` written 0.
     - none
   * - adapt written 1 with ``limit_hold`` 0 while held
     - As ``limit_hold`` written 0.
     - first in h+1
   * - clear of tap_limit acting in h, no accumulator on a rail in h
     - tap_limit is 0 from cycle h+1.
     - first in h+2
   * - clear of tap_limit acting in h, an accumulator on a rail in h
     - The event of cycle h sets the flag again, so the clear has no effect. This includes a clear in
       the first cycle of a limit event.
     - as without the clear
   * - tap write of a rail value acting in h while held
     - The write acts and the other accumulators hold. The hold is unchanged.
     - none
   * - tap write off the rail acting in h while held, then a clear acting in a later cycle c
     - The accumulator is off the rail from cycle h+1, and the event of cycle h keeps tap_limit at 1.
       The hold lasts until the clear, which resumes adaptation unless another accumulator is on a
       rail in cycle c. The earliest clear acts in h+8.
     - first in c+2
   * - any other tap write acting in h while held
     - The accumulator takes ``wdata[17:0]`` in cycle h+1 and every other accumulator holds, as with
       adapt at 0.
     - none
   * - mode written while held
     - The error units use the new mode from cycle h+2 and the outputs keep the held taps. The first
       updates after resumption carry gradients of the new mode once they reach stage 14.
     - none
   * - step written while held
     - The core copy holds the new step from cycle h+1, and the first update after resumption uses it.
     - none
   * - core reset while held, ``rst_n`` first sampled low at core edge e and high at r
     - tap_limit is 0 in cycle e+5 and ``limit_hold`` keeps its value, so the copies follow adapt from
       e+6. The accumulators hold their reset taps until the top runs again at edge r+5.
     - first in r+4
   * - AXI reset while held, ``axi_rst_n`` first sampled low at AXI edge a
     - ``limit_hold`` returns to 0 and adapt to 1 at AXI edge a+2, with the other CTRL fields, and
       tap_limit keeps its value.
     - first in 2(a+2)+1

The updates column names the cycle of the last update that acts before the stop, or of the first
that acts after it. An accumulator changed by an update in cycle c holds the new value from c+1.

Release 2.3
~~~~~~~~~~~

Release 2.3 is a new layout of the 1.2 GHz grade with the clocks, ports and register map of release
2.2. Two things differ. The ID register reads a new value, so that software can tell the two releases
apart:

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
     - 0x5054_0400 + ``TAPS``
     - constant (0x5054_0403 for ``TAPS`` = 3)

The update rounds its step shift half to even, ``acc - rs(sum8, s, 15)`` (adapt field above), where
releases 1.0 to 2.2 floor it as ``acc - (sum8 >>> s)``. The floored shift takes on average half an LSB
too little from an accumulator in every update whose shifted-out bits are not all zero, so at the reset
step the taps drift away from a converged solution. Outputs equal those of 2.2 until the first update
whose two shifts differ. The 14-cycle loop, the stop and resumption cycles of 2.2 and the AXI timing
below are unchanged.

The 2.3 testbench reads its cases from ``tests/cases/step_rounding``, generated by the 2.3 model. The
``lp_regs`` and ``lp_reset_min`` cases read the new ID where the 2.2 cases read the old one. Two cases
are new: ``converged_qam`` holds the output quality of a clean 64-QAM stream at the reset settings
within 0.5 of its start, and ``core_reset_min`` applies core resets of the minimum length (r = e+6)
while a word enters in every cycle.

AXI timing
----------

The slave serves one transaction at a time, and reads and writes never overlap. An access is
allowed when the slave is idle, the AXI domain is out of reset and ``core_busy`` is low. A write
needs ``awvalid`` and ``wvalid`` high in the same cycle. Which of the two rises first is free, and
the slave waits for both. If a write and a read are pending when the slave is idle, the write goes
first. A read that is valid while only one of ``awvalid`` and ``wvalid`` is high is taken before
the write (``axi_regfile``).

The slave raises a ready only after it has sampled the valid, and ``awready`` and ``wready`` rise and
fall together. The table gives the AXI edges of an access whose valid signals are raised just after
edge E0.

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
     - handshake, CTRL, STEP or START written, or the command level of a TAP or STATUS write set
       for one AXI cycle, readies cleared
     - handshake, ``arready`` cleared
   * - H+1
     - ``bvalid`` set with ``bresp``, held until ``bready``
     - ``rvalid`` set with ``rdata`` and ``rresp``, held until ``rready``

The slave takes the address and data at edge E0+1, when it raises the readies, because AXI holds
them stable from the rise of the valid signals to the handshake. The slave is idle again at the
edge of the B or R handshake, and an access sampled at a later edge is served as from idle. With
``bready`` and ``rready`` held high, consecutive handshakes are therefore at least four AXI cycles
apart. While ``core_busy`` is high the slave raises no ready for any address, and a waiting access
gets its ready at the first AXI edge at which ``core_busy`` is seen low.

Transfers between the clocks
----------------------------

No one-cycle pulse crosses between the domains. Core events are held as sticky flags in the core
domain and read as levels, and each AXI command acts in exactly one core cycle (``axi_regfile``).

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
     - The command is a level for one AXI cycle, from H to H+1. The core acts on it in the one
       core cycle h that starts at an AXI edge, so its effect holds from core cycle h+1.
   * - tap and status read
     - core to AXI
     - ``rdata`` loads at AXI edge H+1 the value that the core register holds in core cycle h+1.
   * - ``core_busy``
     - core to AXI
     - The OR of ``~core_early_n`` and ``~core_rst_n``, the outputs of two core flops, goes
       straight into the slave's ready logic at each AXI edge (``reset_control``).

The core finds the cycle that starts at an AXI edge from a phase bit. ``axi_tick`` is an AXI-domain
flop (reset 0) that toggles at every AXI edge while the AXI domain is out of reset, the core loads
``ph_q <= axi_tick`` every core cycle, and ``phase = ph_q ^ axi_tick`` is 1 in the core cycle that
starts at an AXI edge. A command is taken when it is set and ``phase`` is 1. An AXI reset clears
every command level and stops ``axi_tick``, so no command acts, and a core reset never creates one.

Concurrent requests
-------------------

The table lists every place where two requests can meet on one register, one memory entry or one
decision, with the outcome that the RTL gives. Cycle h is the core edge of the handshake.

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - requests
     - outcome
     - module
   * - AXI write and read pending together at an idle slave
     - The write is served first and the read after the B handshake. Two accesses never meet on
       one edge.
     - ``axi_regfile``
   * - AXI read after a write to the same register
     - The read returns the written value. For TAP and STATUS it returns the core value of its own
       cycle h+1, which includes the write and every later update or event.
     - ``axi_regfile``
   * - ``awvalid`` before ``wvalid`` or after it, with ``arvalid`` high
     - No write ready until both are high in one cycle. A read sampled meanwhile is served first.
       Which write channel rises first is free.
     - ``axi_regfile``
   * - tap write and update of the same accumulator in one core cycle
     - The write wins. The accumulator holds ``wdata[17:0]`` in the next cycle and that cycle's
       update is lost for it. The other accumulators update normally.
     - ``tap_accumulators``
   * - tap write while adapt is 0
     - The write acts and the other accumulators hold.
     - ``tap_accumulators``
   * - tap write or update and core reset in one core cycle
     - The reset wins and the accumulator takes its reset value.
     - ``tap_accumulators``
   * - TAP read while the accumulator updates
     - The read returns the value held in core cycle h+1. Later updates are seen by a later read.
     - ``axi_regfile``
   * - STATUS read and a new event
     - The read returns the flags held in core cycle h+1. An event in cycle h+1 or later is seen by
       the next read.
     - ``axi_regfile``
   * - status clear and event of the same flag in one core cycle
     - The set wins and the flag stays 1.
     - ``axi_regfile``
   * - status clear of one flag while the other is set
     - The flags are independent. A ``wdata`` bit of 0 leaves its flag as it is.
     - ``axi_regfile``
   * - tap write of a rail value (``wdata[17:0]`` of 0x1FFFF or 0x20000)
     - The accumulator holds the rail from core cycle h+1, which is a limit event, so tap_limit
       holds 1 from cycle h+2.
     - ``axi_regfile``, ``tap_accumulators``
   * - tap write that moves an accumulator off its rail, and a clear of tap_limit
     - The accumulator is off the rail from cycle h+1. A clear acting in a later cycle with no
       accumulator on a rail leaves tap_limit at 0.
     - ``axi_regfile``
   * - saturating update and core reset in one core cycle
     - The reset wins. The accumulators take their reset taps, which are off the rails, and
       tap_limit is 0 after the reset.
     - ``axi_regfile``, ``tap_accumulators``
   * - CTRL, STEP or START written while the core copy loads
     - The copy loads the old value at core edge h and the new value at h+1. All fields of a
       register change on the same edge.
     - ``axi_regfile``
   * - setting changed while words flow
     - adapt and step act on the update in core cycle h+1, hold and S on the feeder in core cycle
       h+1. The error units use the new mode from core cycle h+2, first for the word that is at
       stage 6 in that cycle. No word is lost or repeated.
     - ``axi_regfile``, ``input_feeder``, ``error_unit``
   * - hold set while words flow
     - Reading stops from core cycle h+1. Words already read reach the output, arriving words
       collect, and overflow is flagged once the buffer holds 64 words.
     - ``input_feeder``
   * - hold cleared with an empty buffer after reading had started
     - Underflow is flagged in core cycle h+1 and reading waits for S words.
     - ``input_feeder``
   * - S written at or below the fill before reading has started
     - Reading starts in core cycle h+1 unless hold is 1.
     - ``input_feeder``
   * - S written after reading has started
     - No effect until the next underflow.
     - ``input_feeder``
   * - START written outside 1 to 63 (0, 64 or any other 32-bit value)
     - S is unchanged and the response is SLVERR.
     - ``axi_regfile``
   * - elastic buffer read and write of one entry
     - Never happens. The pointers differ by the fill modulo 64, a read needs a fill above 0 and a
       write a fill below 64. A word is read at the earliest one cycle after it is written.
     - ``input_feeder``
   * - word arriving at a fill of 64 while a word is read
     - The word is dropped and overflow is flagged. The write decision uses the fill at the start
       of the cycle.
     - ``input_feeder``
   * - word arriving at a fill of 0 after reading has started, not held
     - Underflow is flagged, the word is written and reading starts again when the fill reaches S.
     - ``input_feeder``
   * - overflow and underflow in one cycle
     - Never happens, because one needs a fill of 64 and the other a fill of 0.
     - ``input_feeder``
   * - delay line read and write of one entry
     - Never happens. The read address is 4 entries behind the write address in every cycle, and
       in reset the write stays at entry 0 and the read at entry 60.
     - ``delay_line``
   * - counters cleared while they count
     - No counter can be cleared by a command. The fill and the pointers are cleared only by the
       core reset, which also empties the buffer.
     - ``input_feeder``
   * - access waiting when a core reset begins
     - The access waits with its ready low and is served in the first allowed cycle after.
     - ``axi_regfile``, ``reset_control``
   * - access whose ready was raised just before the slave saw the core reset
     - It completes with OKAY and acts before the reset values arrive (see Resets).
     - ``axi_regfile``, ``reset_control``
   * - AXI reset during an access
     - See Resets. An access with its handshake before the reset acts, and its response may be
       lost.
     - ``axi_regfile``
   * - core reset and AXI reset together
     - Each domain behaves as if reset alone. The order of assertion and of release is free.
     - ``reset_control``

Resets
------

Each domain can be reset alone. Both clocks must run throughout a reset, because every register
takes its reset synchronously. In the rules below e is the core edge at which ``rst_n`` is first
sampled low, r the one at which it is first sampled high, and a and a' the same AXI edges for
``axi_rst_n``.

At power-up both resets must be applied. Until the AXI reset the settings and the command levels are
undefined, and the core copies follow them.

A core reset returns the core to its reset state while the AXI settings keep their values
(``reset_control``):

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
  core edge (e+3 or e+4), and the reset values replace it at e+5. A read returns the value held in
  cycle h+1, also before the reset.
* A response that the slave already holds is kept until the master takes it.

An AXI reset returns the AXI domain to its reset state while the core keeps running
(``axi_regfile``):

* At AXI edge a+2 the slave becomes idle with every ready and valid output low, CTRL, STEP and
  START take their reset values and the command levels and ``axi_tick`` are cleared. A response
  not yet taken is withdrawn.
* An access whose handshake is at AXI edge a+1 or earlier has acted. A tap write or a status clear
  keeps its effect, and a setting holds until a+2. An access whose readies rose at edge a+1
  completes its handshake at a+2 on the master's side but does not act and gets no response.
* A write acts only if ``awvalid`` and ``wvalid`` are both still high at the edge where its readies
  are high. A master reset at the pin drops its valids before the slave's own reset arrives, and a
  write whose valids fall between the readies and that edge changes nothing and gets no response.
  A read whose ``arvalid`` falls before its handshake edge changes nothing. Its ``rvalid`` rises at
  a+1 and is withdrawn at a+2.
* The core uses the reset settings (adapt 1, mode 0, hold 0, step 8, S 32) from core cycle
  2(a+2)+1, and the tiles' error units use mode 0 from the cycle after. Taps, flags, the feeder and
  the pipeline are not reset.
* No command acts because of the reset.
* The AXI domain runs from AXI edge a'+2, where a waiting access can get its ready.

The AXI master must be reset by ``axi_rst_n`` as well, at the pin or at any AXI edge up to a+2. A
master that takes its reset after the slave raised a ready at a+1 sees a handshake at a+2 that gets
no response. When both resets are applied, each domain behaves as if reset alone, and their release
may be in either order.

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
     - first output word filtered with it in cycle n+5, first change caused by it in the
       accumulators in cycle n+14 (the tap-update loop)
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
     - scan shift enable and the test enable of the tile's clock gate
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

The tile's budgets count from the mean arrival of ``clk`` at the tile's registers, because the top's
launching and capturing registers sit at the same arrival. ``tap_in``, ``sym_valid``, ``sym_in``,
``dly_in``, ``cfg_mode`` and ``rst_n`` arrive up to 450 ps after the edge. ``grad_out`` leaves
450 ps and ``out_data`` 400 ps before the next edge. The scan ports have 50 ps in functional mode
and 3.0 ns in shift mode.
