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

The sign-off command measured the effect on the slice's unchanged layout:
wire capacitance at the slow corner rose from 203.65 pF (whole run at 2fca09e)
to 219.93 pF (``build/signoff/slice_eco_timing``), or 8.0%.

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
   the same repair, with the same hold margin, that the frozen routing stage
   used.
4. It compares the result with the frozen layout: standard cells added,
   removed, resized and moved (fillers not counted), and macros moved. It
   fails if a macro moved or more than 10% of the cells changed. A run of the
   top with the bound set to 0.1% failed with ``changed 58 of 18786 cells``.
5. It checks placement, wiring, antennas, router violations and unrouted nets,
   and the TopMetal2 spacing at the top. It then writes the database, DEF and
   netlist and reports timing, limits, area and banned cells.

The top's ECO reads the slice's ECO views. They are written by the frozen
flow's view script, one corner a session, from the slice's ECO database under
the updated kit. It also reads the slice's ECO GDS.

Sign-off of the ECO
-------------------

Each level has its own configuration, ``signoff/acq_slice_eco.toml`` and
``signoff/soapberry_acq_eco.toml``. Each one includes the level's locked limits
and the settings that it shares with the frozen level
(``signoff/LEVEL.shared.toml``: modes, port budgets, allowances, crossings,
macros, inserted scan and feed points). It adds these:

- the ECO's files, and the slices' ECO views at the top;
- ``[platform]`` with the updated technology and cell LEF, and one
  ``[[corner]]`` for each of the three corners with the updated Liberty and
  extraction rules;
- ``[frozen]``, with the frozen final DEF as its start and ``ports``,
  ``logic``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` kept;
- the goal ``eco_changed_percent``, the cells added, removed, resized and
  moved over the placed cells, at most 10.

Results
-------

The ECO figures below come from ``make eco`` at ead091d. A clean clone gave
the same ECO DEF of the top byte for byte in its CI run. Slack comes from the
sign-off command under the updated kit.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Measure
     - ``acq_slice``
     - ``soapberry_acq``
   * - Frozen layout under the updated kit, flow timing at the slow corner
     - setup +0.043 ns, no repair needed
     - setup -0.385 ns on 11 endpoints (code LFSR state and broadcast
       repeaters)
   * - Cells added, removed, resized, moved (ECO stage)
     - 0, 0, 0, 0
     - 44, 0, 11, 3
   * - Cells changed
     - 0 of 28,066 (0.00%)
     - 58 of 18,786 (0.31%); the sign-off command counts 61 with 6 moved
       (0.32% of 18,830 placed)
   * - Macros moved
     - 0 of 6
     - 0 of 8 (4 chip buffers, 4 slices)
   * - Banned instances
     - 0
     - 0
   * - Setup, slow corner (sign-off, updated kit)
     - +0.614 ns (frozen: +0.639)
     - +0.621 ns (frozen: +0.804)
   * - Hold, fast corner (sign-off, updated kit)
     - +0.123 ns (frozen: +0.122)
     - +0.075 ns (frozen: +0.092)
   * - Equivalence with the RTL (``make LEVEL-eco-eqcheck``)
     - equivalent
     - equivalent

At the top, setup was repaired by resizing 11 cells. Then 44 buffers restored
the frozen flow's hold margin of 0.1 ns on paths that still met hold but had
slowed less than their clocks. The slice needed no change. Its ECO DEF equals
its frozen DEF byte for byte, and its timing views were written again under
the updated kit for the top.

The slice's whole sign-off run under the updated kit
(``build/signoff/acq_slice_eco``, on the layout and configuration of 63b278f) passed 29
checks. These include slack, electrical, clocks, DRC, LVS, IR drop, gate
simulation, coverage, mutants and record. Two checks are open, and both stand in
``signoff/pending`` with reasons that start with ``tool:``:

.. code-block:: text

   OPEN  frozen  error run: frozen.start is the final layout itself
   OPEN  goals   error eco_changed_percent: this run measured no figure cells_added

The sign-off command refuses a ``[frozen]`` start that equals the final
layout, which is exactly what a zero-change ECO gives. The goal reads the
figures of that check. The ECO stage's own comparison (0 cells changed, 0
macros moved) and the byte comparison of the two DEFs stand in for both.

The top ECO's first whole run under the updated kit ran out of the machine's
memory, because the layout stream then repeated the content of the SRAM cells
that the kit's SRAM files share (see "Runs", section "Top whole run, third
attempt"). With each cell defined once (see "Runs", section "Layout stream
merge"), its whole run at cbd01c9 ended in 25.0 minutes with 30 checks passed
(see "Runs", section "Sign-off on the merged GDS"): frozen (6 of 6: ports,
logic, clock tree, pins, pin order and outline kept), goals
(``eco_changed_percent`` 0.324 against 10), slack (setup +0.621 ns, hold
+0.075 ns), DRC (3 of 3, with the kit's extra rules), LVS (11 of 11), routing, power (82.2 mW), ir
(0.264%) and every other check but two. Levels fails because it reads the slice
ECO's run, whose verdict is OPEN only for the two refused checks; it stands in
``signoff/pending`` with a ``tool:`` reason. Mutants miss their bar by one, as
at the frozen top.

Open points
-----------

- The ECO replaces no banned cell, because the frozen design has none. It stops
  instead of repairing one, so a design that held banned cells would need a
  replacement step that this ECO does not have.
- The 44 hold buffers of the top restore the frozen flow's 0.1 ns margin. The
  updated kit alone did not make hold fail: the frozen top's hold stayed at
  +0.087 ns fast in the flow's view.
- ``make eco-checks`` reads the top's currents from the ECO top's whole run
  (``build/signoff/soapberry_acq_eco``), which first ended at 039f516 and again
  at cbd01c9.
