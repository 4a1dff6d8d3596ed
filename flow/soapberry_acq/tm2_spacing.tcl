# TopMetal2 wide-line spacing

# Measure the kit's TM2.bR rule on the layout as it stands
# Lines wider than 5 um must keep 5 um from any TopMetal2 line beside them over more than 50 um. Only
# the supply straps and their pins use TopMetal2, since signals route up to TopMetal1; the least gap is
# reported, and a pair under the rule stops the stage.
proc check_top_metal2_spacing {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wide [expr {round(5.0 * $dbu)}]
  set least_run [expr {round(50.0 * $dbu)}]
  set least_gap [expr {round(5.0 * $dbu)}]

  # Collect every TopMetal2 rectangle
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Compare each pair that runs side by side
  # Shapes that touch or overlap are one line and are not compared.
  set worst {}
  set failures {}
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] bx0 by0 bx1 by1
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$run_x > $least_run && $run_y < 0} {
        set gap [expr {-$run_y}]
        set width [expr {max($ay1 - $ay0, $by1 - $by0)}]
      } elseif {$run_y > $least_run && $run_x < 0} {
        set gap [expr {-$run_x}]
        set width [expr {max($ax1 - $ax0, $bx1 - $bx0)}]
      } else {
        continue
      }
      if {$width <= $wide} {
        continue
      }
      if {$worst eq "" || $gap < $worst} {
        set worst $gap
      }
      if {$gap < $least_gap} {
        lappend failures [format "%.2f um gap between (%.2f %.2f %.2f %.2f) and (%.2f %.2f %.2f %.2f)" \
          [expr {$gap / double($dbu)}] {*}[lmap v [list $ax0 $ay0 $ax1 $ay1 $bx0 $by0 $bx1 $by1] {expr {$v / double($dbu)}}]]
      }
    }
  }

  # Report
  set out [open $file w]
  puts $out "TopMetal2 shapes            $count"
  puts $out [format "least gap beside a wide line  %s" [expr {$worst eq "" ? "none" : [format "%.2f um" [expr {$worst / double($dbu)}]]}]]
  puts $out "pairs under 5 um            [llength $failures]"
  foreach line $failures {
    puts $out $line
  }
  close $out
  puts [exec head -3 $file]
  if {[llength $failures]} {
    error "TopMetal2 lines wider than 5 um stand closer than 5 um to a neighbour: see $file"
  }
}
