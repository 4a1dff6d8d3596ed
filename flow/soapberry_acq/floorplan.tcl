# Top-level floorplan

# Read the kit, the macros and the netlist
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round a length to a whole number of steps
# A length within a millionth of a step of the grid counts as on it.
proc snap {value step {direction round}} {
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) < 1e-6} {
    set steps [expr {round($steps)}]
  }
  expr {round([tcl::mathfunc::$direction $steps] * $step * 1e4) / 1e4}
}

# Find the slices and the chip buffers
# They are known by their masters, and taken from west to east in the order of their names.
set slices {}
set buffers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "acq_slice"} {
    lappend slices [list [$inst getName] $inst]
  } elseif {[string match RM_IHPSG13_1P_256x48* $master_name]} {
    lappend buffers [list [$inst getName] $inst]
  }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
set buffers [lmap pair [lsort -dictionary -index 0 $buffers] {lindex $pair 1}]
if {[llength $slices] != 4 || [llength $buffers] != 4} {
  error "expected 4 slices and 4 chip buffers, found [llength $slices] and [llength $buffers]"
}

# Measure the slice, the chip buffer and the rows
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set track_y 0.42

# Size the die across four slices and three channels
# Slice origins stand on the site grid and on a row, so that the slices' pins meet the top's tracks.
set margin_x [snap $die_margin $site_width ceil]
set margin_y [snap $die_margin $row_height ceil]
set slice_pitch [snap [expr {$slice_width + $channel_width}] $site_width ceil]
set die_width [snap [expr {2 * $margin_x + 3 * $slice_pitch + $slice_width}] $site_width ceil]

# Size the strip from the synthesized area
# The rows must hold the cells, with every flop counted as a scan flop and room for placement repair, at
# the utilization target, beside the chip buffers and their halos. A buffer stands on a row edge, so its
# halo cuts whole rows below it and the row that its top halo reaches.
set cell_area [report_cell_area $::env(BUILD)/reports/2_floorplan_area.rpt]
set row_length [expr {$die_width - 2 * $margin_x}]
set buffer_rows [expr {int(ceil($macro_halo / $row_height)) + int(ceil(($buffer_height + $macro_halo) / $row_height))}]
set buffer_blocked [expr {[llength $buffers] * ($buffer_width + 2 * $macro_halo) * $buffer_rows * $row_height}]
if {$strip_height eq ""} {
  set needed [expr {$cell_area * (1.0 + $placement_growth) / $utilization_target + $buffer_blocked}]
  set rows_height [snap [expr {$needed / $row_length}] $row_height ceil]
} else {
  set rows_height [snap [expr {$strip_height - $macro_halo - $north_margin}] $row_height floor]
}
set rows_y [expr {$margin_y + [snap [expr {$slice_height + $macro_halo}] $row_height ceil]}]
set die_height [snap [expr {$rows_y + $rows_height + $north_margin}] $track_y ceil]
puts [format "outline: %.2f x %.2f um (%.3f mm2), strip rows %.2f um tall" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] $rows_height]

# Make the die and the rows
# The core spans the whole die within the margin, so that the top straps cover the slices too, and only
# the strip keeps its rows.
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$rows_y + $rows_height}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($rows_y * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Lay the routing tracks
# Metal1 to Metal5 share the cells' grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the slices and the chip buffers
source $::env(LEVEL_FLOW)/macros.tcl

# Place the pins
source $::env(LEVEL_FLOW)/pins.tcl

# Swap the flops for scan flops
source $::env(FLOW_COMMON)/scan_swap.tcl

# Build the power grid
source $::env(LEVEL_FLOW)/pdn.tcl

# Measure the spacing of wide TopMetal2 lines
source $::env(LEVEL_FLOW)/tm2_spacing.tcl
check_top_metal2_spacing $::env(BUILD)/reports/2_floorplan_top_metal2.rpt

# Report and save
report_utilization $::env(BUILD)/reports/2_floorplan_utilization.rpt
write_db $::env(BUILD)/2_floorplan.odb
write_def $::env(BUILD)/2_floorplan.def
