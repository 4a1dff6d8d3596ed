# Top-level clock tree

# Read the placed top at the slow and fast corners
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
source $::env(LEVEL_FLOW)/modes.tcl
read_db $::env(BUILD)/3_place.odb
read_sdc -mode func $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
# Read timing as sign-off does: the cells' tables on the wires, with no terms for coupling
set_signoff_aim -plain

# Keep each port's buffer
# Sign-off asks for a buffer between each switching port and the logic behind it, and under the table
# reading setup repair takes out a port's lone buffer where it does not pay.
set_opt_config -keep_port_buffers 1

# Leave out the cures of crosstalk
# Sign-off sets no limit on noise, and sharpening every edge into and over the slices and chip buffers
# took about 2,000 buffers, which crowded the strip's routes past their capacity.
set_signoff_parts -noise_cures 0
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]

# Clock the chip buffers ahead of the registers
# The tree builds the latency set on their pins as skew and then removes it. The slices need no such
# setting: their Liberty views carry the latency of their own trees, and the tree gives their clock pins
# that much lead, so that their registers are clocked with the top's.
set sram_clock_pins [get_pins -hier */A_CLK]
set slice_clock_pins [get_pins u_slice*/clk]
set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins

# Build the tree
# The fan-out limit of 8 binds clock nets too, so no leaf drives more than 8 pins. The leaves take the
# cell that the settings name for the load of one cluster.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -latency_as_skew -no_timing -sink_clustering_buffer $clock_leaf_cell
unset_clock_latency $sram_clock_pins

# Time the ports against the tree
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_tree $::env(BUILD)/reports/4_cts_clock.rpt [concat $sram_clock_pins $slice_clock_pins]

# Delay the divider's scan step by hand
# The divider register sits in a scan chain, so its output also feeds the next flop's scan input, and
# the tree builder buffered that load with the clock. The divider is clocked early to line axi_clk up
# with clk, so in shift mode that step misses hold, and hold repair leaves it alone because it hangs on
# the clock. Buffers are added one at a time until it meets the hold margin at both corners.
set frontier {}
foreach inst [$block getInsts] {
  if {[string match *clock_divider* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend frontier [$inst findITerm Q]
  }
}
set data_pins {}
while {[llength $frontier]} {
  set next {}
  foreach driver $frontier {
    foreach load [[$driver getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[string match clkbuf* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next $output
          }
        }
      } elseif {[[$load getMTerm] getName] in {D SCD}} {
        lappend data_pins $load
      }
    }
  }
  set frontier $next
}
set index 0
foreach pin $data_pins {
  set load [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  while {1} {
    set slack [tcl::mathfunc::min {*}[lmap path [find_timing_paths -to $load -path_delay min -scenes {shift_slow shift_fast}] {
      get_property $path slack
    }]]
    if {$slack >= $hold_margin || $index >= 16} {
      break
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $load -buffer_name divider_scan_$index -net_name divider_scan_$index
    estimate_parasitics -placement
    incr index
  }
  puts [format "cts: %s/%s takes the divider through %d buffers, hold slack %.3f ns in shift mode" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $index $slack]
}

# Repair fan-out and slew of the reset and scan enable trees, with slew kept under the limits by a margin
repair_design -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $setup_margin_cts
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners in both modes with buffers
# Delay gates are barred, so hold repair pads with buffers, only at endpoints under the margin and only
# up to it; the repair after routing mends what the estimate missed.
set cells_before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
estimate_parasitics -placement
check_placement
report_hold_buffers $::env(BUILD)/reports/4_cts_hold_buffers.rpt $cells_before

# Report and save
report_utilization $::env(BUILD)/reports/4_cts_utilization.rpt
report_cell_area $::env(BUILD)/reports/4_cts_area.rpt
report_banned_cells $::env(BUILD)/reports/4_cts_banned.rpt
report_corner_timing $::env(BUILD)/reports/4_cts_timing.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $::env(BUILD)/reports/4_cts_electrical.rpt
write_db $::env(BUILD)/4_cts.odb
write_def $::env(BUILD)/4_cts.def
