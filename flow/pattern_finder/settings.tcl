# Partition settings, by stage

set design pattern_finder
set build_dir build/pattern_finder

# synthesis
set rtl_list flow/pattern_finder/rtl.f
set synth_period 12.475

# constraints, with the test pins free in the flow
set sdc_flow constraints/pattern_finder.flow.sdc

# floorplan
# Four partitions and three 40 um channels span the SRAM row above them.
set die_width 700.0
set core_margin {5.52 5.44}
set target_utilization 0.50
# Taps, the clock tree and repair take 7 to 10 points of the core after synthesis and scan.
set growth_points 0.085

# scan
set chain_count 4

# placement
set place_density 0.60
# Flops are taken in bands of this many rows, alternately west to east and back, when the chains are stitched.
set chain_band_rows 9
# reset tree: {cell loads} at the leaves and at each level above
set reset_tree_leaf {sky130_fd_sc_hd__buf_4 24}
set reset_tree_branch {sky130_fd_sc_hd__buf_8 6}
