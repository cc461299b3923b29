# Mending trial outside the flow (run record Release 11.0 build, Mending the last violations).
# Run from the repository root with build/ holding the route stage's database; settings by environment.
# trial outside the flow: OUT dir, MOVE (0/1), REACH um, MAXSPAN um, DB input, RPT input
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
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}; set vnets {}
set f [open $::env(RPT)]
foreach line [split [read $f] "\n"] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} { lappend boxes [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v*$dbu)}}] }
  foreach {- n} [regexp -all -inline {net:(\S+)} $line] { lappend vnets $n }
}
close $f
proc getnet {name} { set n [$::block findNet $name]; if {$n eq "NULL"} { set n [$::block findNet [string map {\\ ""} $name]] }; return $n }
set moving {}
if {$::env(MOVE)} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
      if {[[$inst getMaster] getName] in {sky130_fd_sc_hd__tapvpwrvgnd_1}} continue
      if {[string match clk* [$inst getName]]} continue
      set c [$inst getBBox]
      if {[$c xMax] < $x0 || [$c xMin] > $x1 || [$c yMax] < $y0 || [$c yMin] > $y1} continue
      if {$inst ni $moving} { lappend moving $inst }
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
  set locked {}
  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} { $inst setPlacementStatus LOCKED; lappend locked $inst } }
  set cells [lmap inst $moving {sta::find_instance [$inst getName]}]
  set_placement_padding -instances $cells -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $moving { puts "trial: moved [$inst getName] from [dict get $before [$inst getName]] to [$inst getLocation]" }
}
set rip [dict create]
foreach n $vnets { set net [getnet $n]; if {$net ne "NULL"} { dict set rip [$net getName] $net } }
foreach inst $moving { foreach t [$inst getITerms] { set net [$t getNet]; if {$net ne "NULL"} { dict set rip [$net getName] $net } } }
set reach [expr {round($::env(REACH)*$dbu)}]; set maxspan [expr {round($::env(MAXSPAN)*$dbu)}]
if {$reach > 0} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set c [$inst getBBox]
      if {[$c xMax] < $x0-$reach || [$c xMin] > $x1+$reach || [$c yMax] < $y0-$reach || [$c yMin] > $y1+$reach} continue
      foreach t [$inst getITerms] { set net [$t getNet]; if {$net eq "NULL"} continue
        set b [$net getTermBBox]
        if {[$b xMax]-[$b xMin] > $maxspan || [$b yMax]-[$b yMin] > $maxspan} continue
        dict set rip [$net getName] $net }
    }
  }
}
set taken 0
foreach name [lsort [dict keys $rip]] { set net [dict get $rip $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr taken } }
puts "trial: $taken nets ripped, [llength $moving] cells moving"
detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_end_iter $::env(ITERS)
puts "trial: done [expr {[clock seconds] - $start}] s"
write_db $out/fixed.odb
