# Commands of the layout tool's own that the ECO scripts call
# The ECO scripts in flow/eco/ reach the layout tool's own commands only through these procedures, so
# that a change of tool changes this file alone.

# Time by the tables on extracted wires, as sign-off does, with no terms for coupling
# The repairs then leave out the cures of nets that neighbours throw, which no limit asks for.
proc layout_aim {} {
  set_signoff_aim -plain
  set_signoff_parts -noise_cures 0
}

# Name the extraction rules for every later extraction
proc layout_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair setup, hold and limits on the routed database, routing and extracting again after each round
proc layout_repair_routed {setup_margin hold_margin drc_report top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
    -route_args [list -output_drc $drc_report -top_routing_layer $top_layer]
}

# Count wiring faults: opens, shorts and dangling wires
proc layout_wiring_faults {} {
  return [check_wiring]
}
