Runs
====

Each row is one flow run at full size, named by the level and the commit it
ran at. WNS and TNS are setup slack of ``clk`` at the slow corner with OCV
derates and uncertainty; hold is the worst hold slack at the fast corner once
the clock tree exists. Figures before the clock tree use ideal clocks. A record
of each run that decided something is linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - acq_slice at 9f1b848
     - placement
     - +0.190
     - 0
     - not timed
     - 0
     - not routed
     - 414,184 (63.0%)
     - `Slice placement`_
   * - soapberry_acq at 6e243fd
     - placement
     - +1.253
     - 0
     - not timed
     - 0
     - not routed
     - 369,044 (60.4%)
     - `Top placement`_
   * - acq_slice at a46fbd5
     - GDS, whole sign-off
     - +0.639 (sign-off)
     - 0
     - +0.122 (fast)
     - 2 tracks (global)
     - 0
     - 429,722 (65.4% of rows)
     - `Slice routing and sign-off`_
   * - soapberry_acq at c2d90bb
     - GDS, sign-off timing
     - +1.044 (sign-off)
     - 0
     - +0.132 (fast)
     - 5 tracks (global)
     - 0
     - 66.4% of rows
     - `Top routing`_
   * - acq_slice at 2fca09e
     - GDS, whole sign-off: PASS
     - +0.639 (sign-off)
     - 0
     - +0.122 (fast)
     - 2 tracks (global)
     - 0
     - 429,722 (62.9% placed)
     - `Slice sign-off pass`_
   * - soapberry_acq at 92a42b3
     - GDS, sign-off timing and logic
     - +0.804 (sign-off)
     - 0
     - +0.092 (fast)
     - 3 tracks (global)
     - 0
     - 400,358 (61.1% placed)
     - `Top rebuild`_
   * - soapberry_acq at 8f80d05
     - whole sign-off, ended at 3 h 08 min
     - +0.804 (sign-off)
     - 0
     - +0.092 (fast)
     - 3 tracks (global)
     - 0
     - 400,358 (61.1% placed)
     - `Top whole run`_
   * - acq_slice ECO at 06ced84
     - ECO, whole sign-off under the updated kit
     - +0.614 (sign-off)
     - 0
     - +0.123 (fast)
     - unchanged
     - 0
     - 429,722, no cell changed
     - `Kit-update ECO`_
   * - soapberry_acq ECO at 06ced84
     - ECO, whole sign-off under the updated kit
     - +0.621 (sign-off)
     - 0
     - +0.075 (fast)
     - unchanged
     - see record
     - 400,710, 58 cells changed
     - `Kit-update ECO`_
   * - acq_slice at 63b278f
     - merged GDS, whole sign-off: PASS
     - +0.639 (sign-off)
     - 0
     - +0.122 (fast)
     - 2 tracks (global)
     - 0
     - 429,722 (62.9% placed)
     - `Sign-off on the merged GDS`_
   * - soapberry_acq at cbd01c9
     - merged GDS, whole sign-off: OPEN (mutants)
     - +0.804 (sign-off)
     - 0
     - +0.092 (fast)
     - 3 tracks (global)
     - 0
     - 400,358 (61.1% placed)
     - `Sign-off on the merged GDS`_
   * - acq_slice ECO at 63b278f
     - merged GDS, whole sign-off: OPEN (frozen, goals)
     - +0.614 (sign-off)
     - 0
     - +0.123 (fast)
     - unchanged
     - 0
     - 429,722, no cell changed
     - `Sign-off on the merged GDS`_
   * - soapberry_acq ECO at cbd01c9
     - merged GDS, whole sign-off: OPEN (mutants, levels)
     - +0.621 (sign-off)
     - 0
     - +0.075 (fast)
     - unchanged
     - 0
     - 400,710, 58 cells changed
     - `Sign-off on the merged GDS`_
   * - soapberry_acq at b8e49c7
     - routed, not signed off
     - -2.079 (layout tool, 254 endpoints)
     - -410.873
     - +0.001 (fast)
     - 3 tracks (global)
     - 0
     - 373,153 after placement (61.1%)
     - `Slave reset release and closure`_
   * - acq_slice at b9961bc
     - merged GDS, whole sign-off: PASS
     - +0.639 (sign-off)
     - 0
     - +0.122 (fast)
     - 2 tracks (global)
     - 0
     - 429,722 (62.9% placed)
     - `Slave reset release and closure`_
   * - soapberry_acq at b9961bc
     - merged GDS, whole sign-off: PASS
     - +0.812 (sign-off)
     - 0
     - +0.142 (fast)
     - 4 tracks (global)
     - 0
     - 426,021 (61.1% placed)
     - `Slave reset release and closure`_
   * - acq_slice ECO at b9961bc
     - merged GDS, whole sign-off: OPEN (frozen, goals)
     - +0.614 (sign-off)
     - 0
     - +0.123 (fast)
     - unchanged
     - 0
     - 429,722, no cell changed
     - `Slave reset release and closure`_
   * - soapberry_acq ECO at b9961bc
     - merged GDS, whole sign-off: OPEN (levels)
     - +0.635 (sign-off)
     - 0
     - +0.144 (fast)
     - unchanged
     - 0
     - 433,428, 1,140 cells changed
     - `Slave reset release and closure`_

Slice placement
---------------

The first placement of the slice at full size came from the first synthesis
(21,809 cells, 3,021 flops, 330,210 um2, or 374,060 um2 with every flop counted
as a scan flop). The outline was derived from that scan-flop area and the
placement growth to 820.32 x 1,704.78 um of core, and placement reached 63.0%
against the specification's 63%.

The worst path is the accumulator's SRAM read into its capture register at
+0.19 ns with ideal clocks, which the early SRAM clock branch will widen. The
deepest logic is the squarer sum (33 to 36 cells, +0.60 ns). Global routing
showed no overflow, with Metal2 at 63% and Metal5 at 9%. The static drop was
0.17% against the slice's 1.0% share.

Two decisions came from this run. The Metal5 straps of the plan were left out,
because Metal5 runs parallel to the Metal1 rails and is the only layer on which
signals cross the SRAM strips; TopMetal1 straps every 20.16 um feed the rails and
the SRAM supply rows through via stacks. The placer's buffer chains on
``rst_n`` and ``scan_en`` cost 0.8 ns, so placement removes them and builds
those trees again.

SRAM hold with ideal clocks was -0.72 ns on the work buffer inputs, which the
clock tree stage has to cover (DR-9). Not checked at this stage: hold, clock
slew, routing, antennas.

Top placement
-------------

The top was placed on views of the placed slice, with the real top RTL
(12,984 cells, 3,881 flops, 346,064 um2 with scan flops). The outline is
3,377.28 x 2,036.16 um (6.877 mm2, ratio 1.66), with a 291 um strip above four
slices and 20 um channels, and placement reached 60.4% against 61%.

All clocks met setup with ideal clocks: ``clk`` +1.253 ns, ``axi_clk``
+1.923 ns, ``axi_aclk`` +5.070 ns, ``fe_clk`` +2.913 ns. An earlier run missed
the slices' scan-enable budget (3.2 ns arrival against 3.0 ns); a buffer branch
of its own from the port brought it to 2.68 ns.

The static drop of the top's own cells, fed at both die edges, was 0.43% on VDD
and 0.62% on VSS against the top's 1.5% share; it leaves out the slices'
current, which their views do not carry. The narrowest gap beside a TopMetal2
line wider than 5 um was 10 um. Hold into the chip buffers misses by 0.46 ns
with ideal clocks and is left to the clock tree stage.

Slice routing and sign-off
--------------------------

The slice was taken from placement through the clock tree, routing, fill and
GDS, and then through one whole run of the sign-off command
(``build/signoff/acq_slice``, 19:25 to 19:43). The clock tree puts the SRAM
clock pins 1.14 to 1.17 ns ahead of the registers at the slow corner and
0.50 ns at the fast one, and the four gated branches sit within 45 ps of each
other. Hold repair at both corners added 1,051 buffers and no delay cell, none
of them on an SRAM input, because the early SRAM clock covers their hold time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Cells
   * - placement (ideal clocks)
     - +0.191
     - not timed
     - 26,061
   * - clock tree
     - +0.157 / +1.694
     - +0.154 / +0.100
     - 27,136
   * - routed, extracted
     - +0.154 / +1.735
     - +0.318 / +0.138
     - 28,066

Sign-off passed 23 checks, among them slack (setup +0.639 ns, hold
+0.122 ns), clocks (skew 0.099 ns, clock slew 55 ps), drc (0 markers), lvs, ir
(0.032% at 13.4 mW), antenna and routing (0 violations). It failed six:

.. code-block:: text

   FAIL design   1 macros of the RTL are missing from "macros": RM_IHPSG13_1P_256x48_c2_bm_bist
   FAIL rtl      the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   FAIL gatesim  fails from seed1, seed2, seed3, ones: acq_chip_fifo.sv:127: Assertion failed
   FAIL coverage lines 86.885 % (at least 90), branches 87.755 % (at least 90)
   FAIL mutants  control: 65 % (at least 70), 13 of 20 caught
   ERROR record  runs/signoff.csv has no row for acq_slice

The first two were errors in the slice's design description, corrected in
4411500. The gate-level failure came from the RTL's assertions, which fired at
the first clock edge of a random start before the synchronized reset had acted;
they were held back until the reset has been seen low (6b5c5e5), after which a
gate-level run of all eight bench runs passed 16 of 16 items
(``build/signoff/assert_slice_gatesim``). Coverage and mutants are the bench's
and get more tests. Global routing ends two tracks over on two Metal2 edges
with free physical tracks; detailed routing has no violation.

Top routing
-----------

The top was taken through the clock tree, routing and GDS on the routed slice
views. The tree gives the slices' clock pins their 1.95 to 2.00 ns latency
from the views, and puts the chip buffers 1.23 ns ahead of the registers at the
slow corner. Global-route overflow came down from 1,928 tracks to 5 by
reserving tracks only on the pin layers and widening the gaps between chip
buffers from 40 to 80 um; routability-driven placement and a lower density in
the repeater bands did not help. Detailed routing ends with no violation and
no antenna violation, and the stricter antenna deck on the GDS found none.

The whole sign-off run on this layout was stopped after 80 minutes, before
DRC, LVS, IR and gate simulation had reported. Its timing checks passed
(setup +1.044 ns and hold +0.132 ns on ``clk``). It failed structure (constant
record bits and ignored AXI inputs that the interface fixes, now listed with
reasons), crossings (scan chain 0 ended on a FIFO word flop, so ``scan_out[0]``
read front-end data; chains now end elsewhere), clocks (the divider register is
clocked 1.15 ns early on purpose, now listed as an offset) and coverage. The
top is being built again with these changes and the AXI slave fix.

Slice sign-off pass
-------------------

After the assertion fix, the bench's new slice tests and the design file
corrections, a whole run of the sign-off command on the unchanged slice layout
gave SIGNOFF PASS (``build/signoff/acq_slice``, started at 2fca09e), and its
figures are in ``runs/signoff.csv``. The run before it failed only its record
check, because that check's row in the list of open items no longer matched a
failure.

.. code-block:: text

   PASS  gatesim      16 of 16 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Coverage reached 100% of lines and 99.4% of branches, and the mutant draws
caught 28 of 30 and 19 of 20.

Top rebuild
-----------

The top was built again for the AXI4-Lite slave fix, whose outputs are now
gated by a ``clk``-domain register so that they are low from a random power-up
start. The gate made a half-cycle path from that register to the five
handshake ports against their 7.7 ns output delay, which no layout could meet.
The register rises only while the slave's handshake registers are clear and
falls only with their asynchronous clear, so no port changes on that path
between two ``axi_clk`` edges; the path was given one whole ``axi_clk`` cycle,
with that proof beside the exception in the SDC. The same rebuild ended every
scan chain away from the front-end flops, so no FIFO word reaches a scan output.

Synthesis gave 12,853 cells. Global routing ends 3 tracks over on three edges
that still have free tracks; detailed routing has no violation and no antenna
violation, and the stricter antenna deck found no marker in the GDS. A run of
the sign-off command limited to crossings, structure, clocks, slack,
electrical, sdc, constrained, exceptions and equiv passed all nine
(``build/signoff/top_close``): setup +0.804 ns and hold +0.092 ns, port skew
0.075 ns, clock slew 61 ps. A rebuild from an empty folder at four threads gave
the same DEF byte for byte. A whole run of the sign-off command on this layout
(``build/signoff/soapberry_acq``, started at 22:08 on 1006393) had not ended
when this record was written, 115 minutes in. By then these checks had
passed and none had failed:

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, grid, parasitics
   PASS  electrical (19 of 19), slack (48 of 48), bench (12 of 12), corners
   PASS  crossings (6 of 6), equiv, clocks (16 of 16), constrained, exceptions
   PASS  sdc, macros (11 of 11), coverage (3 of 3)

Not yet reported: gatesim, mutants, rtl, power, ir, drc, lvs, routing, levels
and record. The run does not outlive the session that started it, so these
are unchecked at the top level and stand in the list of open items. The
project's own checks on this final layout passed: flat timing across the
hierarchy (func setup +1.248 ns slow, hold +0.104 ns fast; shift +22.294 ns and
+0.104 ns), the scan shift through all eight chains, the targets check
(channels 20.16 um, 6.877 mm2, 1.659:1, all 203 pins in order, no banned cell)
and the TopMetal2 spacing check (least gap 10 um). The current density check
of the top needs the whole run's current files and could not run.

RTL freeze
----------

The RTL is frozen at 24af85a. The outline that the utilization targets give is
3,377.28 x 2,036.16 um (6.877 mm2) for the die, with slices of 824.16 x
1,712.34 um. Later RTL changes need a reason from a report, a review or a
failing test.

Top whole run
-------------

A second whole run of the sign-off command on the top's final layout
(``build/signoff/soapberry_acq``) started at 00:23 on 8f80d05. It had run for
3 h 08 min when the machine ran out of memory, and the kernel ended it. Beside
it ran the ECO top's whole run and a DRC and LVS run of the same top. By then
its main process held 38 GB. The machine's notes give about 31 GB for one whole
run of this size and ask for one whole run at a time. This run broke that rule.

Before it ended, 21 checks had passed and one had failed:

.. code-block:: text

   PASS  lock, size, placement, structure, grid, antenna, parasitics, corners
   PASS  electrical (19 of 19), slack (48 of 48), bench (13 of 13), crossings (6 of 6)
   PASS  equiv (6 of 6), design, clocks (16 of 16), constrained, exceptions, sdc
   PASS  coverage (3 of 3), macros (11 of 11)
   FAIL  gatesim      18 of 19 items passed, 10677 s
           fail pending/*: nothing fails under the pending row soapberry_acq:gatesim: remove the row

Every gate-level run passed, and the stale row is removed. Mutants, rtl, power,
ir, drc, lvs, routing, levels and record were not judged in that run. They
were then run as separate runs of the sign-off command, each with ``--only``
and its own folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``build/signoff/top_rest``
     - PASS size, placement, bench, coverage (100% lines, 99.8% branches),
       macros, parasitics, electrical, slack (48 of 48: setup +0.804 ns, hold
       +0.092 ns), corners, clocks, constrained, exceptions, sdc, goals and
       levels. Levels reads the frozen slice's PASS: the slice ECO's run has
       the same GDS, and the check took that run until the top's configuration
       named the slice's run.
   * - ``build/signoff/top_power``
     - PASS power (81.6 mW over the workload, 52.8 mW of it in the chip-buffer
       SRAMs and the four slices at their own run's 13.16 mW) and ir (0.261%,
       3.1 mV, against 1.5%)
   * - ``build/signoff/top_rtl``
     - PASS rtl (its stale row removed)
   * - ``build/signoff/top_decks``
     - drc, lvs and routing, started at 04:04; not ended when this record was
       written

The project's current-density check on the top passed on that power run's
currents (``make check-current-density-soapberry_acq`` with its files): 0 of
271,182 segments and vias over the kit's DC limit, the worst a TopVia1 at 3.9%. A mutants-only run at fab04fd, with the same RTL and
bench and the time-outs raised from 3 to 8 times
(``build/signoff/trial_mutants``), caught the same 25 of 30 changes. So the
two SRAM survivors are not set aside even with more time.


Kit-update ECO
--------------

The late kit update was applied at build time to ``build/kit_update``, and
each frozen routed level was taken through the ECO stage (``make eco``; see
"Late kit update and its ECO"). Under the updated kit, the frozen slice met
timing in the flow's own view (setup +0.043 ns slow). Its ECO changed nothing,
and its ECO DEF equals the frozen one byte for byte. The frozen top missed
setup by 0.385 ns on 11 endpoints (the code LFSR state and the broadcast
repeaters). The ECO resized 11 cells and added 44 buffers that restore the
frozen flow's 0.1 ns hold margin. The sign-off command counts 44 added, 11
resized and 6 moved of 18,830 placed cells, 143 nets rerouted
(``eco_changed_percent`` 0.324). A clean clone's CI run at f9adf10 gave the
same frozen and ECO DEFs of the top byte for byte.

The slice ECO's whole run under the updated kit (``build/signoff/acq_slice_eco``)
passed 28 checks. It failed only frozen and goals, which the command refuses
for a start equal to the final layout:

.. code-block:: text

   PASS  slack (42 of 42), electrical, clocks, sdc, constrained, exceptions, corners
   PASS  drc (3 of 3), lvs (11 of 11), routing, antenna, grid, power, ir, placement
   PASS  gatesim (16 of 16), bench, coverage, mutants, rtl, equiv, crossings, structure
   ERROR frozen  error run: frozen.start is the final layout itself
   ERROR goals   error eco_changed_percent: this run measured no figure cells_added

The top ECO's whole run (``build/signoff/soapberry_acq_eco``, started at 00:34)
was ended by the machine's memory running out after 3 h 35 min. By then its
main process held 49 GB of the machine's 47 GB, and it was the only run
left. Before that it had passed lock, design, size, structure, antenna, grid,
placement, crossings, equiv, frozen (6 of 6), bench, parasitics and
electrical. The remaining checks were run as separate runs of the sign-off
command, one group at a time, each with ``--only`` and its own folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``build/signoff/top_eco_rest``
     - PASS size, placement, frozen (6 of 6), bench, coverage (100% lines,
       99.8% branches), macros, parasitics, electrical, slack (48 of 48: setup
       +0.621 ns, hold +0.075 ns), corners, constrained, clocks (port skew
       0.079 ns, clock slew 64 ps), exceptions, sdc, goals (3 of 3:
       ``eco_changed_percent`` 0.324 against 10, bin 1,322 and period 5,291
       cycles). FAIL levels: the slice ECO's run says FAIL, only for the two
       checks above.
   * - ``build/signoff/top_eco_power``
     - PASS power (82.2 mW over the 651.9 us workload, 53.3 mW of it in the
       chip-buffer SRAMs and the slices at the slice ECO run's 13.27 mW), ir
       (0.264%, 3.2 mV, against 1.5%)
   * - ``build/signoff/top_eco_rtl``, ``build/signoff/top_eco_gatesim``
     - PASS rtl and gatesim (every gate-level run), their stale rows removed
   * - ``build/signoff/top_eco_mutants``
     - OPEN mutants: 25 of 30 caught (83% against 85%), the frozen top's draw
       and survivors; control 17 of 20 passes
   * - ``build/signoff/top_eco_decks``
     - drc, lvs and routing, started at 04:04; not ended when this record was
       written

The project's own checks on the ECO layouts (``make eco-checks``) passed:
flat timing under the updated kit (func setup +1.111 ns slow, hold +0.101 ns
fast; shift +22.049 ns and +0.101 ns), the scan shift through every chain of
both ECO netlists, the TopMetal2 spacing of the ECO top's GDS, and current
density of the slice. The top's current density needs the currents of a whole
run, which the target reads by default. On the currents of
``build/signoff/top_eco_power`` it passed: 0 of 271,394 segments and vias
over the limit.


Top layout checks
-----------------

The previous runs of drc, lvs and routing on both tops had not ended when the
work stopped. They were started again, each check in a run of its own with
its own folder, under signoff 1.6d:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``build/signoff/top_routing``
     - PASS routing (7 of 7; 1.946 m of wire), 92 s. Its stale row is removed.
   * - ``build/signoff/top_eco_routing``
     - PASS routing (7 of 7; 1.946 m of wire), 91 s. Its stale row is removed.
   * - ``build/signoff/top_drc``
     - drc of the frozen top with the kit's main and extra rules, started at
       07:15 and stopped at 09:45, unfinished. Its holding of the GDS to the
       database had grown to 23.6 GB, beside the whole run and the ECO top's
       drc run, whose own would need as much; it was stopped so that those
       two could end. The extra rules were then not judged on the top until
       the GDS was merged anew (see "Sign-off on the merged GDS").
   * - ``build/signoff/top_lvs``
     - lvs of the frozen top: 11 of 12 items passed, in 6,939 s. The twelfth
       was its stale row (``nothing fails under the pending row
       soapberry_acq:lvs: remove the row``), removed after the run started.
       The slices are black boxes, checked in the slice's own passing run.
   * - ``build/signoff/top_eco_lvs``
     - lvs of the ECO top under the updated kit: 11 of 12 items passed, in
       6,862 s, the twelfth again its stale row, now removed.

Both earlier runs of the whole sign-off on a top ran out of memory with the
extra design rules in them. The top has over 10,000 cells, so its configurations
then checked the main rules alone, as a release run does (``[decks]
extra_rules = false``, printed by every run); that key was removed at cbd01c9,
once the merged GDS let drc with every rule end (see "Sign-off on the merged
GDS"). The drc check's holding of the
GDS to the database, single-threaded, took about 2.5 h on the top before it
grew past 20 GB, so only one such run fits beside a whole run.


Top whole run, third attempt
----------------------------

A third whole run of the sign-off command on the frozen top
(``build/signoff/soapberry_acq``) started at 07:25 on be2cfef, alone but for
the drc and lvs runs above, at ``-j 6``. By 08:42 it had passed 20 checks:

.. code-block:: text

   PASS  lock, design (14 of 14), size, placement, structure (7 of 7)
   PASS  grid (7 of 7), antenna, parasitics (3 of 3), electrical (19 of 19)
   PASS  slack (48 of 48), corners (12 of 12), crossings (6 of 6), bench (13 of 13)
   PASS  equiv (6 of 6), macros (11 of 11), constrained (19 of 19), clocks (16 of 16)
   PASS  exceptions (3 of 3), sdc (21 of 21), coverage (3 of 3)

From 08:05 its drc check held the GDS to the database in the command's main
thread. From 10:17 that grew past 20 GB, and at 10:27 it held all 48 GB of
memory. Two of its bench processes that had ended at about 10:20 were still
not collected an hour later, while that thread ran at full load. The ECO top's drc run had
been ended by the kernel at 44 GB at about 09:50, and the earlier whole runs
at 38 and 49 GB. 40 GB of swap were added at 10:05; the run then held up to
57 GB, 15 GB of it in swap, for 90 minutes more without ending its holding.
It was stopped at 11:45, after 4 h 20 min, to run the kit's own DRC runner on
the GDS instead; that run, too, was stopped after 40 minutes with 8 of its
tables ended, without markers, when the cause below was found. So no whole
run of the top has ended on this machine. Every check of the command that
judges the design has been judged on the frozen top in one run or another
except drc (``build/signoff/top_rest``, ``top_power``, ``top_rtl``,
``top_routing``, ``top_lvs``, and gatesim in the first whole run), with the
mutant bar missed as listed.

Cause, found in the GDS: the layout stream (the flow's GDS stage, which merges
the cells' and macros' GDS files into the routed design) appends the content of
every cell that several of the kit's SRAM files define under one name, instead
of defining it once. The kit's 256x64 and 512x64 SRAM files share 76 cell
names, and the 256x48 file 72 of them. 56 of the 76 are the same in both
files; the other 20 are built from child cells of other names, and for the 12
of them that were compared, the flattened shapes of each layer are the same
(their XOR is empty). In the slice's GDS the bit-cell part ``RM_IHPSG13_1P_BITKIT_CELL_SUB``
holds 68 shapes against the kit's 34, and in the top's GDS 102; every array
cell above it repeats its instances the same way, so the copies multiply
through the hierarchy. Flattened, the kit's 512x64 SRAM alone has 5.1 million
shapes and the same cell in the slice's GDS 72.9 million; the slice's GDS has
297 million, 27 million once exact repeats of a shape or instance in a cell are
taken out, and the top's 10,948 million (the kit's DRC
runner counts 10,953 million), where one copy of each cell would come to well
under a billion: the 28 SRAMs at up to 5.1 million shapes each, and 131,050
placed cells. As far as compared, the copies lie on one another, so the
drawn geometry is the same; the slice's drc and lvs and the top's lvs passed
with the SRAMs (and at the top the slices) as black boxes. But every tool that
flattens the GDS pays for the copies, and the sign-off command's holding of the
GDS to the database is one.

A trial outside the flow, not committed, showed the fix. A short KLayout
script read each level's GDS, emptied every SRAM's top cell, pruned the cells
left unused, and copied each SRAM's tree afresh from the kit's file, so that
cells of one name in two SRAM files become two cells. Each SRAM cell then
flattens to exactly the kit's count (5,141,239 shapes for 512x64, 2,698,111 for
256x64). The slice's GDS fell from 297 million flat shapes to 25.3 million and
the top's from 10,948 million to 130.8 million. A deep XOR of every layer
between each new GDS and the flow's (KLayout, 47 s for the slice, 113 s for
the top, 118 s for the ECO top) found no polygon.

The sign-off command's drc check then ran on the new top GDS, through a copy of
the top's configuration that differs only in ``files.gds``, kept in
``build/trial/`` and not committed: PASS, 3 of 3 items, in 323 s in all, with
the slice and the chip-buffer SRAMs as black boxes, the extra rules left out
and density not checked (``build/signoff/trial_remerged_drc``). Its holding
of the GDS to the database took 4 minutes and 1.3 GB, where the flow's GDS had
needed over 3 hours and more than 49 GB. On the ECO top's GDS, merged the same
way, the ECO configuration's drc passed as well: 3 of 3 items in 324 s
(``build/signoff/trial_eco_remerged_drc``). This is a trial on a GDS
that the flow does not yet write, not a sign-off of the top.

That merge is now the flow's GDS stage; see "Layout stream merge" below.


Layout stream merge
-------------------

The fix planned above is now the flow's GDS stage, at both levels and in the
ECO (63b278f). The layout tool streams the routed level with the standard
cells' layouts alone and leaves every macro an empty cell
(``flow/common/gds.tcl``). ``flow/common/gds_merge.py`` (KLayout) then fills
each macro from its own GDS file: the kit's SRAM files, and at the top the
slice's final GDS. A cell of a macro's file is shared with a same-named cell
already in the layout only where shapes, properties and child instances are
the same; otherwise it is copied under a new name (``NAME$1``). The script
fails, writing nothing, where a file is given twice, a macro has no file, a
macro is already filled, or the flat shape count of a macro or of the level
differs, layer by layer, from what the files give. ``make
check-stream-merge-bad`` showed each of these four refusals once.

Merging at the top showed a second duplication that the trial above had kept:
the top's stream merged the kit's standard-cell GDS and the slice's GDS, which
holds the same standard cells and vias, so each of the 52 standard cells that
both levels use held its shapes twice (``sg13g2_inv_1``: 88 against the kit's
44), and so did the vias of names that both levels' routes use. The merge
shares these cells now, since their copies are equal.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - GDS
     - Flat shapes before
     - Flat shapes after
     - Cells copied, shared, renamed
   * - slice
     - 297 million
     - 25,284,181
     - 219, 52, 24
   * - top
     - 10,948 million
     - 112,687,192
     - 263, 169, 47
   * - ECO slice
     - as the slice
     - 25,284,181
     - 219, 52, 24
   * - ECO top
     - as the top
     - 112,689,505
     - 263, 169, 47

The merged SRAM cells flatten to the kit's counts (2,698,111 shapes for
256x64, 5,141,239 for 512x64, 2,034,817 for 256x48). The renamed cells are
SRAM parts that the kit's files build differently under one name; no standard
cell or via was renamed. A deep XOR of every layer (``checks/stream_merge/xor.drc``)
between each merged GDS and the GDS that the stream gave before (kept outside
the repository) found no polygon at any of the four, and each pair has the same
layers (34 in the slice, 38 in the top). The same XOR found 1 polygon against
a copy of the slice's GDS with one box added. Each level's GDS stage now takes
about 20 s, the merge included. The drawn pictures of both levels are the
same as before.

Sign-off on the merged GDS
--------------------------

With the merged GDS, the whole sign-off ran to its end at both levels, frozen
and ECO, each in one run of the command (signoff 1.6d). The slice's runs came
first, since each top takes the slices as black boxes on the strength of a
slice run whose drc and lvs passed on the same GDS file.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Run
     - Verdict
     - Result
   * - ``build/signoff/acq_slice``, 63b278f, ``-j 8``
     - SIGNOFF PASS
     - 29 passed in 17.5 min; drc 3 of 3 and lvs 11 of 11 on the new GDS;
       setup +0.639 ns, hold +0.122 ns, 13.16 mW, record 16 of 16
   * - ``build/signoff/acq_slice_eco``, 63b278f, ``-j 6``
     - SIGNOFF OPEN
     - 29 passed in 20 min, drc 3 of 3 and lvs 11 of 11 among them; setup
       +0.614 ns, hold +0.123 ns under the updated kit; open: frozen and
       goals (``tool:`` rows)
   * - ``build/signoff/soapberry_acq``, cbd01c9, ``-j 8``
     - SIGNOFF OPEN
     - 30 passed in 23.3 min, drc with the kit's main and extra rules (862)
       among them; open: mutants (25 of 30, listed)
   * - ``build/signoff/soapberry_acq_eco``, cbd01c9, ``-j 6``
     - SIGNOFF OPEN
     - 30 passed in 25.0 min, drc with all 862 rules among them; open:
       mutants (25 of 30, listed) and levels (``tool:`` row)

The tops' first whole runs on the merged GDS, at 039f516, checked the kit's
main design rules alone (590 rules), since their configurations still held
``[decks] extra_rules = false`` from the time when the GDS could not be held.
They ended in 15.3 and 18.5 minutes with the same verdicts as above (their
folders were moved to ``build/trial/old_signoff/`` when the runs were made
again). A drc run with the extra rules as well,
through copies of the configurations that differ only in that key, then passed
3 of 3 with 862 rules on each top, in 1,011 s and 990 s
(``build/signoff/top_drc_extra``, ``top_eco_drc_extra``). The key was removed
at cbd01c9, so both tops are now judged on every rule of the kit, and both
whole runs were made again. The frozen top's run at cbd01c9:

.. code-block:: text

   PASS  lock, design (14 of 14), size, placement, structure (7 of 7), antenna
   PASS  grid (7 of 7), equiv (6 of 6), crossings (6 of 6), routing (6 of 6)
   PASS  parasitics, electrical (19 of 19), corners (12 of 12), slack (48 of 48)
   PASS  power (4 of 4), coverage (3 of 3), bench (13 of 13), macros (11 of 11)
   PASS  rtl (6 of 6), clocks (16 of 16), constrained (19 of 19), sdc (21 of 21)
   PASS  exceptions (3 of 3), ir (2 of 2), drc (3 of 3), lvs (11 of 11)
   PASS  gatesim (18 of 18), levels, goals (2 of 2), record (18 of 18)
   OPEN  mutants      1 of 2 items passed, 1141 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   figures: ... power_mw=81.614 period_ns=7.692 setup_slack_ns=0.80418 hold_slack_ns=0.092257 ...
   SIGNOFF OPEN soapberry_acq (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The drc check now holds the top's GDS in minutes, and with it the other checks
no longer wait on the command's main thread: gatesim, which had taken 10,677 s
in the second whole run, ended 682 s into this one; drc, with the extra rules,
ended at 1,401 s. The ECO top's run gave
setup +0.621 ns, hold +0.075 ns, 82.2 mW and ``eco_changed_percent`` 0.324.
Its levels check reads the slice ECO's run, whose verdict is OPEN for the two
checks that the command refuses on a zero-change ECO.

The five survivors of the top's draw are those listed under "Verification",
section "Not covered", and were looked at again against the RTL: the slot
timer's bit 12 needs a slot of 4,096 cycles where a slot takes 1,322; the
chip FIFO's read pointer bit matters only with seven chips in the FIFO, which
the core clock, reading at 130 MHz against chips written at 81.84 MHz at most,
never lets happen, and both sides leave reset together; slice 0's reset
synchronizer stuck at 1 leaves that slice without a reset, whose state every
slot reloads from its first beat; the chip buffer's read enable stuck at 1
only writes through to the read data register during writes, which the
buffer never reads in that cycle; the accumulator bank's memory enable stuck
at 1 changes nothing, since that bank's write and read enables are low
whenever its memory enable is. No test through the ports at the specified
clocks can catch them, so the mutant bar stays a listed miss.

The project's own checks on the final layouts (``make -k checks
CHECK_STAGE=final``, on these runs) passed but one: the scan shift through
every chain of both levels, the targets of both levels, current density (0 of
323,200 segments and vias of the slice and 0 of 271,182 of the top over the
limit; the top's worst is 22.2% of the Metal1 limit), the four-state run, the
handshake edge check on the routed top at both corners with early and late
delays, flat timing in both modes at both corners (func setup +1.248 ns slow,
hold +0.104 ns fast; shift +22.294 ns and +0.104 ns) and the TopMetal2 spacing
(0 places). The RTL handshake edge check fails as
listed under "Handshake opening exception".


Sign-off from a clean checkout
------------------------------

``make signoff THREADS=4`` ran in a fresh clone of 77a1f21, with an empty build
folder, from 14:31 to 16:44 (2 h 13 min). It built both levels and their ECOs
from the RTL and ran the four sign-off runs and the project's own checks:

.. code-block:: text

   LOCK N/A (the clone lay outside the project's place, so nothing was compared)
   SIGNOFF PASS acq_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF OPEN soapberry_acq (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF OPEN acq_slice_eco (not signed off): 28 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN soapberry_acq_eco (not signed off): 29 passed; open: mutants, levels; not applicable: lock, rebuilt, faults

The verdicts are those of the runs above; the lock check is not applicable
there only because the clone lay outside the project's place, where the
locked limits are not found. Both levels' GDS files came out byte for byte the
same as the working tree's. Every own check passed on both sets of layouts
except the RTL handshake edge check, the listed miss below, so ``make signoff``
ended with its exit status 1. A CI run in another fresh clone of the same
commit (``.ci/run`` with an empty ``HOME``) passed its 16 steps in 1,179 s.


Handshake opening exception
---------------------------

The sign-off command's exceptions check passed the top's multicycle path from
the slave's ``handshake_enable`` register to the five handshake outputs, with
the note that whether it is true is for the project to prove. The main bench's
check that these outputs change only at rising edges of ``axi_aclk`` is held off
for three ``clk`` edges around each reset, where ``handshake_enable`` rises. The
project's handshake edge check (see "Own checks", section "Handshake edges")
covers that window, with 640 resets of each kind, at the minimum lengths and
longer, released in both ``axi_aclk`` phases with transfers pending.

- RTL (``make check-handshake-edges``, seeds 1 and 2): FAIL, a listed miss.
  After ``axi_rst_n`` alone, released at a ``clk`` edge that also raises
  ``axi_aclk``, the zero-delay simulation lets the handshake registers leave
  reset at that edge, and ``awready``, ``wready`` and ``arready`` rise at the
  next ``clk`` edge, which does not raise ``axi_aclk`` (368 and 380 such
  changes). Cause: the simulator releases the synchronized reset ahead of the
  divided clock edge of the same time step, where the layout's removal check
  holds the registers in reset. A possible RTL change, which would open the
  handshakes only at ``clk`` edges that raise ``axi_clk``, was tried on a
  scratch copy and not made: it would need the top's layout and sign-off again.
- Routed top with the delays of its layout (``make check-handshake-edges-timed
  CHECK_STAGE=final``, SDF from the whole run's parasitics in
  ``build/signoff/soapberry_acq``): PASS at the slow and fast corners, each with
  its early and late delays, 641 ``handshake_enable`` rises checked a run, 59
  to 63 of them between ``axi_aclk`` edges after ``axi_rst_n`` alone, none of
  which moved an output. This run stands for the exception.
- ECO top under the updated kit (the same target through ``make eco-checks``,
  with the ECO run's parasitics): PASS at both corners and both delay sets.
- Both bad inputs failed as they must: a slave whose opening comes one ``clk``
  edge late (RTL), and an SDF with 1 ns more clock delay into the handshake
  registers (routed top, fast corner).

The RTL failure above was fixed at its cause after this record; see `Slave
reset release and closure`_.


Slave reset release and closure
-------------------------------

The handshake edge check failed on the RTL (368 changes with seed 1), because
the simulator let the AXI4-Lite slave's handshake registers leave reset at a
``clk`` edge that also raised ``axi_aclk``, where the layout's removal time
held them. The slave now releases those registers from a ``clk`` register only
while ``axi_clk`` runs and is high, and opens the handshakes at the next edge,
which raises it. The design review's rows RV-1 to RV-7 give each case, its fix
and its test. Three more faults came out on the way:

- The bench's ``resets`` run then found a write that an AXI4-Lite reset had
  abandoned landing in ``STEP0`` (RV-2). The master drops its valids at once,
  and the slave's synchronized reset arrives up to one ``axi_clk`` cycle later.
  The slave now takes a request only where the valids are still high at the
  handshake edge (7d9cef4).
- The first release took the phase from the divider's next value, which is
  clocked 1.9 ns ahead of the other registers, and failed the reset order
  check that the review asked for with the slave's synchronizer first. The
  slave now keeps its own copy of the divider's register (b8e49c7).
- With that RTL the top routed at -2.079 ns (254 endpoints in the candidate
  merge). Placement had put a weak gate above the chip buffer row and its load
  below it, 150 um apart, where only TopMetal1 crosses a buffer; the global
  route took 898 um round to the nearest gap::

    _09642_/Y (sg13g2_nor2b_1)   0.145 pF   slew 0.757 ns   delay 1.624 ns (fast corner)
    net _00675_: _09642_ at (2074.6, 1950.5), _09643_ at (2071.7, 1799.3), wire 898.5 um

  The top's routing stage had no repair between global and detailed routing.
  It now repairs setup on the global routes and routes only the nets that the
  repair touched (6fb89e3): -3.103 ns after global routing, +0.168
  ns after the repair, +0.183 ns after detailed routing (layout tool's timing).

The ECO now starts from the frozen DEF that both ECO configurations name, which
sign-off's reader can open where the database (schema 0.139 against 0.129) it
cannot. A DEF carries no supply connection rules, so the ECO sets them again:
the first ECO top without them left 40,492 supply pins of its fillers floating,
and the grid check failed. Under the updated kit the top's ECO also repairs the
chip buffers' read data nets to 60 fF, since sign-off read one at 64.16 fF
against the SRAM pin's 64 fF limit where the frozen layout had 59.6 fF.

The bench gained the ``fifo_full`` run, with the front-end clock out of its
specified rate so that the chip FIFO fills, and core resets ended mid-slot with a
dwell started at once; the top's mutants rose from 25 to 27 of 30. The gate-level
``axi`` run then failed from two random starts, because the paired read and
write of one register raised their valids at the ``axi_aclk`` edge that samples
them, and the simulator ordered the two channels differently on the netlist.
They now start in the middle of the ``clk`` cycle (6fd6106).

The four whole runs at b9961bc, each with ``--record`` (signoff 1.6d; the slices
with ``-j 7`` side by side, then the tops):

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Run
     - Verdict
     - Result
   * - ``build/signoff/acq_slice``
     - SIGNOFF PASS
     - 29 passed in 21 min; setup +0.639 ns, hold +0.122 ns, 13.16 mW, IR
       0.032%, drc 3 of 3, lvs 11 of 11, mutants 28 of 30
   * - ``build/signoff/acq_slice_eco``
     - SIGNOFF OPEN
     - 28 passed in 22 min; setup +0.614 ns, hold +0.123 ns; open: frozen and
       goals (``tool:`` rows, refused for a zero-change ECO)
   * - ``build/signoff/soapberry_acq``
     - SIGNOFF PASS
     - 30 passed in 28 min; setup +0.812 ns, hold +0.142 ns, 82.46 mW, IR
       0.284%, drc 3 of 3 with 862 rules, lvs 11 of 11, gatesim 20 of 20,
       mutants 27 of 30 and 18 of 20 in control logic, coverage 100% of
       lines and 99.8% of branches
   * - ``build/signoff/soapberry_acq_eco``
     - SIGNOFF OPEN
     - 30 passed in 29 min; setup +0.635 ns, hold +0.144 ns, 83.08 mW, IR
       0.289%, ``eco_changed_percent`` 4.93 (973 cells added, 31 resized, 136
       moved); open: levels (``tool:`` row)

.. code-block:: text

   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN acq_slice_eco (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS soapberry_acq: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN soapberry_acq_eco (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top
     - cbd01c9
     - b9961bc
   * - Verdict
     - OPEN (mutants 25 of 30)
     - PASS
   * - Setup, slow corner
     - +0.804 ns
     - +0.812 ns
   * - Hold, fast corner
     - +0.092 ns
     - +0.142 ns
   * - Cells synthesized / placed
     - 12,853 / 18,786
     - 12,872 / 22,173
   * - Power, IR drop
     - 81.6 mW, 0.261%
     - 82.5 mW, 0.284%
   * - ECO cells changed (sign-off's count)
     - 61 (0.32%)
     - 1,140 (4.93%)

The top placed 3,387 more cells than at cbd01c9, mostly hold buffers at the
clock tree (1,087 against 682) and the repair on the global routes. The ECO's
hold repair, which pads endpoints that meet hold narrowly under the raised wire
capacitance, added 972 buffers of its 973 cells; an ECO read from the database
instead of the DEF added 589 in a trial, so the count follows small differences
in the order of the repair, and stays under the 10% limit in both.

The project's own checks on both sets of final layouts, after these runs
(``make -k checks CHECK_STAGE=final`` and ``make eco-checks``, about 4 minutes
each), passed in full: scan shift through every chain of both levels (top
chains of 1,992 to 1,997 flops), targets, current density, the four-state run,
the handshake edge check on the RTL and on both routed tops at both corners with
early and late delays, the reset order check (0 of 120 runs failed), flat
timing (func setup +1.140 ns slow, hold +0.122 ns fast; shift +22.562 ns and
+0.122 ns) and the TopMetal2 spacing (0 places). The bad inputs of the handshake
edge check (RTL and timed) and of the reset order check fail as they must.

The slice's control-logic mutants fell from 19 of 20 in a bench run before the
``axi`` run's change to 17 of 20 in its whole run (bar 14): two changes in the
candidate list (numbers 100 and 106 of its draw) that the ``axi`` run's random
traffic had caught now survive. Their cause was not analysed further; they are
listed under "Verification", section "Not covered".


Release 1.0
-----------

Release 1.0 is commit 4fee8af. ``make signoff THREADS=4 SIGNOFF_JOBS=10`` ran
in a fresh clone of it beside the project (so that the lock is compared), with
an empty build folder, from 20:15 to 21:48 (1 h 33 min), and ended with exit
status 0. It built both levels and their ECOs from the RTL, ran the four
sign-off runs and then the project's own checks on both sets of layouts:

.. code-block:: text

   LOCK PASS
   SIGNOFF PASS acq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS soapberry_acq: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN acq_slice_eco (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN soapberry_acq_eco (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults

The verdicts are those of the runs at b9961bc, now with the record check
passing against ``runs/signoff.csv``. All four GDS files came out byte for byte
the same as the working tree's, and every own check passed on both sets.
``make handoff`` in the same clone then built the 42 views in 27 s; 30 are
byte for byte the working tree's, and the 12 SPEF files differ only in their
``*DATE`` line. A CI run in another fresh clone of 20a68de, whose code is that
of the release (``.ci/run`` with an empty ``HOME``), passed its 16 steps in
1,229 s, coverage among them.

What is open at the release: the ECO levels' three ``tool:`` rows in
``signoff/pending``, each true under signoff 1.6d in these runs, so the ECO
database is not signed off by the command; DR-6 (one and two lanes, which the
RTL does not support); the two surviving control mutants of the slice's
candidate list, under the bar's margin; and test mode across a reset (RV-7),
which no test covers.
