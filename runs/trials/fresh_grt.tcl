# Probe outside the flow (run record Release 11.0 build, ECO rounds): a new global route from scratch of
# the global-routed database of ed301ea's flow (7_grt.odb, diodes in place), with the number of signal nets
# whose pins all lie in the south strip and whose guides reach above y 400 um, before and after, and the
# functional slack. Run from the repository root with build/ holding that database; it writes its
# congestion report to a scratch folder.
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
set_thread_count 4
source flow/correlator/libraries.tcl
read_db build/correlator/7_grt.odb
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
proc detours {} {
  set b [ord::get_db_block]; set n 0
  foreach net [$b getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pmax 0
    foreach t [$net getITerms] { set y [[$t getBBox] yMax]; if {$y > $pmax} {set pmax $y} }
    foreach t [$net getBTerms] { set y [[$t getBBox] yMax]; if {$y > $pmax} {set pmax $y} }
    if {$pmax > 200000} continue
    set ymax 0
    foreach g [$net getGuides] { set y [[$g getBox] yMax]; if {$y > $ymax} { set ymax $y } }
    if {$ymax > 400000} { incr n }
  }
  return $n
}
estimate_parasitics -global_routing
set_port_reference
report_functional probe_7grt
puts "detoured south strip nets in 7_grt guides: [detours]"
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $::env(REPORT)
set overflow 0
set f [open $::env(REPORT)]; foreach {m v} [regexp -all -inline {overflow:(\d+)} [read $f]] { incr overflow $v }; close $f
puts "fresh route overflow: $overflow; detoured south strip nets: [detours]"
estimate_parasitics -global_routing
set_port_reference
report_functional probe_fresh
set ants [check_antennas]
puts "antenna nets on the fresh guides (estimate): $ants"
