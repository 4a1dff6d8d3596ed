Integration notes
=================

Soapberry-ACQ is a hard block of 3,377.28 x 2,036.16 um on IHP SG13G2, with
every signal pin on its north edge and its supply brought in on TopMetal2 at
its west and east edges. It takes two clocks from the chip, ``clk`` at 130 MHz
and ``fe_clk`` at 81.84 MHz, and gives the channel processor its AXI4-Lite
clock on ``axi_aclk``. What you see at the ports and in the registers is in
the Soapberry-ACQ interface. This page gives what you need to place the block,
feed it and time it against its neighbours.

Each of its four hardened slices is 803.04 x 1,735.02 um, with its pins on its
own north edge under the top's strip.

Figures name the run that measured them, by level and commit as in "Runs".

Placement and pins
------------------

The block sits with its north edge toward the channel processor. Its 203
signal pins are on Metal4, 0.2 x 0.72 um, at a pitch of 16.32 um, in the order
of the Soapberry-ACQ interface (section Pin order). That order is the channel
processor's own, so its AXI4-Lite bus drops straight onto the west part of the
edge with no crossing, channel by channel (write address, write data, write
response, read address, read data) and each bus from its most significant bit.
``flow/pin_order.txt`` lists every bit from west to east and is generated from
the top's port list. The hand-off carries the same list.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Group
     - Pins, west to east
     - x of first and last pin (um)
   * - clocks and resets
     - ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_aclk``
     - 40.32 to 89.28
   * - AXI4-Lite
     - ``s_axi_awvalid`` to ``s_axi_rresp[0]`` (104 pins)
     - 105.60 to 1,786.56
   * - front end
     - ``fe_clk``, ``fe_rst_n``, ``chip_valid``, ``chip_i``, ``chip_q``
     - 1,802.88 to 1,966.08
   * - candidate stream
     - ``cand_valid``, ``cand_ready``, ``cand_data`` (66 pins)
     - 1,982.40 to 3,043.20
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 3,059.52 to 3,336.96

Pin ``i`` of ``flow/pin_order.txt``, counted from 0 at the west end, has its
centre at x = 40.32 + 16.32 i um. The die and every pin shape are those of RTL
freeze (24af85a), and the project's targets check compares the layout's die
and all 407 pin shapes, the supply pins included, with a listing taken from
the floorplan at RTL freeze (own targets check at 7445a09 on the layout of the
whole run soapberry_acq at 0f50e0e). The ECO keeps every pin where it is (its sign-off run's ``frozen``
check, pins and pin order kept).

Treat the whole outline as blocked on every routing layer, Metal1 to
TopMetal2. The block's signals are routed up to TopMetal1, the slices block
Metal1 to TopMetal1, and TopMetal2 carries the block's supply straps over the
whole die.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 56

   * - Clock
     - Dir
     - Frequency
     - Notes
   * - ``clk``
     - in
     - 130 MHz (7.692 ns), 25 MHz in scan shift
     - Core clock. The block divides it by two for its AXI4-Lite slave.
   * - ``fe_clk``
     - in
     - 81.84 MHz (12.219 ns)
     - Front-end chip clock, asynchronous to ``clk``. Only the chip FIFO
       crosses between the two.
   * - ``axi_aclk``
     - out
     - 65 MHz (15.384 ns)
     - ``clk`` divided by two. In test mode it is ``clk`` itself.

The channel processor must clock its AXI4-Lite master from ``axi_aclk``, and
launch and capture every ``s_axi_*`` signal on its rising edge. Do not derive
a second copy of ``clk`` divided by two on the chip. The block's AXI4-Lite
budgets are timed against ``axi_aclk`` at its pin, and only that pin carries
the phase of the block's own divider. ``axi_aclk`` stops low during a core
reset and restarts after it (see `Resets`_), so the master has no clock while
``rst_n`` is asserted.

The budgets of the ``clk`` and ``fe_clk`` ports count from the clock edge as
it reaches the block's registers (their mean arrival), not from the clock pin.
Clock the neighbouring registers at that same time, that is, balance the chip's
tree to the block's insertion delays below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Delay from the clock pin (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk`` to the block's registers, mean
     - 3.52
     - 2.21
     - 1.47
   * - ``fe_clk`` to the block's registers, mean
     - 1.23
     - 0.76
     - 0.50
   * - ``clk`` pin to ``axi_aclk`` pin, rising edge
     - 3.47
     - 2.16
     - 1.43

These come from the whole run soapberry_acq at 0f50e0e, the register means
from its clock arrival figures and the ``axi_aclk`` delay from the arrival of
the capturing ``axi_aclk`` edge at the pin in its functional setup reports. The
registers behind the top's clock gates are balanced with the others and are
counted in the means. The AXI4-Lite slave's registers on ``axi_clk`` are
clocked 3.43, 2.14 and 1.42 ns after the ``clk`` pin on average, and its
ports are timed against the ``axi_aclk`` pin. The top's tree holds 1,770
buffers and its 70 clock gates, 21 cells deep, and each slice's 533 buffers
and 4 gates, 18 cells deep (final netlists of the flow at 0f50e0e,
``scripts/layout_figures.py``).

Under the updated kit the ECO top's delays are up to 0.12 ns longer: 3.64,
2.29 and 1.52 ns for ``clk``, 1.28, 0.79 and 0.51 ns for ``fe_clk`` and
3.57, 2.22 and 1.47 ns for ``axi_aclk`` (whole run soapberry_acq_eco at
7445a09). The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C).

Resets
------

Each domain has its own active-low reset pin. The block samples each pin on
clock edges through a two-stage synchronizer, at assertion and at release, so
the clocks must run while a reset is asserted. The pins may be asynchronous to
every clock. In functional mode the block times each one only from its pin to
the first stage of its synchronizers, within one ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - Clocks that must run
   * - ``rst_n``
     - 16 ``clk`` cycles (123 ns)
     - ``clk`` and ``fe_clk``. The core reset also resets the chip input on
       the ``fe_clk`` side, and its length covers three ``fe_clk`` cycles
       and that synchronizer.
   * - ``fe_rst_n``
     - 6 ``fe_clk`` cycles (73 ns)
     - ``fe_clk`` and ``clk``.
   * - ``axi_rst_n``
     - 4 ``clk`` cycles (31 ns)
     - ``clk``.

At power-up, assert all three together with both clocks running and hold each
for at least its minimum length. No order of release is required. A core reset
also holds the AXI4-Lite slave and the chip input in reset, so their own resets
may end before or after it. Each reset can also be applied alone at any time,
with the effects that the Soapberry-ACQ interface (section Resets) gives. The
bench applies them at their minimum lengths, alone and together, from a random
start (see "Verification", run ``reset_min``).

During ``rst_n`` and ``axi_rst_n`` the slave's ready and valid outputs are low,
and no transfer is taken until the second ``clk`` edge after the pin rises has
passed. Hold ``test_mode`` low in normal operation. In test mode every reset
follows its pin directly.

Port budgets
------------

The block assumes that its neighbours use the external delays below. Each
port is driven like an ``sg13g2_buf_4`` and loaded with 20 fF. Input delays
are the time from the clock edge to the signal at the block's pin. Output
delays are the time that the receiver needs after the block's pin, setup
included.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Ports (functional mode)
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``chip_valid``, ``chip_i``, ``chip_q``
     - ``fe_clk`` at the registers
     - 5.5 / 0 ns
     -
   * - ``cand_ready``
     - ``clk`` at the registers
     - 3.1 / 0 ns
     -
   * - ``cand_valid``, ``cand_data``
     - ``clk`` at the registers
     -
     - 3.5 / 0 ns
   * - ``s_axi_*``
     - ``axi_aclk`` at its pin
     - 6.9 / 0 ns
     - 7.7 / 0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` at the registers
     - 1.5 / 0 ns
     - 1.5 / 0 ns
   * - ``test_mode``
     -
     - held at 0
     -

For the AXI4-Lite master, the 6.9 ns of input delay include the master's own
clock insertion from the ``axi_aclk`` pin, its clock-to-output and the wire
back. The block's outputs may change from the ``axi_aclk`` edge at its pin on
(0 ns minimum), so hold at the master, whose clock arrives later by its
insertion, is for the chip to meet.

In scan shift (``test_mode`` and ``scan_en`` high, ``clk`` at 40 ns), the
tester gets 10 ns of input delay and 10 ns of output delay at every data port:
the resets, ``chip_*``, ``cand_*``, ``s_axi_*``, ``scan_in`` and ``scan_out``,
all against ``clk`` at the registers. ``fe_clk`` is not used in shift.

Every port budget was met at all three corners in both modes in the whole run
soapberry_acq at 0f50e0e (slack, 48 of 48 items, with setup +0.975 ns slow
and hold +0.055 ns fast). Timed flat across the slices, the final layouts give
setup +0.848 ns slow and hold +0.073 ns fast in functional mode, and
+21.165 ns and +0.073 ns in shift (own flat timing check at 7445a09 on the
layouts of the whole runs acq_slice and soapberry_acq at 0f50e0e). The ECO
layouts pass the slack check as well (whole run soapberry_acq_eco at 7445a09,
48 of 48 items, setup +0.804 ns slow and hold +0.043 ns fast), and give
+0.813 ns setup and +0.072 ns hold in the flat timing check (``make
eco-checks`` at 7445a09).

Scan
----

The block has full scan in eight chains. Chain ``c`` runs from ``scan_in[c]``
through chain ``c mod 2`` of slice ``c / 2`` and a share of the top's own
registers to ``scan_out[c]``. No chain ends on a synchronizer's first stage or
on a register of the front-end domain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - chains
     - 8
   * - flops a chain
     - 1,992 to 1,997 (1,510 or 1,511 of them in the slice)
   * - flops in all
     - 3,884 at the top and 4 x 3,021 in the slices
   * - shift clock
     - ``clk`` at up to 25 MHz, so a full load takes 1,997 cycles (80 us)

The chain figures come from the project's scan shift check at 7445a09 on the
layouts of the whole runs acq_slice and soapberry_acq at 0f50e0e, which
shifted a random pattern through every chain with no mismatch, the top's clock
gates held open by ``scan_en``. On the ECO layouts the same check passes
(``make eco-checks`` at 7445a09).

To shift, hold ``test_mode`` and ``scan_en`` high, and hold ``rst_n``,
``fe_rst_n`` and ``axi_rst_n`` high as well. With ``test_mode`` high, every
domain runs on ``clk``, ``axi_aclk`` follows ``clk`` and each reset follows its
pin, so a shift never resets a domain. The clock gates take their test enable
from ``scan_en``.

The shift constraints hold ``scan_en`` and ``test_mode`` at 1, so their
changes are not timed in shift. ``scan_en`` is timed in functional mode
instead, with 1.5 ns outside a 7.692 ns period, and the block builds a branch
of its own from the ``scan_en`` pin to the four slices. Its paths inside
therefore fit in about 6 ns, and at 25 MHz you can change ``scan_en`` up to
10 ns after a ``clk`` edge, as the shift budgets allow any other tester input,
but not before the edge.

Only functional mode and scan shift are signed off. A capture cycle with
``test_mode`` high and ``scan_en`` low is not a mode of the constraints, and
the scan shift check shifts only. Capture timing is therefore not checked.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V. The top's grid runs
horizontal TopMetal2 straps over the whole die, 8 um wide, with VDD and VSS
10 um apart and a pair every 60 um. There are 34 straps of each net, and their
ends at the west and east die edges are the block's supply pins. Feed every
strap at both ends. VDD straps lie at y = 49.34 + 60k um and VSS straps at
y = 31.34 + 60k um (k from 0 to 33), with the feed points at x = 1.00 and
3,376.28 um. The TopMetal2 straps join the slices' TopMetal1 supply pins and
the top's TopMetal1 straps, and through them the Metal1 rails and the SRAM
supply pins.

Keep your own TopMetal2 lines 5 um from the block's straps wherever one of
them is wider than 5 um and they run side by side for over 50 um (the kit's
TM2.bR). The block's straps are 8 um wide and keep 10 um between VDD and VSS.
The project's TopMetal2 spacing check at 7445a09 found no place closer than
5 um in the GDS of the whole run soapberry_acq at 0f50e0e (on the ECO's GDS
too, ``make eco-checks`` at 7445a09), and the flow's own measure gives 10 um as the least gap,
before and after the ECO (flow at 0f50e0e, ``make eco`` at ac16e8e).

The specification's static IR-drop limit is 2.5% on each rail, and the drops
of the levels add. The block's share is 1.0% in a slice and 1.5% at the top,
with ideal supplies at the slice's TopMetal1 pins and at the top's 68 feed
points of each net. The rest is the chip's, from its supply to the strap ends.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - Share
     - Frozen
     - After the ECO
     - Runs
   * - slice
     - 1.0%
     - 0.026%
     - 0.027%
     - whole runs acq_slice and acq_slice_eco at 0f50e0e
   * - top
     - 1.5%
     - 0.152%
     - 0.155%
     - whole runs soapberry_acq at 0f50e0e and soapberry_acq_eco at 7445a09
   * - block
     - 2.5%
     - 0.18%
     - 0.18%
     - sum of the two

The top's worst drop is 1.82 mV, on VSS at x = 1,455 um in the strip (whole
run soapberry_acq at 0f50e0e).

The block draws 60.81 mW over the bench's sustained workload at the typical
corner, slices included, and 61.36 mW after the ECO (whole runs soapberry_acq
at 0f50e0e and soapberry_acq_eco at 7445a09). Each slice draws 12.84 mW of it
(whole run acq_slice at 0f50e0e), and the top's own logic, clock tree and chip
buffers 9.44 mW, the block's figure less four slices before rounding.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power over the workload (mW)
     - Slice
     - Top outside the slices
   * - clock network
     - 2.22
     - 3.75
   * - registers
     - 5.43
     - 5.17
   * - combinational logic
     - 1.73
     - 0.35
   * - SRAMs
     - 3.46
     - 0.18

No supply segment or via of either level exceeds the kit's DC limit. The worst,
at the top, carries 21.1% of the Metal1 limit, and the slice's worst 8.9%
(own current density check at 7445a09 on the currents of the whole runs
soapberry_acq and acq_slice at 0f50e0e). After the ECO they carry
21.9% and 9.1% (the same check on the currents of soapberry_acq_eco at
7445a09 and acq_slice_eco at 0f50e0e).

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``, as two sets side by
side: a frozen set on the original kit, and an ECO set on the updated kit of
the late kit update (see "Late kit update and its ECO"). Every view below is in
both sets, the frozen set's for the original kit and the ECO set's for the
updated kit. Each view is taken from a layout only
while it is still the one that its sign-off run judged. A manifest in the same
folder (``manifest.csv``) lists every file with its level, kit, size, checksum
and sign-off run. Take exact file names from the manifest.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - View
     - Level
     - Corners or modes
     - Source
   * - GDS
     - slice, top
     - none
     - The final layout. The top's GDS holds the slices and SRAMs.
   * - LEF
     - slice
     - none
     - Abstract of the slice, as the top was built on.
   * - Liberty
     - slice
     - slow, typical, fast
     - Written from the slice's layout under the set's kit.
   * - netlist
     - slice, top
     - none
     - Final netlist of the layout, with and without power pins.
   * - SPEF
     - slice, top
     - slow, typical, fast
     - The sign-off run's extraction under the set's kit. The top's SPEF
       leaves the slices out, so for flat timing read each slice's SPEF under
       its instance.
   * - SDC
     - slice, top
     - functional, scan shift
     - Resolved from the constraints that the sign-off runs read on the final
       layout, so that port delays refer to one of the block's registers. The
       ECO uses the frozen constraints.
   * - pin order
     - top
     - none
     - The north edge, west to east.

Each set holds 21 files, most of their size in the GDS and SPEF files. The
frozen set belongs to the layouts of the whole runs acq_slice and
soapberry_acq at 0f50e0e, and the ECO set to those of acq_slice_eco at
0f50e0e and soapberry_acq_eco at 7445a09. The sizes and checksums of the
release are those of the manifest that ``make handoff`` writes in a clean clone
of the release ("Runs", section "Release 1.4").

The slice needs no ECO change. Its ECO DEF equals its frozen DEF byte for
byte, and an XOR of the two GDS files finds no polygon (``make eco`` on the
layout of the flow at 0f50e0e). Its Liberty and SPEF differ between the sets,
since the updated kit raises wire capacitance. The top's ECO changes 25 of its
cells (see "Late kit update and its ECO"), so every top view of the ECO set is
written from that layout.

What is not signed off
----------------------

Every level gives SIGNOFF PASS in a whole run with ``--record``: the frozen
slice and top on the original kit (acq_slice and soapberry_acq at 0f50e0e),
and the ECO slice and top on the updated kit (acq_slice_eco at 0f50e0e and
soapberry_acq_eco at 7445a09). The project's own checks pass on the frozen
layouts (``make -k checks CHECK_STAGE=final`` at 7445a09), and ``make
eco-checks`` at 7445a09 passes on the ECO layouts. Both levels place
within two points of their utilization targets in the die of RTL freeze, the
slice at 61.4% and the top at 60.0% (own targets check on the placed layouts
of the flow at 6651c28).

The slice's ECO changes nothing, so it is signed off under the updated kit as
its unchanged layout, with no frozen comparison, and ``make eco`` fails if its
layout changes at all. The top's ECO adds 8 buffers on nets over the
capacitance limit that it holds, 15 hold buffers and 1 antenna diode, and
moves 1 cell, and its frozen comparison keeps ports, logic, clock tree, pins,
pin order and outline. ``signoff/pending`` lists nothing. The equivalence
proof of the gated top against the release 1.1 RTL passes with a clock edge
taken not to count as a reset ends (see "Design review", row RG-8).

In test mode an AXI4-Lite read returns the word of the read before it (see the
interface specification, "Test mode"), so registers cannot be read back while
``test_mode`` is high. The capture cycle of scan is not timed (see
`Scan`_). The chip's share of the IR-drop limit and the TopMetal2 spacing to
the block's straps are for the chip to check. The status of the release commit is given in the README.
