# Final netlists of a level

# Read the final layout
read_db $::env(HANDOFF_DB)

# Write the netlist with supply pins
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)

# Write the plain netlist and the DEF again
# The recipe holds them to the flow's netlist and to the DEF that the sign-off run read.
write_verilog $::env(HANDOFF_WORK)/plain.v
write_def $::env(HANDOFF_WORK)/final.def
