# Stitch the own scan chains by location, one clock to a chain
set block [ord::get_db_block]
set band_y 0
set sram_top 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $partition { set band_y [expr {max($band_y, [[$inst getBBox] yMax])}] } \
        $sram { set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}] }
}

# A chain must not end on the first stage of a reset synchronizer, whose D is the raw reset pin.
set first_stages {}
foreach port {rst_n axi_rst_n} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend first_stages [[$iterm getInst] getName] }
    }
}

foreach {clock chains} [list clk $clk_chains axi_clk $axi_chains] {
    # one snake through the die: east along the south strip, west along the band, east along the north strip
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set strip [expr {$y < $band_y ? 0 : ($y < $sram_top ? 1 : 2)}]
        lappend flops [list [$inst getName] $strip [expr {$strip == 1 ? -$x : $x}]]
    }
    set flops [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $flops]] {lindex $flop 0}]

    set length [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
    if {$length > $max_chain_length} {
        puts "Error: [llength $flops] flops on $clock need chains of $length, over $max_chain_length"
        exit 1
    }
    foreach chain $chains {
        set members [lrange $flops 0 [expr {$length - 1}]]
        set flops [lrange $flops $length end]
        if {[lindex $members end] in $first_stages} {
            set members [concat [lrange $members end end] [lrange $members 0 end-1]]
        }

        set net [port_net "scan_in\[$chain\]"]
        foreach name $members {
            set inst [$block findInst $name]
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_scan_q"]
                $q connect $net
            }
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        if {[$port getNet] ne "NULL"} {
            puts "Error: scan_out\[$chain\] is driven already"
            exit 1
        }
        $port connect $net
        puts [format "scan chain %d on %s: %d flops, %s to %s" $chain $clock [llength $members] \
            [lindex $members 0] [lindex $members end]]
    }
}

set loose [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL" ? [$inst getName] : [continue]}}]
if {[llength $loose] > 0} {
    puts "Error: [llength $loose] scan flops on no chain, such as [lrange $loose 0 4]"
    exit 1
}
