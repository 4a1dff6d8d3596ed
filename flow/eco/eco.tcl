# Kit-update ECO on a routed level
# The frozen level's final DEF, the start that its sign-off names, is read over the updated kit's
# abstracts (PLATFORM is the updated kit's platform folder). What the raised wire capacitance breaks is
# repaired on the routed layout, and the result is written as the final stage of the ECO's own build
# folder, where the frozen flow's GDS, views and checks read it. Macros, pins and the outline are never
# touched: only cells are resized or added in the rows, and their nets routed again.

source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
source $::env(LAYOUT_TOOL)
source $::env(ECO_LEVEL)
read_def $::env(FROZEN_BUILD)/6_final.def

# Tie the supply pins as the level's grid does
# A DEF carries no global connection rules, and the cells and fillers that the ECO places need them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

set ::clock_tree_built 1
read_level_constraints
source $::env(PLATFORM)/setRC.tcl
layout_extraction_rules $::env(PLATFORM)/rcx_patterns.rules
set_level_aim
set_level_routing
set block [ord::get_db_block]
file mkdir $::env(BUILD)/reports

# Stop on a banned instance
# The frozen flow barred these cells at every stage, so the frozen design holds none and this ECO has
# no replacement for them. Should one appear, the ECO stops rather than leave it.
set banned [report_banned_cells $::env(BUILD)/reports/7_eco_start_banned.rpt]
if {$banned > 0} {
  error "eco: the frozen layout holds $banned instances of banned cells"
}

# Note each standard cell of the frozen layout, with its master and place
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {sg13g2_fill*} [$master getName]]} {
      continue
    }
    dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $table
}
set frozen_cells [cell_table $block]

# Note each macro's place and orientation
proc macro_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set table [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $table
}
set frozen_macros [macro_table $block]

# Time the frozen layout under the updated kit
extract_parasitics -for_timing
report_corner_timing $::env(BUILD)/reports/7_eco_start_timing.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $::env(BUILD)/reports/7_eco_start_limits.rpt
set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
set limits_start [file size $::env(BUILD)/reports/7_eco_start_limits.rpt]
puts [format "eco: frozen layout under the updated kit: setup %.3f ns, hold %.3f ns, limit report %d bytes" \
  $setup_start $hold_start $limits_start]

# Repair on the routed database where the update broke timing or limits
# Fillers leave the rows first, so that resized and new cells find room beside their places; the round
# routes only what it changed, and the rows are filled again after it.
if {$setup_start < 0 || $hold_start < 0 || $limits_start > 0} {
  remove_fillers
  layout_repair_routed $setup_margin $hold_margin $::env(BUILD)/reports/7_eco_drc.rpt $eco_top_routing_layer
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set repaired 1
} else {
  set repaired 0
}

# Count what the ECO changed against the frozen layout
# A cell is changed when it is new, gone, resized or moved; fillers are not counted. The ECO fails if a
# macro moved or more than ECO_CHANGE_LIMIT percent of the cells changed (10, the specification's
# bound, unless a test names another).
set added 0
set resized 0
set moved 0
set eco_cells [cell_table $block]
dict for {name entry} $eco_cells {
  if {![dict exists $frozen_cells $name]} {
    incr added
    continue
  }
  set before [dict get $frozen_cells $name]
  if {[lindex $before 0] ne [lindex $entry 0]} {
    incr resized
  } elseif {[lrange $before 1 2] ne [lrange $entry 1 2]} {
    incr moved
  }
}
set removed 0
dict for {name entry} $frozen_cells {
  if {![dict exists $eco_cells $name]} {
    incr removed
  }
}
set macros_moved 0
set eco_macros [macro_table $block]
dict for {name entry} $frozen_macros {
  if {![dict exists $eco_macros $name] || [dict get $eco_macros $name] ne $entry} {
    incr macros_moved
  }
}
set frozen_count [dict size $frozen_cells]
set changed [expr {$added + $removed + $resized + $moved}]
set out [open $::env(BUILD)/reports/7_eco_changes.rpt w]
puts $out "repair round            [expr {$repaired ? {run} : {not needed}}]"
puts $out "frozen standard cells   $frozen_count"
puts $out "cells added             $added"
puts $out "cells removed           $removed"
puts $out "cells resized           $resized"
puts $out "cells moved             $moved"
puts $out [format "cells changed           %d (%.2f%% of the frozen standard cells, at most 10%%)" $changed \
  [expr {100.0 * $changed / $frozen_count}]]
puts $out "macros moved            $macros_moved of [dict size $frozen_macros]"
close $out
set change_limit [expr {[info exists ::env(ECO_CHANGE_LIMIT)] ? $::env(ECO_CHANGE_LIMIT) : 10.0}]
if {$macros_moved > 0 || 100.0 * $changed > $change_limit * $frozen_count} {
  error "eco: the ECO moved $macros_moved macros and changed $changed of $frozen_count cells"
}
puts [exec cat $::env(BUILD)/reports/7_eco_changes.rpt]

# Check placement, wiring and antennas
check_placement -report_file_name $::env(BUILD)/reports/6_final_placement.rpt
set wiring_faults [layout_wiring_faults]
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
set out [open $::env(BUILD)/reports/6_final_checks.rpt w]
puts $out "wiring faults           $wiring_faults"
puts $out "antenna violations      $antenna_violations"
puts $out "router violations       $router_violations"
puts $out "unrouted nets           $unrouted"
close $out
check_level $::env(BUILD)/reports/6_final_checks.rpt
puts [exec cat $::env(BUILD)/reports/6_final_checks.rpt]

# Save before extraction
# Extraction drops the router's patches from the database, so the layout is written first.
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v

# Time the extracted layout at both corners under the updated kit
extract_parasitics -for_timing
report_corner_timing $::env(BUILD)/reports/6_final_timing.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $::env(BUILD)/reports/6_final_limits.rpt
report_cell_area $::env(BUILD)/reports/6_final_area.rpt
report_banned_cells $::env(BUILD)/reports/6_final_banned.rpt
