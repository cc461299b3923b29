# Flow settings shared by both levels from the clock tree on, by stage
# They stay out of settings.tcl, so that a change here leaves synthesis and placement as they are.

# legalisation
# and2_0 draws its npc 0.16 um inside its edge, which breaks npc.2 beside a cell whose npc reaches the edge,
# so it gets a free site each side, as conb_1 does.
set npc_padded_cells {sky130_fd_sc_hd__and2_0}

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# global route
# Per-layer adjustments in place of a flat 0.2 leave met1 to the cells' pins and halve detailed routing.
set layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_iterations 5

# fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# extraction and stream-out
set rcx_rules [dict create \
    ss $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    tt $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    ff $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set cell_gds $cell_dir/gds/sky130_fd_sc_hd.gds
