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

# Stand the slices in the frozen die
# Slice origins stand on the site grid and on a row, so that the slices' pins meet the top's tracks. The
# west margin takes half of what the slices and channels leave, and the east margin the rest.
set margin_y [snap $die_margin $row_height ceil]
set slice_pitch [snap [expr {$slice_width + $channel_width}] $site_width floor]
set margin_x [snap [expr {($die_width - 3 * $slice_pitch - $slice_width) / 2.0}] $site_width floor]
if {$margin_x < $die_margin} {
  error [format "four slices %.2f um wide and three channels of %.2f um leave a margin of %.2f um" \
    $slice_width [expr {$slice_pitch - $slice_width}] $margin_x]
}

# Give the strip the rows above the slices
# The rows start one halo above the slices and end one margin below the north edge.
set rows_y [expr {$margin_y + [snap [expr {$slice_height + $macro_halo}] $row_height ceil]}]
set rows_top [expr {$margin_y + [snap [expr {$die_height - $north_margin - $margin_y}] $row_height floor]}]
set rows_height [expr {$rows_top - $rows_y}]
report_cell_area $::env(BUILD)/reports/2_floorplan_area.rpt
puts [format "outline: %.2f x %.2f um (%.3f mm2), channels %.2f um, strip rows %.2f um tall" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$slice_pitch - $slice_width}] $rows_height]

# Make the die and the rows
# The core spans the whole die within the margin, so that the top straps cover the slices too, and only
# the strip keeps its rows.
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] $rows_top]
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
