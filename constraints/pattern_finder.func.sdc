# pattern_finder, functional mode
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 12.475 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan test is off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so every flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_enable]

# port electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Budgets at ss: clk-to-q 0.8 ns, scan flop setup 0.7 ns, buffered wire 1.2 ns/mm over 0.3 mm below the slice, 1.6 mm across half the row, 0.95 mm to a neighbour; registered outputs keep 2.0 ns inside
set outside [at_mean_arrival clk]

# hits, from the top's hit registers below the slice
set_input_delay {*}$outside -max 1.2 [get_ports {hit_beat[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit_beat[*]}]

# phase, reset and configuration, from the top's registers near the row centre
set_input_delay {*}$outside -max 2.8 [get_ports {hit_first rst_n cfg_threshold[*] cfg_stretch[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit_first rst_n cfg_threshold[*] cfg_stretch[*]}]

# dead-time flags, from and to the neighbouring slices' registers
set_input_delay {*}$outside -max 3.2 [get_ports {dead_west_in[*] dead_east_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {dead_west_in[*] dead_east_in[*]}]
set_output_delay {*}$outside -max 10.1 [get_ports {dead_west_out[*] dead_east_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dead_west_out[*] dead_east_out[*]}]

# candidates, to the merge near the row centre
set_output_delay {*}$outside -max 10.1 [get_ports {candidate0[*] candidate1[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {candidate0[*] candidate1[*]}]

# scan chains, wired straight to the top's pins with their 5.6 and 6.2 ns budgets
set_input_delay {*}$outside -max 7.6 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 8.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
