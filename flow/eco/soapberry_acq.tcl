# Top settings of the kit-update ECO
# The same modes, routing layers and global-route adjustments as the top's routing stage.

source $::env(LEVEL_FLOW)/modes.tcl
source $::env(LEVEL_FLOW)/tm2_spacing.tcl

proc read_level_constraints {} {
  read_modes
}

proc set_level_routing {} {
  global routing_adjustments
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

proc set_level_aim {} {
  layout_aim 0
}

# Measure the TopMetal2 wide-line spacing again
# Signals stop at TopMetal1, so this holds unless the grid or its pins changed.
proc check_level {file} {
  check_top_metal2_spacing $::env(BUILD)/reports/6_final_top_metal2.rpt
  set out [open $file a]
  puts $out "TopMetal2 least gap     [lindex [split [exec grep {least gap} $::env(BUILD)/reports/6_final_top_metal2.rpt]] end-1] um"
  close $out
}

set eco_top_routing_layer TopMetal1
