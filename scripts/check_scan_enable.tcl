source $::env(FLOW_DIR)/common.tcl
set design $::env(SCAN_ENABLE_ODB)
set spef $::env(SCAN_ENABLE_SPEF)
set out $::env(SCAN_ENABLE_OUT)
set scale [expr {[info exists ::env(SCAN_ENABLE_BOUND_SCALE)] ? $::env(SCAN_ENABLE_BOUND_SCALE) : 1.0}]
set core_period 853.0
set dec_period 1000.0

if {![file exists $design]} {
    puts "scan-enable: FAIL could not run: missing $design"
    exit 1
}
file mkdir $out
read_db $design
foreach lib [concat [corner_libs SS $vt_list] [macro_libs $macro_masters]] {
    read_liberty $lib
}

# bounds in ps, each on the delay from the pin plus the endpoint's setup time, without clock latency
set groups {
    occ_core_sync {OCC A synchronizer, first stage}
    occ_dec_sync  {OCC B synchronizer, first stage}
    clk_core      {clk_core domain registers and clock gates}
    clk_dec       {clk_dec domain registers and clock gates}
}
set bound [dict create \
    occ_core_sync [expr {$core_period * $scale}] \
    occ_dec_sync  [expr {$core_period * $scale}] \
    clk_core      [expr {2 * $core_period * $scale}] \
    clk_dec       [expr {2 * $dec_period * $scale}]]

# Capture: test_mode high, and scan_en launched at its pin by a virtual clock with no external delay. Every path
# from it carries a bound of 0, so each path's slack is minus its delay and setup time. With scan_en free, tclk
# reaches every register, so an endpoint without a clock is a tree that the timer does not trace.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_dec -period $dec_period [get_ports clk_dec]
create_clock -name tclk -period 10000 [get_ports tclk]
create_clock -name scan_en_edge -period 10000
set_case_analysis 1 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_dec tclk scan_en}]
set_input_delay 0 -clock scan_en_edge [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_delay 0 -ignore_clock_latency -from [get_clocks scan_en_edge]

# extracted parasitics for a routed database, placement estimates otherwise
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {![file exists $spef] || [file mtime $spef] < [file mtime $design]} {
        set spef $out/[file rootname [file tail $design]].spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# the clock pins' slew sets the setup times; before the tree is built the clocks stay ideal
if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [get_clocks {clk_core clk_dec tclk}]
}

# worst path to each endpoint, grouped by controller or by the clocks at the endpoint's cell
proc cell_clocks {pin} {
    set names {}
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        foreach clock [get_property $input clocks] {
            lappend names [get_name $clock]
        }
    }
    return [lsort -unique $names]
}

file delete $out/paths.rpt
# the path ends are read out before the clock query, which runs the timer again and frees them
set ends {}
foreach end [find_timing_paths -from [get_clocks scan_en_edge] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [list [get_property $end endpoint] [expr {-[get_property $end slack]}]]
}
set other 0
set clock_pins 0
set unclocked {}
set misplaced {}
set count [dict create]
set worst [dict create]
set reached [dict create]
foreach end $ends {
    lassign $end pin delay
    set name [get_full_name $pin]
    if {[llength [get_property $pin clocks]]} {
        # through an OCC's scan multiplexer into the tree, whose select changes only while tclk is low
        incr clock_pins
        continue
    }
    set clocks [cell_clocks $pin]
    if {[string match u_occ_core.* $name] || [string match u_occ_dec.* $name]} {
        set group [expr {[string match u_occ_core.* $name] ? "occ_core_sync" : "occ_dec_sync"}]
        if {![string match *.u_scan_en_sync.meta* $name]} {
            lappend misplaced $name
        }
    } elseif {"clk_core" in $clocks} {
        set group clk_core
    } elseif {"clk_dec" in $clocks} {
        set group clk_dec
    } elseif {[llength $clocks]} {
        incr other
        continue
    } else {
        lappend unclocked $name
        continue
    }
    dict incr count $group
    dict set reached $name $group
    if {![dict exists $worst $group] || $delay > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $delay $name $pin]
    }
}

# every scan enable pin of the two domains' registers must be among the endpoints
set failures {}
foreach clock {clk_core clk_dec} {
    set pins [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "lib_pin_name == SE"]
    set missed [lmap pin $pins {expr {[dict exists $reached [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
    dict set scan_pins $clock "[expr {[llength $pins] - [llength $missed]}] of [llength $pins] scan enable pins"
    if {[llength $missed]} {
        lappend failures "[llength $missed] scan enable pins of $clock registers not reached, such as [lindex $missed 0]"
    }
}

dict for {group label} $groups {
    set limit [dict get $bound $group]
    if {![dict exists $count $group]} {
        lappend failures "$group: no endpoint"
        puts [format "scan-enable: group %-13s %-44s no endpoint, bound %.0f ps" $group $label $limit]
        continue
    }
    lassign [dict get $worst $group] delay name pin
    set slack [expr {$limit - $delay}]
    set covered [expr {[dict exists $scan_pins $group] ? " ([dict get $scan_pins $group])" : ""}]
    puts [format "scan-enable: group %-13s %-44s %5d endpoints%s, worst %.1f ps at %s, bound %.0f ps, slack %.1f ps" \
        $group $label [dict get $count $group] $covered $delay $name $limit $slack]
    if {$slack < 0} {
        lappend failures [format "%s %.1f ps over" $group [expr {-$slack}]]
    }
    report_checks -from [get_clocks scan_en_edge] -to $pin -path_delay max -format full \
        -fields {fanout cap slew} >> $out/paths.rpt
}
if {[llength $ends] == 0} {
    lappend failures "no path from scan_en"
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] endpoints without a clock, such as [lindex $unclocked 0]"
}
if {[llength $misplaced]} {
    lappend failures "scan_en reaches [lindex $misplaced 0] in a controller, not only the synchronizers' first stage"
}
if {[dict exists $count occ_core_sync] && [dict get $count occ_core_sync] != 1} {
    lappend failures "scan_en reaches [dict get $count occ_core_sync] registers of OCC A, not one"
}
if {[dict exists $count occ_dec_sync] && [dict get $count occ_dec_sync] != 1} {
    lappend failures "scan_en reaches [dict get $count occ_dec_sync] registers of OCC B, not one"
}
puts "scan-enable: left out $other endpoints of the tclk domains and $clock_pins clock pins behind the scan multiplexers; [llength $unclocked] endpoints without a clock; parasitics $parasitics"

if {[llength $failures]} {
    puts "scan-enable: FAIL [join $failures {; }] on $design"
    exit 1
}
puts "scan-enable: PASS every group within its bound on $design"
exit 0
