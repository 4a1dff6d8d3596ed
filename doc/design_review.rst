Design review
=============

The plan was reviewed against the specification before any unit was written,
and a second review of the plan followed. The cases below that held for the
plan as it stood are listed at the end. Each finding below has its failing
case, its severity, the fix now in the design (or the reason for none), and the
test or run that covers it. A row stays open until that test or run has passed,
and its status names the run that closed it.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Transform position 0 is never written. Its SRAM half powers up
       unknown, enters butterfly 0 of pass 1 and reaches every output by
       pass 5.
     - high
     - The top's read path forces lane 0 of beat 0 to zero by address.
     - Bench run ``test=workload`` from random SRAM and register contents;
       the four-state simulation.
     - closed: ``test=reset_min`` from a random start and ``test=code_error`` pass (slice run at 2fca09e); the four-state run passes
   * - DR-2
     - An asynchronous core reset clears the divider right after it rises
       and gives a runt pulse on ``axi_clk``; an asynchronous AXI reset
       tears a register write.
     - high
     - Every reset of the ``clk`` domain is synchronized on both edges, the
       core reset stops the divider through its D input, and the slave is
       held in reset while the core is.
     - Bench run ``test=resets``.
     - closed: ``test=resets`` passes (slice run at 2fca09e)
   * - DR-3
     - A core reset alone leaves the FIFO write side running, so stale chips
       lead the first period after it.
     - high
     - The chip input and both FIFO sides are reset by either reset,
       synchronized into each domain.
     - Bench run ``test=reset_min``.
     - closed: ``test=reset_min`` passes (slice run at 2fca09e)
   * - DR-4
     - In scan shift a shifted 0 on a reset synchronizer clears a domain
       mid-shift.
     - high
     - Each reset wrapper selects its pin in test mode.
     - Scan shift simulation through every chain at both levels.
     - closed: the scan shift simulation passes both levels at placement and on the final layouts (own checks at 7445a09 on the layouts of the whole runs at 0f50e0e); and on the ECO layouts (``make eco-checks`` at 7445a09)
   * - DR-5
     - A multi-register update tears across a dwell boundary, and one switch
       point cannot serve both the chip writes and the processing.
     - medium
     - Staged registers with a commit bit; the address generator takes taps
       and seed at the dwell's first chip, the sequencer takes the rest at
       the dwell's first slot.
     - Bench run ``test=config``.
     - closed: ``test=config`` passes (slice run at 2fca09e)
   * - DR-6
     - At one lane four slots overrun the code period.
     - medium
     - Slots per period follow from ``LANES``.
     - ``make lanes``: the bench's ``workload``, ``resets`` and
       ``code_error`` built at two and one lanes; a test of the overrun
       flag.
     - open: ``make lanes`` at b9961bc passes at four lanes and
       fails at two and one. One lane does not elaborate. Two lanes send
       wrong records, with BIN_CYCLES 1,322 and PERIOD_CYCLES 5,291 as at
       four lanes, because ``LANES`` sizes the slice's vectors and not its
       work (see "Verification", section "Lane counts"). The interface
       specification now states that the RTL supports four lanes only
   * - DR-7
     - Rotated SRAMs have Metal4 supply pins running east to west, which
       Metal5 straps cannot cross.
     - high
     - Vertical TopMetal1 straps cross the pin rows through via stacks.
     - Slice grid and macro supply checks, global route over the strips.
     - closed: grid and macro checks pass at the slice (run at 2fca09e); global routing ends 2 tracks over on Metal2 with free tracks, detailed routing clean
   * - DR-8
     - The outline is sized before scan swaps every flop to a larger cell.
     - high
     - The outline is derived from the first synthesis with every flop
       counted as a scan flop.
     - First synthesis area; utilization after placement with scan flops.
     - closed: 61.4% slice and 60.0% top after placement with scan flops,
       in the outline of RTL freeze (own targets check on the placed layouts
       of the flow at 6651c28)
   * - DR-9
     - With the SRAM clock 0.7 ns early, SRAM input hold fails.
     - medium
     - The SRAM branch is about 1.2 ns early at the slow corner.
     - Hold at both corners after the clock tree.
     - closed: slice hold +0.122 ns at the fast corner, no hold buffer on an SRAM input (run at 2fca09e)
   * - DR-10
     - Banned cell types could reach 13% of a slice, over the ECO's 10%.
     - medium
     - Synthesis and repair never use the cell types that the update bans.
     - The banned-cell count at every synthesis and placement.
     - closed: 0 banned instances at every stage of both levels (flow at
       0f50e0e), and 0 of 25,519 and 0 of 15,186 cells in the own targets
       check at 7445a09; the kit-update ECO replaces no cell at either level
       and adds only buffers and one diode at the top (``make eco`` at
       ac16e8e on the layouts of the flow at 0f50e0e, see "Late kit update
       and its ECO")
   * - DR-11
     - A queue that takes part of a dwell loses its last-record flag.
     - medium
     - A dwell enters the record queue whole or not at all.
     - Bench run ``test=backpressure``.
     - closed: ``test=backpressure`` passes (slice run at 2fca09e)
   * - DR-12
     - A zero seed or non-maximal taps write chips to repeated positions.
     - medium
     - A code error status, and the dwell sends no records.
     - Bench run ``test=code_error``.
     - closed: ``test=code_error`` passes (slice run at 2fca09e)

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R2-1
     - Core and AXI resets applied together at power-up: the core reset
       stops ``axi_clk``, so a synchronizer clocked by it never samples the
       AXI reset, and the slave can start with a valid output high.
     - high
     - The AXI reset synchronizer is clocked by ``clk``, and with the core
       reset it drives the slave's reset.
     - Bench run ``test=powerup``.
     - closed: ``test=axi`` and ``test=reset_min`` pass after the slave fix in 8cda50c
   * - R2-2
     - An asynchronously asserted reset reaches running ``clk`` logic as
       data, so the divider can go metastable and give a short pulse.
     - medium
     - Both edges of every reset used in the ``clk`` domain are synchronized,
       including the divider stop and the FIFO read side.
     - Bench run ``test=resets`` (pulse widths on ``axi_aclk``) and the
       crossings check.
     - closed: ``test=resets`` passes and the slice crossings check passes; the top crossings check passed in the run at 92a42b3
   * - R2-3
     - Taps of 0 collapse the LFSR to zero, so it never returns to the seed
       and neither error condition of the plan is met.
     - medium
     - The code is valid only if the LFSR first returns to its non-zero seed
       at exactly step 1,023.
     - Bench run ``test=code_error``; the model's self-test.
     - closed: ``test=code_error`` with taps 0 passes; the model self-test rejects taps 0
   * - R2-4
     - A front-end reset while one dwell is processed and the next is being
       received: "the current dwell" names either.
     - medium
     - Only the dwell whose chips are being received is abandoned, and the
       next dwell takes its number.
     - Bench run ``test=resets``.
     - closed: ``test=resets`` passes

Findings of the review of the slave's reset release
---------------------------------------------------

After RTL freeze the handshake edge check failed on the RTL, and the slave's
reset release was changed at its cause. The change was then reviewed against
the specification's resets and the plan's clocking, apart from its writing,
with each reset order, the power-up from a random start, test mode and the
timing of the new paths worked through it. RV-1 is the failing case that
started it, RV-2 came from the bench once RV-1 was fixed, and RV-3 to RV-7 are
the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RV-1
     - After ``axi_rst_n`` alone, released at a ``clk`` edge that also
       raises ``axi_aclk``, the simulator lets the handshake registers leave
       reset at that edge. ``handshake_enable`` then opens them at the next
       ``clk`` edge, so ``awready``, ``wready`` and ``arready`` change
       between ``axi_aclk`` edges (368 changes with seed 1). The layout holds
       the registers in reset at that edge by its removal time, so the RTL
       differs from the silicon by one ``axi_clk`` cycle, and the multicycle
       path of the opening rested on a timed simulation of one layout.
     - medium
     - The handshake registers are released by a ``clk`` register only while
       ``axi_clk`` runs and is high, so the next ``axi_clk`` edge is the
       first to step them, and ``handshake_enable`` opens at that edge. The
       multicycle path stays, with its reason in the constraints.
     - ``make check-handshake-edges`` (RTL, which now also fails any opening
       between ``axi_aclk`` edges) and ``check-handshake-edges-timed`` on
       both routed tops.
     - closed: RTL check passes at b8e49c7; timed check passes on both routed tops at b9961bc at both corners with early and late delays
   * - RV-2
     - A write under way when ``axi_rst_n`` falls: the master drops its
       valids at once, but the slave's synchronized reset arrives up to one
       ``axi_clk`` cycle later, so the slave took the write that the master
       had abandoned, and the register was written.
     - high
     - A request is taken only where the valids are still high at the
       handshake edge.
     - Bench run ``test=resets``, which failed on it after RV-1's first fix
       moved the opening by one ``axi_clk`` cycle.
     - closed: ``test=resets`` and the eight other bench runs pass at 7d9cef4
   * - RV-3
     - The core and slave reset synchronizers resolve one ``clk`` edge apart
       in silicon. With the slave first, RV-1's first fix released the
       handshake registers before ``axi_clk`` restarted, so from a power-up
       state in which the synchronized reset is already low they saw no
       ``axi_clk`` edge in reset. In simulation from a random start they
       kept their power-up values and issued a register write and read (4 of
       20 start states). The slave before RV-1 failed the same way.
     - medium
     - The release waits until ``axi_clk`` runs and is high, so the
       registers see at least one ``axi_clk`` edge in reset in every order.
     - ``make check-reset-order``: 40 random start states in each of three
       orders.
     - closed: 0 of 120 runs fail at f58ef73; the bad input fails
   * - RV-4
     - RV-1's first fix took the phase from the divider's next value. The
       divider's register is clocked about 1.9 ns ahead of the others, so
       the path needed 12 to 18 hold buffers in series and left the top's
       thinnest setup slack on it, against the sign-off offset's reason that
       the divider feeds data only as a scan step.
     - medium
     - The slave keeps its own copy of the divider's register on its own
       branch of the tree, and releases on it. The divider again drives only
       the clock and its scan step.
     - Sign-off timing of the top (setup and hold) and its ``exceptions`` and
       ``clocks`` checks.
     - closed: whole run of the top at b9961bc passes (setup +0.812 ns, hold +0.142 ns)
   * - RV-5
     - The timed check's bad input made the clock of the handshake registers
       1 ns late. With the release a whole ``clk`` cycle ahead of the next
       ``axi_clk`` edge, that fault can no longer move a port, so the bad
       input would pass.
     - medium
     - The bad input now delays every wire from the output of
       ``handshake_enable`` by 8 ns, so that the opening reaches the ports
       after an edge that does not raise ``axi_aclk``, as a path slower than
       its exception allows would.
     - ``make check-handshake-edges-timed-bad``.
     - closed: the late clock was dropped by the simulator, so the bad input now delays every wire from the register's output by 8 ns, and fails with 1,881 changes (e7c1cd6)
   * - RV-6
     - In silicon ``handshake_enable`` no longer changes a port, since the
       registers that it gates are clear whenever it is low, and a mutant
       that holds it at 1 passed the handshake edge check.
     - low
     - The gate stays: it masks the registers' power-up state in
       simulation, where ``axi_clk`` may be stopped, and it opens test mode
       with the registers' first step. The check now fails a rise of
       ``handshake_enable`` at an edge that does not raise ``axi_aclk``,
       which that mutant gives.
     - ``make check-handshake-edges``.
     - closed: passes at b8e49c7; the bad input fails with 517 such rises
   * - RV-7
     - In test mode, with valids held and ``axi_rst_n`` released, the
       registers stepped one edge before the opening, so two requests were
       masked and their responses came for handshakes that the master never
       saw.
     - low
     - In test mode the opening follows the registers' own reset.
     - ``make check-reset-order``, order ``test``: from 40 random start
       states with ``test_mode`` high, ``axi_rst_n`` is asserted alone for 4
       to 7 ``clk`` cycles and released while a write and a read hold their
       valids. No ready or valid output may be high while the pin is low,
       every accept must show on its ready, and every request and response
       must follow exactly one handshake that the master saw.
       ``make check-reset-order-test-bad`` runs it on the opening before the
       fix.
     - closed: 0 of 40 test-mode runs fail at f95a302; the bad input fails all 40, each on a write accepted behind the closed opening

Findings on the release 1.0 hand-off
------------------------------------

A reading of the release 1.0 hand-off (commit 4fee8af) found the first four
faults below, and the test written for the fourth found the fifth.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RH-1
     - The slice's ECO changes nothing, so its ECO DEF is its frozen DEF. Its
       configuration still had a frozen comparison and a change measure,
       which the sign-off command rightly refuses for a layout equal to its
       start, and ``signoff/pending`` called both refusals faults of the
       command. The ECO levels were therefore reported as not signed off for
       a reason in the configuration.
     - medium
     - The slice's ECO configuration has no frozen comparison and no change
       measure, and says why. ``make eco`` fails the slice's ECO on any
       changed cell, DEF byte or GDS polygon (``flow/eco/unchanged.py``).
     - Whole runs of ``acq_slice_eco`` and ``soapberry_acq_eco``;
       ``make check-eco-unchanged-bad`` (one resized cell in a copy).
     - closed: SIGNOFF PASS for ``acq_slice_eco`` (29 checks) and ``soapberry_acq_eco`` (31) at 20a79eb; ``signoff/pending`` is empty; the bad input fails on ``cells resized 1``
   * - RH-2
     - Two control mutants of the candidate list survived (100 and 106).
       Both remove the head entry's move by three places, taken when exactly
       three of the four sums of one cycle are strictly higher than the head
       and the fourth is not. No bench run makes that happen while the old
       head still belongs among a dwell's records.
     - medium
     - None in the design. The bench's ``axi`` run ends with the model's case
       ``head_passed_by_three``, in which three sums of one word pass the
       first slice's head together and the head must stay rank 3 of eight
       records.
     - Whole run of ``acq_slice`` (mutants).
     - closed: both caught in the ``axi`` run, 28 of 30 and 19 of 20 in control logic (acq_slice at 20a79eb)
   * - RH-3
     - RV-7 was fixed after freeze with no test.
     - low
     - A test-mode order in the reset-order check (see RV-7).
     - ``make check-reset-order``, ``make check-reset-order-test-bad``.
     - closed: see RV-7
   * - RH-4
     - "Late kit update and its ECO" gave the ECO of an earlier commit (58
       cells changed, 44 hold buffers, hold +0.075 ns), not the released one
       (1,144 cells by the ECO stage, 972 hold buffers), and did not say
       what the hold buffers are.
     - medium
     - The document gives the runs that the README names, says that the 972
       hold buffers pad endpoints that meet hold under the updated kit
       against the flow's 0.1 ns margin, and that the layout tool warns that
       this margin is paid twice under ``set_signoff_aim`` (``RSZ-9967``).
       The margin is not changed in this release.
     - Whole runs of both ECO levels; ``make eco``.
     - closed: "Late kit update and its ECO" gave the ECO at 20a79eb, whose layouts are those of b9961bc, and now gives the current one (``make eco`` at ac16e8e on the layouts of the flow at 0f50e0e, whole runs acq_slice_eco at 0f50e0e and soapberry_acq_eco at 7445a09)
   * - RH-5
     - In test mode an AXI4-Lite read returns the word of the read before it,
       and the first read after a core reset returns 0, because with
       ``axi_clk`` running from ``clk`` the slave takes the read data at the
       edge at which the register file loads it. Found by the test of RH-3,
       which prints the data read.
     - low
     - None in the RTL, which this release does not change: test mode is for
       scan, and the interface specification now states the behaviour.
     - ``make check-reset-order``, order ``test`` (prints, does not judge,
       the data read).
     - open, documented

Findings of the review of the release 1.1 clock and hold plan
-------------------------------------------------------------

The clock tree and timing margins of release 1.1 (design plan, sections Clock
tree and Timing margins) were reviewed against the specification and the plan
alone before the layouts were built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RC-1
     - The 0.15 ns skew bound does not hold across the hierarchy: the slice
       pins arrive 0.65 to 1.0 ns after ``clk``, so the slices' registers
       spread over 0.55 ns, and OCV on about 3.8 ns of unshared clock path
       adds 0.19 ns at the slow corner.
     - medium
     - The plan now states that the builder bounds skew against the slices'
       views at the slow corner only. Cross-level paths are read flat at each
       corner, and hold repair pads them to the 0.07 ns margin, which covers
       the class's excess over sign-off (0.063 ns).
     - ``make checks CHECK_STAGE=final`` (flat timing); sign-off hold at
       every corner in both modes.
     - closed: sign-off hold passes at every corner in both modes, fast +0.055 ns (run soapberry_acq at 2a029b5); flat timing passes (``make checks CHECK_STAGE=final`` at 2a029b5). On the current layouts fast +0.055 ns (whole run soapberry_acq at 0f50e0e), and flat timing passes (own checks at 7445a09)
   * - RC-2
     - The hold margins are derived at the fast corner alone, while hold is
       checked at the slow corner too.
     - medium
     - The repair works at both corners and in both modes with the same
       margin. The plan gives the slow-corner correlation: no endpoint under
       0.32 ns, and an excess of at most 0.15 ns on endpoints with 0.46 ns or
       more.
     - ``make correlate``; sign-off hold at the slow corner.
     - closed: ``make correlate`` at 2a029b5 reads no slow-corner hold under 0.25 ns; sign-off slow hold +0.364 ns
   * - RC-3
     - The candidate outputs keep 3.96 ns from the ``clk`` edge, but the top's
       registers are clocked 2.55 to 3.10 ns after the pin.
     - medium
     - None. The port budgets count from the registers' mean arrival (Port
       budgets), and the chip balances its tree to the insertion delays in
       the integration notes, which give the new figures.
     - Sign-off output setup and hold at every corner.
     - closed: sign-off slack, 48 of 48 items, output ports included (run soapberry_acq at 2a029b5, and again in the whole run soapberry_acq at 0f50e0e)
   * - RC-4
     - The plan leaves out the divider and the clock muxes. ``axi_clk``
       registers could run late against the ``clk`` register file, and shift
       mode bypasses the divider.
     - medium
     - The plan now states that the builder balances the registers behind the
       divider and the muxes with the rest, as in release 1.0.1. Shift-mode
       hold is repaired in the shift scenes at both corners.
     - Sign-off clocks, crossings and shift-mode hold; flat timing in shift
       mode; ``make check-handshake-edges-timed``.
     - closed: sign-off clocks, crossings and shift-mode hold pass (run soapberry_acq at 2a029b5); flat timing in shift mode and the timed handshake edge check pass at 2a029b5. On the current layouts the same pass in the whole run soapberry_acq at 0f50e0e and in the own checks at 7445a09
   * - RC-5
     - The cost of clocking the top's registers at the slices' pins was
       overstated. Paths out of a slice gain hold there, and lose setup.
     - low
     - Text corrected.
     - none needed
     - closed
   * - RC-6
     - 3,093 buffers for 49 endpoints short of the margin by under 0.1 ns is
       63 buffers an endpoint. A double margin and a reserve do not explain
       that.
     - medium
     - Traced on the rebuilt 1.0.1 top. The 3,107 hold buffers of its routing
       stage stand in 1,180 chains in front of 1,282 pins, and the repair
       padded endpoints that met the margin. It now pads only endpoints under
       the margin, and only up to it.
     - Flow runs of release 1.1: hold buffers by stage (runs/, section
       Release 1.1).
     - closed: hold buffers by stage in runs/, section Release 1.1: hold repair (68 at the top, 0 in a slice)
   * - RC-7
     - Without the coupling reading's hidden slack, a 0.10 ns setup margin
       leaves wire-loaded paths to fail under the kit update's 8% higher
       capacitance.
     - medium
     - The margins stay. The ECO repairs what the update breaks. Before any
       repair the flow reads setup under the updated kit, and the ECO
       document gives that reading.
     - ``make eco`` (start timing); sign-off runs of both ECO levels.
     - closed: before repair the flow reads setup +0.957 ns (slice) and +1.402 ns (top) under the updated kit, and the ECO changes no cell; both ECO runs pass at 038cc34 and 2a029b5. On the current layouts the flow reads +0.800 ns and +1.206 ns (``make eco`` at ac16e8e on the layouts of the flow at 0f50e0e), the ECO repairs no setup path at either level, and acq_slice_eco at 0f50e0e and soapberry_acq_eco at 7445a09 pass
   * - RC-8
     - The margins do not follow the stated rule (0.45 ns against 0.40 ns
       after routing at the top). The top's stage terms are missing, and so
       is the reading of the slice's placement.
     - low
     - Rounding is stated, every term is given, and the slice's placement is
       stated to keep the coupling reading of release 1.0.1.
     - none needed
     - closed
   * - RC-9
     - The plan gave no basis for the trial of a 2.1 ns chip buffer lead
       costing about 700 hold buffers on the read data.
     - low
     - Traced. The 707 extra buffers stood in front of 424 pins, 371 of them
       slice inputs. That trial's hand-built branch clocked the top's
       registers 0.18 ns before the slices' registers at the fast corner. The
       plan was corrected.
     - Trial runs in runs/, section Release 1.1: clock tree.
     - closed
   * - RC-10
     - The balance at the fast corner is not shown. The top's clock path is
       mostly wire and the slices' mostly cells.
     - medium
     - The clock reports give the slices' lead at both corners. The hold
       repair pads cross-level paths at the fast corner.
     - Clock tree reports at both corners (``4_cts_clock.rpt``,
       ``6_final_clock.rpt``); sign-off hold at the fast corner.
     - closed: fast-corner slice leads 0.82 to 0.85 ns against 0.86 ns of slice latency, so the top's registers come up to 0.04 ns early (``6_final_clock.rpt`` at 2a029b5); sign-off fast hold +0.055 ns

Findings of the review of the release 1.2 clock gating plan
-----------------------------------------------------------

The section Clock gating of the design plan was reviewed against the
specification and the plan alone before the RTL changed. The plan then gated
71 banks at the top and three in each slice.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RG-1
     - The gates remove up to one multiplexer for each of about 2,870 flops,
       0.05 mm2 of cells. With the outline fixed, the top's strip falls from
       60.5% to about 53%, outside the 59% to 63% of the project's check. The
       plan did not mention area.
     - high
     - None in the netlist. The multiplexers serve nothing once the gate
       holds the bank, and no cell is kept or added to reach a size. The
       floorplan shares the die of RTL freeze between the slices and the
       strip so that both levels place within two points of their targets
       (design plan, section Outlines).
     - Placement check of the top (``make soapberry_acq-check``).
     - closed: the top places at 60.0% in the outline of RTL freeze (own
       targets check on the placed layout of the flow at 6651c28), within
       the project's window of 59% to 63%, and signoff/pending lists
       nothing
   * - RG-2
     - The plan said that the tree loses about 400 leaf buffers. The buffers
       below a gate stay and stop only while it is closed, and the tree gains
       the gates.
     - medium
     - Corrected. The tree's cells are counted by class after the change.
     - Cells by class and clock tree cells in the run record.
     - closed: 1,776 tree cells, 1,439 of them below the gates (flow run
       soapberry_acq at 3044e7c); on the current layout 1,770 tree cells,
       1,473 of them below the gates (flow at 0f50e0e)
   * - RG-3
     - The plan put a flop's clock power at 5 uW in the text and 3.4 uW in
       its table. The expected figures used the larger, which the table does
       not explain.
     - medium
     - The table gives both readings. The saving and the expected figures
       use sign-off's 5.2 uW a flop, measured on the same workload.
     - Sign-off power runs before and after.
     - closed: the gated flops drew 14.8 mW and now 0.09 mW, the gates
       0.14 mW, and the top's own power is 9.57 mW (sign-off run
       soapberry_acq at 3044e7c); 9.44 mW on the current layout (whole run
       soapberry_acq at 0f50e0e)
   * - RG-4
     - The record queue's head loads on ``move``, which follows
       ``cand_ready``. Its enable would be timed against the gate's earlier
       clock within the port's 4.36 ns, and the head drives ``cand_data``,
       whose registers sign-off holds to one skew with ``cand_valid``.
     - medium
     - Banks that drive a port or take their enable from one keep their
       clock. The head keeps its multiplexers.
     - Sign-off port budgets and skew at the top.
     - closed: slack 48 of 48 items (sign-off run soapberry_acq at 3044e7c
       and whole run soapberry_acq at 0f50e0e)
   * - RG-5
     - The slice's slot settings are the input registers of its control
       ports, and their enable is the port ``ctl_start``. A gate there takes
       an input into a latch rather than a register, and its early clock
       breaks the balance with the top's registers.
     - medium
     - The slot settings keep their clock, by the rule of RG-4. The slice
       keeps its RTL of release 1.1.
     - Whole run acq_slice in release 1.2.
     - closed: SIGNOFF PASS, layout byte for byte release 1.1's (run acq_slice
       at 176eb08); the current layout of the same netlist gives SIGNOFF PASS
       (whole run acq_slice at 0f50e0e)
   * - RG-6
     - The reason given for leaving ``axi_clk`` ungated, a divider register
       clocked ahead by hand, contradicts the section Clock tree, where the
       tree builder balances it.
     - medium
     - Corrected. The rule covers ``clk`` only, and the ``fe_clk`` and
       ``axi_clk`` banks would save under 0.4 mW.
     - none needed
     - closed
   * - RG-7
     - The address generator's counters open on the front-end reset, which
       asserts at any time. A pulse at that moment can reach the 18 flops,
       and sign-off cannot time the assertion.
     - medium
     - Kept, with the reason in the plan's Reset paragraph. The gate stays
       open on every edge while the front-end reset lasts, so the counters
       are cleared before it ends, as through release 1.1's multiplexer. Each
       gate's reset term opens it while the same reset clears its bank.
     - Bench runs ``test=resets`` and ``test=reset_min``, and the reset
       order check.
     - closed: bench runs ``test=resets`` and ``test=reset_min`` pass (sign-off run soapberry_acq at 3044e7c and whole run soapberry_acq at 0f50e0e), and the reset order check passes 160 runs over four orders on the RTL (again in the own checks at 7445a09)
   * - RG-8
     - The assertions fire only on an edge while the enable is low. A load
       condition that an enable leaves out goes unseen, and the claim that
       every bank loads in the same cycles as in release 1.1 is unproved.
     - medium
     - The gated top and the RTL of release 1.1, whose banks load through
       multiplexers, run every bench run side by side, and every register
       bit of the top is compared at every ``clk`` edge. An equivalence proof
       against the release 1.1 RTL was written too.
     - ``make check-gating-lockstep``; ``make gating-equivalence``.
     - closed: the comparison passes on the top's 3,880 register bits in
       each of the 11 bench runs, 42,680 in all (``make
       check-gating-lockstep``, again in the own checks at 7445a09); the proof passes from any power-up, after a
       reset and after a few settling cycles, once a clock edge is taken not to count as the reset ends
       (borne out by the synchronizers and sign-off's removal checks), and fails on its bad input; both are in ``make checks``
   * - RG-9
     - The eight-flop and 10% limits do not follow from the cost figures.
     - low
     - The plan states them as choices, with what each buys, and lists every
       bank that they leave out with its power.
     - Bank tables in the run record.
     - closed
   * - RG-10
     - The FIFO's write side was judged as one bank, the record queue entry
       by entry.
     - low
     - Corrected: the rule covers ``clk`` only.
     - none needed
     - closed
   * - RG-11
     - The gate's lead on its bank leaves out the gate's own delay.
     - low
     - Corrected. The flow reports the enable paths at each corner.
     - ``6_final_gates.rpt`` of the top.
     - closed: flow setup +2.021 ns slow and hold +0.394 ns fast, sign-off
       +1.861 ns and +0.387 ns over the 70 enables (run soapberry_acq at
       3044e7c); on the current layout flow +1.835 ns and +0.444 ns (flow at
       0f50e0e), sign-off +1.498 ns and +0.437 ns (whole run soapberry_acq
       at 0f50e0e)
   * - RG-12
     - The plan named the slice's second gate the work buffer's, the
       architecture the butterfly's.
     - low
     - Both names are given.
     - none needed
     - closed

Cases that held
---------------

The first review also worked through cases that the plan already met: the
13,000-cycle code period, the chip buffer layout and its ping-pong, the
four-stage broadcast, the constant-geometry passes against the direct
transform, the work-buffer bank mapping with one access per SRAM per cycle, bit
growth to 17 and 33 bits, the odd accumulator latency, the early drop in the
candidate list, the transposed-LFSR mapping of transform index to code phase,
the cycle counts at four and two lanes, the port budgets, the 512x64 read path
with the early clock, the IR-drop split and the TopMetal2 spacing rule, and the
pin counts on the top and slice edges. The reference model checks the mapping,
the passes and the bank mapping on its own cases.
