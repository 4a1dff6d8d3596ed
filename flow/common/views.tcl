# Abstract and timing views of a placed level

# Read the placed level at one corner
source $::env(FLOW_COMMON)/load.tcl
read_db $::env(BUILD)/3_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

# Write the timing model of this corner
# Each corner has a session of its own, so no other corner's delays reach the model.
file mkdir $::env(BUILD)/views
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $::env(BUILD)/views/$::env(LEVEL)_$corner.lib

# Write the abstract once, with the slow corner
# Every layer in use is blocked over the die, so the top routes over the level only where its pins are.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$::env(LEVEL).lef
}
