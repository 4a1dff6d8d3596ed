# Scan chain stitch by location

# Collect the placed scan flops
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_sdf*} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Split them west to east into equal chains
# Each chain snakes down and up an even number of strips, so that it starts and ends at the north
# edge, where the scan ports are.
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set strip_width 60.0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set west [lindex $members 0 1]
  set east [lindex $members end 1]
  set strips [expr {max(2, 2 * int(ceil(($east - $west) / $strip_width / 2)))}]
  set width [expr {($east - $west) / $strips + 1e-6}]
  set ordered {}
  for {set strip [expr {$strips - 1}]} {$strip >= 0} {incr strip -1} {
    set in_strip {}
    foreach flop $members {
      if {min(int(([lindex $flop 1] - $west) / $width), $strips - 1) == $strip} {
        lappend in_strip $flop
      }
    }
    if {($strips - 1 - $strip) % 2 == 0} {
      lappend ordered {*}[lsort -real -decreasing -index 2 $in_strip]
    } else {
      lappend ordered {*}[lsort -real -increasing -index 2 $in_strip]
    }
  }
  lappend chains [lmap flop $ordered { lindex $flop 0 }]
}

# End no chain on a synchronizer's first stage
# Such a flop loads from another clock domain; an earlier flop of the chain takes its place at the end.
foreach chain_index [lsearch -all $chains *] {
  set chain [lindex $chains $chain_index]
  set last [expr {[llength $chain] - 1}]
  while {$last > 0} {
    set name [[lindex $chain $last] getName]
    set excluded 0
    foreach pattern $scan_end_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      break
    }
    incr last -1
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lset chains $chain_index $chain
}

# Find or make the net on a flop's output
proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Tell a tie cell, or a buffer behind one, from other drivers
proc holds_constant {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_tie*} $master]} {
    return 1
  }
  if {[string match {sg13g2_buf_*} $master]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [holds_constant [$pin getInst]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Stitch each chain from scan_in to scan_out
# The port leaves its old driver for the last flop of its chain. Only a driver that holds the RTL's
# constant goes with its net, so a hardened block's scan output stays connected for the level to chain on.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[holds_constant $driver]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan: chain $chain has [llength [lindex $chains $chain]] flops, from [[lindex $chains $chain 0] getName] to [[lindex $chains $chain end] getName]"
}
