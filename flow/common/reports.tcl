# Reports shared by the stages

source $::env(FLOW_COMMON)/banned_cells.tcl

# Sum standard cells and macros
# Flops count twice: as they stand, and at the area of the scan flop that replaces them.
proc report_cell_area {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  set cells 0
  set area 0.0
  set flops 0
  set flop_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $inst_area}]
      continue
    }
    if {[string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + $inst_area}]
    if {[string match {sg13g2_*df*} [$master getName]]} {
      incr flops
      set flop_area [expr {$flop_area + $inst_area}]
    }
  }
  set scan_counted [expr {$area - $flop_area + $flops * $scan_area}]
  set out [open $file w]
  puts $out [format "standard cells          %8d" $cells]
  puts $out [format "flops                   %8d" $flops]
  puts $out [format "standard-cell area      %12.1f um2" $area]
  puts $out [format "area with scan flops    %12.1f um2" $scan_counted]
  puts $out [format "macros                  %8d" $macros]
  puts $out [format "macro area              %12.1f um2" $macro_area]
  close $out
  puts [exec cat $file]
  return $scan_counted
}

# Count cells that the kit update bans
proc report_banned_cells {file} {
  set block [ord::get_db_block]
  set count 0
  set out [open $file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::banned_cells} {
      incr count
      puts $out "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  puts $out "banned cells $count"
  close $out
  puts "banned cells $count"
  return $count
}

# Measure utilization
# Cells over the area of the rows, which excludes macros and their halos.
proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set out [open $file w]
  puts $out [format "core                    %8.2f x %8.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $out [format "row area                %12.1f um2" $row_area]
  puts $out [format "standard-cell area      %12.1f um2" $cell_area]
  puts $out [format "utilization             %8.2f %%" [expr {100.0 * $cell_area / $row_area}]]
  close $out
  puts [exec cat $file]
}

# Report setup timing at the slow corner
proc report_stage_timing {file} {
  set out [open $file w]
  puts $out "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
  puts $out "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
  close $out
  puts [exec cat $file]
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $file
}

# List the latest paths with their depth
# The depth counts the cells that a path passes, so a path that is long in logic shows apart from one
# that is long in wire. Paths from flops are listed apart, since SRAM reads fill the top of the list
# until the clock tree gives the SRAMs their early clock.
proc report_long_paths {file {count 30}} {
  set flops [lmap cell [all_registers -cells] {
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
    set cell
  }]
  set out [open $file w]
  foreach {title paths} [list \
    "all endpoints" [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] \
    "from flops" [find_timing_paths -from $flops -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]] {
    puts $out "Latest paths, $title"
    puts $out [format "%8s %6s  %s" slack depth "start -> end"]
    foreach path $paths {
      set depth 0
      foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
          incr depth
        }
      }
      puts $out [format "%8.3f %6d  %s -> %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $out ""
  }
  close $out
}

# Estimate the static supply drop
# Inputs toggle a tenth of the cycles; the slice's budget is 1% of the supply per net.
proc report_supply_drop {file} {
  set_power_activity -input -activity 0.1
  tee -file $file -quiet {report_power}
  foreach net {VDD VSS} {
    tee -variable text -quiet "analyze_power_grid -net $net -error_file $file.$net.errors"
    set out [open $file a]
    puts $out $text
    close $out
    foreach line [split $text "\n"] {
      if {[string match {*Percentage drop*} $line] || [string match {*PSM-9101*} $line]} {
        puts "$net: [string trim $line]"
      }
    }
  }
}
