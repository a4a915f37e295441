source $::env(FLOW_DIR)/backend.tcl
load_corner_stage route
set_wire_parasitics
read_corner_spef $flow_build/route.spef
read_built_constraints $::env(FLOW_SDC)
read_corner_spef $flow_build/route.spef
set_dont_use $dont_use
set_placement_padding -global -left 1 -right 1
set_route_layers
set block [ord::get_db_block]

proc violations {} {
    global timing_corners
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    foreach corner $timing_corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            if {[sta::worst_slack_scene $scene $side] < 0} {
                incr count
            }
        }
    }
    return $count
}

proc placements {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $found
}

# Ports that scan stitching joined after buffer_ports (scan_in to the first flops, scan_out from their gates) get
# a buffer beside their pin in the first round.
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [regexp {^(clk_|hclk$|tclk$)} [$bterm getName]]} {
        continue
    }
    foreach term [$net getITerms] {
        if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
            lappend bare_ports $bterm
            break
        }
    }
}
puts "eco: [llength $bare_ports] ports without a buffer"

# The router can stop with DRT-1231 on a pin of an untouched cell. The wires of that pin's net are then removed
# as well and the round is routed again.
proc route_changed_nets {arguments} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
        if {$attempt == 4 || ![llength $pins]} {
            error $message
        }
        global_route -start_incremental
        foreach {line pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "eco: attempt $attempt, wires of [$net getName] removed for $pin"
            }
        }
        global_route -end_incremental
    }
}

set lines [report_slack eco_start]
lappend lines {*}[report_design_rules eco_start]
set route_arguments [list -output_drc $reports/eco_drc.rpt -droute_end_iter 40 -verbose 1]

# A round repairs on the extracted parasitics, legalizes only new and resized cells, reroutes the nets of every
# cell that changed, and extracts again.
set round 0
set rerouted 0
while {([llength $bare_ports] && $round == 0 || [violations]) && $round < 2} {
    incr round
    set before [placements]
    global_route -start_incremental
    if {$round == 1} {
        foreach bterm $bare_ports {
            insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [beside_port $bterm] \
                -buffer_name port_buffer_[regsub -all {\W} [$bterm getName] _]
        }
    }
    repair_design
    repair_timing -setup -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 2 -verbose

    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    set changed 0
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        incr changed
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    puts "eco: round $round, $changed cells added, resized or moved, wires of $touched nets removed"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    if {!$changed} {
        break
    }
    route_changed_nets $route_arguments
    puts "eco: round $round, [detailed_route_num_drvs] violations after detailed routing"

    # the database is saved before extraction, which drops the router's patches (the M2 ends over V1 cuts)
    save_stage eco
    set rerouted 1
    extract_to $flow_build/eco.spef
    lappend lines {*}[report_slack eco_$round]
    lappend lines {*}[report_design_rules eco_$round]
}

check_antennas -report_file $reports/eco_antennas.rpt
lappend lines "eco: $round rounds, [ant::antenna_violation_count] antenna violations"
lappend lines {*}[report_clock_trees eco]
lappend lines {*}[report_utilization eco]
write_report eco.rpt $lines
if {!$rerouted} {
    save_stage eco
}
