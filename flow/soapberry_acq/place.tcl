# Top-level placement

# Read the floorplan
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_db $::env(BUILD)/2_floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl

# Keep each port's buffer
# Sign-off asks for a buffer between each switching port and the logic behind it, and setup repair takes
# out a port's lone buffer where it does not pay.
set_opt_config -keep_port_buffers 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices, from west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_slice"} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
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

# Route signals up to TopMetal1
# TopMetal2 holds the supply straps alone, so their wide-line spacing stays as the grid built it.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Leave room for routes where pins crowd the lower layers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Place the cells
global_placement -timing_driven -virtual_cts -density $place_density

# Stitch the scan chains by location
# Chain c runs from scan_in[c] through chain c%2 of slice c/2, which the netlist already joins to the
# port, and then through the top's flops of the c-th eighth of the die from the west. The slice's scan
# output therefore feeds the first top flop in place of the port, which the stitch drives from the last
# flop of its chain. The slice's net loses the port's name, so that no netlist reads it as the port.
source $::env(FLOW_COMMON)/scan_stitch.tcl
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice [lindex $slices [expr {$chain / 2}]]
  set lane [expr {$chain % 2}]
  set slice_out [$slice findITerm "scan_out\[$lane\]"]
  set slice_net [$slice_out getNet]
  if {$slice_net eq "NULL"} {
    set slice_net [odb::dbNet_create $block "[$slice getName]_scan_out_$lane"]
    $slice_out connect $slice_net
  } else {
    $slice_net rename "[$slice getName]_scan_out_$lane"
  }
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $slice_net
    }
  }
  puts "scan: chain $chain runs through [$slice getName] scan_out\[$lane\] into [[lindex $chains $chain 0] getName]"
}

# Buffer the ports
# The stitch comes first, so that each scan output gets its buffer at the end of its chain.
buffer_ports -inputs -outputs

# Give the slices a scan enable branch of their own
# The slices leave the top 40% of the period for scan enable, port delay included, which the tree to the
# top's own scan flops uses up. A buffer at the port drives the four slice pins alone, and repair then
# builds that branch apart from the rest.
set port [$block findBTerm scan_en]
set branch_net [odb::dbNet_create $block slice_scan_enable]
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] slice_scan_enable_driver]
[$branch_buffer findITerm A] connect [$port getNet]
[$branch_buffer findITerm X] connect $branch_net
foreach slice $slices {
  set pin [$slice findITerm scan_en]
  $pin disconnect
  $pin connect $branch_net
}
set port_box [$port getBBox]
$branch_buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - 20 * $dbu}]
$branch_buffer setPlacementStatus PLACED

# Place again with the chains in
global_placement -timing_driven -virtual_cts -density $place_density -incremental

# Repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Repair setup, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_place
detailed_placement
estimate_parasitics -placement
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

# List the latest paths for the logic's owners
report_long_paths $::env(BUILD)/reports/3_place_paths.rpt

# Estimate the static supply drop with the die fed at both edges
# Each TopMetal2 strap end on the west and east edges is a source, as the parent will feed it.
set_power_activity -input -activity 0.1
tee -file $::env(BUILD)/reports/3_place_ir.rpt -quiet {report_power}
foreach net {VDD VSS} {
  set sources $::env(BUILD)/3_place_$net.sources
  set handle [open $sources w]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $handle [format "%.3f, %.3f, %.3f, %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box dy] / double($dbu)}] \
          [expr {$net eq "VDD" ? 1.08 : 0.0}]]
      }
    }
  }
  close $handle
  tee -variable text -quiet "analyze_power_grid -net $net -vsrc $sources -error_file $::env(BUILD)/reports/3_place_ir.$net.errors"
  set handle [open $::env(BUILD)/reports/3_place_ir.rpt a]
  puts $handle $text
  close $handle
  foreach line [split $text \n] {
    if {[string match {*Percentage drop*} $line]} {
      puts "$net: [string trim $line]"
    }
  }
}

# Rename nets that bear a port's name off the port
# Repair names a buffer's new net after the port that the netlist once joined to a slice's scan output,
# and a netlist or parasitics file would read that net as the port's.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[string map {[ _ ] _} [$net getName]]chain"
  }
}

# Save
write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
write_verilog $::env(BUILD)/3_place.v

# Judge congestion on a copy routed globally
check_routability -report_file $::env(BUILD)/reports/3_place_congestion.rpt
