# Top-level finish

# Read the routed top
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
source $::env(LEVEL_FLOW)/modes.tcl
source $::env(LEVEL_FLOW)/tm2_spacing.tcl
read_db $::env(BUILD)/5_route.odb
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
# Read timing as sign-off does: the cells' tables on the wires, with no terms for coupling
set_signoff_aim -plain
set_signoff_parts -noise_cures 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the rows with plain filler cells
# Decap cells break the kit's Metal1 spacing rule M1.b, so the gaps get fillers alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Check placement, wiring and antennas
check_placement -report_file_name $::env(BUILD)/reports/6_final_placement.rpt
set wiring_faults [check_wiring]
set antenna_violations [check_antennas -report_file $::env(BUILD)/reports/6_final_antenna.rpt]
detailed_route -check_only -output_drc $::env(BUILD)/reports/6_final_drc.rpt
set router_violations 0
foreach line [split [exec cat $::env(BUILD)/reports/6_final_drc.rpt] "\n"] {
  if {[string match {violation type:*} $line]} {
    incr router_violations
  }
}

# Count the nets that have pins to join but no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# Measure the TopMetal2 wide-line spacing again
# Signals stop at TopMetal1, so this holds unless the grid or its pins changed.
check_top_metal2_spacing $::env(BUILD)/reports/6_final_top_metal2.rpt
set out [open $::env(BUILD)/reports/6_final_checks.rpt w]
puts $out "wiring faults           $wiring_faults"
puts $out "antenna violations      $antenna_violations"
puts $out "router violations       $router_violations"
puts $out "unrouted nets           $unrouted"
puts $out "TopMetal2 least gap     [lindex [split [exec grep {least gap} $::env(BUILD)/reports/6_final_top_metal2.rpt]] end-1] um"
close $out
puts [exec cat $::env(BUILD)/reports/6_final_checks.rpt]

# Save before extraction
# Extraction drops the router's patches from the database, so the layout is written first.
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v

# Time the extracted layout at both corners
extract_parasitics -for_timing
report_corner_timing $::env(BUILD)/reports/6_final_timing.rpt
report_gate_enables $::env(BUILD)/reports/6_final_gates.rpt
report_clock_tree $::env(BUILD)/reports/6_final_clock.rpt [concat [get_pins -hier */A_CLK] [get_pins u_slice*/clk]]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $::env(BUILD)/reports/6_final_limits.rpt
report_cell_area $::env(BUILD)/reports/6_final_area.rpt
report_utilization $::env(BUILD)/reports/6_final_utilization.rpt
report_banned_cells $::env(BUILD)/reports/6_final_banned.rpt

# Estimate the static supply drop with the die fed at both edges
# Each TopMetal2 strap end on the west and east edges is a source, as the parent will feed it. The
# pin shape that spans a whole strap is no feed point and is left out.
set_power_activity -input -activity 0.1
tee -file $::env(BUILD)/reports/6_final_ir.rpt -quiet {report_power -corner slow}
foreach net {VDD VSS} {
  set sources $::env(BUILD)/6_final_$net.sources
  set handle [open $sources w]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box dx] > 10 * $dbu} {
          continue
        }
        puts $handle [format "%.3f, %.3f, %.3f, %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box dy] / double($dbu)}] \
          [expr {$net eq "VDD" ? 1.08 : 0.0}]]
      }
    }
  }
  close $handle
  tee -variable text -quiet "analyze_power_grid -net $net -corner slow -vsrc $sources -error_file $::env(BUILD)/reports/6_final_ir.$net.errors"
  set handle [open $::env(BUILD)/reports/6_final_ir.rpt a]
  puts $handle $text
  close $handle
  foreach line [split $text \n] {
    if {[string match {*Percentage drop*} $line]} {
      puts "$net: [string trim $line]"
    }
  }
}
