# Slice macro placement

# Find the SRAMs by their masters
# Names sort in bank order, so the first two work buffers are set A and the last two set B.
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set work_buffers [find_macros RM_IHPSG13_1P_256x64*]
set accumulators [find_macros RM_IHPSG13_1P_512x64*]
if {[llength $work_buffers] != 4 || [llength $accumulators] != 2} {
  error "expected four work buffers and two accumulators, found [llength $work_buffers] and [llength $accumulators]"
}

# Measure the strips as they stand rotated
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getHeight] / double($dbu)}] [expr {[$master getWidth] / double($dbu)}]]
}
lassign [macro_size [lindex $work_buffers 0]] work_width strip_height
lassign [macro_size [lindex $accumulators 0]] accumulator_width strip_height

# Snap a position to the sites and rows
proc on_grid {x y} {
  set x [expr {$::core_x + floor(($x - $::core_x) / 0.48 + 1e-6) * 0.48}]
  set y [expr {$::core_y + floor(($y - $::core_y) / 3.78 + 1e-6) * 3.78}]
  return [list $x $y]
}

# Turn each strip so that its pins face its logic column
# The pins lie along one long edge: R90 puts them on the east side, and the mirrored MXR90 on the west
# side with bit 0 at the south end in both, so the same bit of two strips stands at one height.
set pins_east R90
set pins_west MXR90

# Place the accumulators in the south corners around the wide column
place_macro -macro_name [lindex $accumulators 0] -orientation $pins_east \
  -location [on_grid $core_x $core_y]
place_macro -macro_name [lindex $accumulators 1] -orientation $pins_west \
  -location [on_grid [expr {$core_x + $core_width - $accumulator_width}] $core_y]

# Place the work buffers as two pairs, each around its own column
# Set A stands in the west pair and set B in the east pair; the inner strips stand back to back.
set north_y [expr {$core_y + $strip_height + 2 * $macro_halo}]
set middle [expr {$core_x + $core_width / 2}]
place_macro -macro_name [lindex $work_buffers 0] -orientation $pins_east \
  -location [on_grid $core_x $north_y]
place_macro -macro_name [lindex $work_buffers 1] -orientation $pins_west \
  -location [on_grid [expr {$middle - $middle_gap / 2 - $work_width}] $north_y]
place_macro -macro_name [lindex $work_buffers 2] -orientation $pins_east \
  -location [on_grid [expr {$middle + $middle_gap / 2}] $north_y]
place_macro -macro_name [lindex $work_buffers 3] -orientation $pins_west \
  -location [on_grid [expr {$core_x + $core_width - $work_width}] $north_y]

# Fix the strips
foreach name [concat $work_buffers $accumulators] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
