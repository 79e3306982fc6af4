# Channel group, scan shift mode

# Shift clock
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test mode on
# Shift holds scan_mode and scan_en high, which opens every clock gate and
# takes rst_n straight from its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Transition limits
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port at a quarter of the shift period
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
