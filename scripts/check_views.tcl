source $::env(FLOW_DIR)/common.tcl
set views $flow_build/views
set corners {SS TT FF}

# every view present and not empty
set files [list $flow_build/final.odb $flow_build/final.gds]
foreach suffix {.v _lvs.v _synth.v .spef .lef _sram_power.txt _func.sdc _shift.sdc _capture.sdc} {
    lappend files $views/$design$suffix
}
foreach corner $corners {
    lappend files $views/${design}_$corner.lib
}
set failures {}
foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
        lappend failures "$file is missing or empty"
    }
}
rule_failures files $failures

# the database is the reference for the abstract and the parasitics
load_stage final
set block [ord::get_db_block]
set die [$block getDieArea]

proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $found]
}

proc overlaps {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# the notch as the database keeps wires out of it: its routing obstructions
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# layers that carry wires in the database: the signal layers and the grid's, whose top layer holds the supply pins
set wired {}
lassign $signal_layers bottom top
for {set level [[[ord::get_db_tech] findLayer $bottom] getRoutingLevel]} {$level <= [[[ord::get_db_tech] findLayer $top] getRoutingLevel]} {incr level} {
    dict set wired [[[ord::get_db_tech] findRoutingLayer $level] getName] 1
}
set top_level 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set wired [[$wire getTechLayer] getName] 1
                set top_level [expr {max($top_level, [[$wire getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
set top_layer [[[ord::get_db_tech] findRoutingLayer $top_level] getName]

# abstract
read_lef -library $views/$design.lef
set master [[ord::get_db] findMaster $design]
set failures {}
if {$notch eq ""} {
    lappend failures "the database has no notch obstruction to check the abstract against"
}
if {$master eq "NULL"} {
    lappend failures "$views/$design.lef has no macro $design"
} else {
    if {[$master getType] ne "BLOCK"} {
        lappend failures "macro $design is of class [$master getType], not BLOCK"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        lappend failures "macro $design is [um [$master getWidth]] x [um [$master getHeight]] um, the die [um [$die dx]] x [um [$die dy]]"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes [concat {*}[lmap port [$mterm getMPins] {$port getGeometry}]]
        dict set pins [$mterm getName] [list [$mterm getSigType] [shapes $boxes]]
        foreach box $boxes {
            if {$notch ne "" && [overlaps $box $notch]} {
                lappend failures "pin [$mterm getName] has a shape in the notch"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            lappend failures "pin $name of the database is missing"
            continue
        }
        lassign [dict get $pins $name] type pin_shapes
        set database_shapes [shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
        if {$type ne [$bterm getSigType] || $pin_shapes ne $database_shapes} {
            lappend failures "pin $name differs from the database ($type, [llength $pin_shapes] shapes)"
        }
        if {$type in {POWER GROUND}} {
            foreach shape $pin_shapes {
                if {[lindex $shape 0] ne $top_layer} {
                    lappend failures "supply pin $name has a shape on [lindex $shape 0], not on $top_layer"
                    break
                }
            }
        }
        dict unset pins $name
    }
    foreach name [dict keys $pins] {
        lappend failures "pin $name is not in the database"
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        dict set obstructed [[$box getTechLayer] getName] 1
        if {$notch ne "" && [overlaps $box $notch]} {
            lappend failures "obstruction on [[$box getTechLayer] getName] in the notch"
        }
    }
    foreach layer [dict keys $wired] {
        if {![dict exists $obstructed $layer]} {
            lappend failures "$layer carries wires in the database and has no obstruction"
        }
    }
    puts [format "abstract: %d pins, supply on %s, obstructions on %d layers, notch from (%.3f, %.3f) um" \
        [llength [$master getMTerms]] $top_layer [dict size $obstructed] [um [lindex $notch 0]] [um [lindex $notch 1]]]
}
rule_failures abstract $failures

# Liberty: the block's ports, timing arcs, and an insertion delay that grows from the fast corner to the slow one
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set failures {}
set insertion {}
foreach corner $corners {
    set file $views/${design}_$corner.lib
    read_liberty $file
    set library [sta::find_liberty ${design}_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design]}]
    if {$cell eq "NULL"} {
        lappend failures "$file has no cell $design in library ${design}_$corner"
        continue
    }
    set names {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        } else {
            lappend names [$port name]
        }
    }
    $iterator finish
    if {[lsort $names] ne $ports} {
        lappend failures "$file has [llength $names] ports, the database [llength $ports]"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
        lappend failures "$file has no timing arcs"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("clk_core"\) \{.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
        lappend failures "$file gives no insertion delay for clk_core"
        continue
    }
    dict set insertion $corner $delay
    puts [format "liberty: %s %d ports, %d arcs, clk_core insertion %.1f ps" $corner [llength $names] $arcs $delay]
}
if {[dict size $insertion] == 3 && !([dict get $insertion FF] < [dict get $insertion TT] && [dict get $insertion TT] < [dict get $insertion SS])} {
    lappend failures "clk_core insertion is not faster at FF than at TT and at SS: $insertion"
}
rule_failures liberty $failures

# parasitics, with no net or pin that the database lacks; read_spef gives 1 when it succeeds, else the error
set result [with_output_to_variable messages "read_spef {$views/$design.spef}"]
puts $messages
set failures [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
if {$result ne "1"} {
    lappend failures $result
}
rule_failures parasitics $failures
