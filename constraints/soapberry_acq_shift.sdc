# Top-level constraints, scan shift mode

# Create the shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Forward it on axi_aclk
# In test mode the AXI clock mux puts clk itself on axi_aclk, so the port is a clock output, not data.
create_generated_clock -name axi_aclk -source [get_ports clk] -divide_by 1 [get_ports axi_aclk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the chains in shift
# Test mode moves both clock muxes onto clk and every reset wrapper onto its pin, so clk is the only
# clock source.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Model the tester's drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Limit the load on the chip buffers' read data
# The kit's Liberty writes the A_DOUT limit of 64 fF in farads under a picofarad unit, which no load
# meets; the pins are held to 0.064 pF, where their delay tables end.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# Collect the timed ports
# fe_clk reaches only its clock mux, which test mode turns away from it.
set data_inputs [get_ports -filter "direction == input" {rst_n fe_rst_n axi_rst_n chip_* cand_ready s_axi_* scan_in*}]
set data_outputs [get_ports -filter "direction == output" {cand_* s_axi_* scan_out*}]

# Give the tester a quarter of the shift period at each edge
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 10.0 $data_inputs
set_input_delay {*}$core -min 0.0 $data_inputs
set_output_delay {*}$core -max 10.0 $data_outputs
set_output_delay {*}$core -min 0.0 $data_outputs
