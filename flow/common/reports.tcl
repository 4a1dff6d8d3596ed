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
# Inputs toggle a tenth of the cycles; the slice's budget is 1% of the supply per net. A session with
# several corners names the one to use.
proc report_supply_drop {file {scene ""}} {
  set corner_option {}
  if {$scene ne ""} {
    set corner_option [list -corner $scene]
  }
  set_power_activity -input -activity 0.1
  tee -file $file -quiet [list report_power {*}$corner_option]
  foreach net {VDD VSS} {
    tee -variable text -quiet [list analyze_power_grid -net $net -error_file $file.$net.errors {*}$corner_option]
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

# Find the clock gate that a clock pin sits behind
# The walk goes back through the tree's buffers and inverters to a gate or the clock port.
proc clock_branch {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return free
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return free
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[string match {sg13g2_*gcp*} $master]} {
      return [get_full_name $inst]
    }
    if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} {
      return free
    }
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
}

# Read the rising clock edge at a pin, midway between early and late
proc clock_arrival_at {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text match early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Report the clock tree at each corner
# Registers are grouped by the clock gate they sit behind; the SRAM lead is the registers' mean less
# the arrival at each SRAM clock pin.
proc report_clock_tree {file sram_clock_pins} {
  set block [ord::get_db_block]
  set sinks [::clock_arrival::sinks clk]
  set out [open $file w]
  dict for {scene pins} $sinks {
    set all {}
    set branches {}
    dict for {pin time} $pins {
      set branch [clock_branch $pin]
      dict lappend branches $branch $time
      lappend all $time
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $out [format "%s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $scene [llength $all] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    foreach branch [lsort [dict keys $branches]] {
      set times [dict get $branches $branch]
      puts $out [format "  %-28s %5d registers, mean %.3f ns, %.3f to %.3f ns" $branch [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach pin $sram_clock_pins {
      set arrival [clock_arrival_at $pin $scene]
      if {$arrival ne ""} {
        puts $out [format "  %-60s arrival %.3f ns, lead %.3f ns" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
      }
    }
  }
  close $out
  puts [exec cat $file]
}

# Count the hold buffers, and those on SRAM inputs
# Hold repair names its buffers hold*; other cells that the step added are counted apart. A hold buffer
# counts for an SRAM when its chain of new cells ends on a macro pin.
proc report_hold_buffers {file cells_before} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach name $cells_before {
    dict set before $name 1
  }
  set added {}
  set hold {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
      if {[string match hold* [$inst getName]]} {
        lappend hold $inst
      }
    }
  }
  set on_srams 0
  set sram_pins [dict create]
  foreach inst $hold {
    set reaches 0
    set frontier [list $inst]
    while {[llength $frontier]} {
      set next {}
      foreach buffer $frontier {
        set net [[$buffer findITerm X] getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach pin [$net getITerms] {
          if {![$pin isInputSignal]} {
            continue
          }
          if {[[[$pin getInst] getMaster] isBlock]} {
            set reaches 1
            dict set sram_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" 1
          } elseif {![dict exists $before [[$pin getInst] getName]]} {
            lappend next [$pin getInst]
          }
        }
      }
      set frontier $next
    }
    incr on_srams $reaches
  }
  set out [open $file w]
  puts $out "cells added             [llength $added]"
  puts $out "hold buffers            [llength $hold]"
  puts $out "on SRAM inputs          $on_srams buffers before [dict size $sram_pins] SRAM pins"
  set masters [dict create]
  foreach inst $hold {
    dict incr masters [[$inst getMaster] getName]
  }
  dict for {master count} $masters {
    puts $out [format "  %-24s %6d" $master $count]
  }
  close $out
  puts [exec cat $file]
}

# Report setup and hold at each corner
proc report_corner_timing {file} {
  set out [open $file w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach side {max min} kind {setup hold} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000 -slack_max 0]
      set worst [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack]
      set wns [expr {[llength $worst] ? [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]] : 0.0}]
      set tns 0.0
      foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      puts $out [format "%-5s %-5s worst slack %8.3f ns, failing %5d, total negative %9.3f ns" $scene $kind $wns [llength $paths] $tns]
    }
  }
  close $out
  puts [exec cat $file]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $file
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $file
  }
}

# Report the clock gates' enable paths as a class of their own
# Each gate's latch closes at its clock's rising edge, which reaches the gate ahead of its bank, so the
# enables are timed against an earlier clock than the registers. The lead is the mean arrival at the
# registers less the arrival at the gate's clock pin.
proc report_gate_enables {file} {
  set gates [get_cells -quiet -hier -filter "ref_name == sg13g2_slgcp_1"]
  set pins [lmap gate $gates { get_pins "[get_full_name $gate]/GATE" }]
  set out [open $file w]
  puts $out "clock gates            [llength $pins]"
  if {[llength $pins]} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
      foreach side {max min} kind {setup hold} {
        set paths [find_timing_paths -to $pins -path_delay $side -scenes $scene -group_path_count 1000 \
          -endpoint_path_count 1]
        set slacks [lmap path $paths { get_property $path slack }]
        set worst none
        if {[llength $slacks]} {
          set worst [format %.3f [tcl::mathfunc::min {*}$slacks]]
        }
        set failing [llength [lsearch -all -inline -exact [lmap slack $slacks { expr {$slack < 0} }] 1]]
        puts $out [format "%-11s %-5s enables %4d, worst slack %8s ns, failing %4d" $scene $kind [llength $paths] \
          $worst $failing]
      }
    }
  }
  close $out
  puts [exec cat $file]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    if {[llength $pins]} {
      report_checks -to $pins -path_delay max -scenes $scene -group_path_count 3 -format end >> $file
      report_checks -to $pins -path_delay min -scenes $scene -group_path_count 3 -format end >> $file
    }
  }
}
