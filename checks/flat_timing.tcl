# Flat timing across the hierarchy

set parasitics $::env(FLAT_PARASITICS)
set mode $::env(FLAT_MODE)
set corner $::env(CORNER)
set title "flat timing $mode $corner"

# Stop on anything that cannot be read
proc stop {text} {
  puts "FAIL  $text"
  puts "$::title: FAIL"
  exit 1
}

# Find every file first
set top_netlist $::env(FLAT_TOP_NETLIST)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
foreach file [list $top_netlist $block_netlist $top_spef $block_spef $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    if {$parasitics eq "final" && [string match *.spef $file]} {
      stop "extracted parasitics $file are missing; a whole sign-off run of the level writes them"
    }
    stop "cannot read $file"
  }
}

# Read the kit, the SRAMs and both netlists
# The slices are read as their netlists, never as their abstract and timing model.
source $::env(FLOW_COMMON)/load.tcl
read_verilog $block_netlist
read_verilog $top_netlist
link_design -hier $::env(FLAT_TOP)

# Read the top's parasitics, then each slice's under its instance
set handle [open $top_netlist]
set instances [regexp -all -inline -line "^\\s*$::env(FLAT_BLOCK)\\s+(\\S+)\\s*\\(" [read $handle]]
close $handle
set instances [lmap {match name} $instances {string trimleft $name \\}]
if {[llength $instances] == 0} {
  stop "$top_netlist has no instance of $::env(FLAT_BLOCK)"
}
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $block_spef
}
if {$parasitics eq "final"} {
  puts "parasitics: extracted, [file tail $top_spef] at the top and [file tail $block_spef] in [join $instances {, }]"
} else {
  puts "parasitics: estimated from the placed layouts, not extracted; clocks are ideal"
}

# Read the mode's constraints
# After the tree, the constraints see a built tree and the clocks propagate.
if {$parasitics eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$parasitics eq "final"} {
  set_propagated_clock [all_clocks]
}

# Count nets left without parasitics
report_parasitic_annotation

# Report setup and hold
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap}
report_checks -path_delay min -fields {slew cap}
puts [format "%s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns (%s parasitics)" \
  $title $setup $setup_total $hold $hold_total $parasitics]

# Judge hold only once the tree is built
# With ideal clocks the SRAMs' early clock branch is missing, so their input hold reads about a
# nanosecond short whatever the layout.
set failed [expr {$setup < 0 || ($parasitics eq "final" && $hold < 0)}]
if {$parasitics ne "final"} {
  puts "$title: hold is reported, not judged, before the clock tree"
}
puts "$title: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
