# Flat timing of the routed top level with its four partitions, one mode and one corner a session
# usage: FLAT_MODE=func FLAT_CORNER=ss TOP_NETLIST=... PARTITION_NETLIST=... TOP_SPEF=... PARTITION_SPEF=...
#        SRAM_LIB=... FLAT_DIR=build/flat sta -no_init -exit scripts/flat_timing.tcl
#        FLAT_SUMMARY=1 FLAT_DIR=build/flat sta -no_init -exit scripts/flat_timing.tcl
source flow/common/settings.tcl
source flow/correlator/settings.tcl

set flat_dir $::env(FLAT_DIR)
# every hold path at ff keeps this much beyond the uncertainty, as the top's sign-off goal asks
set flat_hold_bound 0.03
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
set test_pins {test_mode scan_enable}

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
        error "$name: [expr {[info exists ::env($name)] ? "cannot read $::env($name)" : "not set"}]"
    }
    return $::env($name)
}

# port slack rows of one session, a port group of one instance each
proc read_port_slack {file} {
    set rows {}
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[string match #* $line]} continue
        lappend rows [split $line "\t"]
    }
    close $channel
    if {![llength $rows]} { error "$file holds no port slack" }
    return $rows
}

proc slack_text {value} {
    if {$value eq "" || $value eq "none"} { return "-" }
    return [format %+.3f $value]
}

# Port budgets of the partition, as its functional SDC sets them
proc partition_budgets {} {
    set budgets {}
    set channel [open constraints/pattern_finder.func.sdc]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^set_(input|output)_delay .* -max ([0-9.]+) \[get_ports (\{[^\}]*\}|\S+)\]} $line -> kind value ports]} continue
        foreach port [string trim $ports "{}"] { dict set budgets [regsub {\[\*\]$} $port ""] "$kind $value" }
    }
    close $channel
    return $budgets
}

# summary of all sessions
if {[info exists ::env(FLAT_SUMMARY)]} {
    set sessions {func_ss func_ff shift_ss shift_ff}
    set table $flat_dir/summary.rst
    set out [open $table w]
    puts $out "Flat timing, both levels with their extracted parasitics\n"
    puts $out "Slack in ns, with the four partitions' cells timed in place.\n"
    puts $out "========  ==========  ==========  =========  =========  ========="
    puts $out "session   setup WNS   setup TNS   hold WNS   hold TNS   paths"
    puts $out "========  ==========  ==========  =========  =========  ========="
    foreach session $sessions {
        set channel [open $flat_dir/$session/timing.txt]
        set figures [read $channel]
        close $channel
        foreach key {setup_wns setup_tns hold_wns hold_tns violating_setup violating_hold} {
            if {![regexp -line "^$key (\\S+)" $figures -> value]} { error "$flat_dir/$session/timing.txt has no $key" }
            set $key $value
        }
        puts $out [format "%-8s  %10.3f  %10.2f  %9.3f  %9.2f  %s" $session $setup_wns $setup_tns $hold_wns $hold_tns \
            "$violating_setup setup, $violating_hold hold"]
    }
    puts $out "========  ==========  ==========  =========  =========  =========\n"

    # setup at ss and hold at the worse of ss and ff, functional mode, per port group and instance
    set setup {}
    set hold {}
    set directions {}
    foreach session {func_ss func_ff} {
        foreach row [read_port_slack $flat_dir/$session/port_slack.tsv] {
            lassign $row mode corner instance group direction setup_slack hold_slack
            dict set directions $group $direction
            if {$corner eq "ss" && $setup_slack ne "none"} { dict set setup $group $instance $setup_slack }
            if {$hold_slack ne "none"} {
                if {![dict exists $hold $group $instance] || $hold_slack < [dict get $hold $group $instance]} {
                    dict set hold $group $instance $hold_slack
                }
            }
        }
    }
    set budgets [partition_budgets]
    set rule "================  ======  ======  [join [lrepeat 4 =======] "  "]  [join [lrepeat 4 =======] "  "]"
    puts $out "Partition port slack in ``func``: setup at ss, hold at the worse of ss and ff.\n"
    puts $out $rule
    puts $out [string trimright [format "%-16s  %-6s  %-6s  %-7s  %-7s  %-7s  %-7s  %-7s  %-7s  %-7s  %-7s" ports dir budget \
        "setup 0" "setup 1" "setup 2" "setup 3" "hold 0" "hold 1" "hold 2" "hold 3"]]
    puts $out $rule
    foreach group [lsort [dict keys $directions]] {
        set budget [expr {[dict exists $budgets $group] ? [lindex [dict get $budgets $group] 1] : "-"}]
        set line [format "%-16s  %-6s  %-6s" $group [dict get $directions $group] $budget]
        foreach figures [list $setup $hold] {
            foreach instance $instances {
                set value [expr {[dict exists $figures $group $instance] ? [dict get $figures $group $instance] : ""}]
                append line [format "  %-7s" [slack_text $value]]
            }
        }
        puts $out [string trimright $line]
    }
    puts $out $rule
    close $out
    puts [exec cat $table]

    # clk arrival at the port registers, ns
    set out [open $table a]
    puts $out "Clock arrival of clk at the port registers in ns, and the mean over all registers of the top alone and with the partitions.\n"
    set rule "========  ========  ========  ===================  ===================  =========="
    puts $out $rule
    puts $out "session   mean top  mean all  top min/mean/max     partition min/mean/max  spread"
    puts $out $rule
    foreach session $sessions {
        set channel [open $flat_dir/$session/timing.txt]
        set figures [read $channel]
        close $channel
        foreach key {clk_mean_top clk_mean_all} {
            if {![regexp -line "^$key (\\S+)" $figures -> $key]} { error "$flat_dir/$session/timing.txt has no $key" }
        }
        foreach level {top partitions} {
            if {![regexp -line "^port_registers_$level (\\d+) (\\S+) (\\S+) (\\S+)" $figures -> count low middle high]} {
                error "$flat_dir/$session/timing.txt has no port_registers_$level"
            }
            set $level [list $low $middle $high]
        }
        set spread [expr {max([lindex $top 2], [lindex $partitions 2]) - min([lindex $top 0], [lindex $partitions 0])}]
        puts $out [format "%-8s  %8.3f  %8.3f  %-19s  %-19s  %10.3f" $session $clk_mean_top $clk_mean_all \
            [join $top /] [join $partitions /] $spread]
    }
    puts $out "$rule\n"
    close $out
    puts [exec tail -n 9 $table]

    # control reset clears into the clk domain
    set out [open $table a]
    puts $out "Paths from the synchronized control reset through the clear arcs of the control registers to clk registers, slack in ns.\n"
    set rule "========  =====  ==========  =====  =========="
    puts $out $rule
    puts $out "session   paths  setup WNS   paths  hold WNS"
    puts $out $rule
    foreach session {func_ss func_ff} {
        set channel [open $flat_dir/$session/timing.txt]
        set figures [read $channel]
        close $channel
        if {![regexp -line {^control_reset_setup (\d+) (\S+)} $figures -> setup_count setup_worst] ||
            ![regexp -line {^control_reset_hold (\d+) (\S+)} $figures -> hold_count hold_worst]} {
            error "$flat_dir/$session/timing.txt has no control reset figures"
        }
        puts $out [format "%-8s  %5d  %10s  %5d  %10s" $session $setup_count $setup_worst $hold_count $hold_worst]
    }
    puts $out "$rule\n"
    close $out
    puts [exec tail -n 8 $table]

    # Every session must meet setup, and hold with the top's margin at ff. A miss listed as
    # flat_timing in the pending file is open.
    set misses {}
    foreach session $sessions {
        set channel [open $flat_dir/$session/timing.txt]
        set figures [read $channel]
        close $channel
        regexp -line {^setup_wns (\S+)} $figures -> setup_wns
        regexp -line {^hold_wns (\S+)} $figures -> hold_wns
        set hold_bound [expr {[string match *_ff $session] ? $flat_hold_bound : 0.0}]
        if {$setup_wns < 0} { lappend misses "$session setup WNS $setup_wns ns" }
        if {$hold_wns < $hold_bound} { lappend misses [format "%s hold WNS %s ns, under %.3f" $session $hold_wns $hold_bound] }
        if {[string match func_* $session]} {
            foreach {key label bound} [list control_reset_setup setup 0.0 control_reset_hold hold $hold_bound] {
                if {![regexp -line "^$key (\\d+) (\\S+)" $figures -> count worst]} { error "$flat_dir/$session/timing.txt has no $key" }
                if {$count == 0} {
                    lappend misses "$session control reset: no clear path timed for $label"
                } elseif {$worst < $bound} {
                    lappend misses [format "%s control reset %s WNS %s ns, under %.3f" $session $label $worst $bound]
                }
            }
        }
    }
    set pending_file [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : "signoff/pending"}]
    set channel [open $pending_file]
    set pending [regexp -line -- {^flat_timing\s} [read $channel]]
    close $channel
    if {![llength $misses]} {
        puts [format "PASS  flat timing: setup met in every session, hold at least %.3f ns at ff" $flat_hold_bound]
        exit 0
    }
    set status [expr {$pending ? "OPEN" : "FAIL"}]
    foreach miss $misses { puts "$status  flat timing: $miss" }
    exit [expr {$pending ? 0 : 1}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session_dir $flat_dir/${mode}_$corner
file mkdir $session_dir
set start [clock seconds]

# Libraries and netlists. The partition's own Liberty view stays unread, so that its netlist is linked in.
read_liberty [dict get $corner_libs $corner]
read_liberty [input_file SRAM_LIB]
read_verilog [input_file TOP_NETLIST]
read_verilog [input_file PARTITION_NETLIST]
link_design $design

# each partition linked from its netlist
foreach instance $instances {
    set cells [get_cells -quiet $instance]
    if {![llength $cells] || ![get_property $cells is_hierarchical]} { error "$instance is not a linked partition netlist" }
    puts "$instance: [llength [get_cells $instance/*]] instances"
}

# Physical cells have no Liberty view and link as black boxes. Anything else without one is an error.
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [$inst liberty_cell] ne "NULL"} continue
    set cell [get_property $inst ref_name]
    if {![regexp {^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_} $cell]} { lappend black_boxes "[get_full_name $inst] ($cell)" }
}
if {[llength $black_boxes]} { error "[llength $black_boxes] cells without a timing view: [lrange $black_boxes 0 4]" }

# parasitics of the top and of the partition in each place
read_spef [input_file TOP_SPEF]
foreach instance $instances { read_spef -path $instance [input_file PARTITION_SPEF] }
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no parasitic annotation figures: $annotation"
}

# Drivers with no load (clock tree dummy loads, spare tie outputs, unused macro outputs) have no
# wire to extract. Any other driver without parasitics would time on bare pins, so it stops the session.
proc has_loads {object} {
    # a port's net carries its name
    if {[llength [get_ports -quiet [get_full_name $object]]]} {
        set net [lindex [get_nets -quiet [get_full_name $object]] 0]
    } else {
        set net [lindex [get_nets -quiet -of_objects $object] 0]
    }
    if {$net eq "" || $net eq "NULL"} { return 0 }
    set pins [$net connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_top_level_port] ? [get_property $pin direction] eq "output" : [$pin is_leaf] && [get_property $pin direction] eq "input"} { incr loads }
    }
    $pins finish
    return $loads
}
set section ""
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partially annotated"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} { error "unannotated driver $name not found" }
    if {$section eq "unannotated" && ![has_loads $object]} {
        incr unloaded
    } else {
        lappend missing "$name ($section)"
    }
}
puts "parasitics: $unannotated drivers unannotated ($unloaded of them without loads), $partial partially"
if {[llength $missing]} { error "[llength $missing] drivers with loads lack parasitics: [lrange $missing 0 9]" }

# The port budgets count from the built tree's mean arrival, which the SDC measures as it is read.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

# totals
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value] || abs($value) > 1e6} { error "timing figures could not be computed: $setup_wns $setup_tns $hold_wns $hold_tns" }
}
set violating_setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set violating_hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

# endpoints of each level, register data pins and outputs
set regions [concat $instances top]
foreach region $regions {
    foreach side {max min} { set region_worst($region,$side) 1e30; set region_total($region,$side) 0.0 }
}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set name [get_full_name $pin]
    set region top
    foreach instance $instances { if {[string match $instance/* $name]} { set region $instance } }
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || $slack > 1e6} continue
        set region_worst($region,$side) [expr {min($region_worst($region,$side), $slack)}]
        if {$slack < 0} { set region_total($region,$side) [expr {$region_total($region,$side) + $slack}] }
    }
}

# Control reset clears. The synchronized control reset clears the configuration and clear registers
# through their clear arcs while the core runs, and their clk-domain readers capture a clk period
# later. The settings turn those arcs on; a functional session that finds no such path fails.
set clear_pins [all_registers -clock axi_clk -async_pins]
set clear_names {}
foreach pin $clear_pins { dict set clear_names [get_full_name $pin] 1 }
foreach side {max min} {
    set clear_count($side) 0
    set clear_worst($side) none
    if {$mode ne "func"} continue
    foreach path [find_timing_paths -through $clear_pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        # recovery and removal at the clear pins themselves are timed without the arcs
        if {[dict exists $clear_names [get_full_name [get_property $path endpoint]]]} continue
        if {[get_property [get_property $path endpoint_clock] name] ne "clk"} continue
        incr clear_count($side)
        set slack [get_property $path slack]
        if {$clear_worst($side) eq "none" || $slack < $clear_worst($side)} { set clear_worst($side) $slack }
    }
    if {$clear_worst($side) ne "none"} { set clear_worst($side) [format %.3f $clear_worst($side)] }
}
if {$mode eq "func"} {
    set fields {slew cap fanout}
    report_checks -through $clear_pins -to [all_registers -clock clk -data_pins] -path_delay max \
        -group_path_count 5 -endpoint_path_count 1 -fields $fields -digits 3 > $session_dir/control_reset.rpt
    report_checks -through $clear_pins -to [all_registers -clock clk -data_pins] -path_delay min \
        -group_path_count 5 -endpoint_path_count 1 -fields $fields -digits 3 >> $session_dir/control_reset.rpt
}

set out [open $session_dir/timing.txt w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out [format "setup_wns %.3f" $setup_wns]
puts $out [format "setup_tns %.3f" $setup_tns]
puts $out [format "hold_wns %.3f" $hold_wns]
puts $out [format "hold_tns %.3f" $hold_tns]
puts $out "violating_setup $violating_setup"
puts $out "violating_hold $violating_hold"
puts $out "unannotated_drivers $unannotated"
puts $out "unannotated_drivers_without_loads $unloaded"
puts $out "partially_annotated_drivers $partial"
puts $out "control_reset_setup $clear_count(max) $clear_worst(max)"
puts $out "control_reset_hold $clear_count(min) $clear_worst(min)"
foreach region $regions {
    set worst [lmap side {max min} {
        if {$region_worst($region,$side) < 1e29} { format %.3f $region_worst($region,$side) } else { list none }
    }]
    puts $out [format "%s setup WNS %s TNS %.3f, hold WNS %s TNS %.3f" $region \
        [lindex $worst 0] $region_total($region,max) [lindex $worst 1] $region_total($region,min)]
}
close $out

# Clock arrival at the port registers of each level: the top's own registers on paths from its input
# ports and to its output ports, and the partitions' registers on paths through their ports.
# The session has one corner, under the timer's default name.
proc arrival_ns {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} { return "" }
    return [expr {1e9 * [lindex [dict values [dict get $times clk]] 0]}]
}
proc register_clock_pin {pin} {
    set inst [$pin instance]
    foreach other [get_pins -quiet -of_objects $inst] {
        if {[get_property $other is_clock] && [get_property $other direction] eq "input"} { return $other }
    }
    return ""
}
proc inside {name} {
    global instances
    foreach instance $instances { if {[string match $instance/* $name]} { return $instance } }
    return top
}
# Registers only: the timer's clock gates end port paths too, but take no part in the means.
set all_arrivals {}
set top_arrivals {}
set register_pins {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set value [expr {1e9 * [lindex [dict values $corners] 0]}]
    lappend all_arrivals $value
    dict set register_pins [sta::get_full_name $pin] 1
    if {[inside [sta::get_full_name $pin]] eq "top"} { lappend top_arrivals $value }
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_registers [dict create top {} partitions {}]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $test_pins || [string match scan_* $name]} continue
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        if {[$pin is_top_level_port] || [inside [get_full_name $pin]] ne "top"} continue
        set clock_pin [register_clock_pin $pin]
        if {$clock_pin ne "" && [dict exists $register_pins [get_full_name $clock_pin]]} { dict set port_registers top [get_full_name $clock_pin] $clock_pin }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
        if {[$pin is_top_level_port] || [inside [get_full_name $pin]] ne "top"} continue
        if {[dict exists $register_pins [get_full_name $pin]]} { dict set port_registers top [get_full_name $pin] $pin }
    }
}
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        if {[regsub {^.*/} [get_full_name $pin] ""] in $clock_ports} continue
        if {[get_property $pin direction] eq "input"} {
            set found [get_fanout -from $pin -flat -endpoints_only]
        } else {
            set found [get_fanin -to $pin -flat -startpoints_only]
        }
        foreach register $found {
            if {[$register is_top_level_port] || [inside [get_full_name $register]] ne $instance} continue
            set clock_pin [expr {[get_property $register is_clock] ? $register : [register_clock_pin $register]}]
            if {$clock_pin ne "" && [dict exists $register_pins [get_full_name $clock_pin]]} { dict set port_registers partitions [get_full_name $clock_pin] $clock_pin }
        }
    }
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
set arrival_lines [list [format "clk_mean_all %.3f" [mean $all_arrivals]] [format "clk_mean_top %.3f" [mean $top_arrivals]]]
foreach level {top partitions} {
    set values {}
    dict for {name pin} [dict get $port_registers $level] {
        set value [arrival_ns $pin]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { error "no clk port registers found for the $level" }
    lappend arrival_lines [format "port_registers_%s %d %.3f %.3f %.3f" $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
set out [open $session_dir/timing.txt a]
foreach line $arrival_lines { puts $out $line }
close $out

# worst paths
set fields {slew cap fanout input_pins}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields $fields -digits 3 > $session_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields $fields -digits 3 > $session_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $session_dir/electrical.rpt

# Port slack of each partition, from the loads across the boundary: inside for an input, outside
# for an output, so that only paths through the port count.
proc boundary_slack {port_pin instance side} {
    set inward [expr {[get_property $port_pin direction] eq "input"}]
    set net [lindex [get_nets -of_objects $port_pin] 0]
    if {$net eq "" || $net eq "NULL"} { return none }
    set worst none
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_top_level_port]} {
            if {$inward || [get_property $pin direction] ne "output"} continue
        } elseif {![$pin is_leaf] || [get_property $pin direction] ne "input"} {
            continue
        } elseif {[string match $instance/* [get_full_name $pin]] != $inward} {
            continue
        }
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || $slack > 1e6} continue
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    $pins finish
    return $worst
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set out [open $session_dir/port_slack.tsv w]
puts $out "# mode\tcorner\tinstance\tports\tdirection\tsetup_ns\thold_ns"
foreach instance $instances {
    set groups {}
    foreach pin [get_pins $instance/*] {
        set port [regsub {^.*/} [get_full_name $pin] ""]
        if {$port in $clock_ports} continue
        dict lappend groups [regsub {\[\d+\]$} $port ""] $pin
    }
    foreach group [lsort [dict keys $groups]] {
        set pins [dict get $groups $group]
        set direction [get_property [lindex $pins 0] direction]
        set figures {}
        foreach side {max min} {
            set worst none
            foreach pin $pins {
                set slack [boundary_slack $pin $instance $side]
                if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} { set worst $slack }
            }
            lappend figures [if {$worst eq "none"} { list none } else { format %.3f $worst }]
        }
        puts $out [join [concat $mode $corner $instance $group $direction $figures] "\t"]
    }
}
close $out

puts [exec cat $session_dir/timing.txt]
puts "flat timing $mode $corner: [expr {[clock seconds] - $start}] s, reports in $session_dir"
