Verification
============

The top-level testbench checks Soapberry-ACQ at its ports against the
interface specification. It plays the front end and the channel processor: it
sends chips at the specified rate (one run goes beyond it on purpose), takes
records from the candidate stream, and drives the AXI4-Lite port from
``axi_aclk``. Every record is compared bit for bit with a record that the bench
computes itself. The bench is in ``tb/``: the top module ``soapberry_acq_tb``
and the package ``acq_tb_pkg`` with its reference.

Reference
---------

The bench makes each period of chips itself: a code at a chosen phase and
Doppler step, sometimes with a weaker second phase, plus noise, rounded to 4-bit
I and Q. It keeps a view of the engine, which follows every chip that the engine
takes, the start and end of each dwell, the dwell number and the configuration
that each dwell copied at its first chip. When a dwell ends, the reference
rotates the chips of each period by each bin's Doppler phase and sums chip times
code chip at every one of the 1,023 phases. No fast transform is used. It then
applies the scale, the saturation, the accumulation over the dwell, the order of
candidates, the threshold and the record format exactly as the interface
specification gives them. A period of chips that repeats is correlated once.

In the ``fifo_full`` run the chips come faster than the core takes them, and
the view takes only the chips that the chip FIFO stores. The bench follows the
FIFO by the rules of "Soapberry-ACQ interface", section "Chip input": it counts
the chips stored and taken at the edges of both clocks, each side seeing the
other's count two edges late, and drops a chip that finds eight outstanding.
The clocks of that run are placed so that no ``fe_clk`` edge meets a ``clk``
edge, and the bench fails if one does, since the model could not order them.

Stimulus
--------

Chips arrive one every eighth ``fe_clk`` cycle, or of ``clk`` in test mode. Some
runs add bursts of up to eight chips one every two cycles, followed by a longer
gap so that the average rate stays the specified one. The AXI4-Lite master waits a random number of
cycles before each valid and each ready, and keeps at most one write and one
read outstanding unless a test asks for more. All inputs change in the middle
of their clock cycle, and outputs are read there, so that no edge is shared.
Resets are applied at chosen phases of the clocks.

One run, ``fifo_full``, takes the front end out of its specified rate on
purpose: ``fe_clk`` runs at 3 ns (333 MHz) against the 7.692 ns ``clk``, with
a chip in every ``fe_clk`` cycle, so that about 2.6 chips arrive for each one
that the core can take. Only this fills the chip FIFO.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - What must hold
   * - Records
     - Each record equals the reference's, in dwell order and rank order. A
       dwell arrives whole or not at all, and only a dwell that the test allows
       to be dropped may be missing.
   * - Record stream
     - ``cand_valid`` stays high and ``cand_data`` unchanged until the record
       is taken. ``cand_valid`` is low during a core reset, and ``cand_data``
       is 0 from the second ``clk`` edge of a core reset until the first
       record after it.
   * - AXI4-Lite
     - ``awready`` and ``wready`` rise together and only while both valids are
       high. No new write or read is accepted before the previous response has
       been taken. Responses are OKAY and hold until taken. Outputs change only
       at rising edges of ``axi_aclk``. Read data matches the register model in
       all 32 bits, so bits that no field names must read 0, and address bits
       [1:0] select nothing.
   * - Resets
     - The slave's ready and valid outputs are low from the second ``clk`` edge
       after ``rst_n`` or ``axi_rst_n`` falls up to the second ``clk`` edge
       after it rises, so no transfer is taken before the edge after that.
       ``axi_aclk`` is high for exactly one ``clk`` period and low for at least
       one, rises at no ``clk`` edge after the second of a core reset, is low
       from the third, and runs again within 12 cycles of the reset's end.
       Chips sampled during ``rst_n`` or ``fe_rst_n``, or at the first two
       ``fe_clk`` edges after the later of the two rises, are discarded.
   * - Unknowns
     - No control output is unknown once the resets have acted.
   * - Watchdog
     - Each run ends within its simulated time, or fails.
   * - Clock gates
     - Each gated bank of the top sees a clock edge only while its enable,
       written out again in its unit's assertion from the unit's own signals,
       is high, outside reset and scan shift. The assertions are part of the
       RTL and run in every bench run on the RTL.

Runs
----

Each run is one ``+test=NAME`` plusarg. A run whose plusargs ask for a random
or all-ones start begins with every register and memory bit, position 0 of the
chip buffers included, at that value.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - Three dwells of two periods at the chip rate, with bursts. The first
       record of each dwell must come at least ``PERIOD_CYCLES`` and at most
       ``PERIOD_CYCLES`` plus 1,100 cycles after the ``fe_clk`` edge that
       samples the dwell's last chip. The bench cannot see the chip being
       stored, so it counts from that edge, which makes the bound a few
       cycles tighter than the specification's.
       ``PERIOD_CYCLES`` must lie between four times ``BIN_CYCLES`` less 64
       and four times ``BIN_CYCLES`` plus 256, and the two must be within
       1,600 and 13,000. Prints
       ``FIGURE bin_cycles`` and ``FIGURE period_cycles``. Its activity gives
       the power.
     - Throughput targets
   * - ``resets``
     - Each reset alone in mid-traffic, with a write and a read in the first
       cycle after it. The AXI4-Lite reset at both phases of ``axi_aclk``
       during a write or a read: no register torn, registers and engine
       unchanged. The AXI4-Lite reset exactly two ``clk`` cycles after a
       write's handshakes, with its response held back: the write lands. Two
       front-end resets while the last dwell is processed: that dwell
       completes and the next takes the abandoned dwell's number. The first
       chip after the reset comes at the second ``fe_clk`` edge in one, and at
       the first with the next chip at the third in the other, so both sides
       of the last discarded edge are checked. The core reset during a write
       with records due: every register and counter at its reset value,
       ``DWELLS`` 0, and the next dwell numbered 0.
     - DR-2, DR-3, resets
   * - ``reset_min``
     - From a random start: all three resets together at their minimum
       lengths at power-up. The core reset alone at 16 cycles, asserted in
       each of the seven ``clk`` cycles after the edge that samples a chip,
       each followed by a full period compared with the reference. The
       front-end reset alone at six cycles in the first two ``fe_clk`` cycles
       of a crossing, the AXI4-Lite reset alone at four cycles, and all three
       together in mid-traffic.
     - DR-1, DR-3, resets
   * - ``reset_slots``
     - The core reset alone at 16 cycles, with the other two resets high and
       a write under way, early in each slot of a period being processed in
       turn: about 40, 80, 120 and 160 cycles into slots 0 to 3, placed from
       ``BIN_CYCLES`` and ``PERIOD_CYCLES``. After each reset every register
       is at its reset value, the engine is configured and enabled again, and
       the next dwell's records are compared with the reference. The slices'
       broadcast assertions must hold across every reset.
     - Resets, the RTL's own assertions
   * - ``backpressure``
     - ``cand_ready`` held low over five dwells of 8, 5, 4, 3 and 6 records.
       Dwells 0, 1 and 3 fill the 16 places exactly and arrive, dwells 2 and 4
       are dropped whole and ``DROPPED`` reads 2. The sixth dwell sends one
       empty record. Then three one-period dwells arrive with a chip every
       second ``fe_clk`` cycle, faster than the engine processes them:
       ``STATUS.overrun`` sets and stays set, and their records are not
       compared, since the specification makes them invalid. ``CTRL.clear``
       then clears ``DROPPED``, ``BIN_CYCLES`` and the overrun and keeps
       ``PERIOD_CYCLES``, and a dwell at the chip rate is valid again and
       counted with the others.
     - DR-11, overrun
   * - ``axi``
     - Power-up with ``rst_n`` and ``axi_rst_n`` together and a write and a
       read in the first cycle after them, with no response while
       ``axi_aclk`` is stopped. Reset values, byte strobes on every staged
       register, read-only and unlisted addresses, commit pending and clear.
       A read and a write of one register in one cycle return the value
       before the write. Writes and reads presented while a response waits.
       Random traffic on both channels. A commit and a staged write near a
       dwell's first chip: the dwell takes the old or the new copy, which must
       agree with ``CTRL.commit``, and the next commit brings the new value.
       Writes and reads at unaligned addresses. Last, dwells of two periods
       whose strongest candidates all lie in the first bin of one slice, in
       the four lanes of an odd and an even transform word (the slot's last
       word in the first dwell, the odd word alone in the last), with the
       slice's other bins a little off in Doppler, each period at its own
       amplitudes, and the strongest sums saturating in the second period:
       four such dwells for the first slice and two for each of the others.
       That slice's accumulator and candidate list then decide all eight
       records of the dwell. Last of all, the model's case
       ``head_passed_by_three`` from ``tests/cases/``, in which three sums
       of one transform word pass the first slice's running head together
       while the word's fourth sum does not. The head must move down exactly
       three places and stay rank 3 of eight records at or above the
       threshold.
     - Requests on one address, power-up case of the review, each slice's
       list in all eight places, an insertion of three sums at once above
       the head
   * - ``config``
     - New code, steps, scale, threshold and length staged and committed in
       the middle of dwell 1 and of the second period of dwell 4, and staged
       writes without a commit in dwell 3. Every dwell matches the reference
       with the copy that it took at its first chip, also while the previous
       dwell is processed under the new copy.
     - DR-5
   * - ``long_dwell``
     - One dwell of 64 periods, scaled so that its strongest candidates
       saturate at 65,535 and tie, and the others do not.
     - Dwell length, saturation, order of equal energies
   * - ``code_error``
     - From an all-ones start: every register and counter at its reset value
       after the core reset, then a valid dwell saturating at scale 0, seed 0, a
       valid dwell with all energies zero at scale 31, taps 0, taps with a
       period of 889, and a valid dwell. Dwells with a code error send no
       record and are counted, ``STATUS.code_error`` follows each dwell's first
       period, and the last dwell finds position 0 of its chip buffer written
       by the taps-0 dwell.
     - DR-12, DR-1
   * - ``test_mode``
     - With the engine enabled and idle, ``test_mode`` rises: ``axi_aclk``
       must follow ``clk`` in both phases. Two one-period dwells then arrive
       with their chips sampled on ``clk``, every eighth cycle or in bursts,
       and match the reference. With a record waiting, ``rst_n`` falls between
       two ``clk`` edges: ``cand_valid`` and ``cand_data`` must be 0 before the
       next edge. Test mode ends inside that reset, and the block is in its
       reset state after it.
     - Test mode, chip FIFO on one clock
   * - ``fifo_full``
     - The front end out of its specified rate, as above. A one-period dwell
       of noise arrives through the full FIFO, with 1,589 of the 2,613 chips
       offered dropped, and must match the reference built from the chips
       that the FIFO stores. ``STATUS``, ``DWELLS`` and ``DROPPED`` show
       nothing of the drops. Then six times: a one-period dwell through the
       full FIFO, a core reset of 16 cycles asserted 270 to 275 ``clk``
       cycles after its last chip was stored, around the cycle in which its
       first slot's last beat reaches the slices, and ``CTRL.enable`` written
       in the first cycle after the reset, with equal chips arriving in every
       ``fe_clk`` cycle throughout. The new dwell's first slot then starts a
       few cycles before the interrupted slot would have ended, and its
       records must match. Equal chips make the dwell the same whichever
       chips are dropped and whichever enters first. The engine takes the
       enable before the bench sees its response, so a disable and an enable
       with the chips stopped align the two again before the next trial.
     - Chip FIFO full, core reset in mid-slot with a dwell at once

Lane counts
-----------

The package sets ``LANES`` to four, and the specification accepts one to four
lanes a slice, with half the bins served each period at one lane. The sign-off
bench cannot override a parameter, so ``make lanes`` builds the top at each
count in ``LANES_COUNTS`` (4, 2 and 1) from a copy of the package under
``build/lanes/lanes_N/`` in which only ``LANES`` differs, and runs the bench's
``workload``, ``resets`` and ``code_error`` on each build in the simulator. The
four-lane build is the control. ``code_error`` starts from all ones, as in its
sign-off run, and the other two from unknown values. Use ``make -j3 lanes`` to
keep three runs going. A run passes where the simulator exits 0 and the bench
ends with ``BENCH PASS``, and the target fails where any run fails. It is not
part of CI.

The table gives ``make lanes`` at b9961bc with seed 1, with nothing
uncommitted. The
figures are those that the ``workload`` run prints, against the 13,000-cycle
code period.

.. list-table::
   :header-rows: 1

   * - Lanes
     - ``workload``
     - ``resets``
     - ``code_error``
     - ``FIGURE bin_cycles``
     - ``FIGURE period_cycles``
   * - 4
     - PASS
     - PASS
     - PASS
     - 1,322
     - 5,291
   * - 2
     - FAIL
     - FAIL
     - FAIL
     - 1,322
     - 5,291
   * - 1
     - FAIL, not elaborated
     - FAIL, not elaborated
     - FAIL, not elaborated
     - none
     - none

The RTL supports four lanes only. ``LANES`` sizes the broadcast and the slice's
vectors, but the work of a slot does not follow it. The sequencer issues 256
beats of four chips for each slot and four slots in every period. The work
buffer feeds its radix-4 butterfly from four rotator lanes and sends its four
results on. At two lanes the broadcast passes only positions ``i`` and
``i + 256`` of each beat, the butterfly reads two rotator lanes that do not
exist, and two of its four results reach the squarers, the accumulator and the
candidate list. Every dwell's records are then wrong. ``workload`` and
``resets`` see an empty record where the reference has candidates, and
``code_error`` sees saturated records at other phases. Both figures equal the
four-lane ones, because a slot still takes 5 x 256 beats. At one lane the
simulator stops at the broadcast's fan-out register, whose split of lane 0 from
the upper lanes (``fanout_beat[BEAT_BITS-1:LANE_BITS]``) runs against its range.
The candidate list's rank sum, which always reads four ``ahead`` bits, and the
accumulator, which writes ``LANES`` energies into a four-energy word, are
four-lane only as well. A lint run by hand reports an out-of-range select in the first and a
short write in the second at one and two lanes.

To build at two or one lanes, the sequencer must issue 4 x 256 / ``LANES``
beats of ``LANES`` chips for each slot, and at one lane serve slots 0 and 1 in
even periods and slots 2 and 3 in odd ones. The work buffer must take
``LANES`` points a cycle in every pass, so that one radix-4 butterfly spans
4 / ``LANES`` cycles, and the squarers, the accumulator and the candidate list
must take ``LANES`` energies a cycle into four-energy words. The slice's
assertions on a slot's 256 beats would change with them. DR-6 stays open until
then.

The bench needs the lane count for two of its checks. The ``workload`` run
holds ``PERIOD_CYCLES`` to four times ``BIN_CYCLES``, which assumes four slots
in every period, and ``BIN_CYCLES`` to 1,600, which the specification gives for
four lanes. A design that scales would give about 2,650 cycles a slot at two
lanes and fail the second check. At one lane it would give about 5,200 with two
slots a period and fail both. The records need the count at one lane only,
because the reference adds every bin over every period of a dwell. The
interface specification describes four lanes alone, so it must first say which
slots a period serves at one lane and which periods make up each bin's dwell.
The bench is unchanged. A lane count given as a plusarg, with four as its
default, would set both cycle checks and leave the four-lane runs as they are.

An earlier ``make lanes`` at a59a354 failed the four-lane ``resets`` run,
which was not a lane effect: a write that an AXI4-Lite reset abandoned landed
in ``STEP0``. That was finding RV-2 of "Design review", fixed at 7d9cef4.

Not covered
-----------

The bench does not build the design at one lane, since it may not override a
parameter, so DR-6 needs its own build. A ``CTRL.clear`` in the cycle in which
``DROPPED`` counts, and a write exactly in the cycle of a first chip, cannot be
aimed at from the ports, so the bench sweeps those requests across the event and
accepts either order where the specification allows both. ``DROPPED`` is not
driven to its saturation at 0xFFFF, which takes 65,535 dropped dwells, and the
slot and period timers are not driven to theirs.

Coverage is 100% of lines at both levels (1,098 at the top and 446 in the
slice), and 99.8% of branches at the top (423 of 424 over all ten runs) and
99.4% in the slice (154 of 155), in the sign-off runs soapberry_acq at 15eebd3
and acq_slice at 9339389 (``build/signoff/soapberry_acq`` and
``build/signoff/acq_slice``), as in the runs soapberry_acq at 3044e7c and
acq_slice at b9961bc before. The one branch at the top that no run takes is a
``CTRL.clear`` in the cycle in which a slot ends, which cannot be aimed at from
the ports. The ``test_mode`` run takes the reset synchronizers' test-mode
select at the top. The slice's bench lists its own eight runs, without
``test_mode`` and ``fifo_full``, so the slice's one untaken branch is that
same select.

The slice's mutant bars are met, with 28 of 30 changes caught against the bar
of 26, and 19 of 20 in control logic against the bar of 14 (sign-off run
acq_slice at 20a79eb, and again at 9339389). Two control changes in the
candidate list's insertion, ``!passes[j][c]`` stuck at 0 and ``move[3]`` stuck
at 0, survived the runs at b9961bc. Both remove the head entry's move down
three places, which is taken when exactly three of the four sums of one cycle
are strictly higher than the head. A copy of the RTL that prints each such move
showed the ``axi`` run making it 44 times over the four slices (4 in the first
slice, where the mutants are drawn), but each time with a weak head that never
reached a dwell's eight ranks, so the records did not change. The case
``head_passed_by_three`` at the end of the ``axi`` run now makes the move with
a head that must stay rank 3, and catches both. The control change that
survives is explained below.

At the top, the ten runs catch 27 of 30 changes over all modules, against the
bar of 26, and 19 of 20 in control logic, against the bar of 14, in the
sign-off runs soapberry_acq at 3044e7c and at 15eebd3
(``build/signoff/soapberry_acq``, with the clock gates of release 1.2; 27 and
18 at b9961bc), and both runs leave the same survivors. Eight of the fifty
changes fall on the gates' enables. Six are caught, among them a reset term
stuck at 1, which holds a rank's gate open. The mutants run without the RTL's
assertions, so it is caught by what it does: with no multiplexer left, the
rank loads on every cycle and the records change. Two stick a reset term at 0,
and a proof shows that they change no output from a start of zeros, so others
are drawn in their place. The four that survive are
the timers' high bits and the SRAM enables below. The
``fifo_full`` run catches three changes that no run at the specified rate
reaches: the chip FIFO's full flag stuck at 0, bit 0 of the read pointer that
the front-end side synchronizes inverted, and the first slice's reset
synchronizer stuck released. No port test reaches the
changes that survive, for these reasons:

- The slot and period timers are read only at the end of a slot, at most about
  1,500 and 6,000 cycles after they restart. A change that shows only once a
  timer saturates at 65,535 while idle, or passes 32,767, never reaches
  ``BIN_CYCLES`` or ``PERIOD_CYCLES``.
- The sequencer's copy of a period's last flag is loaded at the start of every
  period, before anything reads it, so a copy that is never reset behaves the
  same.
- A chip buffer SRAM whose read enable is stuck high returns the word being
  written. Its read data are used only while its pair is read, and a write to
  that pair then needs an overrun, whose records the specification leaves
  undefined. An accumulator SRAM whose enable is stuck high while its write and
  read enables are low does nothing, since the enable is the OR of the two.

The chip FIFO's full flag and its read pointer synchronizer matter only when the
front-end side sees seven or eight chips outstanding. The core side takes a
chip in every ``clk`` cycle, so at the specified clocks no more than a few are
ever outstanding, and only a front end out of its specified rate reaches them.
A first slice whose reset synchronizer never asserts keeps running its slot
through a core reset. Every slice register that outlives a slot is loaded again
at the next slot's start, so it differs only where the next slot starts before
the abandoned one has ended. A period takes at least 1,023 ``clk`` cycles to
arrive and a slot 1,322, so that happens only with the FIFO full throughout and
the core reset, at its minimum of 16 cycles, falling in a window of about six
cycles just after the slot's last beat has reached the slices, which the six
trials of ``fifo_full`` step across. A reset earlier than that leaves the slot
waiting for beats, which the next slot's first beat restarts cleanly.

Three changes inside the slice cannot reach a port. The last transform pass gives
the accumulator the 256 words of a slot without a gap, so its read and write
word counters never hold in mid-slot. A counter bit forced while it holds
therefore changes nothing that the slice sends, and no test can show it. The
top changes a slice's ``ctl_first`` only when it starts a period, after every
slice has reported its last slot done, so a slice that reloads it in every cycle
behaves the same.

The multicycle path of the handshake opening (the top's functional constraints,
"Give the handshake opening one whole axi_clk cycle") holds only where the
slave's handshake outputs change at rising edges of ``axi_aclk``. The main
bench does not check that within three ``clk`` edges of a reset, so the
project's handshake edge check does (see "Own checks", section "Handshake
edges"). On the RTL before b8e49c7 it failed: after ``axi_rst_n`` alone, where
the slave's reset synchronizer released at a ``clk`` edge that also raised
``axi_aclk``, the simulator has no delays, so the handshake registers left
reset at that edge, and ``handshake_enable`` opened them at the next ``clk``
edge, which is not an ``axi_aclk`` edge. The slave now releases those
registers only at a ``clk`` edge at which ``axi_clk`` is high, so every
opening comes at an ``axi_aclk`` edge ("Design review", row RV-1). In the own
checks at 77a7a0a the check passes on the RTL, and on the routed tops of the
sign-off runs soapberry_acq and soapberry_acq_eco at 15eebd3 with the delays
of their layouts (slow and fast corners, early and late delays). It stands
for the exception.

Interpretations
---------------

Where the interface specification leaves a choice, the bench takes the
following view.

- The specification discards a chip that arrives before the second ``fe_clk``
  edge after the resets rise. The synchronized reset ends at that edge, so a
  chip sampled there is discarded as well. The bench discards chips at the
  first two edges and takes them from the third.
- The slave's ready and valid outputs may rise at the second ``clk`` edge after
  a reset pin rises. The handshake then completes at the next ``axi_aclk`` edge
  at the earliest.
- The dwells whose results an overrun makes invalid may send records or none,
  and one of them may send more than one set under its number. The bench checks
  only that their records carry their own numbers and come in dwell order.
- The specification does not give ``cand_data`` while ``cand_valid`` is low.
  A core reset returns the record queue to its reset state, so the bench takes
  ``cand_data`` as 0 from the second ``clk`` edge of a core reset until the first
  record after it. Once a record has been taken, ``cand_data`` is not checked
  while ``cand_valid`` is low.
- In test mode the specification runs the AXI4-Lite and front-end domains from
  ``clk``. The bench takes ``axi_aclk`` as ``clk`` itself, in phase, and drives
  and samples the chip input on ``clk`` as it does on ``fe_clk`` in normal
  operation. Since every reset follows its pin, a core reset in test mode acts
  without a clock edge.

Running
-------

The sign-off configuration lists the runs. To run one by hand, build the bench
with the design's files and the SRAM models, and start the program with its
plusargs from the project's root, for example ``+test=axi``. A run prints its
progress, an ``ERROR`` line for each fault with the simulated time, what was
expected and what was seen, and ``BENCH PASS`` or ``BENCH FAIL`` last.
