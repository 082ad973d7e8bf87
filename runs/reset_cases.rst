Resets in each cycle of a transfer
==================================

The cases ``reset_write`` and ``reset_read`` apply ``rst_n``, ``axi_rst_n`` or both at the
specification's minimum low time (8 ``clk`` cycles, 4 ``axi_clk`` cycles) around one tap write or
one tap read. The reset pins fall from four core cycles before the transfer raises its valids to
seven cycles after, so the internal resets land on every cycle from the ready edge through the
handshake, the core cycle that acts on a tap write, the response and the response handshake. Each
scenario first writes CTRL, STEP or START away from its reset value. After the reset a write and a
read of the same tap are made, the first of them in the first cycle that lets the slave answer it
at the first allowed edge, and the setting is read back. Traffic runs throughout, and every output
word, response and read value is compared bit-exact with the model.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 44

   * - case
     - scenarios
     - cycles
     - transactions
     - transfer cut by the reset
   * - ``reset_write``
     - 64
     - 4,196
     - 321
     - tap write, then a read and a write after the reset
   * - ``reset_read``
     - 64
     - 4,196
     - 321
     - tap read, then a write and a read after the reset

The offset is the stimulus line on which the pins fall, counted from the line on which the
transfer raises its valids (ready at +2, handshake at +4, tap write acting at +5, response at +6,
response handshake at +8). The same 64 scenarios are in both cases.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 48

   * - resets
     - master
     - offsets
     - outcome by offset
   * - ``rst_n``
     - reset at the slave's edge
     - -4 to +7
     - waits (-4 to -1), completes (0 to +7)
   * - ``axi_rst_n``
     - reset at the slave's edge
     - -4 to +7
     - waits (-4, -3), cut at the handshake (-2, -1), cut before the response (0, +1),
       completes (+2 to +7)
   * - both
     - reset at the slave's edge
     - -4 to +7
     - waits (-4 to -1), cut before the response (0, +1), completes (+2 to +7)
   * - ``axi_rst_n``, both
     - reset at the slave's edge, response ready held for 2 AXI cycles
     - +2 to +7
     - response withdrawn (+2 to +5), completes (+6, +7)
   * - ``axi_rst_n``, both
     - reset at the pin
     - 0 to +7
     - dropped before the ready (0, +1), dropped after the ready (+2, +3), dropped after the
       handshake (+4 to +7)

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - outcome
     - expected behaviour
   * - waits
     - The slave raises no ready while ``core_busy`` is high or the AXI domain is in reset. The
       transfer is served at the first allowed edge with OKAY.
   * - completes
     - The transfer is served as from idle. A tap write acts at the edge after its handshake.
   * - cut at the handshake
     - The ready rises at AXI edge a+1 and the handshake falls on a+2, where the slave takes its
       reset. Nothing is written and no response is given.
   * - cut before the response
     - The handshake is at a+1. A tap write has acted, and no response is given.
   * - response withdrawn
     - The response has risen and its ready is still low at a+2. The response falls at a+2
       without a handshake. A tap write has acted.
   * - dropped before the ready
     - The master drops its valids before the slave samples them. Nothing happens.
   * - dropped after the ready
     - The readies are up when the master drops its valids. There is no handshake, so nothing is
       written and no response is given.
   * - dropped after the handshake
     - A tap write has acted. The master ignores the response.

The interface requires the AXI master to be reset by ``axi_rst_n`` but does not say at which
edge. The bench therefore offers two masters. By default the master takes its reset at AXI edge
a+2 together with the slave. A transfer still waiting for its readies then keeps its valids and is
served after the reset, as the interface describes for a waiting access. A master reset at the pin
drops its valids as the pin falls, as an AXI master does with an asynchronous reset. Where the
interface's table ("the transfer is abandoned, no register or command changes") and its reset
rules ("a command set before the reset has already acted") differ for a handshake at a+1, the
model follows the reset rules, so a tap write whose handshake precedes a+2 acts without a response.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - ``tb/run_bench.sh`` (Verilator), 12 runs
     - 11 pass, ``reset_write`` fails
   * - simulator in four-state logic, 12 runs
     - 11 pass, ``reset_write`` fails
   * - random start states, seeds 2 to 4, ``core_reset``, ``axi_reset``, ``reset_min``,
       ``reset_write``, ``reset_read``
     - 12 of 15 pass, ``reset_write`` fails with each seed
   * - model and check-script tests
     - 126 pass, 1 skipped (the scan-shift test needs the routed tile)
   * - sign-off command, design, bench and coverage
     - design passes, bench fails on ``reset_write`` (15 of 16 items), coverage gives an error
       because one run fails
   * - coverage with scenarios 52 and 54 of ``reset_write`` left out
     - lines 302 of 304, branches 99 of 100

Before these cases the same coverage measure gave lines 302 of 304 and branches 97 of 100. The
held response ready reaches the two branches of the slave in which a response waits for its ready.
The two lines and the branch still missed are the default state of the slave, which no input
reaches.

Every scenario with the master reset at the slave's edge passes, in both cases, in both simulators
and from every random start. The ready raised at a+1 is observed in scenarios 14 and 15. In
``reset_write`` scenario 14 the pin falls on line 966, the readies rise at core edge 970 as the
synchronized reset falls, and the bus handshake at edge 972 meets the slave's reset. No tap command
is set and ``bvalid`` never rises, which is what the interface states. With both resets together
``core_busy`` is seen at a+1 or earlier and holds the ready back, so this window is reached with
``axi_rst_n`` alone. A master that takes its reset later than a+2 would see a completed handshake
with no response, or a response that falls without its ready, and would wait forever.

Failing scenarios
-----------------

``reset_write`` fails in scenarios 52 and 54: ``axi_rst_n`` alone, master reset at the pin, pin
falling 2 and 3 lines after the valids rise. The slave raises its readies at core edge 3402, and
the master drops ``awvalid`` and ``wvalid`` in cycle 3402 as the pin falls. At edge 3404 there is
no handshake, but the slave moves from its handshake state and commits the write all the same,
because its commit does not look at the valids. The tap command for tap 3 (-20908) acts at edge
3405, ``bvalid`` rises at 3406 while the master is in reset and falls at 3408 with the slave's
reset::

   MISMATCH cycle 3410: out_valid 1, expected 1
   ERROR cycle 3421: transaction 263 (read 0x4c): rdata ffffae89, expected 00000040
   ERROR cycle 3549: transaction 273 (read 0x74): rdata ffffc3de, expected 00000002
   compared 4190 cycles, 48 mismatching from cycle 3410, 321 of 321 transactions finished, 30 of them cut
   mismatching cycles: 3410-3433 3538-3561

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - core edge
     - expected
     - RTL
   * - 3402
     - ``awready``, ``wready`` rise, valids fall in the cycle after
     - the same
   * - 3404
     - no handshake, readies fall, nothing written
     - no handshake, tap command set
   * - 3405
     - tap 3 keeps its adapted value
     - tap 3 holds -20908
   * - 3406
     - no response
     - ``bvalid`` rises
   * - 3408
     - slave reset
     - slave reset, ``bvalid`` falls

Scenario 54 differs only in the pin falling one line later (readies at 3530, tap 13 written at
3533). With both resets
(scenarios 53 and 55) the write is committed as well, but the core reset returns the tap to its
reset value before any output uses it, so nothing differs at the ports. Reads have no side effect
and pass. The RTL's assertions that the valids stay high until the handshake and that a tap write
follows a handshake are disabled while ``axi_rst_n`` is low, so they do not report it. By the
same commit, a CTRL, STEP or START write would hold its value for one AXI cycle and a STATUS write
would clear the flags, which the AXI reset does not restore. These cases cut only tap writes and
tap reads, so those consequences are not simulated.

Fix
---

The failing scenarios are review finding R15, and the RTL was changed for it (commit f1f3e3a). The
slave's commit now needs ``awvalid`` and ``wvalid`` high at the handshake edge, and the slave
returns to idle without a response when they have fallen. The cases and the model were not changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before the fix
     - after the fix
   * - ``tb/run_bench.sh`` (Verilator), 12 runs
     - 11 pass, ``reset_write`` fails
     - 12 pass
   * - four-state bench (``make bench-four-state``), 12 runs and 15 from random starts
     - ``reset_write`` fails in each
     - 27 pass

Not checked
-----------

The sign-off command's gate-level runs (24 items) and mutants passed in run 26 with the new cases in
the bench list. The cases were generated for ``TAPS`` = 2 but not simulated. The results above the fix were taken with the four-state runs made by hand with the
options of the script in ``tools/``, which now runs the new cases as well.
