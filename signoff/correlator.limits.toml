# Correlator top level: the specification's targets
kind = "block"
kit = "sky130hd"
cells = 15000                      # top's own cells, the specification's estimate

[timing]
max_delay_ns = 12.475              # bound on the asynchronous reset inputs

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.475                 # 80.16 MHz core
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 24.95                  # 40.08 MHz control, derived and synchronous
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.37]

# port budgets, functional mode
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "anode_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "correlated_*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "readout_ready"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "readout_*"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 11.2]
output_ns = [0.0, 11.2]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% per rail

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 10.8   # 6 mA on VPWR at 1.80 V

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_crossing"
max = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 15

# outline at RTL freeze: the macro rows as routed (2,836,055 um2 with channels and gaps)
# and 44% utilization of the top's 182,333 um2 of standard cells
[[goal]]
figure = "die_area_um2"
max = 3251000
