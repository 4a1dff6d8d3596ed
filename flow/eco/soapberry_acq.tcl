# Top settings of the kit-update ECO
# The same modes, routing layers and global-route adjustments as the top's routing stage.

source $::env(LEVEL_FLOW)/modes.tcl
source $::env(LEVEL_FLOW)/tm2_spacing.tcl

# Repair the chip buffers' read data to 60 fF
# The update raises the wire capacitance of these long nets by up to 8%, and sign-off's extraction read
# one at 64.2 fF against the SRAM pin's 64 fF, where the frozen layout had 59.6 fF and the layout's own
# extraction saw no violation. The tighter limit makes the ECO repair them with room to spare.
proc read_level_constraints {} {
  read_modes
  foreach mode {shift func} {
    set_mode $mode
    set_max_capacitance 0.060 [get_pins -hierarchical */A_DOUT*]
  }
}

proc set_level_routing {} {
  global routing_adjustments
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

proc set_level_aim {} {
  layout_aim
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
