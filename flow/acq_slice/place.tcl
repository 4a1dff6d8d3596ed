# Slice placement

# Read the floorplan
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_db $::env(BUILD)/2_floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl

# Read timing as sign-off does: the cells' tables on the wires, with no terms for coupling
set_signoff_aim -plain

# Leave out the cures of crosstalk
# Sign-off sets no limit on noise, so placement adds no buffer against coupling.
set_signoff_parts -noise_cures 0
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Leave room for routes where pins crowd the lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Place globally
global_placement -timing_driven -virtual_cts -density $placement_density

# Stitch the scan chains by location
source $::env(FLOW_COMMON)/scan_stitch.tcl

# Take the placer's buffers off the reset and scan enable
# Timing-driven placement strings buffers along these nets before the chains exist, which leaves deep
# chains of them; repair then builds each net's tree anew from the flops' places.
proc buffers_behind {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      lappend found {*}[buffers_behind [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set tree_buffers {}
foreach port {rst_n scan_en} {
  lappend tree_buffers {*}[buffers_behind [[[ord::get_db_block] findBTerm $port] getNet]]
}
if {[llength $tree_buffers]} {
  remove_buffers {*}$tree_buffers
}

# Buffer every port
# Sign-off asks for a buffer between each switching port and the logic behind it, so the top sees one
# cell at every pin whatever the logic behind it.
buffer_ports -inputs -outputs

# Repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Repair setup, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# Report and save
report_utilization $::env(BUILD)/reports/3_place_utilization.rpt
report_cell_area $::env(BUILD)/reports/3_place_area.rpt
report_banned_cells $::env(BUILD)/reports/3_place_banned.rpt
report_stage_timing $::env(BUILD)/reports/3_place_timing.rpt
report_long_paths $::env(BUILD)/reports/3_place_paths.rpt
report_supply_drop $::env(BUILD)/reports/3_place_ir.rpt
write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
write_verilog $::env(BUILD)/3_place.v

# Judge congestion on a copy routed globally
check_routability -report_file $::env(BUILD)/reports/3_place_congestion.rpt
