# Slice pin placement

# Order the ports from west to east
# Configuration sits over the rotators, clock and control at the middle, the broadcast beside them, and
# the list read-out and test ports to the east.
proc bus {name msb} {
  set bits {}
  for {set i $msb} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set pin_order [concat \
  [bus cfg_scale 4] [bus cfg_step 63] \
  ctl_start [bus ctl_slot 1] ctl_first ctl_last rst_n clk \
  bc_valid bc_first [bus bc_chip 71] \
  ctl_done list_read list_valid [bus list_data 27] \
  test_mode scan_en [bus scan_in 1] [bus scan_out 1]]

# Check that the order names every port once
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
if {[lsort $pin_order] ne $ports} {
  error "the pin order and the ports differ"
}

# Spread the pins over the middle of the north edge on Metal4
# Metal4 runs north-south, so the top reaches each pin straight down from its strip.
set pin_pitch 3.84
set pin_span [expr {([llength $pin_order] - 1) * $pin_pitch}]
set pin_x [expr {$core_x + round(($core_width - $pin_span) / 2 / 0.48) * 0.48}]
set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach port $pin_order {
  place_pin -pin_name $port -layer Metal4 -location [list $pin_x $die_top] -pin_size {0.2 1.0} -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_pitch}]
}
