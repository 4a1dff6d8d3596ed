# Top-level routing

# Read the top with its clock tree at the slow and fast corners in both modes
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
source $::env(LEVEL_FLOW)/modes.tcl
read_db $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
# Read timing as sign-off does: the cells' tables on the wires, with no terms for coupling
set_signoff_aim -plain
set_signoff_parts -noise_cures 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route signals up to TopMetal1
# TopMetal2 holds the supply straps alone, so their wide-line spacing stays as the grid built it.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Leave room for routes where pins crowd the lower layers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Put a diode beside each slice input and each gate that a slice drives
# The slice's abstract has no antenna values, so the router sees neither the gates behind its inputs
# nor that the drivers behind its outputs join only through upper metal. A diode beside each such pin
# protects it whatever the slice holds. Diodes at a slice's pins join the register band above it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y group} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "slice_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $diode
  }
  incr diodes
}
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
foreach slice [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_slice"} continue
  set inst
}] {
  set band [$block findGroup "[$slice getName]_registers"]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] $row_bottom $band
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $slice && [$load isInputSignal]} {
          set inst [$load getInst]
          lassign [$inst getLocation] x y
          add_diode $net $x $y [$inst getGroup]
        }
      }
    }
  }
}
puts "route: $diodes diodes beside slice pins"
global_connect
detailed_placement
check_placement

# Route globally
# The rounds against congestion run their full count, since the last few overflowing edges clear late.
global_route -verbose -congestion_iterations 100 -congestion_report_file $::env(BUILD)/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $::env(BUILD)/reports/5_route_global_timing.rpt

# Repair setup on the global routes
# A net from the logic above the chip buffer row to the logic below it may have to run round a buffer
# to the nearest gap, far longer than placement estimated, and a weak driver then misses by up to 3 ns.
# Buffers are added on the global routes, and only the nets that they touch are routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_timing $::env(BUILD)/reports/5_route_repaired_timing.rpt

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement

# Route in detail
detailed_route -output_drc $::env(BUILD)/reports/5_route_drc.rpt -top_routing_layer TopMetal1
set antenna_violations [check_antennas -report_file $::env(BUILD)/reports/5_route_antenna.rpt]
puts "antenna violations $antenna_violations"

# Repair timing on extracted wires
# Hold is padded with buffers at both corners, as at the clock tree.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -hold_args -hold_missed_only -design_args [list -slew_margin $slew_margin] \
  -route_args [list -output_drc $::env(BUILD)/reports/5_route_drc.rpt]

# Save before extraction
# Extraction drops the router's patches from the database, so the layout is written first.
write_db $::env(BUILD)/5_route.odb
write_def $::env(BUILD)/5_route.def

# Report
extract_parasitics -for_timing
report_cell_area $::env(BUILD)/reports/5_route_area.rpt
report_banned_cells $::env(BUILD)/reports/5_route_banned.rpt
report_corner_timing $::env(BUILD)/reports/5_route_timing.rpt
