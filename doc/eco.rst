Late kit update and its ECO
===========================

After the frozen design closed, the kit received the update that the
specification describes in its section "Late kit update". This document says
how the update is applied, how each level is taken through it by ECO, and what
the runs measured.

The update
----------

The update changes the kit in two ways:

- It bans the four-input multiplexers, the delay gates, and the drive-1
  AND-OR-invert cells of four or more inputs. In sg13g2 these are
  ``sg13g2_mux4_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
  ``sg13g2_dlygate4sd3_1``, ``sg13g2_a22oi_1`` (four inputs) and
  ``sg13g2_a221oi_1`` (five inputs). ``sg13g2_a21oi`` has three inputs and
  stays.
- It raises wire capacitance by 8% on Metal1 to Metal5 and by 5% on TopMetal1
  and TopMetal2, for extraction and for placement estimates alike.

``flow/eco/kit_update.py`` applies it at build time (``make kit-update``). The
installed kit is not touched. The script writes ``build/kit_update/`` as a
platform folder of the updated kit. It links every file of the installed
platform and writes these files anew:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Change
   * - ``lib/sg13g2_stdcell_*.lib``
     - The six banned cells are removed from every cell Liberty file, so a
       banned instance cannot be timed or mapped.
   * - ``lef/sg13g2_stdcell.lef``
     - The six banned cells are removed from the cell abstracts.
   * - ``lef/sg13g2_tech.lef``
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of every routing
       layer are raised by the layer's factor (14 values).
   * - ``setRC.tcl``
     - The capacitance of each ``set_layer_rc`` (Metal1 to Metal5) and of the
       average signal and clock wires (``set_wire_rc``) is raised by 8%.
   * - ``rcx_patterns.rules``, ``IHP_rcx_patterns.rules``
     - The coupling and fringe capacitance of every OVER, UNDER, DIAGUNDER and
       OVERUNDER table is raised by its metal's factor (1,242 lines). The
       resistance tables stay as they are.

The script stops with an error if a banned cell is missing from a Liberty file
or the cell LEF, if a layer lacks its two capacitance values, or if a rules
line does not have four fields. It was run once on a platform whose slow
Liberty already lacked the banned cells, and stopped with ``has no cell
sg13g2_mux4_1``.

The sign-off command measures the effect. At the slow corner, wire
capacitance rises from 206.1 pF to 222.6 pF on the slice's unchanged layout,
or 8.0% (whole runs acq_slice and acq_slice_eco at 0f50e0e), and from
340.8 pF to 367.9 pF at the top, or 7.9%, with the ECO's few added cells
(whole runs soapberry_acq at 0f50e0e and soapberry_acq_eco at 7445a09).

The ECO stage
-------------

The frozen design's RTL, constraints and scripts stay as they are, so ``make``
still builds the frozen database from them. The ECO is one more stage,
``make eco`` (rules in ``flow/eco/eco.mk``), which reads each level's frozen
``6_final.odb`` and writes its results to ``build/LEVEL/eco/``. The ECO
database is named ``6_final`` there, so the frozen flow's GDS, view, picture
and layout-check scripts run on it unchanged with ``PLATFORM`` set to the
updated kit.

``flow/eco/eco.tcl`` does these steps at the slow and fast corners:

1. It reads the frozen layout under the updated kit, with the level's own
   constraints, routing layers and global-route settings
   (``flow/eco/acq_slice.tcl``, ``flow/eco/soapberry_acq.tcl``).
2. It counts banned instances and stops if there is one. The frozen flow
   barred these cells at every stage, so the frozen design has none, and the
   ECO has no replacement for them. A test on a copy of the slice with one
   ``sg13g2_a22oi_1`` added stopped with ``the frozen layout holds 1 instances
   of banned cells``.
3. It extracts the layout with the updated rules and times it. Where setup,
   hold or a slew, capacitance or fanout limit fails, it takes the fillers
   out, repairs on the routed database and routes only what changed,
   extracting again after each round. It then fills the rows again. This is
   the same repair, with the same reading and margins, that the frozen
   routing stage used, and at the top with a tighter capacitance limit
   (below).
4. It compares the result with the frozen layout: standard cells added,
   removed, resized and moved (fillers not counted), and macros moved. It
   fails if a macro moved or more than 10% of the cells changed. A run of the
   top with the bound set to 0.1% failed with ``changed 58 of 18786 cells``.
5. It checks placement, wiring, antennas, router violations and unrouted nets,
   and the TopMetal2 spacing at the top. It then writes the database, DEF and
   netlist and reports timing, limits, area and banned cells.

The top's settings hold every standard-cell output to 85% of its
``max_capacitance`` in the slow Liberty of the updated kit, and the chip
buffers' read data pins to 60 fF. Sign-off's slow corner takes the wire
capacitance 1.12 times the nominal figure of the extraction rules, which the
ECO's own extraction reads, so a net that the ECO reads just under a limit can
read over it at sign-off. Under the update the repeater ``rebuffer1077`` drove
282.7 fF by the ECO's extraction and 314.6 fF at sign-off, against its 300 fF
limit, when the ECO still held outputs to their full limit (whole run
soapberry_acq_eco at 0f50e0e). Since 0.85 x 1.12 is 0.95, a net held to 85%
stays under its limit at sign-off even where all of its load is wire.

The top's ECO reads the slice's ECO views. They are written by the frozen
flow's view script, one corner a session, from the slice's ECO database under
the updated kit. It also reads the slice's ECO GDS.

Sign-off of the ECO
-------------------

Each level has its own configuration, ``signoff/acq_slice_eco.toml`` and
``signoff/soapberry_acq_eco.toml``. Each one includes the level's locked limits
and the settings that it shares with the frozen level
(``signoff/LEVEL.shared.toml``: modes, port budgets, allowances, crossings,
macros, inserted scan and feed points). Both add the ECO's files, the slices'
ECO views at the top, ``[platform]`` with the updated technology and cell LEF,
and one ``[[corner]]`` for each of the three corners with the updated Liberty
and extraction rules.

The top's configuration also has these:

- ``[frozen]``, with the frozen final DEF as its start and ``ports``,
  ``logic``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` kept;
- the goal ``eco_changed_percent``, the cells added, removed, resized and
  moved over the placed cells, at most 10.

The slice's configuration has neither. The slice meets every limit under the
updated kit as it was frozen, so its ECO changes nothing and its ECO layout is
the frozen layout itself. A frozen comparison of a layout with itself proves
nothing, and the sign-off command refuses one (``frozen.start is the final
layout itself``). The slice is therefore signed off under the updated kit as
the unchanged layout that it is, with its locked limits and outline goal. The
ECO stage shows that it is unchanged, and fails the slice's ECO otherwise:

- its own count (``build/acq_slice/eco/reports/7_eco_changes.rpt``: 0 cells
  added, removed, resized or moved, 0 of 6 macros moved);
- the unchanged-layout step (``flow/eco/unchanged.py``, report
  ``build/acq_slice/eco/reports/7_eco_unchanged.rpt``), which compares the
  cells of the two DEFs and their bytes, and XORs the two GDS files layer by
  layer. Any difference fails ``make eco``.

``make check-eco-unchanged-bad``, part of ``make eco-checks``, runs the step on
a copy of the ECO DEF in which one ``sg13g2_buf_1`` is given the master
``sg13g2_buf_2``. The step fails with ``cells resized 1``, as it must.

Results
-------

The ECO figures below come from ``make eco`` at ac16e8e on the frozen layouts
of the flow at 0f50e0e, and the sign-off figures from the whole runs
acq_slice_eco at 0f50e0e and soapberry_acq_eco at 7445a09 under the updated
kit (``build/signoff/acq_slice_eco`` and ``build/signoff/soapberry_acq_eco``),
against the frozen whole runs acq_slice and soapberry_acq at 0f50e0e.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Measure
     - ``acq_slice``
     - ``soapberry_acq``
   * - Frozen layout under the updated kit, flow timing before any repair
     - setup +0.800 ns (slow), hold +0.093 ns (fast), no limit broken
     - setup +1.206 ns (slow), hold +0.095 ns (fast), 6 outputs over 85% of
       their capacitance limit
   * - Repair round
     - not run
     - 8 buffers on 8 nets, 15 hold buffers, 1 antenna diode
   * - Cells added, removed, resized, moved (ECO stage)
     - 0, 0, 0, 0
     - 24, 0, 0, 1
   * - Cells changed (ECO stage)
     - 0 of 25,519 (0.00%)
     - 25 of 15,186 (0.16%)
   * - Cells changed (sign-off command, ``eco_changed_percent``)
     - not measured, no frozen comparison (see above)
     - 0.158%: 23 added and 1 moved, over the 15,210 placed cells of the ECO
       layout, 58 nets routed again
   * - Macros moved
     - 0 of 6
     - 0 of 8 (4 chip buffers, 4 slices)
   * - Banned instances
     - 0
     - 0
   * - Setup, slow corner (sign-off, updated kit)
     - +0.814 ns (frozen: +0.848)
     - +0.804 ns (frozen: +0.975)
   * - Hold, fast corner (sign-off, updated kit)
     - +0.073 ns (frozen: +0.073)
     - +0.043 ns (frozen: +0.055)
   * - Static IR drop (sign-off, updated kit)
     - 0.027% (frozen: 0.026%)
     - 0.155% (frozen: 0.152%)
   * - Power over the workload (sign-off, updated kit)
     - 12.95 mW (frozen: 12.84 mW)
     - 61.36 mW with the slices (frozen: 60.81 mW)

The update raises wire capacitance by 8% and bans cells that the frozen flow
never used. The slice meets setup, hold and every limit under it in the flow's
reading, which times by the cells' tables as sign-off does and keeps a setup
margin of 0.10 ns (design plan, section Timing margins), so its repair round
does not run. Its ECO DEF equals its frozen DEF byte for byte, and its GDS XOR
is empty (``7_eco_unchanged.rpt``).

At the top the repair round runs. Six outputs read over 85% of their
capacitance limit under the update, the worst ``rebuffer1077/X``, and the
repair adds a buffer on each of 8 nets. With the round open, the hold repair
adds 15 buffers where the update had taken hold under the 0.10 ns margin
(+0.095 ns fast before the round). One antenna diode is added and one cell
moved. After the round the ECO reads setup +1.205 ns slow and hold +0.100 ns
fast, with no router violation, unrouted net or wiring fault and an empty
limit report. The sign-off command compares the ECO DEF with the frozen one
and finds no change in ports, logic, clock tree, pins, pin order or outline
(``frozen``, 6 of 6).

The updated kit takes 0.034 ns of setup slack from the slice and 0.171 ns from
the top at sign-off, and both ECO levels keep over 0.80 ns. The top's worst
endpoint at sign-off, frozen and after the ECO, is the path from the
``scan_en`` port to a chip FIFO register. The ECO stage reads that endpoint at
+1.21 ns under the updated kit, 0.40 ns above sign-off, which is as large as
the port margin of 0.40 ns that covers the excess on input ports (design plan,
section Timing margins).

The project's own checks on the ECO layouts (``make eco-checks`` at 7445a09)
pass: flat timing across the slices (functional setup +0.813 ns slow, hold
+0.072 ns fast; shift hold +0.072 ns), scan shift through every chain, current
density (Metal1 at 21.9% of its limit at the top, 9.1% in the slice),
TopMetal2 spacing, the timed handshake edge runs at both corners with early
and late delays, and the unchanged-layout step's bad input, which fails as it
must.

Two layouts built during release 1.1 did need the ECO at the top. At 038cc34 a
chip buffer read-data pin reached the ECO's 60 fF limit under the update, and
the ECO added one buffer. At 4db19b5 a chip buffer address pin went over its
slew limit, and the ECO resized its driver. The frozen top at 4db19b5 already
failed that slew limit at sign-off on the original kit. The 10% slew margin
that mends it also removed the ECO's one change.

In release 1.0.1 the top's ECO added 972 hold buffers. They padded endpoints
that met hold but by less than the repair's 0.1 ns margin, which the coupling
reading counted twice. Since release 1.1 the ECO reads hold by the tables and
repairs only endpoints under the margin, which on the current top takes the
15 hold buffers above.

Open points
-----------

- The ECO replaces no banned cell, because the frozen design has none. It stops
  instead of repairing one, so a design that held banned cells would need a
  replacement step that this ECO does not have.
- The ECO's repair round runs at the top for capacitance and hold, but no
  endpoint of either level fails setup under the updated kit, so its setup
  repair on the routed database does not run on the current layouts. To show
  that it still works, ``make soapberry_acq-eco-planted`` runs the top's ECO
  on a copy whose constraints take 2.0 ns of setup uncertainty on ``clk`` in
  place of 0.231 ns, and fails unless that copy starts with setup failing. On
  the current layout (flow at 0f50e0e, the planted run with the ECO scripts of
  ac16e8e) that left 25 endpoints failing under the updated kit, the worst at
  -0.258 ns and -2.390 ns in all. The round added 23 cells, resized 121 and
  moved 77 (221 of 15,186, 1.46%), and left setup at +0.108 ns slow and hold at
  +0.099 ns fast, with no wiring, antenna or router violation and no unrouted
  net. With the 1.5 ns of earlier releases the copy starts at +0.242 ns, and
  the target stops with "the copy starts with no setup violation".
- ``make eco-checks`` reads the top's currents from the ECO top's whole run
  (``build/signoff/soapberry_acq_eco``).
