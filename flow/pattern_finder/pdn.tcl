# Partition power grid: met1 rails, met4 straps, VPWR and VGND pins on met4
source flow/common/settings.tcl
source flow/pattern_finder/settings.tcl
source flow/common/open.tcl
set_thread_count $thread_count

read_libraries {ss ff}
read_db $build_dir/3_scan.odb
read_timing $sdc_flow

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name Core -power VPWR -ground VGND
define_pdn_grid -name core_grid -voltage_domains Core -pins met4
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core_grid -layers {met1 met4}
pdngen

report_stage 4_pdn
write_db $build_dir/4_pdn.odb
