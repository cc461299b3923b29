# A balanced buffer tree for a high-fanout net such as a reset.
# repair_design buffers a net with thousands of loads as a chain of load-slew buffers, one after
# the other along the rows, and the last load then sits a dozen buffers from the driver. Here the
# loads are split in halves across the longer side of their box until each group is small enough
# for one buffer, a buffer goes at each group's centre, and the buffers are grouped the same way
# level by level until the driver has few enough loads.

# Takes out the buffers that an earlier step hung on the net, one level after another, and connects
# their loads to the net itself; returns how many it removed.
proc flatten_buffers {net} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[string match {sky130_fd_sc_hd__buf_*} [[$inst getMaster] getName]]} { lappend buffers $inst }
        }
        if {![llength $buffers]} break
        foreach inst $buffers {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                if {[llength [$out getBTerms]]} { error "flatten_buffers: [$inst getName] drives a port" }
                foreach load [$out getITerms] {
                    if {[$load getInst] eq $inst} continue
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            incr removed
        }
    }
    return $removed
}

# {x y pin} for each input pin on the net, in microns
proc fanout_tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $loads
}

# groups of at most size loads, by halving the longer side of their box at the median
proc fanout_tree_split {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [fanout_tree_split [lrange $sorted $half end] $size]]
}

# Builds the tree on the net and returns the number of buffers at each level, leaves first.
# leaf: {cell group_size}, branch: {cell group_size}; the branch levels repeat until the net
# has at most the branch group size of loads.
proc build_fanout_tree {net_name prefix leaf branch} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "build_fanout_tree: no net $net_name" }
    set counts {}
    set level 0
    lassign $leaf cell size
    while {1} {
        set loads [fanout_tree_loads $net]
        if {$level > 0 && [llength $loads] <= [lindex $branch 1]} break
        if {$level > 8} { error "build_fanout_tree: $net_name still has [llength $loads] loads after $level levels" }
        set groups [fanout_tree_split $loads $size]
        set index 0
        foreach group $groups {
            set xs [lmap load $group {lindex $load 0}]
            set ys [lmap load $group {lindex $load 1}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set name ${prefix}_${level}_$index
            insert_buffer -buffer_cell $cell -net [get_nets $net_name] \
                -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            incr index
        }
        lappend counts $index
        incr level
        lassign $branch cell size
    }
    return $counts
}
