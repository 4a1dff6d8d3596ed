# Slice constraints, functional mode

# Create the core clock
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.231 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test mode off
# Test mode only changes which reset and clock sources the wrappers select, and shift mode has its own file.
set_case_analysis 0 [get_ports test_mode]

# Collect ports by kind
set clock_ports [get_ports clk]
set data_inputs [get_ports [list bc_valid bc_first bc_chip* ctl_start ctl_slot* ctl_first ctl_last \
                                  cfg_step* cfg_scale* list_read scan_in*]]
set wide_inputs [get_ports [list rst_n scan_en]]
set data_outputs [all_outputs]

# Model the top's repeater registers as drivers and its capture registers as loads
# Each slice port is driven or read by a register of the top standing right above the slice, through a
# buffer. The clock comes from a leaf buffer of the top's tree.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $data_inputs $wide_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_load 0.02 $data_outputs

# Limit the load on the SRAM read data
# The kit's Liberty writes the A_DOUT limit of 64 fF in farads under a picofarad unit, which no load
# meets; the pins are held to 0.064 pF, where their delay tables end.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# Share each period between the top and the slice
# The broadcast gives each stage one cycle. The top spends its share on clock-to-output of its repeater
# register and on the wire through its strip, the slice only on the path from its edge to the input
# register in its north band, so the top takes 60% of the period on inputs and outputs alike.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.6 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 4.6 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Give the reset and scan enable trees most of the period
# Both reach every flop of the slice, so their trees cross the whole outline. The top drives each from
# one register through its own tree over the strip, which takes 40% of the period.
set_input_delay {*}$outside -max 3.0 $wide_inputs
set_input_delay {*}$outside -min 0.1 $wide_inputs
