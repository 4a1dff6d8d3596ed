# Top-level power grid

# Join every supply pin to VDD or VSS
# The chip buffers' array supply shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the strip's rails and straps
# A VDD and VSS strap of TopMetal1 stand in every twelfth of the slice pitch (about 70 um) and join the
# Metal1 rails by via stacks. They keep a quarter of that pitch from the channel pairs, and the slices'
# obstructions cut them off at the strip.
set channel_built [expr {$slice_pitch - $slice_width}]
set channel_middle [expr {$slice_width + $channel_built / 2.0}]
set strap_pitch [expr {$slice_pitch / 12.0}]
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch $strap_pitch \
  -offset [expr {fmod($channel_middle + $strap_pitch / 4.0, $strap_pitch)}]
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Stand a VDD and VSS pair of TopMetal1 straps in each channel
# They join the straps over the slices to those over the strip, so that each net is one grid. At 4 um
# they stay below the width at which the kit asks wider spacing. Offsets give the straps' centres.
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $slice_pitch \
  -offset [expr {$channel_middle - 4.0}] -number_of_straps 3 -starts_with POWER

# Run TopMetal2 straps over the whole die, out to both die edges
# The straps are 8 um wide, so VDD and VSS keep 10 um apart, over the 5 um that the kit asks of
# TopMetal2 lines wider than 5 um running side by side. Their ends at the west and east edges are the
# supply pins that feed the block.
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -spacing 10.0 -pitch 60.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Cross the chip buffers' supply pins with Metal5
# Their VDD!, VDDARRAY! and VSS! pins stand upright on Metal4, so horizontal Metal5 straps cross every pin
# and reach the TopMetal1 straps above.
define_pdn_grid -name buffers -macro -cells {RM_IHPSG13_1P_256x48.*} -halo 2.0
add_pdn_stripe -grid buffers -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

# Join the slices' TopMetal1 supply pins to the TopMetal2 straps
define_pdn_grid -name slices -macro -cells {acq_slice} -halo 0.0
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# Build the grid
pdngen
