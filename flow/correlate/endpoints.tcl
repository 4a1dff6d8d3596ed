# Endpoint slacks as the flow reads them

# Read a level's layout at one stage as its repair stages read it: both corners in one session and the
# level's modes, with placement estimates before routing (ideal clocks at placement) and the extracted
# wires on the final layout. AIM names the reading: on (the sign-off aim with its terms for coupling),
# quiet (the aim without them), plain (the cells' tables alone) or off.
source $::env(FLOW_COMMON)/load.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_db $::env(BUILD)/$::env(ENDPOINTS_STAGE).odb
set ::clock_tree_built [expr {$::env(ENDPOINTS_STAGE) ne "3_place"}]
if {[file exists $::env(LEVEL_FLOW)/modes.tcl]} {
  source $::env(LEVEL_FLOW)/modes.tcl
  read_modes
  set modes {func shift}
} else {
  read_sdc $::env(SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set modes {func}
}
source $::env(PLATFORM)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
switch $::env(AIM) {
  on { set_signoff_aim }
  plain { set_signoff_aim -plain }
  quiet { set_signoff_aim; set_signoff_parts -crosstalk_terms 0 }
  off { set_signoff_aim -off }
  default { error "AIM: unknown reading $::env(AIM)" }
}
if {$::env(ENDPOINTS_STAGE) eq "6_final"} {
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

# Write one line for each endpoint, scene and side: the worst path's slack and startpoint
set out [open $::env(ENDPOINTS_OUT) w]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $out [join [list $scene $side [format %.6f [get_property $path slack]] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] "\t"]
    }
  }
}
close $out
puts "endpoints: wrote $::env(ENDPOINTS_OUT)"
