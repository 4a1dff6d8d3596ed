# Slice floorplan settings

# Aim utilization
# Cells with scan flops over the rows, which leave out the macros and their halos, measured after placement.
set utilization_target 0.63

# Allow for what placement adds
# Repair buffers, the reset and scan enable trees and the SRAMs' tie cells came to 11% of the
# synthesized area with scan flops on the first full-size placement.
set placement_growth 1.11

# Size the core
# The frozen die holds more than the slices and the strip need at their targets, so both levels place
# below them. The slice's core is six rows taller than the 1,704.78 um that the two SRAM strips and the
# north band took from the synthesized area at RTL freeze, and its width shares the rest between the
# slices and the strip, each within two points of its target.
set core_width 799.20
set core_height 1727.46
set north_band_least 60.0

# Keep cells off the macros
set macro_halo 10.0

# Stand the SRAMs upright as strips
set macros_upright 1

# Space the two work buffers back to back at the middle
# Their supply pin rows face each other, so only the grid runs between them.
set middle_gap 4.8

# Split the scan flops into chains
# The slice has no synchronizer, so any flop may end a chain.
set scan_chains 2
set scan_end_exclude {}

# Spread cells in global placement
set placement_density 0.70

# Route no higher than TopMetal1
set top_routing_layer TopMetal1

# Clock tree
# The SRAMs lead the registers by about 1.2 ns at the slow corner, which covers the SRAM read time and
# their input hold time.
set sram_clock_lead 1.2
set clock_cluster_size 8
set clock_max_skew 0.15

# Keep timing margins that the correlation with sign-off derives
# From the clock tree on, the flow reads timing by the cells' tables on its own wires, as sign-off does.
# On the slice of release 1.0.1 that reading came within 0.033 ns of sign-off's fast-corner hold slack on
# every endpoint that it read under 0.25 ns, and within 0.06 ns of sign-off's setup slack on every
# endpoint under 1.5 ns, SRAM inputs included (the flow reads their hold 0.011 ns or more below
# sign-off). The estimate after the clock tree reads setup up to 0.086 ns too high against the final
# extraction. Hold is repaired to the margin alone, with nothing kept in hand at endpoints that meet it.
# The derivation is in the design plan, section Timing margins.
set hold_margin 0.05
set setup_margin_cts 0.15
set setup_margin 0.1

# Keep antenna ratios a fifth under the kit's limits
set antenna_margin 20
