# Slice placement

# Read the floorplan
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_db $::env(BUILD)/2_floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
set_signoff_aim
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Leave room for routes where pins crowd the lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Place globally
global_placement -timing_driven -virtual_cts -density $placement_density

# Stitch the scan chains by location
source $::env(FLOW_COMMON)/scan_stitch.tcl

# Repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement

# Report and save
report_utilization $::env(BUILD)/reports/3_place_utilization.rpt
report_cell_area $::env(BUILD)/reports/3_place_area.rpt
report_banned_cells $::env(BUILD)/reports/3_place_banned.rpt
report_stage_timing $::env(BUILD)/reports/3_place_timing.rpt
write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
write_verilog $::env(BUILD)/3_place.v

# Judge congestion on a copy routed globally
check_routability -report_file $::env(BUILD)/reports/3_place_congestion.rpt
