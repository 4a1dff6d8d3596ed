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
  set limits [output_capacitance_limits $::env(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $limits $master]} {
      dict lappend instances $master [$inst getName]
    }
  }
  foreach mode {shift func} {
    set_mode $mode
    set_max_capacitance 0.060 [get_pins -hierarchical */A_DOUT*]
    dict for {master names} $instances {
      dict for {pin limit} [dict get $limits $master] {
        set_max_capacitance [expr {0.85 * $limit}] [get_pins [lmap name $names {string cat $name / $pin}]]
      }
    }
  }
}

# Read each standard cell output's capacitance limit from the slow Liberty
# Sign-off's slow corner takes the wire capacitance 1.12 times the extraction rules' nominal figure, which
# the ECO's own extraction reads. Under the update a repeater's net read 282.7 fF here and 314.6 fF at
# sign-off, against its 300 fF limit, so the ECO holds every output to 85% of its limit.
proc output_capacitance_limits {library} {
  set limits [dict create]
  set handle [open $library]
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell $pin $value
    }
  }
  close $handle
  if {[dict size $limits] == 0} {
    error "no output capacitance limit in $library"
  }
  return $limits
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

