source $::env(FLOW_DIR)/common.tcl
read_views
set odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$flow_build/place.odb"}]
read_db $odb
set block [ord::get_db_block]
puts "check_floorplan: $odb"

set failures {}
proc fail {message} {
    lappend ::failures $message
}

set core [$block getCoreArea]
set die [$block getDieArea]
lassign [notch_box] notch_x notch_y
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set channel [dbu $row_channel_um]

# settings against the specification's targets
if {$target_utilization != 0.52} { fail "target utilization $target_utilization, not 0.52" }
if {$notch_width_fraction != 0.40 || $notch_height_fraction != 0.45} { fail "notch fractions $notch_width_fraction by $notch_height_fraction" }
if {$aspect_ratio != 1.5} { fail "aspect ratio $aspect_ratio, not 3:2" }
if {$signal_layers ne {M1 M7}} { fail "signal layers $signal_layers, not M1 to M7" }
if {$scan_chains != 16} { fail "$scan_chains scan chains in the settings, not 16" }

# outline: a 3:2 box whose north-east notch is 40% wide and 45% high, within a row grid
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {abs(2 * $width - 3 * $height) > [dbu 1.08]} { fail "die [um $width] x [um $height] is not 3:2" }
set grid [dbu 2.2]
if {abs(($width - ($notch_x - [$die xMin])) - 0.40 * $width) > $grid} { fail "notch width [um [expr {$width - $notch_x}]] is not 40% of [um $width]" }
if {abs(($height - ($notch_y - [$die yMin])) - 0.45 * $height) > $grid} { fail "notch height [um [expr {$height - $notch_y}]] is not 45% of [um $height]" }

# utilization of the L at placement: cells, taps and macros over the core rows' area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set l_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]] - [um [expr {$core_x1 - $notch_x}]] * [um [expr {$core_y1 - $notch_y}]]}]
set utilization [expr {$cell_area / $l_area}]
puts [format "check_floorplan: utilization %.1f%% of %.0f um2" [expr {100 * $utilization}] $l_area]
if {$utilization < 0.44 || $utilization > 0.62} { fail [format "utilization %.1f%% outside 44 to 62%%" [expr {100 * $utilization}]] }

# keep-outs: no row, cell, pin, strap or open layer in the notch; the lower leg's last rail and its vias may
# reach 54 nm over the notch edge
proc in_notch {x0 y0 x1 y1} {
    return [expr {$x1 > $::notch_x && $y1 > $::notch_y}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { fail "row [$row getName] enters the notch" }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { fail "[$inst getName] lies in the notch" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[in_notch [$wire xMin] [$wire yMin] [$wire xMax] [expr {[$wire yMax] - [dbu 0.054]}]]} {
                fail "[$net getName] has a [[$wire getTechLayer] getName] shape in the notch"
                break
            }
        }
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y + [dbu 0.054] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} { fail "the notch is open on [$layer getName]" }
}

# pins on their edges, none on the notch edges
proc edge_of {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin $name on [[$box getTechLayer] getName], not M9" }
            }
        }
        continue
    }
    if {![llength [$term getBPins]]} {
        fail "port $name has no pin"
        continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set edge [edge_of $term]
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    switch -glob $name {
        rxa_* { set wanted west }
        rxb_* { set wanted south }
        dec_* { set wanted east }
        default { set wanted north }
    }
    if {$edge ne $wanted} { fail "pin $name on the $edge edge, not $wanted" }
    if {($edge eq "north" && [$box xMax] > $notch_x) || ($edge eq "east" && [$box yMax] > $notch_y)} { fail "pin $name beside the notch" }
    if {$edge eq "south" && [$box xMin] < $notch_x} { fail "pin $name south of the tall leg" }
    if {$layer ni $pin_layers} { fail "pin $name on $layer" }
}

# macros: R0 or MY, pins across channels of at least 14 um, backs abutted or 14 um apart, edges flush or 14 um in
set macros [find_macros]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name in [$inst getOrient]"
        continue
    }
    set pin_side [expr {[$inst getOrient] eq "R0" ? "left" : "right"}]
    foreach {side gap} [list left [expr {[$box xMin] - $core_x0}] right [expr {$core_x1 - [$box xMax]}] \
            bottom [expr {[$box yMin] - $core_y0}] top [expr {$core_y1 - [$box yMax]}]] {
        if {$side eq "right" && [$box yMax] > $notch_y} { set gap [expr {$notch_x - [$box xMax]}] }
        if {$side eq "top" && [$box xMax] > $notch_x} { set gap [expr {$notch_y - [$box yMax]}] }
        if {$gap != 0 && $gap < $channel} { fail "macro $name is [um $gap] um from the core edge on its $side" }
        if {$side eq $pin_side && $gap == 0} { fail "macro $name has its pins on the core edge" }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        if {$overlap_y > 0 && $overlap_x <= 0} {
            if {[$other_box xMin] >= [$box xMax]} {
                set side right
                set gap [expr {[$other_box xMin] - [$box xMax]}]
            } else {
                set side left
                set gap [expr {[$box xMin] - [$other_box xMax]}]
            }
            if {$side eq $pin_side && $gap < $channel} { fail "macro $name has [um $gap] um before [$other getName] on its pin side" }
            if {$gap != 0 && $gap < $channel} { fail "macros $name and [$other getName] are [um $gap] um apart" }
        }
        if {$overlap_x > 0 && $overlap_y <= 0} {
            set gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
            if {$gap != 0 && $gap < $channel} { fail "macros $name and [$other getName] are [um $gap] um apart vertically" }
        }
        if {$overlap_x > 0 && $overlap_y > 0} { fail "macros $name and [$other getName] overlap" }
    }
}

# legs: banks in the tall leg along the notch, bitmaps in one row under the notch edge, egress FIFO at the east
# edge of the lower leg, syndrome store in the north of the tall leg, and the lower leg tall enough for a macro
# row and 14 um of logic
set lower_leg [expr {$notch_y - $core_y0}]
set bitmap_height 0
foreach group [dict keys $macro_groups] {
    lassign [dict get $macro_groups $group] pattern master
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        switch $group {
            bank {
                if {[$box xMax] > $notch_x} { fail "bank $name outside the tall leg" }
                if {$notch_x - [$box xMax] > [dbu 100]} { fail "bank $name far from the notch edge" }
            }
            syndrome {
                if {[$box xMax] > $notch_x || [$box yMin] < ($core_y0 + $core_y1) / 2} { fail "syndrome store $name not in the north of the tall leg" }
            }
            bitmap {
                if {[$box xMin] < $notch_x || [$box yMax] != $notch_y} { fail "bitmap $name not along the notch edge in the lower leg" }
                set bitmap_height [$box getDY]
            }
            egress {
                if {[$box xMin] < $notch_x || [$box yMax] > $notch_y || $core_x1 - [$box xMax] > $channel} { fail "egress FIFO $name not at the east edge of the lower leg" }
            }
        }
    }
}
if {$lower_leg < $bitmap_height + $channel} { fail "lower leg [um $lower_leg] um holds no macro row and 14 um of rows" }
puts "check_floorplan: lower leg [um $lower_leg] um high, tall leg [um [expr {$notch_x - $core_x0}]] um wide, notch edge [um [expr {$core_y1 - $notch_y}]] um"

# scan: swapped flops, chains from each scan_in to its scan_out gate, balanced within 10% of the mean
set plain {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} { fail "[llength $plain] flops without a scan twin, first [lindex $plain 0]" }
# the next scan flop from a net, through buffers and lockup latches
proc next_in_chain {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {$pin eq "A" && [string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$pin eq "D" && [string match DLL* $master]} {
                lappend nets [[$inst findITerm Q] getNet]
            }
        }
    }
    return $found
}

set lengths {}
set seen 0
for {set chain 0} {$chain < 16} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing"
        continue
    }
    set net [$term getNet]
    set length 0
    set last ""
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] > 1} {
            fail "scan chain $chain branches after $length flops"
            break
        }
        if {![llength $next]} break
        incr length
        set last [lindex $next 0]
        set net [$last findITerm QN]
        set net [$net getNet]
    }
    lappend lengths $length
    incr seen $length
    if {$last ne "" && [string match *sync*meta* [$last getName]]} {
        fail "scan chain $chain ends on synchronizer first stage [$last getName]"
    }
}

# a synchronizer's first stage feeds its second stage alone, so no lockup latch follows it
foreach inst [$block getInsts] {
    if {![string match *sync*meta* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
            fail "synchronizer first stage [$inst getName] feeds lockup latch [[$iterm getInst] getName]"
        }
    }
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
if {[llength $lengths] == 16} {
    set mean [expr {double($seen) / 16}]
    puts [format "check_floorplan: 16 chains of %d to %d flops, %d of %d scan flops stitched" \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $seen $scan_total]
    foreach length $lengths {
        if {$mean == 0 || abs($length - $mean) > 0.1 * $mean} { fail "chain lengths $lengths not within 10% of their mean" ; break }
    }
}
if {$seen != $scan_total} { fail "$seen of $scan_total scan flops are in a chain" }

# routing layers: no signal wire above M7
set top [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top} {
            fail "[$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check_floorplan: FAIL $failure"
    }
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
