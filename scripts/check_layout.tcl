# Floorplan and scan target check

# Read the layout as DEF
read_lef $::env(PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(LEVEL_FLOW)/settings.tcl
source $::env(FLOW_COMMON)/banned_cells.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0
set open 0

# Read the misses that signoff/pending lists for this check
# A row's key is LEVEL-check.NAME, without a colon, as the project's own rows are; a listed miss is
# reported as open, and a listed item that passes fails, so that its row is removed.
set listed {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([^\s#]+)\s} $line -> key] && ![string match *:* $key]} {
      lappend listed $key
    }
  }
  close $handle
}

# Tell each result as it comes
proc verdict {ok name text} {
  set key "$::env(LEVEL)-check.$name"
  if {$ok && $key in $::listed} {
    incr ::failed
    puts "FAIL  $name  $text, yet signoff/pending still lists $key"
  } elseif {$ok} {
    incr ::passed
    puts "PASS  $name  $text"
  } elseif {$key in $::listed} {
    incr ::open
    puts "OPEN  $name  $text, listed in signoff/pending as $key"
  } else {
    incr ::failed
    puts "FAIL  $name  $text"
  }
}

# Hold utilization to the target
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
# The target holds after placement, before the clock tree and repairs add cells, so a final layout only
# reports it.
set utilization [expr {$cell_area / $row_area}]
set utilization_text [format "%.1f%% of the rows, target %.0f%% within 2 points" [expr {100 * $utilization}] \
  [expr {100 * $utilization_target}]]
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  puts "NOTE  utilization  $utilization_text, judged after placement"
} else {
  verdict [expr {abs($utilization - $utilization_target) <= 0.02}] utilization $utilization_text
}

# Keep cells out of the macro halos
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] keep-outs "$intruders cells within $macro_halo um of a macro"

# Put every signal pin on the north edge
set die [$block getDieArea]
set off_north {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    if {[[$pin getBBox] yMax] != [$die yMax]} {
      lappend off_north [$bterm getName]
    }
  }
}
verdict [expr {[llength $off_north] == 0}] pin-sides "[llength $off_north] signal pins off the north edge [lrange $off_north 0 4]"

# Face every SRAM's pins towards cells
# The side that holds an SRAM's pins must face the core, not the die edge; in a slice the strips also
# stand upright.
set wrong {}
set srams 0
foreach macro $macros {
  if {![string match {RM_IHPSG13_*} [[$macro getMaster] getName]]} {
    continue
  }
  incr srams
  set box [$macro getBBox]
  set pin_box [[$macro findITerm {A_DOUT[0]}] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sides [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] > [$die xMin] + $halo}]] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] < [$die xMax] - $halo}]] \
    [list [expr {$pin_y - [$box yMin]}] [expr {[$box yMin] > [$die yMin] + $halo}]] \
    [list [expr {[$box yMax] - $pin_y}] [expr {[$box yMax] < [$die yMax] - $halo}]]]
  set facing_core [lindex [lsort -integer -index 0 $sides] 0 1]
  set upright [expr {!$macros_upright || [$box getDY] > [$box getDX]}]
  if {!$upright || !$facing_core} {
    lappend wrong "[$macro getName] [$macro getOrient]"
  }
}
verdict [expr {$srams > 0 && [llength $wrong] == 0}] macro-orientation \
  "$srams SRAMs, [llength $wrong] facing a die edge or lying down $wrong"

# Follow every chain from its scan input to its scan output
# Repair may put buffers, or pairs of inverters, between a flop and the next scan input, so the walk
# passes through both and takes a scan input only where the inverters cancel. A chain that enters a
# hardened block at its scan_in[n] continues from the block's scan_out[n].
proc nets_behind_buffers {net {inverted 0}} {
  set nets [list [list $net $inverted]]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[$pin isInputSignal] && [string match {sg13g2_buf_*} $master]} {
      lappend nets {*}[nets_behind_buffers [[$inst findITerm X] getNet] $inverted]
    } elseif {[$pin isInputSignal] && [string match {sg13g2_inv_*} $master]} {
      lappend nets {*}[nets_behind_buffers [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $nets
}
proc next_scan_output {net} {
  foreach reached [nets_behind_buffers $net] {
    lassign $reached reached_net inverted
    if {$inverted} {
      continue
    }
    foreach pin [$reached_net getITerms] {
      set inst [$pin getInst]
      set name [[$pin getMTerm] getName]
      if {$name eq "SCD"} {
        return [$inst findITerm Q]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $name -> lane]} {
        return [$inst findITerm "scan_out\[$lane\]"]
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst $cells {
  if {[string match {sg13g2_sdf*} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set in_chains 0
set block_passes 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set steps 0
  set last ""
  while {$net ne "NULL" && $steps <= $scan_flops + [llength $macros]} {
    set output [next_scan_output $net]
    if {$output eq ""} {
      break
    }
    incr steps
    set last [$output getInst]
    if {[[$last getMaster] isBlock]} {
      incr block_passes
    } else {
      incr length
    }
    set net [$output getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$last eq "" || $net eq "NULL" || [lsearch -exact [lmap reached [nets_behind_buffers $net] { lindex $reached 0 }] $out_net] < 0} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  foreach pattern $scan_end_exclude {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      lappend chain_faults "chain $chain ends on [$last getName]"
    }
  }
  incr in_chains $length
}
verdict [expr {[llength $chain_faults] == 0 && $in_chains == $scan_flops}] chains \
  "$scan_chains chains hold $in_chains of $scan_flops scan flops and pass $block_passes block chains [join $chain_faults {; }]"

# Keep wires and pins at or below the top routing layer
# Signal wires are read from the DEF's routed segments, supply wires and pins from the database.
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set high {}
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_level} {
        lappend high "wire on $layer"
      }
    }
  }
}
close $def_file
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
set high [lsort -unique $high]
verdict [expr {[llength $high] == 0}] routing-layers "[llength $high] nets or pins above $top_routing_layer [lrange $high 0 4]"

# Count the cells that the kit update bans
set banned 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $banned_cells} {
    incr banned
  }
}
verdict [expr {$banned == 0}] banned-cells "$banned instances of cells that the kit update bans"

# End with the count
puts "check: $passed passed, $open open, $failed failed"
exit [expr {$failed > 0}]
