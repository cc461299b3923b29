name,figure,value
correlator,bench_cycles_per_crossing,2
correlator,bench_latency_cycles,13
correlator,cell_area_um2,197870
correlator,core_area_um2,3.79085e+06
correlator,die_area_um2,3.79085e+06
correlator,excepted_endpoints,1246
correlator,exceptions,8
correlator,hold_slack_ns,0.060542
correlator,max_delays_ns,12.475
correlator,period_ns,12.475
correlator,power_mw,121.127
correlator,setup_slack_ns,0.279629
correlator,synth_cells,8874
correlator,timed_endpoints,14014
correlator,wire_length_um,1.53499e+06
correlator_eco,bench_cycles_per_crossing,2
correlator_eco,bench_latency_cycles,13
correlator_eco,cell_area_um2,194353
correlator_eco,core_area_um2,3.79085e+06
correlator_eco,die_area_um2,3.79085e+06
correlator_eco,excepted_endpoints,1304
correlator_eco,exceptions,8
correlator_eco,hold_slack_ns,0.007366
correlator_eco,max_delays_ns,12.475
correlator_eco,period_ns,12.475
correlator_eco,power_mw,120.958
correlator_eco,setup_slack_ns,0.072939
correlator_eco,synth_cells,8874
correlator_eco,timed_endpoints,14043
correlator_eco,wire_length_um,1.58592e+06
pattern_finder,bench_cycles_per_crossing,2
pattern_finder,bench_latency_cycles,13
pattern_finder,cell_area_um2,177054
pattern_finder,core_area_um2,367117
pattern_finder,die_area_um2,380800
pattern_finder,excepted_endpoints,0
pattern_finder,exceptions,4
pattern_finder,hold_slack_ns,0.05029
pattern_finder,period_ns,12.475
pattern_finder,power_mw,10.7993
pattern_finder,setup_slack_ns,0.221775
pattern_finder,synth_cells,15749
pattern_finder,timed_endpoints,12074
pattern_finder,wire_length_um,653590
