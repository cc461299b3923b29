# correlator, scan shift
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
# In shift both clocks run at 25 MHz from the same generator with aligned edges, so paths between the two are timed as synchronous.
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan test is on throughout shift, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift is on, so every flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_enable]

# port electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
# The SRAM view limits addr and wmask to 0.04 ns, which no cell meets. The flow reads a copy without it, and these pins are held to 1.0 ns with every other net.
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# clk interfaces, 16 ns in and out at every pin
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 16.0 [get_ports {hit_data[*] hit_first}]
set_input_delay {*}$core -min 0.0 [get_ports {hit_data[*] hit_first}]

set_input_delay {*}$core -max 16.0 [get_ports {anode_stub[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {anode_stub[*]}]
set_input_delay {*}$core -max 16.0 [get_ports l1a]
set_input_delay {*}$core -min 0.0 [get_ports l1a]

set_output_delay {*}$core -max 16.0 [get_ports {correlated_stub[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {correlated_stub[*]}]

set_output_delay {*}$core -max 16.0 [get_ports {readout_data[*] readout_valid readout_last}]
set_output_delay {*}$core -min 0.0 [get_ports {readout_data[*] readout_valid readout_last}]
set_input_delay {*}$core -max 16.0 [get_ports readout_ready]
set_input_delay {*}$core -min 0.0 [get_ports readout_ready]

# Chains 0 to 22 run on clk, chain 23 on axi_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 16.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 16.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

# axi_clk interfaces
set control [at_mean_arrival axi_clk]

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$control -max 16.0 $axi_inputs
set_input_delay {*}$control -min 0.0 $axi_inputs
set_output_delay {*}$control -max 16.0 $axi_outputs
set_output_delay {*}$control -min 0.0 $axi_outputs

set_input_delay {*}$control -max 16.0 [get_ports {scan_in[23]}]
set_input_delay {*}$control -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$control -max 16.0 [get_ports {scan_out[23]}]
set_output_delay {*}$control -min 0.0 [get_ports {scan_out[23]}]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$control 0.0 [get_ports axi_rst_n]
# Both resets are asynchronous at the pins, so their paths into the synchronizers (and past them in scan test) are bounded to one clk period.
# In shift the bypass carries rst_n on to every flop's reset, in the partitions too. The bound counts
# from the mean clock arrival, so about 6.8 ns at ss are left for the wire and both levels' reset
# trees. The partition builds its reset as a balanced tree for that reason; left to repair, it was a
# chain of up to 14 buffers and missed by 2.47 ns in flat timing (run record Own checks on the first
# routed design).
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# The asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
