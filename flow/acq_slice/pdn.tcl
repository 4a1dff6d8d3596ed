# Slice power grid

# Connect the supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails feed up through via stacks into vertical TopMetal1 straps, which are the slice's supply
# pins. Metal5 gets no straps: it runs parallel to the rails, so it could not feed them, and it is the
# only layer on which signals cross the SRAM strips.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 20.16 -offset 2.4 -spacing 7.88
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Reach the SRAMs from the TopMetal1 straps
# Turned on their side, the SRAMs' Metal4 supply pins run east-west under the vertical TopMetal1 straps,
# which reach them through via stacks with Metal5 only as landing pads, so Metal5 stays free for
# signals crossing the strips. The periphery supply VDD! covers only the 39 um next to the pin edge,
# so the straps stand 20.16 um apart for each net, which puts two VDD straps over every such band. The
# offset keeps every strap clear of the strips' edges and band limits, where a strap would only graze
# the pin rows.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}

# Build
pdngen
