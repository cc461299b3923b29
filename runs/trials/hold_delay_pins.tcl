# Trial, not in the flow: hold delay cells beside the register data pins that the ECO round's hold
# repair leaves below its margin, judged on the routed top's extracted wires without routing.
# Reads build/correlator/8_route.odb and its SPEF, runs the first ECO round's repair_timing -hold as
# eco.tcl does, then hold_delay_pins, and prints hold at ss and ff after each. Nothing is written.
# Run from the project's root: make build/kit/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef,
# then env PDK_ROOT=$PWD/build/kit openroad -no_init -no_splash -exit runs/trials/hold_delay_pins.tcl
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
set_thread_count $thread_count
source flow/correlator/libraries.tcl
read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_timing $sdc_flow
set_dont_use $dont_use
foreach corner {ss ff} { read_spef -corner $corner $build_dir/8_route_$corner.spef }
set_port_reference
set eco_out trial
proc hold_figures {tag} {
    puts [format "%s: hold WNS %.3f ns at ss, %.3f ns at ff" $tag [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
}
hold_figures "routed"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
hold_figures "after repair_timing -hold"
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3

# Hold delay cells beside register data pins that the resizer's hold repair leaves below the margin.
# In c1da8ab's first ECO round the repair found 107 endpoints and left the worst at ff where it stood
# (-0.317 ns, u_coincidence/_1734_/Q into the scan input u_hit_input/_1580_/SCD); sign-off of b6a4ce2's
# build, after all five rounds, has that path at -0.599 ns at ss and -0.321 ns at ff. The resizer's
# published source (RepairHold.cc) backs out a hold buffer whose insertion slows the driver's edge, or
# lowers the design's worst setup slack while it is below the setup margin, which with the test pins
# free it is; whether either holds the repair back here has not been read. A delay cell here sits
# beside the register, so the driver's routed net keeps its course to it and only a short net is new.
# A pin gets one only where its setup slack, with the test pins free, has room for the cell's delay at
# ss; the pass repeats, up to `chain` cells a pin, while pins stay below the margin. Run once on the
# routed partition with a margin of 0.12 ns, the second pass found more pins below it than the first
# (1,997 against 1,734): the drivers' nets are timed again from placement estimates once a load moves
# off them, which the trial must be read for.
proc hold_delay_pins {margin cell chain setup_room} {
    global eco_out
    set index 0
    for {set pass 0} {$pass < $chain} {incr pass} {
        set pins {}
        set skipped {}
        # The endpoints' names first: a pin's slack query searches again and frees the paths found.
        set ends [lmap path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin] {get_full_name [get_property $path endpoint]}]
        foreach name $ends {
            # register data and scan pins only: ports, asynchronous pins, gating checks and the
            # partitions' pins are left to the resizer
            if {![regexp {^(.+)/(D|SCD|SCE|DE)$} $name -> inst_name]} continue
            set cell_ref [get_property [get_cells $inst_name] ref_name]
            if {![regexp {^sky130_fd_sc_hd__(s?dfx|s?dfr|s?dfs|s?dfb|e?dfx|sedf)} $cell_ref]} continue
            set setup [get_property [get_pins $name] slack_max]
            if {$setup < $setup_room} { lappend skipped [format "%s (setup %.3f ns)" $name $setup]; continue }
            lappend pins [list $name $inst_name]
        }
        puts [format "%s: hold delay pass %d: %d register pins below %.3f ns get a %s, %d left for their setup: %s" \
            $eco_out $pass [llength $pins] $margin $cell [llength $skipped] [lrange $skipped 0 4]]
        if {![llength $pins]} break
        foreach row $pins {
            lassign $row name inst_name
            set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
            if {$inst eq "NULL"} { error "hold_delay_pins: no instance $inst_name" }
            set box [$inst getBBox]
            set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
                -buffer_name hold_delay_${eco_out}_$index -net_name hold_delay_net_${eco_out}_$index
            incr index
        }
    }
    return $index
}

puts "[hold_delay_pins $eco_hold_margin sky130_fd_sc_hd__dlygate4sd3_1 3 2.0] delay cells"
hold_figures "after hold_delay_pins"
