# Placed parasitics for flat timing

# Read the placed level
if {![file readable $::env(FLAT_DEF)]} {
  puts "FAIL  cannot read $::env(FLAT_DEF)"
  exit 1
}
source $::env(FLOW_COMMON)/load.tcl
read_def $::env(FLAT_DEF)
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl

# Write the estimate as SPEF
# The wire values are the same at every corner, so one file serves them all.
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
puts "estimated parasitics of $::env(LEVEL) from $::env(FLAT_DEF) in $::env(FLAT_SPEF)"
