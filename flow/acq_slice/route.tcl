# Slice routing

# Read the slice with its clock tree
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_db $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
# Read timing as sign-off does: the cells' tables on the wires, with no terms for coupling
set_signoff_aim -plain
set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer

# Leave room for routes where pins crowd the lower layers
# The SRAM strips block Metal1 to Metal4, so signals cross them on Metal5 alone.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_routing_layer 0.15

# Route globally
global_route -verbose -congestion_report_file $::env(BUILD)/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $::env(BUILD)/reports/5_route_global_timing.rpt

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement

# Route in detail
detailed_route -output_drc $::env(BUILD)/reports/5_route_drc.rpt \
  -top_routing_layer $top_routing_layer
set antenna_violations [check_antennas -report_file $::env(BUILD)/reports/5_route_antenna.rpt]
puts "antenna violations $antenna_violations"

# Repair timing on extracted wires
set cells_before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -hold_args -hold_missed_only \
  -route_args [list -output_drc $::env(BUILD)/reports/5_route_drc.rpt]
report_hold_buffers $::env(BUILD)/reports/5_route_hold_buffers.rpt $cells_before

# Save before extraction
# Extraction drops the router's patches from the database, so the layout is written first.
write_db $::env(BUILD)/5_route.odb
write_def $::env(BUILD)/5_route.def

# Report
extract_parasitics -for_timing
report_cell_area $::env(BUILD)/reports/5_route_area.rpt
report_banned_cells $::env(BUILD)/reports/5_route_banned.rpt
report_corner_timing $::env(BUILD)/reports/5_route_timing.rpt
