# Slice and chip buffer placement

# Put the slices side by side along the south edge
# Each stands upright, with its ports on its north edge facing the strip.
set slice_x $margin_x
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $slice_x $margin_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set slice_x [expr {$slice_x + $slice_pitch}]
}

# Row the chip buffers across the middle of the strip
# Each stands upright, so that its pins on the south edge face the broadcast registers and the slices.
set row_width [expr {[llength $buffers] * $buffer_width + ([llength $buffers] - 1) * $buffer_gap}]
set buffer_x [snap [expr {($die_width - $row_width) / 2.0}] $site_width]
set buffer_y [expr {$rows_y + [snap [expr {($rows_height - $buffer_height) * $buffer_share_below}] $row_height]}]
foreach buffer $buffers {
  place_macro -macro_name [$buffer getName] -location [list $buffer_x $buffer_y] -orientation R0 -exact
  $buffer setPlacementStatus FIRM
  set buffer_x [snap [expr {$buffer_x + $buffer_width + $buffer_gap}] $site_width]
}

# Keep cells off the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
