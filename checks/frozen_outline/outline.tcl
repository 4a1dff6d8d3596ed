# Outline and pin listing

# List the die and every pin shape of the loaded block, one line each, in sorted order
# Coordinates are in database units, so that two listings compare exactly.
proc outline_lines {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lines {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend lines [format "pin %s %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set lines [lsort -dictionary -unique $lines]
  return [linsert $lines 0 [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}

# Read a listing back, leaving out comments
proc read_outline {file} {
  set handle [open $file]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}
