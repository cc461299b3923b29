# Mending trial outside the flow (run record Release 11.0 build, Mending the last violations): a
# new session on the failed route, the wires of the signal nets named in its violations taken out.
# Run from the repository root with build/ holding the route stage's database; it wrote to a scratch folder.
# trial outside the flow: rip only the violation nets of the failed route and route them again in a fresh session
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
set_thread_count 14
set start [clock seconds]
source flow/correlator/libraries.tcl
read_db $build_dir/8_route_failed.odb
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] { if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired } }
puts "trial: $wired signal nets with wires"
set names {}
set f [open $build_dir/reports/8_route.drc.rpt]
foreach {- n} [regexp -all -inline {net:(\S+)} [read $f]] { lappend names [string map {\\ ""} $n] }
close $f
set names [lsort -unique $names]
set taken 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "trial: no net $name"; continue }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr taken; puts "trial: rip $name" }
}
puts "trial: $taken nets ripped"
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1 -droute_end_iter 12
puts "trial: done [expr {[clock seconds] - $start}] s"
write_db $::env(OUT)/fixed.odb
