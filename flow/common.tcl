source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl

set flow_build $::env(FLOW_BUILD)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $thread_count}]

proc read_views {} {
    global platform_dir vt_list macro_masters synth_corner
    source $platform_dir/liberty_suppressions.tcl
    foreach lef [concat [cell_lefs $vt_list] [macro_lefs $macro_masters]] {
        read_lef $lef
    }
    foreach lib [concat [corner_libs $synth_corner $vt_list] [macro_libs $macro_masters]] {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    global flow_build
    read_views
    read_db $flow_build/$stage.odb
}

proc save_stage {stage} {
    global flow_build
    write_db $flow_build/$stage.odb.tmp
    file rename -force $flow_build/$stage.odb.tmp $flow_build/$stage.odb
}

# wire parasitics of the platform, with clock nets at the trunk layer
proc set_wire_parasitics {} {
    global platform_dir clock_wire_layer
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

proc find_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a failed rule stops the stage after all rules of its group are printed
proc rule_failures {group failures} {
    if {[llength $failures] == 0} {
        puts "$group: pass"
        return
    }
    foreach failure [lrange $failures 0 19] {
        puts "$group: FAIL $failure"
    }
    if {[llength $failures] > 20} {
        puts "$group: FAIL and [expr {[llength $failures] - 20}] more"
    }
    error "$group: [llength $failures] failures"
}

# reset synchronizers and the clock controllers' own registers stay out of the chains
proc scan_excluded {name} {
    global scan_excluded_patterns
    foreach pattern $scan_excluded_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# macros: fixed, in R0 or MY, inside the core and out of the notch, on the grid, apart from each other
proc macro_failures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set notch [notch_box]
    set failures {}
    set boxes {}
    foreach inst [find_macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend failures "macro $name is in [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name leaves the core"
        }
        if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
            lappend failures "macro $name enters the notch"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend failures "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend failures "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $failures
}

# the notch: the placement blockage in the die's north-east corner
proc notch_box {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "no notch blockage in the north-east corner"
}

# supplies: every supply pin on VDD or VSS, and both nets with pins
proc supply_failures {} {
    set block [ord::get_db_block]
    set failures {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend failures "supply net $name is missing"
        } elseif {![llength [$net getBTerms]]} {
            lappend failures "supply net $name has no pin"
        }
    }
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$term getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend failures "[$inst getName]/[[$term getMTerm] getName] is not on $expected"
            }
        }
    }
    return $failures
}

# the point nearest a port's pin that lies 2 um inside the core, in um
proc beside_port {bterm} {
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [dbu 2.0]), [$core xMax] - [dbu 2.0])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu 2.0]), [$core yMax] - [dbu 2.0])}]
    return [list [um $x] [um $y]]
}

# Ports that scan stitching joined after buffer_ports (scan_in to the first flops, scan_out from their gates)
# meet logic directly, so each gets a buffer beside its pin.
proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [regexp {^(clk_|hclk$|tclk$)} [$bterm getName]]} {
            continue
        }
        foreach term [$net getITerms] {
            if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
                insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location [beside_port $bterm] \
                    -buffer_name port_buffer_[regsub -all {\W} [$bterm getName] _]
                incr count
                break
            }
        }
    }
    puts "ports: $count ports without a buffer buffered"
    return $count
}
