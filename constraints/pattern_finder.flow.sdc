# pattern_finder, as the flow times it
source constraints/pattern_finder.func.sdc

# The flow leaves both test pins free, so that repair buffers the scan enable and the shift paths are timed too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_enable]

# test pins, from the top like the configuration
set_input_delay {*}[at_mean_arrival clk] -max 2.8 [get_ports {test_mode scan_enable}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {test_mode scan_enable}]
