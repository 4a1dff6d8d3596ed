# Slice floorplan

# Read the netlist
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl

# Derive the core height from the synthesized area
# Rows must hold the cells, with every flop at scan-flop area and what placement adds, at the target utilization. Macros and their
# halos take the rest: accumulators flush with the south corners, work buffers in the north row with the
# middle pair back to back. The height goes up to a whole number of rows.
set cell_area [report_cell_area $::env(BUILD)/reports/2_floorplan_area.rpt]
set strip_height 784.48
set work_width 118.78
set accumulator_width 191.34
set halo_area [expr {
  2 * ($accumulator_width + $macro_halo) * ($strip_height + $macro_halo) +
  2 * ($work_width + $macro_halo) * ($strip_height + 2 * $macro_halo) +
  (2 * $work_width + $middle_gap + 2 * $macro_halo) * ($strip_height + 2 * $macro_halo)}]
set row_height 3.78
set least_height [expr {2 * $strip_height + 3 * $macro_halo + $north_band_least}]
set derived_height [expr {($cell_area * $placement_growth / $utilization_target + $halo_area) / $core_width}]
set derived_height [expr {ceil(max($derived_height, $least_height) / $row_height) * $row_height}]
puts [format "floorplan: cells with scan flops %.0f um2, derived core height %.2f um" $cell_area $derived_height]
if {$core_height eq {}} {
  set core_height $derived_height
}

# Make the die and rows
# The core starts on the site and row grid, so nothing is lost to snapping.
set core_x [expr {4 * 0.48}]
set core_y $row_height
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_x}] [expr {$core_height + 2 * $core_y}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Make tracks on the cells' grid
# The kit's own Metal1 to Metal5 pitches miss the cell pins; 0.48 by 0.42 matches the sites and rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the SRAMs and keep cells off their halos
source $::env(LEVEL_FLOW)/macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Route on Metal1 to TopMetal1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Place the pins on the north edge
source $::env(LEVEL_FLOW)/pins.tcl

# Swap in scan flops before the grid
source $::env(FLOW_COMMON)/scan_swap.tcl

# Build the power grid
source $::env(LEVEL_FLOW)/pdn.tcl

# Report and save
report_cell_area $::env(BUILD)/reports/2_floorplan_area.rpt
report_utilization $::env(BUILD)/reports/2_floorplan_utilization.rpt
write_db $::env(BUILD)/2_floorplan.odb
write_def $::env(BUILD)/2_floorplan.def
