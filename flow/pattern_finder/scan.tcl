# Scan flops and a first stitch, which placement stitches again by location
source flow/common/settings.tcl
source flow/pattern_finder/settings.tcl
source flow/common/open.tcl
source flow/common/scan.tcl
set_thread_count $thread_count

read_libraries {ss ff}
read_db $build_dir/2_floorplan.odb
read_timing $sdc_flow

puts "[swap_scan_flops] flops swapped for their scan twins"

set named {}
foreach flop [scan_flops] { lappend named [list [$flop getName] $flop] }
set flops {}
foreach pair [lsort -dictionary -index 0 $named] { lappend flops [lindex $pair 1] }
stitch_chains [split_chains $flops $chain_count]
trace_chains $chain_count

report_stage 3_scan
write_db $build_dir/3_scan.odb
