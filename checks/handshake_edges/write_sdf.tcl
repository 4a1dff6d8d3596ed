# Delays of the routed top for the handshake edge bench

set corner $::env(CORNER)
set sdf $::env(HANDSHAKE_SDF)
set title "handshake SDF $corner"

# Stop on anything that cannot be read
proc stop {text} {
  puts "FAIL  $text"
  puts "$::title: FAIL"
  exit 1
}

# Find every file first
foreach file [list $::env(HANDSHAKE_ODB) $::env(HANDSHAKE_SPEF) $::env(HANDSHAKE_SDC)] {
  if {![file readable $file]} {
    if {[string match *.spef $file]} {
      stop "extracted parasitics $file are missing; a whole sign-off run of the top writes them"
    }
    stop "cannot read $file"
  }
}

# Read the kit, the macros and the routed top at this corner
# The slices are read as their timing models, so the SDF times them at their pins.
source $::env(FLOW_COMMON)/load.tcl
read_db $::env(HANDSHAKE_ODB)
read_spef $::env(HANDSHAKE_SPEF)

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDSHAKE_SDC)
set_propagated_clock [all_clocks]

# Require parasitics on every net that reaches a pin
# Only unused SRAM outputs and ports that drive nothing may lack them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set missing 0
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    puts "FAIL  $name drives [get_full_name $net] without parasitics"
    incr missing
  }
}
if {$missing > 0} {
  stop "$missing used nets have no parasitics; the SPEF is not of this layout"
}

# Report the paths that the bench exercises
# The slave's reset must reach its axi_clk flops after the axi_clk edge at which it is released, and the
# outputs read by the bench must settle between its read instants.
set slave_flops [get_cells -hierarchical {u_axi_slave.write_accept* u_axi_slave.read_accept* \
  u_axi_slave.write_response* u_axi_slave.read_response*}]
if {[llength $slave_flops] == 0} {
  stop "the slave's handshake registers are not found in the layout"
}
set handshake_ports [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
report_checks -path_delay min -to [get_pins -of_objects $slave_flops -filter "name == RESET_B"] \
  -group_path_count 4 -format end
report_checks -path_delay min -to [get_pins -of_objects $slave_flops -filter "name == RESET_B"]
report_checks -path_delay max -to $handshake_ports -group_path_count 10 -format end
report_checks -path_delay min -to $handshake_ports -group_path_count 10 -format end
report_checks -path_delay max -to [get_ports s_axi_rvalid]
report_checks -path_delay min -to [get_ports axi_aclk] -unconstrained
report_checks -path_delay max -to [get_ports axi_aclk] -unconstrained

# List the flops whose scan data comes from a flop of the other asynchronous domain
# The scan data is traced back through buffers and inverters, the clock divider's tree among them. Scan
# enable is low in the bench, so those pins do not reach the flop, but the kit's model checks them all the
# same. The bench's judge allows setup and hold violations on these flops alone, besides the
# first stages of the reset synchronizers.
proc source_register {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set front_end [dict create]
foreach cell [all_registers -clock [get_clocks fe_clk] -cells] {
  dict set front_end [get_full_name $cell] 1
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set crossings {}
foreach flop [dict keys $registers] {
  set scan_data [get_pins -quiet $flop/SCD]
  if {[llength $scan_data] == 0} {
    continue
  }
  set source [source_register $scan_data]
  if {[dict exists $registers $source] && [dict exists $front_end $flop] != [dict exists $front_end $source]} {
    lappend crossings $flop
  }
}
set handle [open $::env(HANDSHAKE_CROSSINGS) w]
puts $handle [join [lsort $crossings] "\n"]
close $handle
puts "$title: [llength $crossings] flops take scan data across the fe_clk boundary"

# Write the early delays as minimum and the late ones as maximum
# The make include names the layout tool's options that also give the arcs that timing leaves out, such
# as reset to Q, their values, so that a reset asserts with delay.
set options {}
if {[info exists ::env(HANDSHAKE_SDF_OPTIONS)]} {
  set options $::env(HANDSHAKE_SDF_OPTIONS)
}
write_sdf -divider / -digits 4 {*}$options $sdf
if {![file exists $sdf] || [file size $sdf] == 0} {
  stop "no SDF was written"
}
puts "$title: wrote $sdf ([file size $sdf] bytes)"
puts "$title: PASS"
exit 0
