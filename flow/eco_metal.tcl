# Metal-only ECO in three steps, each a session of its own: 'edit' wires the patch onto spare cells of the
# released database, 'route' routes the changed nets in a scratch database read from DEF with every other net
# held, and 'finish' writes the new wiring into the edited database and makes the stage's outputs.
source $::env(FLOW_DIR)/backend.tcl
set step $::env(ECO_STEP)

# the database keeps bus brackets in instance names escaped
proc inst_named {name} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the released database"
    }
    return $inst
}

proc term_of {name pin} {
    set term [[inst_named $name] findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: cell $name has no pin $pin"
    }
    return $term
}

proc distance_um {inst_a inst_b} {
    set a [$inst_a getBBox]
    set b [$inst_b getBBox]
    return [um [expr {abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2)
        + abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2)}]]
}

# layers of a net's routed wire, vias by their cut layer
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [[$box getVia] getTechVia]
                }
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    dict set layers [$layer getName] 1
                }
                foreach via_box [$via getBoxes] {
                    dict set layers [[$via_box getTechLayer] getName] 1
                }
            } else {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    return [lsort [dict keys $layers]]
}

# A held net keeps its wire and gets a copy of its shapes as special wiring, which the router takes as fixed.
# The router rewrites the wire of every net that it owns, and moves neighbours of the nets that it routes, so
# every net but the changed ones is held while it runs.
proc hold_net {net} {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
    }
    $net setSpecial
    $net clearGuides
}

# a pin's shapes on one layer, in the die's coordinates
proc pin_boxes {term layer_name} {
    set inst [$term getInst]
    set master [$inst getMaster]
    set bbox [$inst getBBox]
    set origin_x [$bbox xMin]
    set origin_y [$bbox yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach pin [[$term getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            set xs [list [$box xMin] [$box xMax]]
            set ys [list [$box yMin] [$box yMax]]
            if {$orient in {MY R180}} {
                set xs [lmap x $xs {expr {$width - $x}}]
            }
            if {$orient in {MX R180}} {
                set ys [lmap y $ys {expr {$height - $y}}]
            }
            if {$orient ni {R0 MX MY R180}} {
                error "eco: [$inst getName] has orientation $orient"
            }
            lappend boxes [list [expr {$origin_x + [tcl::mathfunc::min {*}$xs]}] \
                [expr {$origin_y + [tcl::mathfunc::min {*}$ys]}] [expr {$origin_x + [tcl::mathfunc::max {*}$xs]}] \
                [expr {$origin_y + [tcl::mathfunc::max {*}$ys]}]]
        }
    }
    return $boxes
}

# wire of a net from its DEF routing statement, with the encoder that the DEF reader uses
proc encode_wire {net text} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set x 0
    set y 0
    set index 0
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED NEW}} {
            set layer [$tech findLayer [lindex $tokens [incr index]]]
            if {$layer eq "NULL"} {
                error "eco: $token names an unknown layer in the wiring of [$net getName]"
            }
            $encoder newPath $layer ROUTED
            incr index
        } elseif {$token eq "("} {
            set end [lsearch -exact -start $index $tokens ")"]
            set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
            if {[lindex $values 0] ne "*"} {
                set x [lindex $values 0]
            }
            if {[lindex $values 1] ne "*"} {
                set y [lindex $values 1]
            }
            # a third value is the wire's extension past the point
            if {[llength $values] == 3} {
                $encoder addPoint $x $y [lindex $values 2]
            } elseif {[llength $values] == 2} {
                $encoder addPoint $x $y
            } else {
                error "eco: point ( $values ) in the wiring of [$net getName] is not read"
            }
            set index [expr {$end + 1}]
        } elseif {$token eq "TAPER"} {
            # the default width, which is every wire's width once the rule is gone
            incr index
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
            $encoder addRect $x0 $y0 $x1 $y1
            incr index 7
        } elseif {[set via [$tech findVia $token]] ne "NULL"} {
            $encoder addTechVia $via
            incr index
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
            $encoder addVia $via
            incr index
        } else {
            error "eco: token $token in the wiring of [$net getName] is not read"
        }
    }
    $encoder end
}

# routing statements of some nets in a DEF, by net name
proc def_wiring {path names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set found [dict create]
    set handle [open $path]
    set section 0
    set name ""
    set text ""
    while {[gets $handle line] >= 0} {
        if {!$section} {
            set section [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        set trimmed [string trim $line]
        if {$name eq "" && [string match "- *" $trimmed]} {
            set name [string map {\\ {}} [lindex [split $trimmed " "] 1]]
            set text ""
        }
        if {$name ne ""} {
            append text " " $trimmed
            if {[string index $trimmed end] eq ";"} {
                if {[dict exists $wanted $name]} {
                    if {![regexp {\+ ROUTED ([^+;]*)} $text -> wiring]} {
                        error "eco: $name has no routing in $path"
                    }
                    dict set found $name "ROUTED $wiring"
                }
                set name ""
            }
        }
    }
    close $handle
    foreach name $names {
        if {![dict exists $found $name]} {
            error "eco: $name is not in $path"
        }
    }
    return $found
}

if {$step eq "edit"} {
    read_corner_views $timing_corners
    read_db $::env(ECO_BASE_BUILD)/final.odb
    set block [ord::get_db_block]
    source $::env(ECO_PATCH)

    # registers that the patch drives must be those whose next state changed
    set changed [lsort [lmap line [split [string trim [read [set handle [open $::env(ECO_CHANGES)]]]] "\n"] {
        string trim $line
    }]]
    close $handle
    set driven {}
    dict for {gate spec} $patch_gates {
        foreach load [dict get $spec loads] {
            lappend driven [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [lindex $load 0]] {}]
        }
    }
    if {[lsort -unique $driven] ne $changed} {
        error "eco: the patch drives [lsort -unique $driven], the changed registers are $changed"
    }
    set lines [list "eco: changed registers $changed"]

    # the released nets that the patch reads, taken before anything is rewired
    set input_nets [dict create]
    dict for {gate spec} $patch_gates {
        dict for {pin source} [dict get $spec inputs] {
            set net [[term_of {*}$source] getNet]
            if {$net eq "NULL"} {
                error "eco: [join $source /] has no net"
            }
            dict set input_nets $gate $pin $net
        }
    }

    # each gate on the nearest free spare of its class to the first register it drives
    set touched [dict create]
    set freed [dict create]
    set used {}
    set spare_outputs {}
    dict for {gate spec} $patch_gates {
        set master [dict get $spec master]
        set output [dict get $spec output]
        set anchor [inst_named [lindex [dict get $spec loads] 0 0]]
        set best ""
        set best_distance inf
        foreach inst [$block getInsts] {
            if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
                || [[$inst findITerm $output] getNet] ne "NULL" || [lsearch -exact $used $inst] >= 0} {
                continue
            }
            set distance [distance_um $inst $anchor]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no free spare $master for $gate"
        }
        lappend used $best
        set spare $best
        lappend spare_outputs "[$spare getName]/$output"
        $spare setDoNotTouch 0

        dict for {pin net} [dict get $input_nets $gate] {
            set term [$spare findITerm $pin]
            set tie [$term getNet]
            if {$tie ne "NULL"} {
                $tie setDoNotTouch 0
                $term disconnect
                $tie setDoNotTouch 1
                dict lappend freed [$tie getName] $term
            }
            $term connect $net
            dict set touched [$net getName] $net
            set driver [$net getFirstOutput]
            lappend lines [format "eco: %s %s/%s reads %s, driven by %s (%s) %.1f um away" $gate [$spare getName] $pin \
                [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
                [distance_um $spare [$driver getInst]]]
        }

        set out_net [odb::dbNet_create $block eco_${gate}]
        [$spare findITerm $output] connect $out_net
        dict set touched [$out_net getName] $out_net
        foreach load [dict get $spec loads] {
            set term [term_of {*}$load]
            set old [$term getNet]
            $term disconnect
            $term connect $out_net
            dict set touched [$old getName] $old
            lappend lines [format "eco: %s %s/%s drives %s, %.1f um away (%s left it)" $gate [$spare getName] $output \
                [join $load /] [distance_um $spare [$term getInst]] [$old getName]]
        }
        $spare setDoNotTouch 1
    }

    # A tie net keeps its released wiring less the vias and wires that touch the pins that left it. Rerouted in
    # run M2, its new wire end came within 20 nm of a held via's corner on M2, which the router does not check
    # against held wiring.
    set base_wiring [def_wiring $::env(ECO_BASE_BUILD)/final.def [dict keys $freed]]
    dict for {name terms} $freed {
        set boxes [dict create M1 {} M2 {}]
        foreach term $terms {
            foreach layer {M1 M2} {
                dict lappend boxes $layer {*}[pin_boxes $term $layer]
            }
        }
        set kept {}
        set removed 0
        foreach element [split [string map {" NEW " "\n"} [string range [dict get $base_wiring $name] 7 end]] "\n"] {
            set element [string trim $element]
            set rects {}
            if {[regexp {^M[12] \( (\d+) (\d+) \) VIA12$} $element -> x y]} {
                set rects [list [list M1 $x $y $x $y]]
            } elseif {[regexp {^(M[12]) \( (\d+) (\d+)( \d+)? \) \( (\S+) (\S+)( \d+)? \)$} $element -> layer x0 y0 e0 x1 y1 e1]} {
                set x1 [expr {$x1 eq "*" ? $x0 : $x1}]
                set y1 [expr {$y1 eq "*" ? $y0 : $y1}]
                set e0 [expr {$e0 eq "" ? 9 : [string trim $e0]}]
                set e1 [expr {$e1 eq "" ? 9 : [string trim $e1]}]
                if {$y0 == $y1} {
                    set rects [list [list $layer [expr {min($x0, $x1) - ($x0 < $x1 ? $e0 : $e1)}] [expr {$y0 - 9}] \
                        [expr {max($x0, $x1) + ($x0 < $x1 ? $e1 : $e0)}] [expr {$y0 + 9}]]]
                } else {
                    set rects [list [list $layer [expr {$x0 - 9}] [expr {min($y0, $y1) - ($y0 < $y1 ? $e0 : $e1)}] \
                        [expr {$x0 + 9}] [expr {max($y0, $y1) + ($y0 < $y1 ? $e1 : $e0)}]]]
                }
            }
            set on_pin 0
            foreach rect $rects {
                lassign $rect layer ax0 ay0 ax1 ay1
                foreach box [dict get $boxes $layer] {
                    lassign $box bx0 by0 bx1 by1
                    if {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0} {
                        set on_pin 1
                    }
                }
            }
            if {$on_pin} {
                incr removed
                lappend lines "eco: $name loses $element"
            } else {
                lappend kept $element
            }
        }
        if {$removed < [llength $terms]} {
            error "eco: only $removed elements of $name touch the [llength $terms] pins that left it"
        }
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        encode_wire $net "ROUTED [join $kept { NEW }]"
        lappend lines "eco: $name keeps its wiring less $removed elements on the pins that left it"
    }

    # the touched nets lose their wires, and their old layers are kept for the record
    set old_layers [dict create]
    dict for {name net} $touched {
        foreach layer [wire_layers $net] {
            dict set old_layers $layer 1
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lappend lines "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
    lappend lines "eco: layers of the old wires [lsort [dict keys $old_layers]]"
    set handle [open $flow_build/eco_touched.txt w]
    puts $handle [join [lsort [dict keys $touched]] "\n"]
    close $handle
    set handle [open $flow_build/eco_spares.txt w]
    puts $handle [join $spare_outputs "\n"]
    close $handle
    save_stage eco_edit
    write_def $flow_build/eco_edit.def
    write_report eco_edit.rpt $lines
    foreach line $lines {
        puts $line
    }
} elseif {$step eq "route"} {
    foreach lef [concat [cell_lefs $vt_list] [macro_lefs $macro_masters]] {
        read_lef $lef
    }
    read_def $flow_build/eco_edit.def
    set block [ord::get_db_block]
    set touched [split [string trim [read [set handle [open $flow_build/eco_touched.txt]]]] "\n"]
    close $handle

    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            hold_net $net
        } else {
            $net setSpecial
            $net clearGuides
        }
        incr held
    }
    puts "eco: [llength $touched] nets routed, $held signal and clock nets held with their wires"

    # The router keeps the LEF's corner-to-corner spacing between wires that it owns but not against the held
    # wiring, and in run M1 a new wire broke it on M3. The changed nets are routed at twice the spacing, and the
    # finish step writes their wiring back without the rule.
    create_ndr -name eco_spacing -spacing *2
    foreach name $touched {
        assign_ndr -ndr eco_spacing -net $name
    }

    # the change stays below M5, so that only the masks of M1 to M4 and V1 to V3 change
    set_routing_layers -signal M1-M4
    global_route -congestion_report_file $reports/eco_metal_congestion.rpt -verbose
    detailed_route -output_drc $reports/eco_metal_drc.rpt -droute_end_iter 40 -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations violations after detailed routing"
    if {$violations} {
        error "eco: $violations violations left by the router, see $reports/eco_metal_drc.rpt"
    }
    write_def $flow_build/eco_routed.def
} else {
    read_corner_views $timing_corners
    read_db $flow_build/eco_edit.odb
    set block [ord::get_db_block]
    set touched [split [string trim [read [set handle [open $flow_build/eco_touched.txt]]]] "\n"]
    close $handle
    set lines [split [string trim [read [set handle [open $reports/eco_edit.rpt]]]] "\n"]
    close $handle

    set new_layers [dict create]
    set routed [def_wiring $flow_build/eco_routed.def $touched]
    dict for {name wiring} $routed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            error "eco: $name still has a wire in the edited database"
        }
        encode_wire $net $wiring
        foreach layer [wire_layers $net] {
            dict set new_layers $layer 1
        }
    }
    lappend lines "eco: layers of the new wires [lsort [dict keys $new_layers]]"
    check_antennas -report_file $reports/eco_metal_antennas.rpt
    lappend lines "eco: [ant::antenna_violation_count] antenna violations"
    save_stage final

    # views for the stream, the netlist and the abstract, as the finish stage writes them; the DEF must give the
    # changed nets the router's wiring
    write_def $flow_build/final.def
    set written [def_wiring $flow_build/final.def $touched]
    foreach name $touched {
        set expected [lsearch -all -inline -not -exact [regexp -all -inline {\S+} [dict get $routed $name]] TAPER]
        if {$expected ne [regexp -all -inline {\S+} [dict get $written $name]]} {
            error "eco: the wiring of $name in final.def differs from the router's"
        }
    }
    lappend lines "eco: the wiring of the [llength $touched] nets in final.def equals the router's"
    set physical {}
    foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $flow_build/final.v
    write_abstract_lef -bloat_occupied_layers $flow_build/final.lef
    set handle [open $flow_build/final.lefs w]
    puts $handle [join [concat [cell_lefs $vt_list] [macro_lefs $macro_masters]] "\n"]
    close $handle

    set_wire_parasitics
    extract_to $flow_build/final.spef
    read_built_constraints $::env(FLOW_SDC)
    read_corner_spef $flow_build/final.spef
    lappend lines {*}[report_slack final]
    lappend lines {*}[report_clock_trees final]
    lappend lines {*}[report_design_rules final]
    lappend lines {*}[report_utilization final]

    # the worst path through each used spare's output, at each corner
    set handle [open $flow_build/eco_spares.txt]
    set spare_outputs [split [string trim [read $handle]] "\n"]
    close $handle
    foreach pin $spare_outputs {
        set spare [file dirname $pin]
        foreach corner $timing_corners {
            foreach side {max min} {
                foreach path [find_timing_paths -through [get_pins $pin] -path_delay $side -corner $corner] {
                    lappend lines [format "eco: %s %s %s slack %.1f ps, from %s to %s" $spare $corner \
                        [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                }
            }
            report_checks -through [get_pins $pin] -corner $corner -path_delay max -format full_clock_expanded \
                -fields {cap slew fanout} > $reports/eco_metal_${spare}_$corner.rpt
        }
    }
    write_report eco_metal.rpt $lines
    foreach line [lrange $lines end-20 end] {
        puts $line
    }
}
