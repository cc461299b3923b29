# Flow settings shared by both levels, by stage

# kit
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set cell_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set corner_libs [dict create \
    ss $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set slow_lib [dict get $corner_libs ss]
set thread_count 4

# synthesis
# Only dfrtp and dfxtp have the scan twins that the scan stage swaps in.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfstp_* sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}
set synth_dont_use [concat $dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__clk*
}]
set abc_driver sky130_fd_sc_hd__buf_2
set abc_load_ff 15
set tie_cell sky130_fd_sc_hd__conb_1

# floorplan
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer_vertical met2
# x offset, x pitch, y offset and y pitch of each layer's tracks
set tracks {
    li1  {0.23 0.46 0.17 0.34}
    met1 {0.17 0.34 0.17 0.34}
    met2 {0.23 0.46 0.23 0.46}
    met3 {0.34 0.68 0.34 0.68}
    met4 {0.46 0.92 0.46 0.92}
    met5 {1.70 3.40 1.70 3.40}
}
set pin_size {0.28 1.0}

# scan
set scan_twins {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
}
set max_chain_length 700

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.14

# placement
set signal_layers met1-met4
set clock_layers met3-met4
# Left and right padding keeps conb_1 off the cells that break npc.2 beside it.
set tie_padding 1
