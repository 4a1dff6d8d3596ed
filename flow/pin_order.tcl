# Pin order writer

# Take the package and the top module from the command line
# Usage: tclsh flow/pin_order.tcl rtl/acq_pkg.sv rtl/top/soapberry_acq.sv flow/pin_order.txt
lassign $argv package_file top_file order_file

# Read the package constants
# Widths in the port list may name them, so each is kept for expr.
set constants [dict create]
set handle [open $package_file]
foreach line [split [read $handle] \n] {
  if {[regexp {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $line -> name value]} {
    set value [regsub -all {\m([A-Z_][A-Z0-9_]*)\M} $value {[dict get $constants \1]}]
    dict set constants $name [expr [subst $value]]
  }
}
close $handle

# Read the ports of the top module
# Each port is declared alone on its line, with its direction and an optional [msb:lsb].
set width [dict create]
set direction [dict create]
set handle [open $top_file]
set text [read $handle]
close $handle
regexp {module\s+(\w+)[^(]*\((.*?)\);} $text -> top_name header
foreach line [split $header \n] {
  if {![regexp {^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)} $line -> port_direction range name]} {
    continue
  }
  set bits 1
  if {$range ne ""} {
    regexp {\[(.+):(.+)\]} $range -> msb lsb
    set msb [expr [subst [regsub -all {\m([A-Z_][A-Z0-9_]*)\M} $msb {[dict get $constants \1]}]]]
    set lsb [expr [subst [regsub -all {\m([A-Z_][A-Z0-9_]*)\M} $lsb {[dict get $constants \1]}]]]
    if {$lsb != 0} {
      error "port $name does not count from bit 0"
    }
    set bits [expr {$msb + 1}]
  }
  dict set width $name $bits
  dict set direction $name $port_direction
}

# Order the ports from west to east
# The groups and their order are those of the interface specification, section Pin order.
set order {
  clk rst_n axi_rst_n axi_aclk
  s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_awprot
  s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp
  s_axi_arvalid s_axi_arready s_axi_araddr s_axi_arprot
  s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
  fe_clk fe_rst_n chip_valid chip_i chip_q
  cand_valid cand_ready cand_data
  test_mode scan_en scan_in scan_out
}

# Check that the order and the port list agree
foreach name $order {
  if {![dict exists $width $name]} {
    error "$name is in the pin order but not a port of $top_name"
  }
}
dict for {name bits} $width {
  if {$name ni $order} {
    error "port $name of $top_name has no place in the pin order"
  }
}

# Write every bit, buses most significant bit first
set handle [open $order_file w]
puts $handle "# Pin order of $top_name, north edge, west to east"
puts $handle "# Written by flow/pin_order.tcl from the port list of $top_file; do not edit."
set count 0
foreach name $order {
  set bits [dict get $width $name]
  if {$bits == 1} {
    puts $handle "$name [dict get $direction $name]"
    incr count
    continue
  }
  for {set bit [expr {$bits - 1}]} {$bit >= 0} {incr bit -1} {
    puts $handle "$name\[$bit\] [dict get $direction $name]"
    incr count
  }
}
close $handle
puts "pin order: $count pins of $top_name written to $order_file"
