# Antenna buffers of the top, for the global route stage (grt.tcl) and the ECO rounds (eco.tcl)
#
# A diode raises a net's antenna limit and does not lower its ratio: the kit's side-area rule for met1
# to met4 allows 400 without a diode and about 2,774 with one antenna diode, and each further diode
# adds about 165. A gate pin whose ratio is above what one diode allows, with the flow's margin, is
# therefore not worth a stack of diodes; it gets a buffer of its own beside it instead. The pin's wire
# is then a few microns long, and the long wire ends at the buffer's input, whose gate area (0.7425 um2
# for buf_8, against 0.126 um2 at a partition input and 0.159 um2 at a flop's D) divides its ratio by
# five or six.

# The side-area limit of the kit's metal layers with one antenna diode on the net (the technology
# LEF's ANTENNADIFFSIDEAREARATIO at the diode's diffusion area of 0.4347 um2).
set antenna_one_diode_limit 2774

# Gate pins over the antenna ratio in an antenna report, as a list of instance/pin names; with
# min_ratio, only those whose ratio on a violated line is at least min_ratio. A report whose
# violations can't be read fails.
proc antenna_pins {report {min_ratio 0}} {
    set pins [dict create]
    if {![file exists $report]} { return {} }
    set file [open $report]
    set pin {}
    set ratio {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net: } $line]} { set pin {}; continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} { set pin $name; set ratio {}; continue }
        # the ratio line that comes before each required ratio
        if {[regexp {^\s+(Partial|Cumulative) area ratio:\s+([-0-9.]+)} $line -> kind ratio]} continue
        if {$pin eq {} || ![string match {*(VIOLATED)*} $line]} continue
        if {$ratio eq {}} { error "antenna_pins: a violation of $pin in $report has no ratio before it" }
        if {$ratio >= $min_ratio} { dict set pins $pin 1 }
    }
    close $file
    return [dict keys $pins]
}

# The database pin of an instance/pin name from an antenna report.
proc report_term {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "antenna pin $name: no instance" }
    set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$term eq "NULL"} { error "antenna pin $name: no such pin" }
    return $term
}

# A buffer of its own beside each pin (outside the partition for a partition pin), named with prefix.
proc buffer_antenna_pins {pins cell prefix} {
    set index 0
    foreach name $pins {
        set term [report_term $name]
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq $::diode_cell} continue
        set box [$term getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        if {[[$inst getMaster] isBlock]} {
            # just outside the edge of the partition that the pin lies on
            set edge [$inst getBBox]
            set gap [ord::microns_to_dbu 3]
            set sides [list \
                [list [expr {$y - [$edge yMin]}] $x [expr {[$edge yMin] - $gap}]] \
                [list [expr {[$edge yMax] - $y}] $x [expr {[$edge yMax] + $gap}]] \
                [list [expr {$x - [$edge xMin]}] [expr {[$edge xMin] - $gap}] $y] \
                [list [expr {[$edge xMax] - $x}] [expr {[$edge xMax] + $gap}] $y]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
        }
        set pin [get_pins -quiet [string map {\\ {}} $name]]
        if {$pin eq ""} { error "buffer_antenna_pins: no timing pin for $name" }
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts "antenna buffer for $name at $location on [[$term getNet] getName]"
        insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        incr index
    }
    return $index
}
