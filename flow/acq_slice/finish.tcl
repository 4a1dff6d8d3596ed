# Slice finish

# Read the routed slice
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_db $::env(BUILD)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
# Read timing as sign-off does: the cells' tables on the wires, with no terms for coupling
set_signoff_aim -plain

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
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set out [open $::env(BUILD)/reports/6_final_checks.rpt w]
puts $out "wiring faults           $wiring_faults"
puts $out "antenna violations      $antenna_violations"
puts $out "router violations       $router_violations"
puts $out "unrouted nets           $unrouted"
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
report_clock_tree $::env(BUILD)/reports/6_final_clock.rpt [get_pins -hier */A_CLK]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $::env(BUILD)/reports/6_final_limits.rpt

# Report cells and supply drop
report_cell_area $::env(BUILD)/reports/6_final_area.rpt
report_banned_cells $::env(BUILD)/reports/6_final_banned.rpt
report_supply_drop $::env(BUILD)/reports/6_final_ir.rpt slow
