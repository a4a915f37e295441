# procedures of the stages after placement
source $::env(FLOW_DIR)/common.tcl

# setup is repaired at SS, hold at SS and FF
set timing_corners {SS FF}
set reports $flow_build/reports
file mkdir $reports

proc read_corner_views {corners} {
    global platform_dir vt_list macro_masters
    source $platform_dir/liberty_suppressions.tcl
    # the FF views of the XOR cells add an unconditional arc that the SS views lack; both keep their conditional arcs
    suppress_message STA 1111
    suppress_message STA 1140
    foreach lef [concat [cell_lefs $vt_list] [macro_lefs $macro_masters]] {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [corner_libs $corner $vt_list] [macro_libs $macro_masters]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_corner_stage {stage {corners ""}} {
    global flow_build timing_corners
    read_corner_views [expr {$corners eq "" ? $timing_corners : $corners}]
    read_db $flow_build/$stage.odb
}

# the flow constraints with the port budgets taken from the built tree
proc read_built_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc is_clock_cell {master} {
    return [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]
}

# the net at the top of a clock pin's tree: through buffers, inverters and, unless told not to, clock gates to
# a multiplexer or a port
proc clock_root_net {net {through_gates 1}} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set cell [$driver getInst]
        set gate [string match ICG* [[$cell getMaster] getName]]
        if {![is_clock_cell [$cell getMaster]] || ($gate && !$through_gates)} {
            return $net
        }
        set net [[$cell findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
    }
}

proc clock_domain_name {net} {
    set root [clock_root_net $net]
    set driver [$root getFirstOutput]
    return [expr {$driver eq "NULL" ? [$root getName] : [[$driver getInst] getName]}]
}

# The tree builder gives macros a tree of their own, which arrives well ahead of the registers. Their clock
# pins leave the nets here and are hung on the register tree once it is built.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [find_macros] {
        foreach term [$inst getITerms] {
            if {[string match *clk [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
                lappend detached [list $term [[$term getNet] getName]]
                $term disconnect
            }
        }
    }
    puts "clock: [llength $detached] macro clock pins detached"
    return $detached
}

proc term_center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro gets a sibling of the leaf buffer nearest its clock pins, fed from the same net, so that it is
# clocked with the registers around it. The macro's pins on one net share the buffer, which is a size larger
# than a leaf buffer because two macro clock pins load it with about 50 fF. The buffer stands beside the macro's
# clock pins, so that the long wire lies on its input, where it meets one buffer pin, and not on its output,
# where it meets two 25 fF macro pins: with extracted parasitics that was 27 ps earlier at SS (run R4), although
# the placement estimate favours the other side by 1.7 ps. A buffer for each pin was 2.3 ps later at the tree stage.
proc attach_macro_clocks {detached master_name} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master_name]

    # leaf buffers of each root net: buffers that drive a register clock pin, with no clock gate above them
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] || [$master isBlock]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set drives_register 0
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$load getInst] getMaster] getName]]} {
                set drives_register 1
                break
            }
        }
        if {$drives_register} {
            dict lappend leaves [[clock_root_net [$output getNet] 0] getName] $inst
        }
    }

    set groups [dict create]
    foreach entry $detached {
        lassign $entry term net_name
        dict lappend groups "[[$term getInst] getName] $net_name" $term
    }
    set index 0
    dict for {key terms} $groups {
        lassign $key macro_name net_name
        if {![dict exists $leaves $net_name]} {
            error "clock: no leaf buffer on the tree of $net_name for $macro_name"
        }
        lassign [term_center [lindex $terms 0]] x y
        set best ""
        set best_distance 0
        foreach leaf [dict get $leaves $net_name] {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        foreach term $terms {
            $term connect $net
        }
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s %s on clkbuf_macro_%d, fed from the net of %s, %.1f um away" $macro_name $net_name \
            $index [$best getName] [um $best_distance]]
        incr index
    }
}

# The tree builder buffers a clock port's own net, which feeds only its OCC (the pulse gate and the five
# registers of the controller), and balances those registers to the tree below the OCC. That costs every
# register of the domain two buffer stages and gives the controller's registers the whole insertion delay, so
# the buffers between the port and those pins are replaced by a single one beside the pin.
proc unbuffer_port_clock {port_name} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port_name] getNet]
    set removed 0
    while {1} {
        set buffers {}
        foreach term [$root getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
            }
        }
        if {![llength $buffers]} {
            break
        }
        foreach inst $buffers {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            incr removed
            if {$output eq "NULL"} {
                continue
            }
            foreach load [$output getITerms] {
                $load disconnect
                $load connect $root
            }
            odb::dbNet_destroy $output
        }
    }
    set loads [llength [$root getITerms]]
    if {$loads > 12} {
        error "clock: port $port_name drives $loads pins once unbuffered"
    }

    # one buffer beside the pin stays, since a port must not meet logic directly
    insert_buffer -net [$root getName] -buffer_cell BUFx16f_ASAP7_75t_SL \
        -location [beside_port [$block findBTerm $port_name]] -buffer_name clock_port_buffer_$port_name
    puts "clock: $removed buffers taken off the net of port $port_name, which now drives $loads pins through one buffer"
}

# The tree builder leaves the wire from a clock's root cell (the OCC's scan multiplexer, beside the clock port)
# to the tree's first buffer (beside the trunk, 72 um away for clk_core) to the root cell itself, a weak AO22.
# The buffer moves beside the root cell and drives the wire instead (6.2 ps less core insertion at SS at the
# tree stage; a second repeater halfway gave 1.8 ps more and was left out).
proc drive_trunk_at_root {inst_name master_name} {
    set block [ord::get_db_block]
    set root [$block findInst $inst_name]
    if {$root eq "NULL"} {
        error "clock: no root cell $inst_name"
    }
    set loads {}
    foreach term [[[$root findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [$term getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        error "clock: the root cell $inst_name drives [llength $loads] pins, not one buffer"
    }
    set buffer [lindex $loads 0]
    lassign [$root getLocation] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    set old_master [[$buffer getMaster] getName]
    if {$old_master ne $master_name} {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
    }
    $buffer setLocation $x $y
    puts [format "clock: %s (%s, now %s) moved %.1f um to beside %s" [$buffer getName] $old_master $master_name \
        [um [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]] $inst_name]
}

# The builder balances a clock's register tree against its tree of clock gates by delay buffers above the
# register tree's root. For clk_core that pad (one BUFx16f, 27 ps at SS at the tree stage) delays every register
# and every SRAM, while the gated registers already lie inside the register tree's spread: without it, core
# insertion fell from 366.3 to 350.2 ps and skew from 68.6 to 67.0 ps at the tree stage, with setup and hold
# unchanged after repair. Each such delay buffer is taken out and its loads joined to its input net, and so is
# the register tree's root buffer where it drives only the first branch buffer beside it (25 ps at SS in run R12).
proc remove_register_tree_delay {clock_name} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_*_$clock_name [$inst getName]]} {
            continue
        }
        set feeds_registers 0
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {[$term isInputSignal] && [string match clkbuf_regs_*_$clock_name [[$term getInst] getName]]} {
                set feeds_registers 1
            }
        }
        if {!$feeds_registers} {
            continue
        }
        puts "clock: [$inst getName] taken out above the register tree of $clock_name"
        take_out_buffer $inst
        incr removed
    }
    if {!$removed} {
        puts "clock: no delay buffer above the register tree of $clock_name"
    }

    # the register tree's own root buffer, when it only repeats the clock into the first branch buffer
    foreach inst [$block getInsts] {
        if {![string match clkbuf_regs_*_$clock_name [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        puts "clock: [$inst getName] taken out above the register tree of $clock_name"
        take_out_buffer $inst
    }
}

# a clock buffer leaves the tree, and its loads join its input net
proc take_out_buffer {inst} {
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    odb::dbInst_destroy $inst
    foreach term $loads {
        $term connect $input
    }
    odb::dbNet_destroy $output
}

# The tree builder puts two levels of buffers below a clock gate of a dozen registers, such as each egress sideband
# entry's, and three below the core's configuration copy gate, with a lone buffer on the gate's output. In release
# 2.4's first tree stage those gates' registers were the latest of clk_core, up to 363.4 ps at SS on the estimate
# against 347.4 ps for the rest. Below a gate with few sinks the buffers are taken out, and the gate drives its
# sinks itself as an x4 gate, since an x2 gate left 505 clock pins over 60 ps of slew at SS. A larger gate loses its
# lone output buffer and becomes an x4 gate too, which drives the next level. Only the gates of the named tree
# change, so that the other clocks' trees stay as the builder balanced them.
proc shorten_gated_trees {sink_limit root_name} {
    set block [ord::get_db_block]
    set flattened 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"
            || [clock_domain_name [[$inst findITerm CLK] getNet]] ne $root_name} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set buffers {}
        set sinks 0
        set nets [list $output]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set load [$term getInst]
                set load_output [$load findITerm Y]
                if {[string match BUF* [[$load getMaster] getName]] && [$load_output getNet] ne "NULL"} {
                    lappend buffers $load
                    lappend nets [$load_output getNet]
                } else {
                    incr sinks
                }
            }
        }
        if {$buffers eq {}} {
            continue
        }
        if {$sinks <= $sink_limit} {
            foreach buffer $buffers {
                take_out_buffer $buffer
            }
            $inst swapMaster [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$inst getMaster] getName] ICGx4]]
            incr flattened
            continue
        }
        set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] == 1 && [lsearch -exact $buffers [[lindex $loads 0] getInst]] >= 0} {
            puts "clock: [[[lindex $loads 0] getInst] getName] taken out below [$inst getName], now an x4 gate"
            take_out_buffer [[lindex $loads 0] getInst]
            $inst swapMaster [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$inst getMaster] getName] ICGx4]]
        }
    }
    puts "clock: buffers taken out below $flattened clock gates of at most $sink_limit sinks"
}

# The tree builder can leave a last-level branch buffer far from the leaf buffers that it drives. In run R12 one
# clk_core branch sat 68 um south of its leaves, which lie between two SRAM columns, and its long output wire made
# them the latest registers of the domain. Such a buffer moves to the middle of its leaves before legalization.
proc center_branch_buffers {distance_um} {
    set block [ord::get_db_block]
    set limit [dbu $distance_um]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        set branch 1
        foreach term [$output getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set load [$term getInst]
            if {![string match BUF* [[$load getMaster] getName]]} {
                continue
            }
            if {![string match clkbuf_leaf_* [$load getName]]} {
                set branch 0
                break
            }
            lassign [term_center $term] x y
            lappend xs $x
            lappend ys $y
        }
        if {!$branch || [llength $xs] < 2} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
        set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
        lassign [$inst getLocation] inst_x inst_y
        set master [$inst getMaster]
        set inst_x [expr {$inst_x + [$master getWidth] / 2}]
        set inst_y [expr {$inst_y + [$master getHeight] / 2}]
        set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
        if {$distance <= $limit} {
            continue
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        puts [format "clock: %s moved %.1f um to the middle of its %d loads" [$inst getName] [um $distance] [llength $xs]]
    }
}

# A register far from the leaf buffer that clocks it, such as a reset synchronizer placed beside its reset
# pin, gets a buffer of its own beside it, so that its clock edge stays sharp.
proc split_far_clock_sinks {distance_um buffer_cell} {
    set block [ord::get_db_block]
    set limit [dbu $distance_um]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set groups {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || [is_clock_cell [$inst getMaster]] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
            set joined 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] first_x first_y pins
                if {abs($x - $first_x) + abs($y - $first_y) <= $limit / 2} {
                    lset groups $i 2 [concat $pins [list $pin]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $x $y [list $pin]]
            }
        }
        foreach group $groups {
            lassign $group x y pins
            insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [um $x] [um $y]] -buffer_name clkbuf_far_$count -net_name clknet_far_$count
            puts "clock: [llength $pins] far sinks of [$net getName] on clkbuf_far_$count"
            incr count
        }
    }
}

# The tree builder can hang a register on a branch net beside the next level's buffers, and that register
# then leads every other one of its domain by a leaf stage (19 ps ahead of the rest of clk_core at SS in run
# S1). Such registers get a leaf buffer of their own beside them.
proc leaf_stray_sinks {buffer_cell} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set drives_buffer 0
        set pins {}
        set x_sum 0
        set y_sum 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                # the tree builder's dummy loads (clkload*) drive nothing
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
                    set drives_buffer 1
                }
            } elseif {![is_clock_cell $master] && ![$master isBlock]} {
                lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
                lassign [$inst getLocation] x y
                incr x_sum $x
                incr y_sum $y
            }
        }
        if {!$drives_buffer || ![llength $pins]} {
            continue
        }
        set x [expr {$x_sum / [llength $pins]}]
        set y [expr {$y_sum / [llength $pins]}]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [um $x] [um $y]] -buffer_name clkbuf_stray_$count -net_name clknet_stray_$count
        puts "clock: [llength $pins] registers on the branch net [$net getName] moved to clkbuf_stray_$count"
        incr count
    }
}

# routing layers and the global router's capacity adjustments, chosen from the congestion report: M1 carries
# the cell pins and M2 the rails and most pin access, while M5 to M7 stay below a quarter of their capacity
proc set_route_layers {} {
    global signal_layers
    set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
    set_global_routing_layer_adjustment M1 0.9
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3-M7 0.25
}

# worst and total slack of each corner, in ps
proc report_slack {label} {
    global timing_corners
    set lines {}
    foreach corner $timing_corners {
        set scene [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        lappend lines [format "timing %s %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" \
            $label $corner {*}$values]
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

# latency and skew at the register and macro clock pins of each tree, by corner, in ps; the slew is the
# largest over the corners loaded
proc report_clock_trees {label} {
    set arrivals [dict create]
    set slews [dict create]
    dict for {clock pins} [::clock_arrival::latencies {}] {
        dict for {pin corners} $pins {
            set domain [clock_domain_name [[sta::sta_to_db_pin $pin] getNet]]
            dict for {corner seconds} $corners {
                dict lappend arrivals "$clock $domain $corner" [expr {$seconds * 1e12}]
            }
            dict lappend slews "$clock $domain" [get_property $pin slew_max]
        }
    }
    set lines {}
    foreach key [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $key]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "clock %s %s: %s %s %d sinks, latency %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
            $label {*}$key [llength $values] $low $high $mean [expr {$high - $low}]]
    }
    foreach key [lsort [dict keys $slews]] {
        set values [dict get $slews $key]
        set over [llength [lmap value $values {expr {$value > 60.0 ? 1 : [continue]}}]]
        lappend lines [format "clock %s %s: %s slew at most %.1f ps, %d pins over 60 ps" \
            $label {*}$key [tcl::mathfunc::max {*}$values] $over]
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

# slew and capacitance against Liberty's limits; the fanout count is left out, since it crashes the timer once
# a SPEF is read and neither Liberty nor the constraints limit fanout
proc report_design_rules {label} {
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set line "rules $label: $slew slew, $capacitance capacitance violations"
    puts $line
    return [list $line]
}

# cells exclude taps and fill; utilization counts cells, taps and macros over the core of the L
proc report_utilization {label} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    set macro_area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set used_area [expr {$used_area + $area}]
        } elseif {![regexp {^(FILLER|DECAP)} $name]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL $name]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    lassign [notch_box] notch_x notch_y
    set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $notch_x}]] * [um [expr {[$core yMax] - $notch_y}]]}]
    set used_area [expr {$used_area + $cell_area + $macro_area}]
    set line [format "area %s: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%, SLVT %.1f%% of cells" \
        $label $cells $cell_area $macro_area [expr {100 * $used_area / $core_area}] [expr {100.0 * $slvt / $cells}]]
    puts $line
    return [list $line]
}

proc write_report {name lines} {
    global reports
    set handle [open $reports/$name w]
    puts $handle [join $lines "\n"]
    close $handle
}

# extraction with the kit's rules, read back once for each corner
proc extract_to {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_corner_spef $spef
}

proc read_corner_spef {spef} {
    global timing_corners
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
}
