# Top-level floorplan and placement settings

# Aim utilization
# Cells with scan flops over the strip's rows, which leave out the slices, channels, chip buffers and
# their halos, measured after placement. The strip's height follows from the frozen die and the slices'
# height, which is chosen for it.
set utilization_target 0.61

# Fix the outline
# The die and its pins are those of RTL freeze, which the channel processor's floorplan is laid out
# against. The slices stand in it as wide apart as the channels allow, and the strip takes the rows above
# them.
set die_width 3377.28
set die_height 2036.16

# Space the slices
# No top cell or signal wire needs the channels, which carry only a supply strap pair each. They are
# as wide as the specification allows, and the die margins take what the slices and channels leave of
# the frozen width.
set channel_width 40.0

# Keep cells off the macros
# The halo leaves room to reach the pins of the chip buffers and of the slices' north edges.
set macro_halo 12.0

# Keep margins to the die edge
# The west, east and south margins carry only the top straps, which run out to the die edges.
set die_margin 10.0
set north_margin 6.0

# Row the chip buffers across the middle of the strip
# Pins face south toward the broadcast registers. The gaps between buffers pass wires and cells from the
# logic above the row to the logic below it. Over a buffer only TopMetal1 runs north to south, so the
# gaps carry most of that traffic; at 40 um global routes overflowed on the vertical layers over the row.
set buffer_gap 80.0
set buffer_share_below 0.45
set macros_upright 0

# Space the pins along the north edge
set pin_layer Metal4
set pin_edge_keep 40.0

# Split the scan flops into chains
# Each chain runs through one slice chain first, and none ends on a synchronizer's first stage or on a
# flop of the front-end domain, whose output would reach a scan output timed against clk.
set scan_chains 8
set scan_end_exclude {*first_stage* u_chip_fifo.memory* u_chip_fifo.input_* u_chip_fifo.write_*
  u_chip_fifo.u_read_pointer_sync.* u_front_reset_sync.*}

# Route up to TopMetal2
# TopMetal2 carries the supply straps and their pins alone; signals stop at TopMetal1.
set top_routing_layer TopMetal2

# Place the cells
# The repeater fences above the slices are filled to half, which leaves room for repair buffers.
set place_density 0.70
set fence_density 0.5

# Clock the chip buffers ahead of the registers
# Their input hold time missed by 0.46 ns with ideal clocks, so they take an early branch that leads
# the registers by about 1.2 ns at the slow corner, about half that at the fast corner.
set sram_clock_lead 1.2

# Build the tree within the fan-out limit of 8
set clock_cluster_size 8
set clock_max_skew 0.15

# Drive each cluster of at most eight register clock pins with a two-fold buffer
# A cluster is up to eight register clock pins of 2.9 fF each and the wire among them. The leaves
# drive three quarters of the tree's power, and the leaf cell sets most of it: with four-fold leaves
# the tree drew 8.2 mW, with two-fold leaves 7.3 mW and with one-fold leaves 6.5 mW (flow power
# estimate at the typical corner, clock activity alone), but one-fold leaves made the tree 0.3 ns
# longer than two-fold ones.
set clock_leaf_cell sg13g2_buf_2

# Keep timing margins that the correlation with sign-off derives
# From the clock tree on, the flow reads timing by the cells' tables on its own wires, as sign-off does.
# On every endpoint that it read under 0.25 ns, that reading came within 0.063 ns of sign-off's
# fast-corner hold slack on the top of release 1.0.1, and within 0.091 ns (scan inputs) on the first
# top laid out with it; SRAM inputs read below sign-off. On every endpoint under 1.5 ns it came within
# 0.404 ns of sign-off's setup slack (input ports, whose budgets follow the tree). Hold is repaired to
# the margin alone, with nothing kept in hand at endpoints that meet it. The derivation is in the design
# plan, section Timing margins.
set hold_margin 0.1

# Keep slews a tenth under their limits
# Sign-off read the slew at a chip buffer address pin 5.9% above the flow's reading (0.610 ns against
# 0.576 ns, limit 0.595 ns, whole run soapberry_acq at 4db19b5).
set slew_margin 10
set setup_margin_place 0.45
set setup_margin_cts 0.45
set setup_margin 0.45

# Keep antenna ratios a fifth under the kit's limits
set antenna_margin 20

# Reserve routing capacity where pins crowd the lower layers
# The strip carries long east-west buses over a short height, and north-south traffic crosses the chip
# buffer row over TopMetal1 or through the gaps, so tracks are reserved only on the layers that reach
# cell pins (Metal2, Metal3) and port and slice pins (Metal4). With the slice's reserves (0.65, 0.5 and
# 0.15 above) global routes overflowed on Metal3 in the strip and on TopMetal1 over the chip buffers.
set routing_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5-TopMetal1 0.0}
