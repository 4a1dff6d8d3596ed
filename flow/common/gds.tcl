# Layout stream

# Read the final layout
source $::env(FLOW_COMMON)/load.tcl
read_db $::env(BUILD)/6_final.odb

# Merge the cells' and macros' layouts with the routed design
# The kit's SRAMs place bit-cell corner and tap cells that have no drawn layers of their own.
write_gds -tech $::env(PLATFORM)/sg13g2.lyt \
  -cells [concat $::env(PLATFORM)/gds/sg13g2_stdcell.gds $::env(MACRO_GDS)] \
  -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
  $::env(BUILD)/final.gds
