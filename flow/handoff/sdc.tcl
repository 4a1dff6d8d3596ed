# Self-contained constraints of a level

# Read the final layout with the sign-off parasitics at every corner
source $::env(FLOW_COMMON)/load.tcl
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# Read one mode's constraints on the built clock tree
# The constraints source the sign-off command's helper, which measures the mean clock arrival on this
# layout. write_sdc keeps the outcome as a reference register, so the written file reads without it.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
write_sdc $::env(HANDOFF_WORK)/constraints.sdc

# Put the origin above the constraints
set handle [open $::env(HANDOFF_WORK)/constraints.sdc]
set constraints [read $handle]
close $handle
set out [open $::env(HANDOFF_SDC) w]
puts $out "# $::env(LEVEL) constraints, mode $::env(HANDOFF_MODE), $::env(HANDOFF_SET)"
puts $out "# Resolved from $::env(HANDOFF_SDC_SOURCE) by flow/handoff/sdc.tcl on the final layout with the"
puts $out "# sign-off parasitics at the slow, typ and fast corners. Port delays refer to the register whose"
puts $out "# clock arrival is nearest the mean at all three corners together."
puts -nonewline $out $constraints
close $out
puts "constraints: $::env(HANDOFF_SDC)"
