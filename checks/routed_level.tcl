# Routed level check

foreach variable {ROUTE_NAME ROUTE_CHECKS ROUTE_TIMING ROUTE_SCENES ROUTE_PENDING} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    puts "FAIL  route  $variable is not set"
    puts "route: FAIL"
    exit 1
  }
}
set name $::env(ROUTE_NAME)
set checks_file $::env(ROUTE_CHECKS)
set timing_file $::env(ROUTE_TIMING)
set scenes $::env(ROUTE_SCENES)
set pending_file $::env(ROUTE_PENDING)
set prefix "$name-route."
set items {drc unrouted wiring setup hold}
set listed [dict create]
set passed 0
set open 0
set failed 0
puts "route $name: reading $checks_file and $timing_file"

# Tell each result under the key that signoff/pending lists
# A listed miss is open; a listed item that passes fails, so that its row is removed.
proc verdict {ok item text} {
  set key "$::prefix$item"
  if {$ok && [dict exists $::listed $key]} {
    incr ::failed
    puts "FAIL  $key  $text, yet $::pending_file still lists $key"
  } elseif {$ok} {
    incr ::passed
    puts "PASS  $key  $text"
  } elseif {[dict exists $::listed $key]} {
    incr ::open
    puts "OPEN  $key  $text, listed in $::pending_file as $key"
  } else {
    incr ::failed
    puts "FAIL  $key  $text"
  }
}

# Fail on what cannot be judged, whether or not signoff/pending lists it
proc fault {key text} {
  incr ::failed
  puts "FAIL  $key  $text"
}

# Read a report's lines, or fail where it cannot be read
proc report_lines {file} {
  if {![file readable $file] || [file size $file] == 0} {
    fault "$::name-route" "cannot read $file"
    return ""
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

# Read the rows of signoff/pending that name this level's routed items
# A row's key is NAME-route.ITEM, without a colon, as the project's own rows are. A row that names no
# item of this check, or gives no reason, fails.
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {![regexp {^(\S+)\s*(.*)$} $line -> key reason] || [string index $key 0] eq "#" \
        || [string first $prefix $key] != 0} {
      continue
    }
    set item [string range $key [string length $prefix] end]
    if {$item ni $items} {
      fault $key "line $number of $pending_file names no item of this check (items: [join $items {, }])"
    } elseif {[string trim $reason] eq ""} {
      fault $key "line $number of $pending_file gives no reason"
    } else {
      dict set listed $key $reason
    }
  }
}

# Read the counts of the final checks report
# Every line must be one of these; antennas and the TopMetal2 gap are reported here and judged by
# sign-off and the spacing check.
set labels [dict create {router violations} drc {unrouted nets} unrouted {wiring faults} wiring \
  {antenna violations} antenna]
set counts [dict create]
set number 0
foreach line [report_lines $checks_file] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^(router violations|unrouted nets|wiring faults|antenna violations) +([0-9]+)$} $line -> label count]} {
    set item [dict get $labels $label]
    if {[dict exists $counts $item]} {
      fault "$name-route" "line $number of $checks_file repeats \"$label\""
    }
    dict set counts $item $count
  } elseif {[regexp {^TopMetal2 least gap +([0-9.]+) um$} $line -> gap]} {
    puts "NOTE  TopMetal2 least gap $gap um, judged by the spacing check"
  } else {
    fault "$name-route" "unparsed line $number of $checks_file: \"$line\""
  }
}

# Judge router violations, unrouted nets and wiring faults
foreach {item label} {drc {router violations} unrouted {unrouted nets} wiring {wiring faults}} {
  if {![dict exists $counts $item]} {
    fault "$prefix$item" "no \"$label\" count in $checks_file"
    continue
  }
  set count [dict get $counts $item]
  verdict [expr {$count == 0}] $item "$count $label ($checks_file)"
}
if {[dict exists $counts antenna]} {
  puts "NOTE  [dict get $counts antenna] antenna violations, judged by sign-off"
}

# Read the slack of each scene from the head of the timing report
# The report opens with one line for each scene and kind; the paths listed below them are not read.
set slack_pattern {^(\S+) +(setup|hold) +worst slack +(-?[0-9]+\.[0-9]+) ns, failing +([0-9]+), total negative +(-?[0-9]+\.[0-9]+) ns$}
set figures [dict create]
set in_head 1
set number 0
foreach line [report_lines $timing_file] {
  incr number
  if {$in_head && [regexp $slack_pattern $line -> scene kind worst failing total]} {
    if {[dict exists $figures $kind $scene]} {
      fault "$name-route" "line $number of $timing_file repeats $scene $kind"
    }
    dict set figures $kind $scene [list $worst $failing $total]
  } elseif {$number == 1} {
    fault "$name-route" "unparsed line 1 of $timing_file: \"$line\""
    set in_head 0
  } elseif {[regexp {worst slack|^\S+ +(setup|hold) } $line]} {
    fault "$name-route" "unparsed line $number of $timing_file: \"$line\""
  } else {
    set in_head 0
  }
}

# Judge setup and hold in every scene
# A worst slack printed as -0.000 is still negative.
foreach kind {setup hold} {
  if {![dict exists $figures $kind]} {
    dict set figures $kind [dict create]
  }
  set missing [lmap scene $scenes {if {[dict exists $figures $kind $scene]} continue; set scene}]
  if {[llength $missing] > 0} {
    fault "$prefix$kind" "no $kind slack for [join $missing {, }] in $timing_file"
    continue
  }
  set negative 0
  set parts {}
  dict for {scene figure} [dict get $figures $kind] {
    lassign $figure worst failing total
    if {$worst < 0 || [string index $worst 0] eq "-" || $total < 0} {
      set negative 1
      lappend parts "$scene $worst ns ($failing failing, $total ns total)"
    } else {
      lappend parts "$scene $worst ns"
    }
  }
  verdict [expr {!$negative}] $kind "worst $kind slack [join $parts {, }] ($timing_file)"
}

# End with the count
puts "route $name: $passed passed, $open open, $failed failed"
puts "route $name: [expr {$failed > 0 ? {FAIL} : ($open > 0 ? {OPEN} : {PASS})}]"
exit [expr {$failed > 0}]
