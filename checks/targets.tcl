# Floorplan target check

# Give the specification's targets per level
set targets [dict create \
  acq_slice     [dict create utilization 0.63 whole_outline 0] \
  soapberry_acq [dict create utilization 0.61 whole_outline 1]]
set utilization_tolerance 0.02
set channel_max 40.0
set outline_max_mm2 7.0
set aspect_target 1.6
set aspect_tolerance 0.1
set banned_max_share 0.03
set frozen_outline [expr {[info exists ::env(FROZEN_OUTLINE)] ? $::env(FROZEN_OUTLINE) : "checks/frozen_outline/reference.txt"}]
set level $::env(LEVEL)
set def_file $::env(TARGETS_DEF)
set passed 0
set failed 0

# Tell each result with the file it came from
proc verdict {ok name text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name  $text  ($::def_file)"
  } else {
    incr ::failed
    puts "FAIL  $name  $text  ($::def_file)"
  }
}

# Stop on anything that cannot be read
proc stop {text} {
  puts "FAIL  $text"
  puts "targets $::level: FAIL"
  exit 1
}

# Read the layout as DEF
foreach file [list $def_file $::env(LEVEL_FLOW)/settings.tcl] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
puts "reading $def_file"
read_lef $::env(PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  stop "cannot read $def_file: $message"
}
source $::env(LEVEL_FLOW)/settings.tcl
source $::env(FLOW_COMMON)/banned_cells.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set level_targets [dict get $targets $level]

# Sort instances into standard cells and macros
set cell_area 0.0
set cell_count 0
set unplaced 0
set macros {}
set slices {}
set banned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {![string match RM_IHPSG13_* [$master getName]]} {
      lappend slices $inst
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getName] in $banned_cells} {
    incr banned
  }
}
puts "$cell_count standard cells, [llength $macros] macros, [llength $slices] hardened slices"

# Find the channels between neighbouring slices
set channels {}
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
  lappend channels [list [$west getName] [$east getName] [$west_box xMax] $y0 [$east_box xMin] $y1]
}

# Measure the placeable core: core less macros, their halos and the channels
# Overlapping halos are counted once, by summing the union of the boxes on a grid of their edges.
set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach channel $channels {
  lappend boxes [lrange $channel 2 5]
}
set clipped {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend clipped [list $x0 $y0 $x1 $y1]
  }
}
set xs [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    foreach box $clipped {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        set blocked [expr {$blocked + ($x1 - $x0) * double($y1 - $y0)}]
        break
      }
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set placeable [expr {$core_area - $blocked}]

# Hold utilization to the target
# The target holds after placement and before the clock tree, within two points, as the floorplan aims
# at it exactly. A later layout's figure is only reported.
set target [dict get $level_targets utilization]
set utilization [expr {$cell_area / $placeable}]
set text [format "%.1f%% (%.0f um2 of cells over %.0f um2, the core of %.0f less %.0f under macros, %.0f um halos and channels), target %.0f%%, %d cells unplaced" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$placeable / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}] [expr {$blocked / $dbu / $dbu}] $macro_halo [expr {100 * $target}] $unplaced]
if {$::env(TARGETS_STAGE) eq "place"} {
  verdict [expr {$unplaced == 0 && abs($utilization - $target) <= $utilization_tolerance}] utilization $text
} else {
  puts "NOTE  utilization  $text, not judged after placement  ($def_file)"
}

# Keep the channels between slices narrow
foreach channel $channels {
  lassign $channel west east x0 y0 x1 y1
  set width [expr {($x1 - $x0) / $dbu}]
  verdict [expr {$width <= $channel_max && $y1 > $y0}] channel "$west to $east [format %.2f $width] um, at most $channel_max um"
}

# Hold the whole outline to its area and shape
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
if {[dict get $level_targets whole_outline]} {
  set area [expr {$width * $height / 1e6}]
  verdict [expr {$area <= $outline_max_mm2}] outline [format "%.2f x %.2f um, %.3f mm2, at most %.1f mm2" $width $height $area $outline_max_mm2]
  set aspect [expr {$width / $height}]
  verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] aspect \
    [format "%.3f : 1, about %.1f : 1 (within %.1f)" $aspect $aspect_target $aspect_tolerance]
} else {
  puts [format "outline %.2f x %.2f um" $width $height]
}

# Hold the die and every pin shape to those of RTL freeze
if {[dict get $level_targets whole_outline]} {
  set reference_file $frozen_outline
  if {![file readable $reference_file]} {
    stop "cannot read $reference_file"
  }
  source checks/frozen_outline/outline.tcl
  set reference [read_outline $reference_file]
  set present [outline_lines]
  if {[llength $reference] < 2 || [lindex $reference 0 0] ne "die"} {
    stop "$reference_file holds no die and pins"
  }
  lassign [lrange [lindex $reference 0] 1 end] x0 y0 x1 y1
  set frozen_width [expr {($x1 - $x0) / $dbu}]
  set frozen_height [expr {($y1 - $y0) / $dbu}]
  verdict [expr {[lindex $reference 0] eq [lindex $present 0]}] die \
    [format "%.2f x %.2f um, at RTL freeze %.2f x %.2f um" $width $height $frozen_width $frozen_height]
  set reference_pins [lrange $reference 1 end]
  set present_pins [lrange $present 1 end]
  set moved [lmap line $reference_pins {if {$line in $present_pins} continue; lindex $line 1}]
  set added [lmap line $present_pins {if {$line in $reference_pins} continue; lindex $line 1}]
  set moved [lsort -unique $moved]
  set added [lsort -unique $added]
  verdict [expr {[llength $moved] == 0 && [llength $added] == 0}] pin-positions \
    [string trim "[llength $reference_pins] pin shapes of RTL freeze, [llength $moved] pins missing or moved [lrange $moved 0 4], [llength $added] pins with new shapes [lrange $added 0 4]"]
}

# Put every signal pin on the north edge
set signal_pins {}
set off_north {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend off_north [$bterm getName]
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {[$box yMax] != [$die yMax]} {
      lappend off_north [$bterm getName]
    }
    dict set signal_pins [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
verdict [expr {[dict size $signal_pins] > 0 && [llength $off_north] == 0}] pin-edge \
  [string trim "[dict size $signal_pins] signal pins, [llength $off_north] off the north edge [lrange $off_north 0 4]"]

# Keep the external pins in the channel processor's order
if {[dict get $level_targets whole_outline]} {
  set order_file flow/pin_order.txt
  if {![file readable $order_file]} {
    stop "cannot read $order_file"
  }
  set order {}
  set handle [open $order_file]
  foreach line [split [read $handle] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend order [lindex $line 0]
    }
  }
  close $handle
  set faults {}
  set missing [lmap name [dict keys $signal_pins] {if {$name in $order} continue; set name}]
  set absent [lmap name $order {if {[dict exists $signal_pins $name]} continue; set name}]
  if {[llength $missing] > 0} {
    lappend faults "[llength $missing] pins not in $order_file [lrange $missing 0 4]"
  }
  if {[llength $absent] > 0} {
    lappend faults "[llength $absent] listed pins absent [lrange $absent 0 4]"
  }
  set previous ""
  foreach name $order {
    if {![dict exists $signal_pins $name]} {
      continue
    }
    if {$previous ne "" && [dict get $signal_pins $name] <= [dict get $signal_pins $previous]} {
      lappend faults "$name is not east of $previous"
    }
    set previous $name
  }
  verdict [expr {[llength $faults] == 0}] pin-order \
    [string trim "[llength $order] pins of $order_file west to east, faults: [llength $faults] [join [lrange $faults 0 4] {; }]"]
}

# Count the cell types that the kit update bans
set share [expr {$cell_count > 0 ? double($banned) / $cell_count : 0.0}]
verdict [expr {$cell_count > 0 && $share < $banned_max_share}] banned-cells \
  [format "%d of %d standard cells (%.2f%%), under %.0f%%" $banned $cell_count [expr {100 * $share}] [expr {100 * $banned_max_share}]]

# End with the count
puts "targets $level: $passed passed, $failed failed"
puts "targets $level: [expr {$failed == 0 ? {PASS} : {FAIL}}]"
exit [expr {$failed > 0}]
