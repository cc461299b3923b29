# Mending trial outside the flow (run record Release 11.0 build, Mending the last violations).
# Run from the repository root with build/ holding the route stage's database; settings by environment.
# trial outside the flow: a fresh session on the failed route, nothing taken out, router options from DRT_ARGS
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)
set start [clock seconds]
source flow/correlator/libraries.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_end_iter $::env(ITERS) {*}$::env(DRT_ARGS)
puts "trial: done [expr {[clock seconds] - $start}] s"
write_db $out/fixed.odb
