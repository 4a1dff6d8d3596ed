# Abstract and timing views of a level

# Read the level at one corner
# Views come from the final layout once a level routes, else from the placement.
source $::env(FLOW_COMMON)/load.tcl
read_db $::env(BUILD)/$::env(VIEWS_STAGE).odb
source $::env(PLATFORM)/setRC.tcl

# Read the constraints without their driving cells
# A driving cell on the clock port would count into every arc of the model, and one named from the
# slow library would give every corner its slow edges; the top drives the ports with its own cells.
file mkdir $::env(BUILD)/views
set constraints [open $::env(SDC)]
set lines [split [read $constraints] "\n"]
close $constraints
set view_sdc $::env(BUILD)/views/$::env(LEVEL)_$corner.sdc
set out [open $view_sdc w]
puts $out [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $out
if {$::env(VIEWS_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

# Take wire loads from the extracted routes, or from the placement
if {$::env(VIEWS_STAGE) ne "3_place"} {
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

# Write the timing model of this corner
# Each corner has a session of its own, so no other corner's delays reach the model.
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $::env(BUILD)/views/$::env(LEVEL)_$corner.lib

# Write the abstract once, with the slow corner
# Every layer in use is blocked over the die, so the top routes over the level only where its pins are.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$::env(LEVEL).lef
}

# Write the netlist and parasitics of a routed level once, for flat timing above it
# The extraction rules hold one nominal model, so the parasitics are the same at every corner.
if {$corner eq "slow" && $::env(VIEWS_STAGE) ne "3_place"} {
  write_verilog $::env(BUILD)/views/$::env(LEVEL).v
  write_spef $::env(BUILD)/views/$::env(LEVEL).spef
}
