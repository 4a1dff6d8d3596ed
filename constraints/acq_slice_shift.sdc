# Slice constraints, scan shift mode

# Create the shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the chains in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Collect ports by kind
set clock_ports [get_ports clk]
set data_inputs [get_ports [list bc_valid bc_first bc_chip* ctl_start ctl_slot* ctl_first ctl_last \
                                  cfg_step* cfg_scale* list_read scan_in*]]
set data_outputs [all_outputs]

# Model the top's registers as drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_load 0.02 $data_outputs

# Limit the load on the SRAM read data
# The kit's Liberty writes the A_DOUT limit of 64 fF in farads under a picofarad unit, which no load
# meets; the pins are held to 0.064 pF, where their delay tables end.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# Share each period between the top and the slice
# The top's share is 60% of the period, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 24.0 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 24.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Give the reset tree most of the period
set wide_inputs [get_ports rst_n]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $wide_inputs
set_input_delay {*}$outside -max 16.0 $wide_inputs
set_input_delay {*}$outside -min 0.1 $wide_inputs
