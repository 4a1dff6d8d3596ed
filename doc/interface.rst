Soapberry-ACQ interface
=======================

Soapberry-ACQ searches a 1,023-chip maximum-length ranging code over every code
phase and 16 Doppler bins in one code period, and reports the strongest
correlations as 64-bit records. This page gives what you see at the ports and in
the registers, in enough detail to verify the block from. The numbers that a
testbench needs are given here once.

Ports
-----

Every port is on the north edge of the block. The order along the edge is in
`Pin order`_.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 130 MHz (7.692 ns).
   * - ``fe_clk``
     - in
     -
     - Front-end chip clock, 81.84 MHz (12.219 ns), asynchronous to ``clk``.
   * - ``rst_n``
     - in
     -
     - Core reset, active low.
   * - ``fe_rst_n``
     - in
     -
     - Front-end reset, active low.
   * - ``axi_rst_n``
     - in
     -
     - AXI4-Lite reset, active low.
   * - ``axi_aclk``
     - out
     -
     - ``clk`` divided by two (15.384 ns). The channel processor clocks its
       AXI4-Lite master from this pin.
   * - ``chip_valid``
     - in
     - ``fe_clk``
     - A chip is present on ``chip_i`` and ``chip_q``.
   * - ``chip_i[3:0]``, ``chip_q[3:0]``
     - in
     - ``fe_clk``
     - Chip in-phase and quadrature samples, two's complement.
   * - ``cand_valid``
     - out
     - ``clk``
     - A record is on ``cand_data``.
   * - ``cand_data[63:0]``
     - out
     - ``clk``
     - Record, see `Records`_.
   * - ``cand_ready``
     - in
     - ``clk``
     - The receiver takes the record in a cycle where both are high.
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``,
       ``s_axi_awprot[2:0]``
     - in/out
     - ``axi_aclk``
     - Write address channel. ``awprot`` is ignored.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in/out
     - ``axi_aclk``
     - Write data channel.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out/in
     - ``axi_aclk``
     - Write response channel. ``bresp`` is always OKAY.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``,
       ``s_axi_arprot[2:0]``
     - in/out
     - ``axi_aclk``
     - Read address channel. ``arprot`` is ignored.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out/in
     - ``axi_aclk``
     - Read data channel. ``rresp`` is always OKAY.
   * - ``test_mode``
     - in
     -
     - Test mode. Hold low in normal operation.
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable. Hold low in normal operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - ``clk``
     - Eight scan chains.

The channel processor samples the AXI4-Lite outputs on the rising edge of
``axi_aclk`` and drives the inputs from that edge. All other clocked inputs are
sampled on the rising edge of their clock.

Chip input
----------

The front end presents a chip by holding ``chip_valid`` high for one ``fe_clk``
cycle, nominally every eighth cycle (10.23 Mchip/s). Chips may arrive closer
together, down to one every two ``fe_clk`` cycles, as long as no stretch of
``fe_clk`` cycles holds more than eight chips beyond one for every eight
cycles. A chip that enters the engine while it is disabled is discarded. So is
a chip that arrives while ``rst_n`` or ``fe_rst_n`` is asserted, or at or
before the second ``fe_clk`` edge after the later of the two rises. An AXI
reset does not affect the chips.

The chips cross into the ``clk`` domain through a FIFO of eight chips. The core
side takes one chip in every ``clk`` cycle in which one is waiting, which is
faster than chips can arrive at the specified clocks and chip rate, so the FIFO
holds only a few chips and never fills. It fills only when chips arrive faster
than one a ``clk`` cycle, that is, when the front end runs out of its specified
rate with ``fe_clk`` faster than ``clk``.

A chip that finds the FIFO full is dropped. The arriving chip is lost, and the
eight chips that the FIFO holds are kept. The dwell goes on with the chips that
were stored, in their order, so each dropped chip's place in the period is taken
by the next stored chip, and the period ends one input chip later for each chip
dropped. The records are those of the stored chips. No status shows a dropped
chip: ``STATUS``, ``DWELLS`` and ``DROPPED`` count as they would without the
drop.

Which chips are dropped follows from the FIFO's crossing, in which each side
sees the other's count through two edges of its own clock:

- A chip sampled on a ``fe_clk`` edge is stored at the next ``fe_clk`` edge,
  unless the FIFO is full at that edge.
- The FIFO is full at a ``fe_clk`` edge when the chips stored, less the chips
  taken as they stood at the second ``fe_clk`` edge before it, number eight.
- The core side takes one chip at each ``clk`` edge at which the chips stored,
  as they stood at the second ``clk`` edge before it, exceed the chips taken.
- A core or front-end reset empties the FIFO.

A chip enters the engine at the ``clk`` edge after the one at which the core
side takes it. The engine judges it at that edge. It is discarded if
``CTRL.enable`` is 0, and otherwise it starts a dwell or joins the dwell being
received.

Operation
---------

Code and addressing
~~~~~~~~~~~~~~~~~~~

The code generator is a 10-bit Fibonacci LFSR with programmable taps and seed.
Its state after ``n`` steps is ``s[n]``, with ``s[0] = seed`` and

    ``s[n+1] = {s[n][8:0], ^(s[n] & taps)}``

Code chip ``m`` is ``c[m] = s[m][9]``, with 0 meaning +1 and 1 meaning -1. A
code period is chips 0 to 1,022. Chip ``n`` of a period is written at Walsh
address ``s[n]``, and the LFSR restarts from the seed at every period.

The code phase ``p`` (0 to 1,022) of a correlation means that received chip
``n`` carries code chip ``(n + p) mod 1023``.

Code check
~~~~~~~~~~

The code setting is valid only when the seed is non-zero and the LFSR returns to
the seed for the first time at exactly step 1,023 (that is, ``s[n] != seed`` for
``n`` from 1 to 1,022 and ``s[1023] = seed``). Otherwise the dwell has a code
error. ``STATUS.code_error`` is set when the dwell's first period has been
received, and the dwell sends no records at all, not even an empty one. A later
dwell with a valid code clears ``STATUS.code_error`` when its first period has
been received.

Doppler rotation
~~~~~~~~~~~~~~~~

Bin ``b`` has a 16-bit phase step ``step[b]``. Chip ``n`` of a period in bin
``b`` has phase ``ph = (n * step[b]) mod 65536``, and ``m = ph[15:10]``. The
rotated chip is

    ``I' = (I*C[m] + Q*S[m] + 4) >>> 3``

    ``Q' = (Q*C[m] - I*S[m] + 4) >>> 3``

with arithmetic shifts. ``C[m]`` is ``round(32 cos(2 pi m / 64))`` and
``S[m] = C[(m - 16) mod 64]``. For ``m`` from 0 to 16, ``C[m]`` is 32, 32, 31,
31, 30, 28, 27, 25, 23, 20, 18, 15, 12, 9, 6, 3, 0, and the table is symmetric:
``C[32 - m] = -C[m]`` and ``C[64 - m] = C[m]``. ``I'`` and ``Q'`` lie within
-46 and +46.

Transform and energy
~~~~~~~~~~~~~~~~~~~~

For each bin the engine forms, for every transform index ``k`` from 0 to 1,023,

    ``X[k] = sum over n of (I'[n] + j Q'[n]) * (-1)^popcount(k & s[n])``

where position 0 contributes nothing. For a valid code, each ``k`` other than 0
is the correlation at one code phase: ``k`` equals ``t[p]``, where ``t[0] =
10'h200`` and ``t[p+1] = (t[p] >> 1) ^ (t[p][0] ? taps : 0)``. Then

    ``X[t[p]] = sum over n of (I'[n] + j Q'[n]) * c[(n + p) mod 1023]``

with ``c`` taken as +1 or -1. The real and imaginary parts of ``X`` lie within
-65,535 and +65,535, so the transform is exact. The energy of one period is

    ``e = min((Re(X)^2 + Im(X)^2) >> scale, 65535)``

The accumulated energy of a dwell of ``D`` periods is the energy of the first
period, then for each later period ``A = min(A + e, 65535)``.

Candidates
~~~~~~~~~~

Candidates are ordered by accumulated energy, highest first. Equal energies are
ordered by bin, lowest first, and then by transform index, lowest first, so the
order is total. Index 0 is never a candidate. At the end of each dwell the eight
highest candidates over all 16 bins and indices 1 to 1,023 are taken, in that
order, as ranks 0 to 7. Each candidate whose energy is at or above ``THRESHOLD``
becomes a record, in rank order. Because the ranks are sorted, the records are
ranks 0 to ``R - 1`` for some ``R``. If ``R`` is 0, the dwell sends one record
marked empty.

Dwells and periods
~~~~~~~~~~~~~~~~~~

Setting ``CTRL.enable`` starts a dwell at the next chip that enters the engine.
Clearing ``CTRL.enable`` abandons the dwell whose chips are being received,
as a front-end reset does, and a later enable starts a new dwell. A dwell is
``DWELL.length + 1`` periods (1 to 64). The next dwell starts at the
chip after the last chip of the previous one, with no gap, so dwells follow
each other for as long as the engine stays enabled. Each dwell takes the
configuration in force at its first chip (see `Staged configuration`_).

Processing of a period starts once its last chip has entered the engine and
runs while the next period is received. When no earlier record is waiting, the
first record of a dwell is on ``cand_data`` at most ``PERIOD_CYCLES`` plus
1,100 ``clk`` cycles after the ``fe_clk`` edge that stores the dwell's last
chip in the chip FIFO. The 1,100 cycles are mostly the code-phase mapping. Four
lanes process all 16 bins in every period.

The RTL supports four lanes a slice only. ``LANES`` in the package sizes the
broadcast and the slice's vectors, but the work of a slot does not follow it:
the sequencer issues 256 beats of four chips to every slot, and each work
buffer feeds its radix-4 butterfly from four rotator lanes. At two lanes the
records are wrong, and at one lane the top does not elaborate. Fewer lanes would
need the sequencer to issue 1,024 / ``LANES`` beats a slot (and, at one lane, to
serve half the slots in each period), the work buffer to take ``LANES`` points a
cycle in every pass, and the squarers, accumulator and candidate list to take
``LANES`` energies a cycle.

The dwell number is a 16-bit count of the dwells fully received since the last
core reset. The first dwell is number 0, and every record of a dwell carries its
number. A dwell with a code error, or one dropped at the record
queue, is counted like any other, although it sends no records.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - ``[15:0]``
     - energy
     - Accumulated energy of the candidate. 0 in an empty record.
   * - ``[25:16]``
     - phase
     - Code phase ``p``, 0 to 1,022. 0 in an empty record.
   * - ``[31:26]``
     -
     - 0
   * - ``[35:32]``
     - bin
     - Doppler bin, 0 to 15. 0 in an empty record.
   * - ``[38:36]``
     - rank
     - 0 for the strongest candidate. 0 in an empty record.
   * - ``[39]``
     -
     - 0
   * - ``[40]``
     - last
     - The last record of the dwell. Set in an empty record.
   * - ``[41]``
     - empty
     - No candidate reached the threshold.
   * - ``[47:42]``
     -
     - 0
   * - ``[63:48]``
     - dwell
     - Dwell number.

``cand_valid`` stays high, and ``cand_data`` stays unchanged, until the record
is taken. Records leave in dwell order and in rank order within a dwell. The
record queue holds 16 records, the one on ``cand_data`` included. A dwell's records enter the queue only if all of
them fit at once. Otherwise the whole dwell is dropped, ``DROPPED`` counts it,
and no record of that dwell leaves the block. A dropped dwell never leaves a
partial set of records.

Registers
---------

The AXI4-Lite port has an 8-bit byte address and 32-bit data. Addresses that the
table does not list read as 0 and ignore writes. Address bits [1:0] are
ignored. Bits that the table does not name read as 0, and every register,
counters included, resets to the value given or else to 0. Both responses are always
OKAY. Writes honour ``s_axi_wstrb`` byte by byte. Fields marked S are staged:
writes go to a staged copy, reads return the staged copy, and the engine uses
them only after a commit. A write takes effect at the ``clk`` edge one cycle
after its handshake. A chip that enters the engine at that edge sees the value
before the write.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 8 54

   * - Address
     - Register
     - Bits
     - Access
     - Function
   * - 0x00
     - ``CTRL``
     - [0] enable
     - RW
     - Engine enable. See `Dwells and periods`_.
   * -
     -
     - [1] commit
     - W1
     - Writing 1 requests a commit of the staged configuration. Reads as 1
       while a commit is pending, also one made by setting ``CTRL.enable``
       from 0, until the next dwell's first chip.
   * -
     -
     - [2] clear
     - W1
     - Writing 1 clears ``DROPPED``, ``BIN_CYCLES`` and ``STATUS.overrun``.
       Reads as 0.
   * - 0x04
     - ``STATUS``
     - [0] running
     - RO
     - A dwell is being received or processed.
   * -
     -
     - [1] code_error
     - RO
     - See `Code check`_.
   * -
     -
     - [2] overrun
     - RO
     - A period was complete before the previous one had been processed.
       The newer period replaces the one waiting, and the records of the
       dwells involved are not valid: a dwell may send none, or records that
       carry the number of a later dwell, so a number can repeat. Sticky
       until ``CTRL.clear``. Chips at the specified rate never set it.
   * - 0x08
     - ``DWELL``
     - [5:0] length
     - RW S
     - Dwell length minus one, in periods. Reset value 0.
   * - 0x0C
     - ``CODE``
     - [9:0] taps, [25:16] seed
     - RW S
     - LFSR taps and seed. Reset value taps 0x204, seed 0x3FF.
   * - 0x10
     - ``THRESHOLD``
     - [15:0]
     - RW S
     - Record threshold on accumulated energy. Reset value 0.
   * - 0x14
     - ``SCALE``
     - [4:0]
     - RW S
     - Right shift applied to each period's ``Re^2 + Im^2``. Reset value 0.
   * - 0x18
     - ``DWELLS``
     - [15:0]
     - RO
     - Number of dwells fully received since the last core reset.
   * - 0x1C
     - ``DROPPED``
     - [15:0]
     - RO
     - Dwells dropped because the record queue was full. Saturates at 0xFFFF.
   * - 0x20
     - ``BIN_CYCLES``
     - [15:0]
     - RO
     - Longest slot time seen, in ``clk`` cycles: from the start of a slot to
       the cycle in which all four slices have reported it done.
   * - 0x24
     - ``PERIOD_CYCLES``
     - [15:0]
     - RO
     - Busy time of the most recently processed period, in ``clk`` cycles:
       from the start of its first slot to the end of its last.
   * - 0x40 to 0x5C
     - ``STEP0`` to ``STEP7``
     - [15:0], [31:16]
     - RW S
     - Doppler steps. ``STEPj`` holds ``step[2j]`` in [15:0] and
       ``step[2j+1]`` in [31:16]. Reset value 0.

Staged configuration
~~~~~~~~~~~~~~~~~~~~

Writing ``CTRL.commit`` marks the staged fields for use. At the first chip of the
next dwell after the commit, the engine copies every staged field and clears
``CTRL.commit``. That dwell uses the copy throughout, from its first chip to its
last record, whatever is written afterwards. Setting ``CTRL.enable`` from 0
acts as a commit as well, so the first dwell after an enable always uses the
staged fields.

A multi-register update is therefore never torn: write the staged registers in
any order, then write ``CTRL.commit``.

Requests on one address or resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - A read and a write of one register accepted in the same cycle
     - The read returns the value before the write.
   * - A read accepted after a write's handshakes, before its response has
       been taken
     - The read returns the value after the write.
   * - Several outstanding writes or reads
     - The slave accepts one write and one read at a time. It raises
       ``awready`` and ``wready`` together once both valids are high. For the
       next write it raises them at the earliest on the edge after the one
       that takes ``bvalid``. Reads work the same way, with ``arready`` and
       ``rvalid``.
   * - A write of a staged field in the cycle of a dwell's first chip
     - The copy takes the value before the write. The write lands in the
       staged field and is used after the next commit.
   * - ``CTRL.commit`` written in the cycle of a dwell's first chip
     - The commit stays pending and applies at the following dwell.
   * - ``CTRL.clear`` in the cycle in which ``DROPPED`` would count
     - ``DROPPED`` reads 1 afterwards: the event is counted.
   * - ``CTRL.clear`` in the cycle in which ``STATUS.overrun`` would set
     - ``STATUS.overrun`` is set afterwards.
   * - A dwell's records and the queue
     - See `Records`_. A dwell enters whole or not at all.

Resets
------

Each reset is asserted low on its pin. The block samples every reset on a clock
edge at both its start and its end, through a two-stage synchronizer, so a
reset acts from the second edge of its domain's clock after the pin falls, and
the minimum lengths include the synchronizer delays.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles (123 ns)
     - Returns the whole block to its reset state: registers to their reset
       values, the engine stopped and disabled, the record queue empty, the
       chip FIFO and chip input emptied, the dwell number 0. ``axi_aclk``
       makes no rising edge after the second ``clk`` edge that follows the
       falling pin, stops low by the third, without a short pulse, and
       restarts within 12 ``clk`` cycles after the pin rises. The AXI4-Lite
       slave is held in reset, with every ready and valid output low, and
       ``cand_valid`` is low. ``cand_data`` is 0 from the second ``clk`` edge after the
       pin falls until the first record after the reset.
   * - ``fe_rst_n``
     - 6 ``fe_clk`` cycles (73 ns)
     - Empties the chip input register and the chip FIFO, and abandons the
       dwell whose chips are being received. A dwell whose last chip enters
       the engine at or before the second ``clk`` edge after the pin falls
       completes and sends its records. Chips still in the FIFO are lost.
       The abandoned dwell is not counted, so the next dwell to be received
       takes its number. Registers, the record queue and ``CTRL.enable``
       keep their values. When the reset
       ends and the engine is enabled, a new dwell starts at the next chip with
       the configuration in force (a pending commit applies there).
   * - ``axi_rst_n``
     - 4 ``clk`` cycles (31 ns)
     - Returns the AXI4-Lite slave's handshakes to idle. A write whose address
       and data handshakes have both completed at least two ``clk`` cycles
       before the pin falls is written; a transfer under way is abandoned
       with no register written. A write completed within those two cycles
       lands whole or not at all. The registers and the engine
       keep running.

No port accepts a transfer while the logic behind it is in reset. During
``rst_n`` or ``axi_rst_n`` the slave's ``awready``, ``wready``, ``arready``,
``bvalid`` and ``rvalid`` are low from the second ``clk`` edge after the pin
falls until the second ``clk`` edge after it rises, and a transfer is taken at
the earliest on the edge after that. During ``rst_n`` or ``fe_rst_n`` chips are discarded. A master
that starts a transfer in the first cycle after a reset ends sees it completed
normally once the slave raises its ready.

Test mode
---------

With ``test_mode`` high, ``axi_clk`` and the front-end domain run from ``clk``,
so ``axi_aclk`` is ``clk`` itself and the chip inputs are sampled on the rising
edge of ``clk``. Every reset of the block then follows its pin directly, so that a shift never
resets a domain. With ``scan_en`` high as well, the eight chains shift on
``clk`` at up to 25 MHz. Chain ``c`` runs from ``scan_in[c]`` through chain
``c mod 2`` of slice ``c / 2`` and a share of the top level's registers to
``scan_out[c]``.

Test mode is meant for scan. The AXI4-Lite port still takes one write and one
read at a time in it, but a read returns the word of the read before it, and the
first read after a core reset returns 0, because with ``axi_clk`` running
from ``clk`` the slave takes the register file's read data at the same edge at
which the register file loads it. Because the resets follow their pins, a
reset in test mode discards chips only while ``rst_n`` or ``fe_rst_n`` is low.
A chip sampled at the first ``clk`` edge after the later of the two rises is
stored.

Pin order
---------

All ports sit on the north edge. From west to east: ``clk``, ``rst_n``,
``axi_rst_n``, ``axi_aclk``, the AXI4-Lite write address, write data, write
response, read address and read data channels (each in the order of the table
above, buses most significant bit first), then ``fe_clk``, ``fe_rst_n``,
``chip_valid``, ``chip_i``, ``chip_q``, then ``cand_valid``, ``cand_ready``,
``cand_data``, then ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.
The file ``flow/pin_order.txt`` lists every bit in that order and is the one
that the layout uses.
