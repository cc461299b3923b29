# Top-level settings, by stage

set design correlator
set build_dir build/correlator

# Timing follows the clear and preset arcs of the flops, so that the control reset's clears of the
# configuration registers are timed into their clk-domain readers in every stage's repair.
set sta_preset_clear_arcs_enabled 1

# synthesis
set rtl_files [lsort [glob rtl/*.sv]]
set synth_period 12.475
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
# The flow reads a copy of the SRAM abstract with a gate area on each input (scripts/sram_lef.sh).
set sram_lef build/sram/$sram.lef
set sram_lib_typical $sram_dir/lib/${sram}_TT_1p8V_25C.lib
# The SRAM view's 0.04 ns limit on its inputs stops repair at the slow corner, so the flow reads a copy
# without it (scripts/sram_lib.sh), at both corners.
set sram_lib build/sram/${sram}_TT_1p8V_25C.lib

# partition views
set partition pattern_finder
set partition_dir [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/pattern_finder/final"}]
set partition_lef $partition_dir/pattern_finder.lef
set partition_libs [dict create ss $partition_dir/pattern_finder_ss.lib ff $partition_dir/pattern_finder_ff.lib]
# The partition's views are written for the transition that the top delivers at its clock pin
# (flow/pattern_finder/clock_pin.tcl), and beside them with an ideal edge there. The stages up to
# the clock trees read the ideal-edge ones (tree.tcl gives the reason), and set
# partition_ideal_edge before they read the libraries (libraries.tcl).
set partition_ideal_dir [expr {[info exists ::env(PARTITION_IDEAL_VIEWS)] ? $::env(PARTITION_IDEAL_VIEWS) : "$partition_dir/ideal"}]
set partition_latency_file build/pattern_finder/final/register_latency.tcl
set partition_ideal_libs [dict create ss $partition_ideal_dir/pattern_finder_ss.lib ff $partition_ideal_dir/pattern_finder_ff.lib]

# constraints
set sdc_flow constraints/correlator.flow.sdc

# floorplan, with each strip's logic found by its instances
set strip_modules {
    south {u_hit_input u_candidate_merge u_anode_window u_coincidence u_record_builder u_stream_slice}
    band {u_readout_buffer}
    north {u_control}
}
set target_utilization 0.44
# Repair, port buffers and the scan enable's buffers add about 40% to the cell area after scan, measured
# on the placed top level: its nets cross the die and the partition row.
set placed_growth 0.40
set partition_channel 40
set sram_channel 60
set sram_gap 20
# The gap between the two pairs carries the control registers' wiring to the band and the south strip,
# which overflowed 20 um in global routing.
set sram_middle_gap 60
set north_strip_min 40
# A strip is also as high as its horizontal wiring needs. The routed trials needed about 400 met1 and
# met3 tracks across the south strip and 280 across the band where their logic is densest: with less,
# the global router ran its wires straight over the partitions and SRAMs. The top's layer adjustments
# leave about 2.4 usable tracks per um of height.
set strip_tracks {south 460 band 280 north 0}
set tracks_per_um 2.4
set gcell 6.9
set sram_top_offset 0.8
set pin_pitch 1.84
# Lanes free of fences for the buffers that join no group: rows along each fence's long edges,
# and narrow gaps across each fence at a fixed pitch.
set lane_rows 2
set lane_width 9.2
set lane_pitch 147.2

# scan: chains 0 to 15 are the partitions' own and pass through them
set clk_chains {16 17 18 19 20 21 22}
set axi_chains {23}

# placement
# Low, so that the strips' logic spreads along them and its wiring with it.
set place_density 0.40
# sites and rows
set legalize_displacement {2000 300}

# power grid
set top_strap_width 3.2
set top_strap_pitch 27.2
