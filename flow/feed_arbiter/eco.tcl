source $::env(FLOW_DIR)/backend.tcl
load_corner_stage route
set_wire_parasitics
read_corner_spef $flow_build/route.spef
read_built_constraints $::env(FLOW_SDC)
read_corner_spef $flow_build/route.spef

# The flow's constraints budget the test inputs against tclk's mean arrival in capture mode, where tclk reaches only
# the MAC and bus trees, on the ground that it came earlier than shift mode's mean over every tree. The tree stage's
# delay buffers on tclk into those trees turned that round: run R16's sign-off missed hold in shift mode at SS by
# 6.8 ps from scan_in[15] into the first register of its chain, a port FIFO entry. The ECO therefore also repairs
# the test inputs' hold against shift mode's reference, the mean arrival over every tree, as its constraints give it.
# The MAC and bus inputs, which shift mode also times against tclk, take the same reference: run R18's sign-off
# missed hold in shift mode at SS by 8.8 ps from rxb_data[57] into a fiber FIFO entry. Their own clocks keep theirs.
set shift_reference [at_mean_arrival tclk]
set_input_delay {*}$shift_reference -min 0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$shift_reference -min 0 -add_delay [get_ports {rxa_* rxb_* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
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

# A net that repair_design leaves over its slew limit gets its loads split in two by place, each half behind a
# buffer of the driver's own cell at its centre. Run S5's ECO left one: a BUFx10 driving 86 erasure-solver gates over
# 18.6 fF of M1 and M2 wire (9 kohm in all), whose far loads saw 335 ps at FF; repair_design reported it and changed
# nothing.
proc split_slow_nets {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set by_net [dict create]
    foreach line [split $text "\n"] {
        if {![string match {*(VIOLATED)} [string trim $line]]} {
            continue
        }
        set pin [get_pins -quiet [lindex [regexp -inline {\S+} $line] 0]]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        dict set by_net [get_full_name [get_nets -of_objects $pin]] 1
    }
    set count 0
    foreach net_name [dict keys $by_net] {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {[llength $driver] != 1 || [llength $loads] < 4} {
            puts "eco: slew on $net_name left to repair_design ([llength $loads] loads)"
            continue
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {![string match BUF* $master]} {
            set master BUFx4_ASAP7_75t_R
        }
        set placed {}
        foreach pin $loads {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            lassign [$inst getLocation] x y
            lappend placed [list $x $y $pin]
        }
        set xs [lmap item $placed {lindex $item 0}]
        set ys [lmap item $placed {lindex $item 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set placed [lsort -integer -index $axis $placed]
        set half [expr {[llength $placed] / 2}]
        foreach group [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
            set sum_x 0
            set sum_y 0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 0]}]
                set sum_y [expr {$sum_y + [lindex $item 1]}]
            }
            set n [llength $group]
            insert_buffer -net $net -load_pins [lmap item $group {lindex $item 2}] -buffer_cell $master \
                -location [list [um [expr {$sum_x / $n}]] [um [expr {$sum_y / $n}]]] \
                -buffer_name eco_split_$count -net_name eco_split_net_$count
            incr count
        }
        puts "eco: loads of $net_name ([llength $loads]) split behind two $master"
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

# The router can stop with DRT-1231 on a pin of an untouched cell. The wires of every net on the named cells are then
# removed and the round is routed again, three times at most. After that, every signal wire is removed and the design
# is routed anew along its guides, as the route stage does.
proc route_changed_nets {arguments} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![regexp {DRT-1231} $text] || $pins eq ""} {
            error $message
        }
        set removed 0
        if {$attempt < 4} {
            foreach {match pin} $pins {
                set inst [$block findInst [file dirname $pin]]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
                }
                if {$inst eq "NULL"} {
                    error "eco: DRT-1231 names $pin, whose cell is not in the database"
                }
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                        incr removed
                    }
                }
            }
            puts "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, wires of their cells' $removed nets removed"
        } else {
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr removed
                }
            }
            puts "eco: DRT-1231 again, wires of all $removed routed nets removed, routing again from the guides"
        }
    }
    detailed_route {*}$arguments
}

# A leaf whose earliest sink is ahead of its clock's floor (the latest sink less the skew target and 6 ps) gets a slower
# driver of the kinds the clock trees allow (LVT or SLVT): an SLVT buffer short by up to 5 ps becomes the LVT buffer
# of its size, and one short by more an LVT BUFx4. On run R17's routed database, eight BUFx8 SLVT leaves of the
# merger's bitmap read 251.8 to 255.2 ps at SS against a latest sink of 340.4 ps; the LVT BUFx8 added 5.4 ps and
# the LVT BUFx4 15 ps (run T7). Each leaf is slowed once.
proc slow_early_clock_leaves {net_loads arrival upper_nets sink_groups floors} {
    set library [ord::get_db]
    set slowed [dict create]
    dict for {net loads} $net_loads {
        if {[dict exists $upper_nets $net] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set buffer [[$net getFirstOutput] getInst]
        set master [[$buffer getMaster] getName]
        if {![string match BUF*_ASAP7_75t_SL $master] || [string match clkbuf_macro_* [$buffer getName]]} {
            continue
        }
        set load [lindex $loads 0]
        if {![dict exists $sink_groups $load]} {
            continue
        }
        set group [dict get $sink_groups $load]
        set first [tcl::mathfunc::min {*}[lmap load $loads {dict get $arrival $load}]]
        set short [expr {[dict get $floors $group] - $first}]
        if {$short <= 0.0} {
            continue
        }
        set target [expr {$short <= 5.0 ? [string map {_SL _L} $master] : "BUFx4_ASAP7_75t_L"}]
        $buffer swapMaster [$library findMaster $target]
        dict set slowed $net $group
        puts [format "eco: clock leaf %s of %s at %.1f ps, %.1f ps early, from %s to %s" \
            [$buffer getName] $group $first $short $master $target]
    }
    return $slowed
}

# Routing can leave a few clock sinks well behind the rest: in run R13 three registers on a leaf buffer in the
# channel between two bank SRAMs read 354.5 ps at SS against 337.9 ps at the tree stage, because the leaf's net
# crossed a bank. The own clock check's session measures every sink and tree pin on the saved database and its
# extracted wires at SS, and a sink later than the insertion limit less a margin, or than the earliest sink of its
# clock plus the skew limit less a margin, is hung on a nearby net of the same tree whose loads are reached earlier.
# A macro clock pin moves with its buffer, whose input is hung instead. Only nets below the same clock gate qualify,
# and only leaf nets, at most four new pins each a round: in run R16's first ECO start, pins hung on the nets between
# a clock gate's first and leaf buffers delayed every leaf below them by about 12 ps, and the gate's registers went
# from 339.8 to 352.1 ps.
proc mend_late_clock_sinks {odb spef {insertion_target 338.0} {skew_target 70.0}} {
    global flow_build reports
    set reach_um 15.0
    set net_capacity 4
    set wire_ps_per_um 0.5
    set block [ord::get_db_block]

    set listing $flow_build/eco_clock_arrivals.txt
    file delete -force $listing
    set environment [list CLOCKS_ODB=$odb CLOCKS_CORNER=SS CLOCKS_SPEF=$spef CLOCKS_ARRIVALS=$listing]
    if {[catch {exec env {*}$environment [info nameofexecutable] -exit -no_splash \
            [file normalize $::env(FLOW_DIR)/../scripts/clock_tree_report.tcl] > $reports/eco_clock_arrivals.log 2>@1}]
        || ![file exists $listing]} {
        error "eco: clock arrivals at SS could not be measured, see $reports/eco_clock_arrivals.log"
    }

    # arrivals by pin, the nets that feed tree pins, and the latest sink of each clock
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [string map {\\ {}} [$inst getName]] $inst
    }
    set arrival [dict create]
    set upper_nets [dict create]
    set late {}
    set sink_groups [dict create]
    set handle [open $listing]
    while {[gets $handle line] >= 0} {
        lassign $line kind group name value
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        set term_name [string range $name [expr {[string last / $name] + 1}] end]
        if {![dict exists $instances $inst_name]} {
            error "eco: clock pin $name is not in the database"
        }
        set term [[dict get $instances $inst_name] findITerm $term_name]
        dict set arrival $term $value
        if {$kind eq "input"} {
            dict set upper_nets [$term getNet] 1
        }
        if {$kind eq "sink" && ![string match *_occ_control $group]} {
            lappend late [list $term $group $value]
            dict set sink_groups $term $group
            if {![info exists latest($group)] || $value > $latest($group)} {
                set latest($group) $value
            }
        }
    }
    close $handle

    # loads of every clock net with a measured arrival, by net
    set net_loads [dict create]
    dict for {term value} $arrival {
        dict lappend net_loads [$term getNet] $term
    }

    # Early leaves are slowed before late sinks are placed, since the earliest sink sets the late sinks' limit. A
    # slowed leaf's sinks count at the floor, and the earliest sink of each clock is taken from the others.
    set floors [dict create]
    foreach group [array names latest] {
        dict set floors $group [expr {$latest($group) - $skew_target - 6.0}]
    }
    set slowed [slow_early_clock_leaves $net_loads $arrival $upper_nets $sink_groups $floors]
    foreach item $late {
        lassign $item term group value
        if {![dict exists $slowed [$term getNet]] && (![info exists earliest($group)] || $value < $earliest($group))} {
            set earliest($group) $value
        }
    }
    dict for {net group} $slowed {
        set earliest($group) [expr {min($earliest($group), [dict get $floors $group])}]
    }

    # The pins to move, and every net above a late sink, which can't help another late sink. A sink whose own
    # pin finds no earlier net can move with its clock gate, whose clock pin is then hung instead.
    set moving [dict create]
    set late_nets [dict create]
    foreach item [lsort -real -decreasing -index 2 $late] {
        lassign $item term group value
        set limit [expr {min($insertion_target, $earliest($group) + $skew_target)}]
        if {$value <= $limit} {
            continue
        }
        set offset 0.0
        set driver [[$term getNet] getFirstOutput]
        if {[[[$term getInst] getMaster] isBlock] && $driver ne "NULL" && [string match clkbuf_macro_* [[$driver getInst] getName]]} {
            set input [[$driver getInst] findITerm A]
            if {![dict exists $arrival $input]} {
                error "eco: no arrival was measured at [[$driver getInst] getName]/A"
            }
            set offset [expr {$value - [dict get $arrival $input]}]
            set term $input
        }
        set options [list [list $term $offset]]
        set gate [[clock_root_net [$term getNet] 0] getFirstOutput]
        if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
            set gate_input [[$gate getInst] findITerm CLK]
            if {![dict exists $arrival $gate_input]} {
                error "eco: no arrival was measured at [[$gate getInst] getName]/CLK"
            }
            lappend options [list $gate_input [expr {$value - [dict get $arrival $gate_input]}]]
        }
        if {![dict exists $moving $term]} {
            dict set moving $term [list $group $value $limit $options]
        }
        set net [$term getNet]
        while {$net ne "NULL" && ![dict exists $late_nets $net]} {
            dict set late_nets $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            if {[string match BUF* [[$cell getMaster] getName]]} {
                set net [[$cell findITerm A] getNet]
            } elseif {[string match ICG* [[$cell getMaster] getName]]} {
                set net [[$cell findITerm CLK] getNet]
            } else {
                break
            }
        }
    }

    set moved 0
    set handled [dict create]
    set added [dict create]
    dict for {sink details} $moving {
        lassign $details group value limit options
        set best ""
        foreach option $options {
            lassign $option term offset
            if {[dict exists $handled $term]} {
                set best handled
                break
            }
            set net [$term getNet]
            set gate_root [clock_root_net $net 0]
            lassign [term_center $term] x y

            # the nearest net of the same tree that reaches the pin in time, by the arrival at its nearest load
            dict for {candidate loads} $net_loads {
                if {[dict exists $late_nets $candidate] || [dict exists $upper_nets $candidate] || [dict exists $slowed $candidate]
                    || ([dict exists $added $candidate] && [dict get $added $candidate] >= $net_capacity)
                    || [$candidate getFirstOutput] eq "NULL"} {
                    continue
                }
                set candidate_driver [[$candidate getFirstOutput] getInst]
                if {![string match BUF* [[$candidate_driver getMaster] getName]] || [string match clkbuf_macro_* [$candidate_driver getName]]
                    || [llength [$candidate getITerms]] > 32 || [clock_root_net $candidate 0] ne $gate_root} {
                    continue
                }
                foreach load $loads {
                    lassign [term_center $load] load_x load_y
                    set distance [expr {[um [expr {abs($load_x - $x) + abs($load_y - $y)}]]}]
                    if {$distance > $reach_um} {
                        continue
                    }
                    set estimate [expr {[dict get $arrival $load] + $wire_ps_per_um * $distance + $offset}]
                    if {$estimate > $limit - 8.0 || $estimate < $earliest($group) + 5.0} {
                        continue
                    }
                    if {$best eq "" || $distance < [lindex $best 1]} {
                        set best [list $candidate $distance $estimate]
                    }
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq "handled"} {
            continue
        }
        if {$best eq ""} {
            puts [format "eco: clock pin %s/%s of %s at %.1f ps has no earlier net within %.0f um" \
                [[$sink getInst] getName] [[$sink getMTerm] getName] $group $value $reach_um]
            continue
        }
        lassign $best candidate distance estimate
        foreach changed [list $net $candidate] {
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
        $term disconnect
        $term connect $candidate
        dict set handled $term 1
        dict incr added $candidate
        puts [format "eco: clock pin %s/%s of %s at %.1f ps moved from %s to %s (%.1f um, about %.1f ps)" \
            [[$term getInst] getName] [[$term getMTerm] getName] $group $value [$net getName] [$candidate getName] $distance $estimate]
        incr moved

        # a buffer left without a load goes, with its net
        while {[llength [$net getITerms]] == 1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set buffer [$driver getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                break
            }
            set input_net [[$buffer findITerm A] getNet]
            if {[$input_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$input_net getWire]
            }
            puts "eco: [$buffer getName] drives nothing now and is removed"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set net $input_net
        }
    }
    return [expr {$moved + [dict size $slowed]}]
}

# The tree's root nets carry a double-spacing rule. A new router session judges their routed wires by it: run E3's
# first round began with 864 markers on wiring it had mostly not touched, 649 of them M1 and M2 spacing, and its
# reroute ended with 647 spacing markers, nearly all between those nets' pin wires and the rails. The ECO routes by
# the kit's spacing, which is what sign-off checks, so the rule is taken off every net first.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "eco: double-spacing rule taken off $ruled clock nets"

set lines [report_slack eco_start]
lappend lines {*}[report_design_rules eco_start]
source $::env(FLOW_DIR)/$::env(DESIGN)/pin_access.tcl
set route_arguments [list -output_drc $reports/eco_drc.rpt -droute_end_iter 40 -verbose 1 {*}$via_in_pin_arguments]

# A round repairs on the extracted parasitics, legalizes only new and resized cells, reroutes the nets of every
# cell that changed, and extracts again.
set round 0
set rerouted 0
set clock_moves 0
while {([violations] || $clock_moves || $round == 0) && $round < 3} {
    incr round
    set before [placements]
    global_route -start_incremental
    if {$rerouted} {
        set clock_moves [mend_late_clock_sinks $flow_build/eco.odb $flow_build/eco.spef]
    } else {
        set clock_moves [mend_late_clock_sinks $flow_build/route.odb $flow_build/route.spef]
    }
    lappend lines "eco: round $round, $clock_moves clock pins hung on earlier nets or clock leaves slowed"

    # The tree stage puts each macro's clock buffer beside its macro's clock pins, since a long wire on the buffer's
    # output made the SRAM clock pins the latest core sinks by 27 ps at SS (run R4). Repair and legalization can
    # move it, so in the first round each buffer goes back there.
    if {$round == 1} {
        foreach inst [$block getInsts] {
            if {![string match clkbuf_macro_* [$inst getName]]} {
                continue
            }
            foreach term [[[$inst findITerm Y] getNet] getITerms] {
                if {[[[$term getInst] getMaster] isBlock]} {
                    lassign [term_center $term] x y
                    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
                    break
                }
            }
        }
    }
    repair_design
    split_slow_nets
    repair_timing -setup -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 2 -verbose

    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
    if {!$changed && !$clock_moves} {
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
