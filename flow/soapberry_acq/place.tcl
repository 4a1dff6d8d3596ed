# Top-level placement

# Read the floorplan
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_db $::env(BUILD)/2_floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices and the chip buffers
# As in the floorplan, slices count from west to east.
set slices {}
set buffers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "acq_slice"} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
  } elseif {[string match RM_IHPSG13_1P_256x48* $master_name]} {
    lappend buffers $inst
  }
}
set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]

# Keep each slice's repeater registers above it
# The registers that drive a slice's inputs, or take its outputs at their data pins, are fenced into a
# band along the slice's north edge, so that the last broadcast stage and the candidate read-out stay
# short and equal for all four. The band is just tall enough to hold them at the fence density, because
# other cells stay out of it.
set band_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach slice $slices {
  set box [$slice getBBox]
  set registers {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $slice || ![[$inst getMaster] isSequential] || $inst in $registers} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D")} {
        lappend registers $inst
      }
    }
  }
  set area 0.0
  foreach inst $registers {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set rows [expr {int(ceil($area / $fence_density / [$box dx] / $row_height))}]
  set region [odb::dbRegion_create $block "[$slice getName]_band"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $band_bottom [$box xMax] [expr {$band_bottom + $rows * $row_height}]
  set group [odb::dbGroup_create $region "[$slice getName]_registers"]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "place: [llength $registers] registers fenced in $rows rows above [$slice getName]"
}

# Buffer the ports
buffer_ports -inputs -outputs

# Place the cells
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
# Each chain first runs through its slice's chain, so the scan input port is handed to the slice, and the
# slice's scan output feeds the first top flop. Scan outputs that the netlist drives from a slice are
# freed before the stitch, which drives every scan output from the last flop of its chain.
foreach slice $slices {
  for {set lane 0} {$lane < 2} {incr lane} {
    set net [[$slice findITerm "scan_out\[$lane\]"] getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        $bterm disconnect
      }
    }
  }
}
source $::env(FLOW_COMMON)/scan_stitch.tcl
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice [lindex $slices [expr {$chain / 2}]]
  set lane [expr {$chain % 2}]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set slice_in [$slice findITerm "scan_in\[$lane\]"]
  set slice_out [$slice findITerm "scan_out\[$lane\]"]
  set slice_net [$slice_out getNet]
  if {$slice_net eq "NULL"} {
    set slice_net [odb::dbNet_create $block "[$slice getName]_scan_out_$lane"]
    $slice_out connect $slice_net
  }
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $slice_net
    }
  }
  if {[$slice_in getNet] ne $port_net} {
    set old_net [$slice_in getNet]
    $slice_in disconnect
    $slice_in connect $port_net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match {sg13g2_tie*} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan: chain $chain enters [$slice getName] at scan_in\[$lane\]"
}

# Place again with the chains in
global_placement -timing_driven -density $place_density -incremental

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Report utilization and timing
report_utilization $::env(BUILD)/reports/3_place_utilization.rpt
report_stage_timing $::env(BUILD)/reports/3_place_timing.rpt

# Report setup by capturing clock
set out [open $::env(BUILD)/reports/3_place_clocks.rpt w]
puts $out [format "%-10s %9s %10s %9s" clock "WNS (ns)" "TNS (ns)" failing]
foreach clock [all_clocks] {
  set worst {}
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $out [format "%-10s %9.3f %10.3f %9d" [get_name $clock] $worst $total $failing]
}
close $out
puts [exec cat $::env(BUILD)/reports/3_place_clocks.rpt]

# List the longest paths for the logic's owners
# Depth counts the cells after the launching register; logic leaves out buffers and inverters.
set out [open $::env(BUILD)/reports/3_place_paths.rpt w]
puts $out [format "%8s %5s %5s  %-8s %s -> %s" slack depth logic clock start end]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  set logic 0
  foreach point [lrange [get_property $path points] 2 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    incr depth
    if {![string match {sg13g2_buf*} [get_property [$pin instance] ref_name]] \
        && ![string match {sg13g2_inv*} [get_property [$pin instance] ref_name]]} {
      incr logic
    }
  }
  set clock [get_property $path endpoint_clock]
  puts $out [format "%8.3f %5d %5d  %-8s %s -> %s" [get_property $path slack] $depth $logic \
    [expr {$clock eq "" ? "-" : [get_name $clock]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# Save
write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
write_verilog $::env(BUILD)/3_place.v
