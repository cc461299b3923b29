# Timing view of the placed partition at one corner, and its abstract
source flow/common/settings.tcl
source flow/pattern_finder/settings.tcl
source flow/common/open.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)

# One corner a session, since with several loaded the fast view takes the slow clock-to-output.
read_libraries [list $corner]
read_db $build_dir/5_place.odb

# write_timing_model counts the clock port's driving cell into every arc, so the view is timed from
# a copy of the SDC, with the files that it sources, less set_driving_cell.
proc without_drivers {sdc} {
    set file [open $sdc]
    set lines {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^source (constraints/\S+)} $line -> nested]} {
            lappend lines [without_drivers $nested]
        } elseif {![string match set_driving_cell* $line]} {
            lappend lines $line
        }
    }
    close $file
    return [join $lines "\n"]
}
set model_sdc $build_dir/views_$corner.sdc
set copy [open $model_sdc w]
puts $copy [without_drivers $sdc_flow]
close $copy
read_timing $model_sdc
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
