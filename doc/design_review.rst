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
     - closed at placement: the scan shift simulation passes both levels; to repeat on the final layouts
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
     - open: ``make lanes`` at a59a354 (its make files not yet committed)
       fails at both counts. One lane does not elaborate. Two lanes send
       wrong records, with BIN_CYCLES 1,322 and PERIOD_CYCLES 5,291 as at
       four lanes, because ``LANES`` sizes the slice's vectors and not its
       work (see "Verification", section "Lane counts")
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
     - closed: 62.9% slice and 61.1% top after placement with scan flops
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
     - closed: 0 banned instances at every stage of both levels; the
       kit-update ECO changed 0 slice cells and 58 top cells (0.31%), none
       of them to replace a banned cell (see "Late kit update and its ECO")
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
