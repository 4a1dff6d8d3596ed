# Netlist figures after synthesis

# Read the netlist
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/reports.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# Report area and banned cells
report_cell_area $::env(BUILD)/reports/1_synth_area.rpt
report_banned_cells $::env(BUILD)/reports/1_synth_banned.rpt
