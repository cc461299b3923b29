# Pattern finder partition: the specification's targets
kind = "block"
kit = "sky130hd"
cells = 17000                      # the specification's estimate

[timing]
max_delay_ns = 12.475

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.475                 # 80.16 MHz core
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.37]

[limits]
ir_drop_pct = 1.0                  # partition's share of the 3% per rail

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# outline at RTL freeze: 50% utilization of the routed partition's standard cells, with its core margin
[[goal]]
figure = "die_area_um2"
max = 381000
