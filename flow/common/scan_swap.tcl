# Scan flop swap

# Replace every plain flop by its scan twin under the same name
# The twin has two more pins, so the flop is made anew and its nets are joined again: clock, reset,
# data and output as before, the scan enable to the scan_en port. The chains are stitched after
# global placement.
set block [ord::get_db_block]
set scan_twin [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master_name]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D RESET_B Q} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets $pin $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[string match {sg13g2_*df*} $master_name] && ![string match {sg13g2_sdf*} $master_name]} {
    lappend left_plain [$inst getName]
  }
}
puts "scan: swapped $swapped flops"
if {[llength $left_plain]} {
  error "scan: flops without a scan twin: [lrange $left_plain 0 9]"
}
