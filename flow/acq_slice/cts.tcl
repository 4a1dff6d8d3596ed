# Slice clock tree

# Read the placed slice at the slow and fast corners
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(LEVEL_FLOW)/settings.tcl
read_db $::env(BUILD)/3_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
# Read timing as sign-off does: the cells' tables on the wires, with no terms for coupling
set_signoff_aim -plain

# Keep each port's buffer
# Sign-off asks for a buffer between each switching port and the logic behind it, and under the table
# reading setup repair takes out a port's lone buffer where it does not pay.
set_opt_config -keep_port_buffers 1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Clock the SRAMs ahead of the registers
# A read takes 6.42 ns of the 7.692 ns period, so the SRAM clock pins take an earlier branch. The tree
# builds the latency set on their pins as skew and then removes it; the lead it gives shrinks with the
# cell delays at the fast corner, where it still covers the SRAM input hold time.
set sram_clock_pins [get_pins -hier */A_CLK]
set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins

# Build the tree
# The fan-out limit of 8 binds clock nets too, so no leaf drives more than 8 pins. The four gated
# branches are balanced against the free registers within the skew bound.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -latency_as_skew -no_timing
unset_clock_latency $sram_clock_pins

# Time the ports against the tree
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $::env(BUILD)/reports/4_cts_clock.rpt $sram_clock_pins

# Repair setup
repair_timing -setup -setup_margin $setup_margin_cts
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners with buffers
# Delay gates are barred, so hold repair pads with buffers, only at endpoints under the margin and only
# up to it; the repair after routing mends what the estimate missed.
set cells_before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
estimate_parasitics -placement
report_hold_buffers $::env(BUILD)/reports/4_cts_hold_buffers.rpt $cells_before

# Report and save
report_utilization $::env(BUILD)/reports/4_cts_utilization.rpt
report_cell_area $::env(BUILD)/reports/4_cts_area.rpt
report_banned_cells $::env(BUILD)/reports/4_cts_banned.rpt
report_corner_timing $::env(BUILD)/reports/4_cts_timing.rpt
write_db $::env(BUILD)/4_cts.odb
write_def $::env(BUILD)/4_cts.def
