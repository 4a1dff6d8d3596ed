Soapberry-ACQ design plan
=========================

Soapberry-ACQ finds the code phase and Doppler bin of a 1,023-chip maximum-length
ranging code in one code period, on IHP SG13G2 at 130 MHz. It uses the fast
m-sequence transform. Each received chip is written at the address given by the
code generator's state at that chip's time, a 1,024-point Hadamard transform of
those chips gives the correlation at every code phase at once, and a second
mapping turns the transform index back into a code phase. The block is one top
level and four identical hardened slices. The requirements are those of the
Soapberry-ACQ block implementation specification, and what you see at the ports
and registers is in the Soapberry-ACQ interface. This plan adds the structure,
the sizes and margins behind them, the floorplan and the clocking.

Figures marked as estimates rest on the first floorplan, on the kit's Liberty
figures for the SRAMs and on cell counts before synthesis. Each is replaced by a
measured figure in `Measured figures`_ once a run gives it.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 14 44

   * - Level
     - Module
     - Instances
     - Cells at ``LANES`` = 4, synthesized and placed
     - SRAMs
   * - top
     - ``soapberry_acq``
     - 1
     - 9,179 and 15,186 (estimate 26,000)
     - 4 x RM_IHPSG13_1P_256x48_c2_bm_bist (chip buffers)
   * - slice
     - ``acq_slice``
     - ``u_slice0`` to ``u_slice3``
     - 21,809 and 25,519 each (estimate 24,000)
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist (work buffers),
       2 x RM_IHPSG13_1P_512x64_c2_bm_bist (accumulators)

The cell counts are those of the whole runs acq_slice and soapberry_acq at
0f50e0e. The estimates were counts before synthesis, and `Cell counts and
area`_ gives why the measured counts differ.

The top holds the clock divider and clock muxes, the reset synchronizers, the
AXI4-Lite slave and register file, the chip FIFO from the front-end clock, the
address generator, the ping-pong chip buffers, the broadcast pipeline, the
period and dwell sequencer, the four-way candidate merge, the index-to-phase
mapping, the threshold and the record queue. A slice holds the Doppler
rotators, the radix-4 butterfly with its bank and word selection, the squarers,
the accumulator read-modify-write and the candidate list.

The sizing parameter ``LANES`` (complex points a slice takes per cycle) is 4.
The slices are instantiated without a parameter override, so a slice never
knows its own number, and the top attaches the slice number to each candidate.

Data flow and sizes
-------------------

Code period
~~~~~~~~~~~

A code period is 1,023 chips at 10.23 Mchip/s, which is 100 us. At 130 MHz that
is exactly 13,000 ``clk`` cycles. The front-end clock runs at eight times the
chip rate (81.84 MHz), so a chip arrives every eighth ``fe_clk`` cycle, or every
12.7 ``clk`` cycles on average.

Memory map
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 32 34

   * - SRAM
     - Instances
     - Content
     - Location of one item
   * - chip buffer, 256x48
     - 2 pairs (ping-pong)
     - one period of chips, two 24-bit chips a word (index 10 bits, I 4, Q 4,
       6 unused)
     - Walsh address ``a`` lies in SRAM ``a[9]`` of the pair, word
       ``a[7:0]``, half ``a[8]``
   * - work buffer, 256x64
     - 4 a slice, sets A and B of two each
     - 1,024 complex points, 16-bit I and Q, two points a word
     - point ``P`` with ``k = P >> 1`` lies in SRAM ``k[0] xor k[7]`` of its
       set, word ``k[8:1]``
   * - accumulator, 512x64
     - 2 a slice
     - four slots of 1,024 16-bit energies, four a word
     - transform index ``K`` with ``i = K >> 2`` lies in SRAM ``i[0]``, word
       ``{slot, i[7:1]}``, lane ``K[1:0]``

One read of both SRAMs of a chip buffer pair at word ``w`` gives positions
``w``, ``w+256``, ``w+512`` and ``w+768``, which is exactly one butterfly of the
first pass. A chip is written alone through the bit mask. Transform position 0
is never written, so the top's read path forces lane 0 of beat 0 to zero by
address. A written flag could not help, because that half powers up unknown.

A pass reads points ``i``, ``i+256``, ``i+512`` and ``i+768`` and writes points
``4i`` to ``4i+3``. Two neighbouring butterflies (``i`` even and ``i+1``) share
their four input words ``k0``, ``k0+128``, ``k0+256`` and ``k0+384`` with
``k0 = i/2``. The first two differ in ``k[7]`` and so lie in different SRAMs,
and the last two alike, so the pass reads one word from each SRAM in each of two
cycles. Each butterfly writes words ``2i`` and ``2i+1``, which differ in
``k[0]`` only, so its two output words go to different SRAMs in one cycle.
Pass 1 writes set A, pass 2 moves A to B, pass 3 B to A, pass 4 A to B, and
pass 5 reads B into the squarers. Read data is registered at the SRAM pins.

Accumulator words ``i`` and ``i+1`` lie in different SRAMs, so reads and writes
alternate between the two, and the read-to-write latency must be odd.

Worked example
~~~~~~~~~~~~~~

Take the reset code (taps 0x204, seed 0x3FF) and chip 5 of a period.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Value
   * - Walsh address
     - ``s[5] = 0x3E3`` (binary 11 1110 0011)
   * - chip buffer
     - SRAM 1 of the pair, word 227, half 1
   * - pass 1 input
     - beat 227, lane 3 (input ``d`` of butterfly 227)
   * - rotation in bin 11
     - step 2,100, phase ``5 x 2,100 = 10,500``, table entry ``m = 10``
   * - pass 1 output ``y3``
     - point 911 of set A, ``k = 455`` (binary 1 1100 0111), SRAM
       ``1 xor 1 = 0``, word 227, the odd point of the word
   * - accumulator, index 329 of bin 11
     - bin 11 is slot 3 of slice 2, word ``i = 82``, SRAM 0, address
       ``3 x 128 + 41 = 425``, lane 1
   * - code phase of index 329
     - ``t[137] = 0x149 = 329``, so phase 137

You can reproduce every value in this table with the reference model in
``model/``. The ``single_period`` case in ``tests/cases/`` finds its signal at
index 329 of bin 11.

Bit growth
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Point
     - Width
     - Bound
   * - chip I, Q
     - 4 bits signed
     - -8 to 7
   * - rotated chip
     - 7 bits signed
     - -46 to 46 (checked over every chip and table entry)
   * - after pass 4 (work buffer)
     - 15 bits in a 16-bit field
     - 256 x 46 = 11,776
   * - after pass 5
     - 17 bits signed
     - 1,023 x 46 = 47,058, since position 0 is zero
   * - ``Re^2 + Im^2``
     - 33 bits unsigned
     - 2 x 47,058^2 = 4,428,910,728, above 2^32
   * - energy, accumulated energy
     - 16 bits unsigned
     - saturated at 65,535 after the scale shift and at each addition

Each radix-4 pass adds two bits, so the 16-bit work buffer field keeps one spare
bit after pass 4 and the transform is exact.

Cycles per slot
~~~~~~~~~~~~~~~

At four lanes a slice completes one butterfly a cycle, so a pass takes 256
cycles and the five passes 1,280. The first butterfly of a pass needs outputs of
butterflies 0, 64, 128 and 192 of the pass before, so each pass waits for the
last write of the previous one. With about ten cycles of drain at each pass end
(read, pin register, butterfly, bank selection, write) a slot takes about 1,330
cycles (estimate) against the specification's 1,600, a margin of about 17%. The
four slots of a period take about 5,320 of its 13,000 cycles.

The top starts slot 0 of a period once that period's chip buffer is complete,
and starts each later slot when all four slices report the previous one done.
At two lanes a slot takes about 2,610 cycles and every slot still runs every
period. At one lane a slot takes about 5,200 cycles, so slots 0 and 1 run in
even periods and slots 2 and 3 in odd ones.

Broadcast
~~~~~~~~~

The top reads 256 beats per slot and sends each beat to the four slices in
lockstep. The specification allows at most four cycles from the buffer read to
each slice's input register, and the plan uses exactly four, the same at every
slice.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Cycle
     - Register
     - Place
   * - 1
     - read data
     - at the chip buffer pins, centre of the top strip
   * - 2
     - fan-out
     - beside the chip buffers
   * - 3
     - repeater
     - in the top strip above each slice
   * - 4
     - slice input
     - in the slice's north band

A beat is 74 bits (``bc_valid``, ``bc_first`` and four lanes of 18 bits). The
longest leg runs from the chip buffers at the die's centre to the repeater above
slice 0 or 3, about 1.3 mm (estimate), which a buffered Metal5 route covers
well inside one cycle.

Candidates and records
~~~~~~~~~~~~~~~~~~~~~~

In the last period of a dwell, every new sum also enters the slice's candidate
list, four energies a cycle in beat order. The list keeps the eight strongest
entries (energy, slot, index) sorted by energy. An equal energy never displaces
a listed one, and because slots and indices arrive in ascending order, this
gives the order of the Soapberry-ACQ interface (section Candidates). The four
energies can be sorted among themselves a cycle earlier, and an energy below
the list's last entry of the previous cycle can be dropped early, because that
entry can only rise.

The top reads the four lists, one entry a cycle, and merges them by energy, then
bin, then index. The mapping runs the transposed code LFSR from ``0x200``
through its 1,023 states and compares each state with the eight indices at
once, so it takes 1,023 cycles per dwell.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 14 26

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Drives
   * - ``clk``
     - port ``clk``
     - 7.692 ns (func), 40 ns (shift)
     - 0.231 ns, 1.2 ns
     - the engine, chip buffers and slices
   * - ``axi_clk``
     - ``clk`` divided by two in the divider wrapper
     - 15.384 ns
     - 0.462 ns
     - the AXI4-Lite slave
   * - ``axi_aclk``
     - ``axi_clk`` forwarded to port ``axi_aclk``
     - 15.384 ns
     - 0.462 ns
     - the channel processor's master
   * - ``fe_clk``
     - port ``fe_clk``
     - 12.219 ns
     - 0.367 ns
     - chip input register, FIFO write side

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5% OCV
derates. The register file lives in the ``clk`` domain, and transfers between
``axi_clk`` and ``clk`` are synchronous, timed as single-cycle ``clk`` paths.
The front-end clock is asynchronous to both, and only the FIFO crosses it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - all four, at the periods above
   * - shift
     - 1
     - 1
     - ``clk`` alone at 25 MHz. The clock muxes put ``axi_clk`` and the
       front-end domain on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Domain
     - Structure
   * - ``rst_n``
     - ``clk``
     - Synchronized on both edges. The synchronizer has no reset of its own,
       so the reset acts from the second ``clk`` edge after the pin falls. It
       stops the divider through its D input, so ``axi_aclk`` stops low
       without a short pulse. Its minimum length covers three ``fe_clk``
       cycles and the front-end synchronizer.
   * - ``fe_rst_n``
     - ``fe_clk``
     - Synchronized on both edges in the same way, so it acts from the
       second edge of each domain's clock after the pin falls. The chip input
       register and both FIFO sides are reset by either ``rst_n`` or
       ``fe_rst_n``, synchronized into each domain, so stale chips never lead
       a period.
   * - ``axi_rst_n``
     - ``axi_clk``
     - Synchronized on both edges, so that it never changes the slave's outputs
       to the register file between two ``clk`` edges.

In test mode each reset wrapper selects its pin in place of the synchronizer
output, so a shift never resets a domain. The minimum lengths and the effect of
each reset alone are in the Soapberry-ACQ interface (section Resets).

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - External delay
     - Left inside the block, after uncertainty
   * - ``chip_*``
     - 5.5 ns in
     - 6.35 ns to the chip input register
   * - ``cand_valid``, ``cand_data``
     - 3.5 ns out
     - 3.96 ns from the ``clk`` edge, so both leave from registers
   * - ``cand_ready``
     - 3.1 ns in
     - 4.36 ns
   * - ``s_axi_*`` inputs
     - 6.9 ns in
     - 8.02 ns, less the delay from the slave's clock to the ``axi_aclk`` pin
   * - ``s_axi_*`` outputs
     - 7.7 ns out
     - 7.22 ns, plus that same delay

The AXI4-Lite ports are timed against ``axi_aclk`` at its pin, so the
forwarded clock's own delay moves margin from the inputs to the outputs. Keep
that delay short and equal at every corner.

SRAM timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - SRAM
     - Clock to output, slow corner
     - With 5% derate
     - Slack to the pin register, same clock
     - With the SRAM clock 1.2 ns early
   * - 512x64 (accumulator)
     - 6.42 ns
     - 6.74 ns
     - 0.52 ns
     - 1.72 ns
   * - 256x64 (work buffer)
     - 5.15 ns
     - 5.41 ns
     - 1.85 ns
     - 3.05 ns

The slack is the 7.692 ns period less 0.231 ns uncertainty, the derated
clock-to-output and a register setup of 0.2 ns (estimates, before wires). The
kit's slow-corner tables reach 6.73 ns for the 512x64 at high input slew and
output load, which would leave 0.19 ns. The SRAM clock pins therefore take an
earlier branch of the tree, about 1.2 ns ahead of the registers at the slow
corner and about 0.5 ns at the fast corner, and the registers that capture read
data sit at the SRAM pins.

The early branch costs the SRAM inputs 1.2 ns of setup, and they keep over 4 ns
after the bank and word selection (estimate). It also covers the SRAM input
hold time, about 1.0 ns on ``A_DIN`` and ``A_BM`` at the slow corner. With the
branch 0.7 ns early that hold fails by 0.05 to 0.13 ns, so at 1.2 ns the margin
is about 0.4 ns. Hold is checked at both corners after the clock tree, and the
count of hold buffers on SRAM inputs is recorded.

Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) stop the rotators,
the butterfly, the squarers and the candidate list when idle.

Clock tree
----------

The tree is planned from the floorplan. ``clk`` enters at the north-west corner
of the die, on the north edge 40 um from the west edge. The top's 3,711
registers on ``clk`` fill the strip, 3,332 um long and 290 um tall, along the
north edge. The four slices hang below the strip. Each slice has its clock pin
on its north edge, 1,746 um above the die's south edge, at 355, 1,198, 2,041 and
2,884 um from the west edge. The four chip buffer SRAMs stand in a row across
the middle of the strip. Their clock pins are at 1,830 um, at 668, 1,345, 2,021
and 2,697 um (floorplan of the flow at 0f50e0e).

Inside a slice the registers are clocked about 1.9 to 2.1 ns after the slice's
clock pin at the slow corner. The SRAM branch takes about 0.8 ns to reach the
accumulators at the slice's far south end, and the registers follow the
SRAMs by 1.2 ns (`SRAM timing`_). The slices' timing views carry this internal
latency.

The top balances its own registers to the slices' registers, not to the
slices' clock pins. The broadcast pipeline drives every slice input from a
register in the band above that slice. The candidate merge takes every slice
output into a register there too. These cross-level paths are single-cycle
``clk`` paths, so they see the skew between the top's registers and the
slices' registers. The tree builder bounds it at 0.15 ns against the slices'
timing views at the slow corner. What is left at each corner, with OCV and the
spread inside each slice, is read by flat timing across the hierarchy and by
sign-off, and the hold repair pads what falls under the margin (`Timing
margins`_). Clocking the top's registers at the slices' pins instead would
clock the slices' registers about 2 ns later than the top's. Every path from
the top into a slice would then need about 2 ns of hold padding at the slow
corner (0.9 ns at the fast corner), and every path out of a slice would lose as
much setup. The top's register insertion is therefore the slice pins' arrival
plus the slices' internal latency. It can fall only as far as those two fall.

The chip buffer SRAMs lead the top's registers by 1.2 ns at the slow corner and
about 0.5 ns at the fast corner, as the slices' SRAMs do. That lead covers the
hold time of their inputs.

The divider's register and the clock muxes hang on the same tree. The builder
balances the registers behind them (``axi_clk``, and in shift mode the
front-end domain) with the rest, as in release 1.0.1, and hold in shift mode
is repaired in the shift scenes at both corners.

The tree builder builds the rest, within the fan-out limit of 8 at every level.
Each leaf drives one cluster of at most eight register clock pins (2.9 fF each).
The leaves carry about three quarters of the tree's power, so they are two-fold
buffers, sized for that load: four-fold leaves drew about 0.9 mW more, and
one-fold leaves made the tree about 0.3 ns longer (trials in the run record
"Release 1.1: clock tree").

A hand-built early branch was tried too. It had a root at the port, a driver
over the middle of the slice pins, and one driver between each pair of slice
pins and each pair of chip buffers. It reached the slice pins no sooner than the
builder's branch (0.83 ns against 0.65 to 1.0 ns at the slow corner). It held
the balance at the slow corner, where the slice pins led the top's registers
by 2.06 ns. Its long wires scale with the corners apart from the builder's
cells, though. At the fast corner the slice pins led by only 0.73 ns against
the slices' 0.91 ns of internal latency, so the top's registers came 0.18 ns
before the slices' registers. Hold repair then added 707 buffers at the clock tree stage, 371 of
whose 424 loads were slice inputs. The branch was not kept.

The insertion delays, levels and power of the trees at each corner are in
`Measured figures`_, and the delays that the chip's tree must match are in
the Soapberry-ACQ integration notes (section Clocks).

Clock gating
------------

Release 1.1 left most of the top's own power in registers that hold their value.
On the bench's workload (84,776 ``clk`` cycles), the top's 3,884 flops drew
19.84 mW of its 26.98 mW, and none sat behind a clock gate (sign-off run
soapberry_acq at 2a029b5). Sign-off gives each of those flops about 5.2 uW
whether or not it loads, because its clock pin toggles on every edge. Most of
the top's banks load a few times in a dwell: configuration copies, the record
queue, the register file, the candidate merge and the phase map. Release 1.2
gates those banks. The slice keeps the gating of release 1.1, with its
four gates on the rotators, the butterfly and its work buffer, the squarers
and the candidate list.

A bank is a set of flops that load together under one condition. Every bank of
both levels, with its flops, load enable, the share of cycles in which that
enable is high and its register power, is listed in the run record
"Release 1.2: clock gating". The tables come from ``make bank-activity``. It
maps each register to a probe that counts its edges and loads, runs the
bench's workload on that netlist, and takes each bank's power from the level's
sign-off power run on the same workload.

**Cost of a gate.** The figures are from the kit's typical Liberty (1.20 V,
25 C), at 130 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Cell
     - Area
     - Clock pin
     - Clock pin power every cycle
   * - ``sg13g2_slgcp_1``, clock gate
     - 30.84 um2
     - 4.98 fF
     - 2.9 uW (0.0075 pJ an edge and the pin's charge), whether open or not
   * - ``sg13g2_sdfrbpq_1``, scan flop
     - 63.50 um2
     - 2.94 fF
     - 3.4 uW at the tables' first point (0.011 pJ an edge and the pin's
       charge); sign-off reads 5.2 uW a flop for the whole cell
   * - ``sg13g2_mux2_1``, enable multiplexer
     - 18.14 um2
     - none
     - none

A gate replaces up to one enable multiplexer a flop, so it pays for its area
from two flops. A bank of ``n`` flops whose enable is high in a share ``d`` of
the cycles saves about ``5.2 n (1 - d) - 2.9`` uW on sign-off's reading, and
more with the leaf buffers below the gate, which stop while it is closed. By
the tables alone, with 3.4 uW a flop, it pays from one flop at any ``d`` under
15%.

**Rule.** A bank on ``clk`` gets a gate when it has eight flops or more and its
enable is high in under 10% of its clock's edges. Both numbers are choices
rather than break-even points. Eight flops fill one leaf of the tree, so each
gate saves at least one leaf buffer's switching, and under 10% a gate stops
at least nine tenths of its bank's clock power. A bank at the limits saves
about 35 uW. The load condition of the RTL becomes the gate's enable, and the
multiplexer that held the value goes. Conditions inside the bank, such as
which byte of a word is written, stay as multiplexers. Each bank therefore
holds and loads in exactly the cycles that it did in release 1.1.

Banks whose flops drive a port of the level, or whose enable comes from an
input port, keep their clock. Sign-off holds the skew between a port's
registers, and an enable from a port is timed against the gate's earlier
clock from within the port's budget. At the top this keeps the record queue's
head (55 flops, 0.27 mW), whose enable ``move`` follows ``cand_ready``. In the
slice it keeps the slot settings (73 flops, 0.38 mW a slice), which are the
input registers of the control ports and load on ``ctl_start``. The slice's
two word counts of the accumulator (8 flops each, 0.05 mW each) meet the
rule, but gating them alone would reopen a signed-off partition for 0.36 mW in
the block, so the slice keeps its RTL of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 18 26 9 31 16

   * - Unit
     - Bank
     - Flops
     - Enable
     - High (workload)
   * - record queue
     - each of the 15 entries
     - 51
     - ``push`` and the write pointer at that entry
     - 0.009% together
   * - address generator
     - dwell copy of the staged fields
     - 303
     - ``take_staged``
     - 0.001%
   * - address generator
     - chip and period counters
     - 18
     - a chip accepted, or front-end reset or disable
     - 8.2%
   * - address generator
     - LFSR state
     - 10
     - a chip accepted outside front-end reset
     - 7.8%
   * - address generator
     - period description
     - 21
     - ``period_end``
     - 0.007%
   * - address generator
     - dwell count
     - 16
     - ``dwell_end``
     - 0.004%
   * - chip buffer
     - write chip
     - 18
     - ``write_valid``
     - 7.8%
   * - chip FIFO
     - read pointer and output chip
     - 16
     - not empty
     - 7.8%
   * - sequencer
     - pending period
     - 307
     - ``period_done``
     - 0.007%
   * - sequencer
     - current period
     - 20
     - ``take``
     - 0.007%
   * - sequencer
     - dwell taps and threshold
     - 26
     - ``config_load``
     - 0.004%
   * - sequencer
     - beat count
     - 8
     - ``take``, or state ISSUE
     - 7.3%
   * - sequencer
     - longest slot, last period
     - 16, 16
     - their update conditions
     - 0.001%, 0.007%
   * - broadcast
     - each slice's steps and scale
     - 69
     - ``config_load``
     - 0.004%
   * - register file
     - dwell, code, threshold and scale words, eight step words
     - 32 each
     - a write pulse to that word
     - 0.002% or less
   * - register file
     - read data, dropped count
     - 32, 16
     - ``read_pulse``, a clear or a counted drop
     - 0.014%, 0.000%
   * - candidate merge
     - each slice's head
     - 31
     - its read returning
     - 0.024% or less
   * - candidate merge
     - pair comparison
     - 66
     - state PAIRS
     - 0.028%
   * - candidate merge
     - each of the 8 ranks
     - 30
     - state FINAL at that rank
     - 0.004%
   * - candidate merge
     - rank valid flags
     - 8
     - a start, or state FINAL
     - 0.032%
   * - phase map
     - each rank's phase
     - 10
     - a start, or that rank's index matched
     - 0.007%
   * - phase map
     - LFSR state and phase count
     - 20
     - a start, or busy
     - 3.6%
   * - record builder
     - qualified flags
     - 8
     - state QUALIFY
     - 0.004%

That is 70 gates at the top, over 2,813 flops of the netlist that drew 14.8 mW in release
1.1.

**Banks that keep their clock.** The broadcast pipeline (408 flops, 2.07 mW),
the chip buffer's address and read-data registers (188 flops, 0.99 mW) and
the candidate merge's returned lists (129 flops, 0.61 mW) load on every cycle
in the RTL. A gate on their valid flags would change what they hold between
beats, which the rule does not allow. The slot and period timers count on
every cycle. Banks under eight flops keep their multiplexers. In the slice,
the butterfly's work buffer banks already stop with its gate in 63% of the
cycles. Its holding words, loaded in 39% of the work buffer's edges, and its
counters are above the rule's 10%.

**Other clocks.** The rule covers ``clk`` only. The ``fe_clk`` and ``axi_clk``
banks keep their clock: the FIFO's write side (72 flops, 0.20 mW) and the
AXI4-Lite slave's data banks (74 flops, 0.19 mW) would save under 0.4 mW
together.

**Reset.** Each gate also opens while its unit's reset is asserted. The
banks' asynchronous resets then see clock edges in reset as well. That makes
no difference in silicon, where the reset acts on its level, but a simulation
that starts with the synchronized reset already low has no reset edge, and a
gated bank would keep its random start value. The reset term asserts at any
time. A short pulse that it lets through reaches only flops that the same
reset is clearing. The address generator's counters also open on the
front-end reset, which clears them synchronously, as in release 1.1. A pulse
at its assertion can leave them in any state for one cycle. The gate stays
open on every following edge while the front-end reset lasts, which is
several ``clk`` cycles, so they are cleared before it ends.

**Test enable.** Every gate is ``acq_clock_gate``, with ``scan_en`` on the
cell's test enable, as in the slices. In shift mode every gate is open, so
shift clocks every flop. In capture each gate follows its enable.

**Place and tree.** Each gate is an ordinary cell to the placer, which puts it
between the registers that decode its enable and the bank that it drives. The
tree builder takes the gates as nodes. It builds the root tree to the gates'
clock pins and the free registers, and a subtree below each gate to its bank,
and balances the gated registers against the free ones within its skew bound.
The leaf buffers below a gate stay in the tree and stop while the gate is
closed, so the tree gains about the 70 gates and the partly filled leaves of
each bank. The broadcast's four configuration gates sit one above each slice,
beside their repeaters.

**Enable timing.** A gate latches its enable while its clock is low and opens
at the clock's rising edge. That edge reaches the gate earlier than the bank's
registers, by the gate's own delay and that of the subtree below it, which is
one level for the smallest banks and three for the dwell copies (estimate 0.3
to 0.8 ns at the slow corner). Each enable is decoded from registers in one to
three levels of logic, along the strip at most. Sign-off times each enable as
a clock gating check at the slow and fast corners. The flow reports the
enable paths as their own class, with their count and worst slack at each
corner and mode (``6_final_gates.rpt``).

**Area.** The gates remove the enable multiplexers of 2,813 flops, and no
cell is added to make up the area. In the outline of RTL freeze the strip
places at 60.0% against its 61% target (`Utilization`_).

**Checks.** Each gated bank's unit asserts that the bank sees no clock edge
outside reset and shift while its enable, written out again from the unit's
own signals, is low, so a held-open gate fails the bench even where the extra
loads would leave the outputs unchanged. Sign-off's mutants run without the
RTL's assertions. A mutant that holds a gate's enable high is caught there by
what it does: with the multiplexer gone, its bank loads on every cycle. A load
that an enable leaves out does not fire the assertions. ``make
check-gating-lockstep`` therefore runs the gated top and its release 1.1 RTL
on every bench run and compares every register bit of the top at every
``clk`` edge. An equivalence proof against the release 1.1 RTL (``make
gating-equivalence``) stands beside it. Each gate opens for reset, so at the
edge that ends the synchronized reset a gated bank sees an edge that release
1.1's bank, with its enable low, ignores; it matters only if that edge could
also count as the reset ends. The synchronizers release the reset a
clock-to-output after an edge, and sign-off's removal checks hold every reset
pin past it, so the proof takes the edge as not counting, and
passes; without that it ended not equivalent. The bank activity run shows every gate's enable
high and low on the bench's runs. The scan shift check runs through the gated
banks with ``scan_en`` high.

**Expected figures.** On sign-off's reading the gated banks' 14.8 mW falls to
about 0.2 mW for the gates, and the leaf buffers below them idle. The top's
own power should fall from 26.98 mW to about 10 mW, and the block's from
78.95 mW to about 62 mW (estimates from the release 1.1 runs). The whole run
soapberry_acq at 0f50e0e measures 9.44 mW at the top outside the slices and
60.81 mW for the block, with the top's registers at 5.17 mW and its clock
network at 3.75 mW (`Measured figures`_).

Timing margins
--------------

Each repair stage of the flow reads timing its own way. Release 1.1 sets every
stage's reading and margin from a correlation with sign-off, first on the final
layouts of release 1.0.1 and then on the first layouts of release 1.1 (at
038cc34). Each margin is the most by which that stage's reading was found too
high, rounded up.

**Reading.** Up to release 1.0.1 the flow read timing with terms for the delay
that switching neighbours add or take (coupling). Sign-off reads by the cells'
tables on its extracted wires, without such terms. On the final layouts of
release 1.0.1 the coupling reading was below sign-off's, endpoint by endpoint.
Setup was lower by 0.1 to 1.5 ns on average per class of endpoint, and fast-
corner hold by up to 0.4 ns. The reading by tables alone came within 0.09 ns of
sign-off on average in every class of the slice. At the top it came within
0.07 ns in hold and 0.21 ns in setup, reading setup high at resets and SRAM
inputs, which keep over 2.6 ns. Every repair stage of both levels, placement
included, now uses that reading.

**Hold margin.** The hold repair pads only endpoints below the margin, and only
up to it. Nothing is kept in hand at endpoints that already meet the margin.
The repair works at the slow and fast corners, and at the top in both modes,
with the same margin. The margin covers the most by which the final reading
exceeded sign-off's fast-corner hold slack, over the endpoints that it read
below 0.25 ns, in either correlation. Those are the endpoints that a repair
with such a margin can reach. At the slow corner no endpoint read below
0.32 ns. There the reading
exceeded sign-off by at most 0.15 ns, on endpoints with 0.46 ns or more, so the
fast corner sets the margin.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Class of endpoint
     - Slice, 1.0.1 and 1.1
     - Top, 1.0.1 and 1.1
     - Margin
   * - registers
     - 0.023, 0.028 ns
     - 0.060, 0.075 ns
     - slice 0.05 ns, top 0.10 ns, at the clock tree and after routing
   * - scan inputs
     - 0.033, 0.040 ns
     - 0.053, 0.091 ns
     - as above
   * - cross-level paths
     - none
     - 0.063, 0.058 ns
     - as above
   * - ports
     - 0.009, 0.013 ns
     - 0.038, 0.032 ns
     - as above
   * - SRAM inputs
     - read low in both
     - none read under 0.25 ns
     - no margin of their own

The SRAM inputs need no margin of their own. The flow reads their hold at or
below sign-off's where it is small, and the early SRAM branch is what covers
their input hold time. The top first had a margin of 0.07 ns from the 1.0.1
correlation. On its first layout with that margin sign-off read hold at
+0.024 ns, and the reading had exceeded sign-off by up to 0.091 ns at scan
inputs, so the margin became 0.10 ns.

Release 1.0.1 paid its 0.1 ns hold margin twice. The coupling reading already
takes, for each endpoint, what switching neighbours take from hold, and the
layout tool warned of the double count. After routing the top, that reading put
49 endpoints under the margin and none under zero. The repair then padded far
more than those 49, because by default it keeps a reserve beyond the margin at
endpoints that already meet it. A trace of the rebuilt 1.0.1 top found the 3,107
hold buffers of its routing stage in 1,180 chains of one to nine buffers, in
front of 1,282 pins. Of these pins, 633 were register data inputs, 176 scan
inputs, and the rest gate inputs on paths to registers. The worst hold slack
rose from 0.051 to 0.116 ns. Reading hold by the tables, and padding only up to
the margin, removes both causes.

**Setup margin.** Setup is repaired until the stage's reading meets its margin.
The margin is the final reading's largest excess over sign-off's setup slack on
endpoints under 1.5 ns, plus the stage's largest excess over the final reading,
rounded up. The table below gives the terms. The slice's placement repairs
to zero slack by the tables' reading, and its clock tree stage repairs to its
margin.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - Slice
     - Top
   * - placement
     - none, zero slack by the tables' reading
     - 0.45 ns (ports 0.40), ideal clocks
   * - clock tree
     - 0.15 ns (0.06 + 0.09)
     - 0.45 ns (ports 0.40, registers 0.41 at the clock tree)
   * - after routing
     - 0.10 ns (0.06)
     - 0.45 ns (ports 0.40)

On the slice's layout at 038cc34 the final reading exceeded sign-off's setup
slack by up to 0.16 ns (registers) on endpoints under 1.5 ns, more than the
0.06 ns that set its margins. The slice's worst setup slack is +0.95 ns at
sign-off and +0.93 ns in the flow after the clock tree, so no repair reaches
its margin there. Margins of 0.25 ns at the clock tree and 0.20 ns after
routing, which that correlation would ask for, still changed the layout: in a
trial the repairs resized cells and added 530 in all. The slice's margins
therefore stay as derived from release 1.0.1, and this excess is left as an
open point.

On the current layouts (``make correlate`` at 7445a09 against the whole runs
acq_slice and soapberry_acq at 0f50e0e, tables in ``runs/correlation/``) the
final reading exceeds sign-off's fast-corner hold slack, on the endpoints that
it reads below 0.25 ns, by at most 0.04996 ns in the slice (the scan input of
``u_work_buffer.u_butterfly.result_i[20]``; registers 0.043 ns) and 0.069 ns
at the top (cross-level paths; registers 0.055 ns, scan inputs 0.056 ns). Both
lie inside the hold margins of 0.05 and 0.10 ns, the slice's by 0.00004 ns
only, so a slice layout that reads higher there needs its hold margin derived
again.

At the top the reading exceeds slow-corner setup by at most 0.380 ns on the
endpoints that it reads under 1.5 ns, all of them input ports, inside their
0.40 ns margin, and it reads no register under 1.5 ns. Over all endpoints its
largest setup excess at the top is 0.594 ns, at the slice reset input
``u_slice3/rst_n`` (+1.160 ns at sign-off, +1.754 ns in the flow), and
0.543 ns at broadcast registers (+2.58 ns at sign-off). Both lie above the
0.45 ns margin, on endpoints out of its reach. A netlist that brought them
under 1.5 ns would need the margin derived again. The clock gate enables
exceed sign-off by at most 0.425 ns (``u_sequencer.u_period_gate``, +1.826 ns
at sign-off and +2.250 ns in the flow), inside the 0.45 ns margin.

In the slice the reading exceeds setup by up to 0.222 ns on input ports and
0.144 ns on registers under 1.5 ns, more than the 0.06 ns that set its
margins. The flow reads the slice's worst setup slack at +0.836 ns after
routing, against +0.848 ns at sign-off, so no repair reaches the slice's setup
margins, and the open point stands. The margins are kept.

At the top the only endpoints that the table reading puts within 1.5 ns of
setup, and above sign-off, are input ports. There the reading is up to 0.40 ns
too high, because the port budgets follow the tree. Its registers keep over
1 ns, so the margin does not bind there. No limit asks for buffers against
coupling, and the repairs from the clock tree on add none.

The margins leave the kit update's higher wire capacitance to the ECO, which
repairs what it breaks (`Late kit update`_). Under the updated kit, before any
repair, the flow reads the frozen layouts' setup slack at the slow corner as
+0.800 ns in the slice and +1.206 ns at the top (``make eco`` at ac16e8e on
the layouts of the flow at 0f50e0e).

Floorplan
---------

The outline is a rectangle about 1.6 times as wide as tall and within 7.0 mm2,
fixed at RTL freeze. The first estimate is 3,400 x 2,050 um (6.97 mm2, ratio
1.66). Every external port sits on the north edge in the pin order of the
Soapberry-ACQ interface (section Pin order), 203 pins along 3,400 um.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Region
     - Size (estimate)
     - Content
   * - top strip
     - 3,400 x 300 um
     - the pins, the four chip buffers in a row at the centre with their pins
       facing south, and the broadcast repeaters above each slice
   * - slice
     - 820 x 1,750 um, four side by side
     - see below
   * - channel
     - 40 um, three
     - plain channels between the slices, the specification's maximum

The SRAM sizes are the kit's LEF figures.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - SRAM
     - LEF size
     - Placed as
     - Area
   * - 256x48 (chip buffer)
     - 596.48 x 118.78 um
     - as drawn, pins south
     - 0.0709 mm2
   * - 256x64 (work buffer)
     - 784.48 x 118.78 um
     - rotated, 784.48 um tall
     - 0.0932 mm2
   * - 512x64 (accumulator)
     - 784.48 x 191.34 um
     - rotated, 784.48 um tall
     - 0.1501 mm2

In a slice the SRAMs stand as vertical strips with their pins facing logic
columns. The north row holds the four work buffers as two pairs, each pair
around its own logic column for the butterfly and the bank and word selection
(475 um of strips and about 345 um for the two columns and halos). The south
row holds the two accumulators around one wide column for the squarers, the
accumulator adders and the candidate list (383 um of strips and about 437 um of
column). The two rows take 1,569 um of the height, which leaves a band of about
180 um along the north edge for the input registers, the rotators and the
control. The slice's 187 pins sit on that north edge.

SRAM strips block Metal1 to Metal4. Metal5 runs horizontally, so slice signals
cross the strips east to west on Metal5, and no slice signal needs to cross a
strip north to south. A strip is 784.48 um tall, which is 1,868 Metal5 tracks at
the 0.42 um pitch. About 800 of them lie clear of the SRAM pin rows and the
supply via stacks, against a demand of about 300 (estimate).

Outlines
~~~~~~~~

The die and every pin shape are those of RTL freeze (24af85a), and the
targets check holds the layout to them (Own checks, section Targets). The
top's floorplan takes the die as fixed, stands the four slices in it below the
strip, and derives the channels, the die margins and the strip from the
slice's size.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - Layout
   * - top die
     - 3,377.28 x 2,036.16 um, 6.877 mm2, 1.659:1
   * - signal pins
     - 203 on Metal4 along the north edge, 16.32 um apart, from x = 40.32 um
       to 3,336.96 um
   * - supply pins
     - the ends of 34 TopMetal2 straps of each net at the west and east edges
   * - slice die
     - 803.04 x 1,735.02 um (core 799.20 x 1,727.46 um)
   * - channels between slices
     - 39.84 um
   * - die margins west and east of the slices
     - 22.56 um and 23.04 um
   * - top strip
     - 71 rows (268.38 um) from y = 1,761.48 um to 2,029.86 um, 6.3 um below
       the north edge
   * - utilization after placement, slice and top
     - 61.4% and 60.0% (`Utilization`_)

These are the floorplans of the flow at 0f50e0e, whose layouts the whole runs
acq_slice and soapberry_acq at 0f50e0e sign off.

Channels may be 40 um wide at most. No top cell or signal wire needs them,
since each carries only a supply strap pair, so the slices stand as far apart
as that allows on the 0.48 um site grid. The die margins take what the four
slices and three channels leave of the frozen width.

The frozen die holds more area than the two netlists need at their
utilization targets, and the floorplan shares the rest between the slices and
the strip. The two SRAM strips and the north band of a slice need a core
1,704.78 um tall, as derived from the synthesized area at RTL freeze. The
slice's core is six rows (22.68 um) taller than that, so that the strip above
it keeps only the 71 rows that the top needs. The slice's width then divides
what is left. A narrower slice places denser, and its wider die margins
shorten the strip's rows as well. With a core 799.20 um wide both levels place
within two points of their targets.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area over the core area less macros and their
halos, measured after placement with the scan flops in and before the clock
tree. The targets are 63% in slices and 61% at the top, where the top's core
excludes the slices and channels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (estimate)
     - Slice
     - Top strip
   * - core
     - 1.435 mm2
     - 1.020 mm2
   * - SRAMs
     - 0.673 mm2
     - 0.283 mm2
   * - halos, about 6 um wide
     - 0.07 mm2
     - 0.04 mm2
   * - placeable
     - 0.69 mm2
     - 0.70 mm2
   * - cells at the target utilization
     - 0.436 mm2
     - 0.425 mm2
   * - area a cell may average
     - 18 um2 at 24,000 cells
     - 16 um2 at 26,000 cells

With the three channels (0.21 mm2) the outline is 6.97 mm2, so the margin to
7.0 mm2 is 0.03 mm2. Scan replaces each flop with ``sg13g2_sdfrbpq_1``
(63.5 um2), 14.5 um2 larger than ``sg13g2_dfrbpq_1``. At 3,000 flops a slice that
adds 0.044 mm2 of cells to each slice, which at 63% would take the outline to
about 7.25 mm2. The outline is therefore derived from the first synthesis with
every flop counted as a scan flop. If it still exceeds 7.0 mm2, the floorplan
is reworked first and ``LANES`` lowered second, before RTL freeze. The top's
own logic is likely below its estimate, which would shorten the strip.

The outline is fixed, so utilization after placement follows from the
netlists and from what placement adds. Placement reads timing by the cells'
tables at both levels, as sign-off does, and adds no buffer against coupling
(`Timing margins`_). The slice places at 61.4% (394,761 um2 of cells over
643,029 um2 placeable) and the top at 60.0% (324,188 um2 over 539,917 um2),
both below their targets because the frozen die is larger than the netlists
need (`Outlines`_). Each lies within two points of its target, the window of
the project's targets check (own targets check on the placed layouts of the
flow at 6651c28). The flow's own reading, cell area over the area of the rows,
gives 61.7% in the slice and 61.4% at the top on the same layouts. No cell is
added to reach a size.

Cell counts and area
~~~~~~~~~~~~~~~~~~~~

The estimates of 24,000 cells a slice and 26,000 at the top were counts before
synthesis. They split the specification's 122,000 placed cells, and the budget
above turned them into an average of 18 um2 a cell in a slice and 16 um2 at the
top. Synthesis and layout at ``LANES`` = 4, the top of the range of one to four
lanes that the specification accepts, gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top
   * - cells after synthesis
     - 21,809
     - 9,179
   * - flops, share of the cells
     - 3,021, 14%
     - 3,884, 42%
   * - area after synthesis, every flop as a scan flop
     - 374,060 um2, 17.2 um2 a cell
     - 300,263 um2, 32.7 um2 a cell
   * - utilization after placement
     - 61.4%
     - 60.0%
   * - cells placed and routed
     - 25,519
     - 15,186

These come from the flow at 0f50e0e, whose layouts the whole runs acq_slice
and soapberry_acq at 0f50e0e sign off, and utilization from the own targets
check on the placed layouts of the flow at 6651c28.

A slice synthesized to 9% fewer cells than estimated, but at 17.2 um2 a cell
with scan flops against the 18 um2 allowed, so its area came close to the
budget. The top synthesized to about a third of its estimate. Most of its
units are registers rather than logic, so flops make up 42% of its cells
against 14% in a slice, and about 80% of its area once they are scan flops.
In its final netlist the record queue holds 830 flops, the broadcast pipeline
684, the candidate merge 572, the sequencer 441, the register file 437 and the
address generator 370.

The layout adds cells by class as below (``scripts/layout_figures.py`` on the
final netlists of the flow at 0f50e0e). Every stage reads timing as sign-off
does and repairs to the margins of `Timing margins`_, and the class counts
follow from that.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Slice
     - Top
   * - synthesized
     - 20,725
     - 8,734
   * - rebuilt logic
     - 85
     - 30
   * - tie cells
     - 1,239
     - 490
   * - port buffers
     - 185
     - 160
   * - timing and electrical repair
     - 2,739
     - 2,836
   * - hold buffers
     - 13
     - 397
   * - clock tree
     - 533
     - 1,770
   * - antenna diodes
     - 0
     - 752
   * - cells placed by hand
     - 0
     - 17
   * - placed
     - 25,519
     - 15,186

At four lanes the block holds 4 x 25,519 + 15,186 = 117,262 placed cells,
against the specification's 122,000, with 28 SRAMs. The top's 70 clock gates
count as synthesized. What remains above synthesis, class by class:

- Tie cells: each constant input of an SRAM (its BIST inputs, byte masks and
  delay selects) has a tie cell of its own, 1,239 in a slice and 490 at the top.
- Repair: setup repair placed 2,408 of the slice's 2,739 buffers and 2,576 of
  the top's 2,836. The rest mend slew, capacitance and fan-out (instance names
  in the final netlists of the whole runs at 0f50e0e).
- Clock tree: the fan-out limit of 8 sets at least one leaf for every eight
  registers (378 in a slice, 464 at the top). 1,473 of the top's 1,770 tree
  cells sit below its 70 clock gates, most of them delay that balances the
  gated branches against the free ones, and they stop with their gate. The
  slice's tree holds 533 cells, 450 of them below its four gates. The deepest
  register is 21 cells from ``clk`` at the top and 18 in a slice.
- Hold: 397 buffers at the top and 13 in a slice pad the endpoints that read
  under the hold margin at either corner (`Timing margins`_).
- Antenna diodes: one beside each slice pin and each gate that a slice drives,
  752 at the top, since the slices' abstracts carry no antenna values.
- Placed by hand: the 16 buffers of the divider's scan step and the driver of
  the scan enable branch to the slices, at the top.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Level
     - Layers
     - IR-drop share
     - Supply pins
   * - slice
     - Metal1 rails, vertical TopMetal1 straps, Metal5 only as landing pads
       over the SRAMs
     - 1.0%
     - TopMetal1
   * - top
     - Metal1 rails, TopMetal1 straps, horizontal TopMetal2 straps over the
       whole die, fed at the east and west edges
     - 1.5%
     - die edges

The specification's static IR-drop limit of 2.5% per rail is shared between the
levels because their drops add. Rotated SRAMs have their Metal4 supply pins
running east to west, parallel to Metal5, so the vertical TopMetal1 straps
cross those pin rows and reach them through via stacks. Slice signals cross in
the gaps between the pin rows. The TopMetal2 straps join the slices' TopMetal1
pins. TopMetal2 lines wider than 5 um keep 5 um from their neighbours wherever
they run side by side for over 50 um, in straps and rings too. Current density
is checked against the kit's DC limits.

Scan
----

Full scan uses ``sg13g2_sdfrbpq_1``, swapped in after the floorplan and stitched
by location after global placement. A slice has two chains. Each of the eight
top chains runs through one slice chain and a share of the top's flops (chain
``c`` through chain ``c mod 2`` of slice ``c / 2``). At about 3,000 flops a
slice, a slice chain holds about 1,500 flops (estimate). Shift mode holds every
reset inactive through the reset wrappers, and no chain ends on a
synchronizer's first stage.

Late kit update
---------------

After the frozen design closes, a kit update bans some cells and raises wire
capacitance by 8% on Metal1 to Metal5 and 5% on the top metals. The ECO at each
level may change at most 10% of its standard-cell instances, leaves no banned
instance and moves no macro, pin or partition boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Banned type
     - Kit cells
   * - four-input multiplexer
     - ``sg13g2_mux4_1``
   * - delay gate
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd3_1``
   * - drive-1 AND-OR-invert of four or more inputs
     - ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``

The kit offers the multiplexer and these AND-OR-invert functions only at
drive 1, so a replaced instance cannot be resized and costs at least two
changes. One-hot list muxes, the scale shifter and delay-gate hold padding
could otherwise reach about 13% of a slice's instances. The frozen design
therefore keeps the banned types under 3% of each level's standard cells,
measured at every synthesis and after routing, and repairs hold with buffers
rather than delay gates. It also keeps room for replacement cells and some setup
margin at the slow corner for the higher wire capacitance.

Measured figures
----------------

Each figure below comes from the run named beside it, by level and commit as
in "Runs". When a later run replaces one, change the figure and its run
together. The estimates stay as the plan made them.

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 28

   * - Figure
     - Estimate
     - Measured
     - Run
   * - slice cells after synthesis, scan flops counted
     - 24,000
     - 21,809, 374,060 um2 with scan flops
     - whole run acq_slice at 0f50e0e, area from the flow at 0f50e0e
   * - top cells after synthesis, scan flops counted
     - 26,000
     - 9,179, 300,263 um2 with scan flops
     - whole run soapberry_acq at 0f50e0e, area from the flow at 0f50e0e
   * - slice cells placed and routed
     - 24,000
     - 25,519
     - flow and whole run acq_slice at 0f50e0e
   * - top cells placed and routed
     - 26,000
     - 15,186
     - flow and whole run soapberry_acq at 0f50e0e
   * - flops a slice
     - 3,000
     - 3,021
     - whole run acq_slice at 0f50e0e
   * - flops a slice chain
     - about 1,500
     - 1,511 and 1,510, top chains 1,992 to 1,997
     - own scan shift check at 7445a09 on the layouts of the whole runs
       acq_slice and soapberry_acq at 0f50e0e
   * - outline
     - 3,400 x 2,050 um, 6.97 mm2
     - 3,377.28 x 2,036.16 um, 6.877 mm2, 1.659:1, the die of RTL freeze
     - whole run soapberry_acq at 0f50e0e
   * - slice outline
     - 820 x 1,750 um
     - 803.04 x 1,735.02 um
     - whole run acq_slice at 0f50e0e
   * - channels between slices
     - 40 um
     - 39.84 um
     - own targets check at 7445a09 on the layout of the whole run
       soapberry_acq at 0f50e0e
   * - slice utilization after placement
     - 63%
     - 61.4%
     - own targets check on the placed layout of the flow at 6651c28
   * - top utilization after placement
     - 61%
     - 60.0%
     - own targets check on the placed layout of the flow at 6651c28
   * - slot time (``BIN_CYCLES``)
     - about 1,330 cycles
     - 1,322 cycles
     - bench ``test=workload`` in the whole run soapberry_acq at 0f50e0e
   * - period busy time (``PERIOD_CYCLES``)
     - about 5,320 cycles
     - 5,291 cycles
     - bench ``test=workload`` in the whole run soapberry_acq at 0f50e0e
   * - SRAM clock lead, slow and fast corners
     - about 1.2 ns and 0.5 ns
     - slice 1.13 to 1.17 ns and 0.50 to 0.51 ns, chip buffers 1.23 to
       1.31 ns and 0.49 to 0.56 ns
     - flow runs acq_slice at 038cc34 and soapberry_acq at 2a029b5, release
       1.1's layouts
   * - SRAM read slack, slow corner
     - 1.72 ns (512x64), 3.05 ns (256x64)
     - +1.157 ns (512x64), +2.091 ns (256x64), +1.777 ns (256x48 chip
       buffers)
     - sign-off runs acq_slice at 038cc34 and soapberry_acq at 2a029b5,
       release 1.1's layouts
   * - SRAM input hold slack, slow and fast corners
     - about 0.4 ns
     - slice +0.388 ns and +0.178 ns, chip buffers +0.688 ns and +0.236 ns
     - sign-off runs acq_slice at 038cc34 and soapberry_acq at 2a029b5,
       release 1.1's layouts
   * - Metal5 overflow over the SRAM strips
     - none
     - none, global routing ends 2 tracks over on two Metal2 edges only
     - flow run acq_slice at a46fbd5
   * - static IR drop, slice and top
     - within 1.0% and 1.5%
     - 0.026% and 0.152%, after the ECO 0.027% and 0.155%
     - whole runs acq_slice, acq_slice_eco and soapberry_acq at 0f50e0e,
       soapberry_acq_eco at 7445a09
   * - banned cell types, slice and top
     - under 3%
     - 0 of 25,519 and 0 of 15,186 cells
     - own targets check at 7445a09 on the layouts of the whole runs
       acq_slice and soapberry_acq at 0f50e0e
   * - top's clock tree, slow corner
     - none
     - 21 cells deep, register insertion 3.52 ns, clock network 3.75 mW
       over the workload
     - whole run soapberry_acq at 0f50e0e, depth from the flow at 0f50e0e
   * - top's own power over the workload, outside the slices
     - about 10 mW with the clock gates
     - 9.44 mW (9.26 mW in its clock network, registers and logic, 0.18 mW
       in the chip buffers), block 60.81 mW
     - whole run soapberry_acq at 0f50e0e
