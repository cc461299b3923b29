# pattern_finder, scan shift
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan test is on throughout shift.
set_case_analysis 1 [get_ports test_mode]
# Shift is on, so every flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_enable]

# port electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Budgets as in functional mode, at ss: clk-to-q 0.8 ns, scan flop setup 0.7 ns, buffered wire 1.2 ns/mm over 0.3 mm below the slice, 1.6 mm across half the row, 0.95 mm to a neighbour; registered outputs keep 2.0 ns inside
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

# candidates, to the merge near the row centre. Revised once from 10.1 ns after flat timing of both
# routed levels showed the end slices' candidates missing by up to 0.19 ns at the merge (run record
# Partition budgets, first record): the slice now has 1.7 ns from its clock to these pins. Frozen.
set_output_delay {*}$outside -max 10.4 [get_ports {candidate0[*] candidate1[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {candidate0[*] candidate1[*]}]

# scan chains, wired straight to the top's pins with their 16 ns budget
set_input_delay {*}$outside -max 18.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
