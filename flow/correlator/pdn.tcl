# Top-level power grid: met1 rails and met4 straps over the own logic, met5 across the die
source flow/common/settings.tcl
source flow/correlator/settings.tcl
set_thread_count $thread_count

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# supplies: cells, taps, the SRAMs' vccd1 and vssd1 and the partitions' own pins
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# own area, with met5 straps to the die edges
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The partitions' met4 pins and the SRAMs' met4 rings take vias from the met5 straps above them.
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins at both ends of every met5 strap, since the block is fed from its west and east edges only.
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu [expr {2 * $top_strap_width}]]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            foreach x_low [list [$die xMin] [expr {[$die xMax] - $pin_length}]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 $x_low [$wire yMin] [expr {$x_low + $pin_length}] [$wire yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "$net_name: $ends pins on the west and east ends of its met5 straps"
}

foreach net_name {VPWR VGND} { check_power_grid -net $net_name -floorplanning }

write_db $build_dir/3_pdn.odb
