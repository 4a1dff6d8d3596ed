# North edge pins

# Read the pin order
set pin_names {}
set handle [open flow/pin_order.txt]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend pin_names [lindex $line 0]
}
close $handle

# Check the order against the netlist
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort $pin_names]} {
  error "flow/pin_order.txt and the ports of $::env(LEVEL) differ"
}

# Spread the pins evenly along the north edge, west to east
# The pitch is a whole number of tracks, so that every pin stands on a track of its layer.
set track_pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer] getPitchX] / double($dbu)}]
set span [expr {$die_width - 2 * $pin_edge_keep}]
set pin_pitch [expr {floor($span / ([llength $pin_names] - 1) / $track_pitch) * $track_pitch}]
set pin_x [snap [expr {($die_width - $pin_pitch * ([llength $pin_names] - 1)) / 2.0}] $track_pitch]
foreach name $pin_names {
  place_pin -pin_name $name -layer $pin_layer -location [list $pin_x $die_height] -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_pitch}]
}
puts [format "pins: %d on the north edge at a pitch of %.2f um" [llength $pin_names] $pin_pitch]
