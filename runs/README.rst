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
