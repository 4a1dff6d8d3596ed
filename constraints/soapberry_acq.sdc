# Top-level constraints, functional mode

# Create the core clock
create_clock -name clk -period 7.692 [get_ports clk]

# Create the AXI4-Lite clock after the divider
# It is defined on the output of the kit buffer that follows the divider register, because the tree
# builder cannot start a generated clock on the register's own output.
set divider_buffer [get_cells -hierarchical *clock_divider*u_buffer]
set divider_output [get_pins -of_objects $divider_buffer -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $divider_output

# Forward the AXI4-Lite clock on its port
create_generated_clock -name axi_aclk -source $divider_output -master_clock axi_clk -divide_by 1 \
  [get_ports axi_aclk]

# Create the front-end clock
create_clock -name fe_clk -period 12.219 [get_ports fe_clk]

# Set uncertainty
# Setup takes 3% of each period.
set_clock_uncertainty -setup 0.231 [get_clocks clk]
set_clock_uncertainty -setup 0.462 [get_clocks {axi_clk axi_aclk}]
set_clock_uncertainty -setup 0.367 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test mode off
# Test mode only moves the clock muxes and reset wrappers onto clk and the reset pins, and shift mode
# has its own file. Scan enable stays free, so that the scan paths are timed and repaired here too.
set_case_analysis 0 [get_ports test_mode]

# Model the channel processor's drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Limit the load on the chip buffers' read data
# The kit's Liberty writes the A_DOUT limit of 64 fF in farads under a picofarad unit, which no load
# meets; the pins are held to 0.064 pF, where their delay tables end.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Time the chip input against the front-end clock
set chip_inputs [get_ports {chip_valid chip_i* chip_q*}]
set front_end [at_mean_arrival fe_clk]
set_input_delay {*}$front_end -max 5.5 $chip_inputs
set_input_delay {*}$front_end -min 0.0 $chip_inputs

# Time the candidate stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.1 [get_ports cand_ready]
set_input_delay {*}$core -min 0.0 [get_ports cand_ready]
set_output_delay {*}$core -max 3.5 [get_ports {cand_valid cand_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {cand_valid cand_data*}]

# Time the AXI4-Lite port against the forwarded clock at its pin
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock axi_aclk -max 6.9 $axi_inputs
set_input_delay -clock axi_aclk -min 0.0 $axi_inputs
set_output_delay -clock axi_aclk -max 7.7 $axi_outputs
set_output_delay -clock axi_aclk -min 0.0 $axi_outputs

# Give the handshake opening one whole axi_clk cycle
# handshake_enable runs on clk and gates the five handshake outputs. It rises one clk edge after the slave
# releases its handshake registers, and that release waits for a clk edge that does not raise axi_clk, so
# the rise always comes at an axi_clk edge, together with the registers' first step. It falls only with
# the slave's reset, which clears those registers at the same time. A port therefore changes on this path
# only at an axi_clk edge, and the next axi_clk edge captures it. The handshake edge simulation holds every
# port change to an axi_aclk edge through each kind of reset, on the RTL and on the routed top with its
# delays. Shift mode runs axi_clk on clk and needs no exception.
set handshake_enable [get_cells -hierarchical *axi_slave*handshake_enable*]
set handshake_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set_multicycle_path -setup -start 2 -from $handshake_enable -to $handshake_outputs
set_multicycle_path -hold -start 1 -from $handshake_enable -to $handshake_outputs

# Time the scan ports against the core clock
# Scan enable is held low in this mode, so the ports get only a fifth of the core period outside. That
# leaves its tree 1.5 ns to reach the far slices within the slices' own input budget of 3.0 ns for scan
# enable, which they share with the reset.
set_input_delay {*}$core -max 1.5 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 1.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Bound the reset pins into their synchronizers
# The resets are asynchronous to every clock and enter only the first stage of a synchronizer, so each
# path gets at most one core period of delay, and hold has no meaning for it.
set reset_inputs [get_ports {rst_n fe_rst_n axi_rst_n}]
set_max_delay 7.692 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Bound the crossings to and from the front-end clock
# fe_clk is asynchronous to clk and axi_clk. Functionally only the chip FIFO crosses (Gray pointers into
# two-stage synchronizers, words read after their pointer), between fe_clk and clk. Scan enable is free in
# this mode, so the scan chains' steps between domains are timed too, and those reach axi_clk. One core
# period keeps the pointer bits within one capture cycle of each other and the words ahead of their
# pointer. Hold has no meaning across asynchronous clocks.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks {clk axi_clk}]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks {clk axi_clk}] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks {clk axi_clk}]
set_false_path -hold -from [get_clocks {clk axi_clk}] -to [get_clocks fe_clk]
