# Partition floorplan
source flow/common/settings.tcl
source flow/pattern_finder/settings.tcl
source flow/common/open.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_libraries {ss ff}
read_verilog $build_dir/1_synth.v
link_design $design
read_timing $sdc_flow
set block [ord::get_db_block]
set db [ord::get_db]

# One tie cell for each load, ahead of remove_buffers, since a tie can drive buffers that feed several outputs.
repair_tie_fanout -separation 1 $tie_cell/HI
repair_tie_fanout -separation 1 $tie_cell/LO

# synthesis buffers, rebuilt by repair after placement
remove_buffers

# core from the area after scan
set synth_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set synth_area [expr {$synth_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    }
}
set core_area [expr {($synth_area + $scan_area) / ($target_utilization - $growth_points)}]

set site_width [expr {[[$db findMaster $tap_cell] getWidth] / 1e3}]
set row_height [expr {[[$db findMaster $tap_cell] getHeight] / 1e3}]
lassign $core_margin margin_x margin_y
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "synthesized %.0f um2, scan adds %.0f um2, core %.2f x %.2f um for %.0f%% after placement" \
    $synth_area $scan_area $core_width $core_height [expr {100 * $target_utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

dict for {layer pitches} $tracks {
    lassign $pitches x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Signal pins on the south edge at one pitch, in the port order of the netlist and bit order within a bus,
# so that hit_beat runs west to east with the other ports beside it.
set netlist [open $build_dir/1_synth.v]
regexp "module $design\\((\[^)\]*)\\)" [read $netlist] -> header
close $netlist
set pins {}
foreach port [split [string map {" " ""} $header] ","] {
    set bits {}
    foreach bit [get_ports $port] { lappend bits [get_full_name $bit] }
    lappend pins {*}[lsort -dictionary $bits]
}

lassign [dict get $tracks $pin_layer_vertical] track_offset track_pitch
set pin_pitch [expr {floor(($die_width - 2 * $margin_x) / ([llength $pins] - 1) / $track_pitch) * $track_pitch}]
set first_pin [expr {$die_width / 2 - $pin_pitch * ([llength $pins] - 1) / 2}]
set first_pin [expr {$track_offset + round(($first_pin - $track_offset) / $track_pitch) * $track_pitch}]
set x $first_pin
foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list [format %.3f $x] 0] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
puts [format "%d signal pins on the south edge at %.2f um, from %s at x = %.2f to %s" \
    [llength $pins] $pin_pitch [lindex $pins 0] $first_pin [lindex $pins end]]

report_stage 2_floorplan
write_db $build_dir/2_floorplan.odb
