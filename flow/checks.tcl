source $::env(FLOW_DIR)/common.tcl
set mode $::env(CHECK_MODE)
set reports $flow_build/reports
file mkdir $reports
load_stage place

# every query of the constraints must find something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::unchecked_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
set failures [lmap query $unmatched {string cat "$mode: no match for $query"}]

set_wire_parasitics
estimate_parasitics -placement

# unclocked registers, unconstrained endpoints, generated clocks without a master path, loops
check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops > $reports/check_setup_$mode.rpt
# An asynchronous input with no input delay has no arrival, so check_setup lists the synchronizer stage that it
# reaches as unconstrained even where set_max_delay bounds the path. Such an endpoint passes only with a bounded
# path from an input port; any other endpoint in the list fails.
proc bounded_from_port {name} {
    set pins [::unchecked_get_pins -quiet $name]
    if {![llength $pins]} {
        return 0
    }
    foreach path [find_timing_paths -to $pins -path_delay max -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {[llength [::unchecked_get_ports -quiet [get_full_name $start]]] && [get_property $path slack] < 1e30} {
            return 1
        }
    }
    return 0
}
set handle [open $reports/check_setup_$mode.rpt]
set unconstrained_list 0
set bounded {}
foreach line [split [read $handle] "\n"] {
    if {[string match "*unconstrained endpoint*" $line]} {
        set unconstrained_list 1
        set listed_line $line
        continue
    }
    if {$unconstrained_list && [string match "  *" $line]} {
        set name [string trim $line]
        if {[bounded_from_port $name]} {
            lappend bounded $name
        } else {
            lappend failures "$mode: unconstrained endpoint $name"
        }
        continue
    }
    set unconstrained_list 0
    if {[string match Warning* $line] || [string match Error* $line]} {
        lappend failures "$mode: $line"
    }
}
close $handle
if {[llength $bounded]} {
    puts "checks $mode: [llength $bounded] endpoints from asynchronous inputs are timed by set_max_delay alone"
}

# slack at the slow corner
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "timing %s: setup wns %.1f ps, tns %.1f ps" $mode $wns $tns]
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -format full_clock_expanded \
    > $reports/paths_$mode.rpt
report_clock_properties > $reports/clocks_$mode.rpt

# failing endpoints by the units of their start and end points
proc unit_of {pin} {
    set name [get_full_name $pin]
    set inst [lindex [split $name /] 0]
    return [expr {[string match u_* $inst] ? [lindex [split $inst .] 0] : "top"}]
}
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list 0 $slack]
    }
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
}
set handle [open $reports/units_$mode.rpt w]
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::pairs $a] 1] < [lindex [dict get $::pairs $b] 1] ? -1 : 1}
}}} [dict keys $pairs]] {
    lassign [dict get $pairs $key] count worst
    puts $handle [format "%-60s %6d endpoints, worst %8.1f ps" $key $count $worst]
}
close $handle

if {$mode eq "flow"} {
    lappend failures {*}[macro_failures]
    lappend failures {*}[supply_failures]
}
rule_failures "checks $mode" $failures
