# Synthesis of one level

# Pin the thread count
set_thread_count $::env(THREADS)

# Read the slow corner
# Standard cells come first, since the first library sets the units.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef $::env(SYNTH_LEF)
flow_source $::env(PLATFORM)/setRC.tcl

# Bar cells
# The kit update bans the cells of the shared list, so the design is built without them and the ECO
# stays small. Flops map to the plain resettable flop with one output, which scan later swaps one for one.
source $::env(FLOW_COMMON)/banned_cells.tcl
set_dont_use [concat $banned_cells {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sighold sg13g2_lgcp_1
}]

# Read the design
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach folder $::env(SYNTH_INCLUDE) {
  lappend rtl_options -include $folder
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Keep registers as the source names them
# The sign-off register check pairs flops with the RTL by name, so constant and equal registers stay,
# and every register stores its own value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize
report_results
report_results > $::env(SYNTH_REPORTS)/1_synth_results.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/1_synth_cells.rpt
report_estimate > $::env(SYNTH_REPORTS)/1_synth_estimate.rpt
report_checks -path_count 4 > $::env(SYNTH_REPORTS)/1_synth_paths.rpt
write_netlist $::env(SYNTH_OUT)
