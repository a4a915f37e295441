# positions of a unit's placed standard cells, in dbu
proc unit_points {patterns} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
            continue
        }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend points [$inst getLocation]
                break
            }
        }
    }
    if {[llength $points] < 10} {
        error "spares: only [llength $points] placed cells match $patterns"
    }
    return $points
}

# positions of the unit's flops on one clock net, in dbu
proc unit_flop_points {patterns net} {
    set points {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || ![$inst isPlaced]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend points [$inst getLocation]
                break
            }
        }
    }
    return $points
}

# the box from the tenth to the ninetieth percentile of the positions in x and in y
proc unit_box {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] * 9 / 10}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# the centres of count cells of a grid laid over the box, its columns and rows in the box's proportions
proc grid_points {box count} {
    lassign $box x0 y0 x1 y1
    set width [expr {max($x1 - $x0, 1)}]
    set height [expr {max($y1 - $y0, 1)}]
    set columns [expr {max(1, min($count, round(sqrt(double($count) * $width / $height))))}]
    set rows [expr {($count + $columns - 1) / $columns}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set row [expr {$index / $columns}]
        set in_row [expr {$row == $rows - 1 ? $count - $row * $columns : $columns}]
        set column [expr {$index % $columns}]
        lappend points [list [expr {$x0 + round(($column + 0.5) * $width / $in_row)}] \
            [expr {$y0 + round(($row + 0.5) * $height / $rows)}]]
    }
    return $points
}

# the unit's cell nearest a point that keeps its distance from the clusters already placed
proc nearest_free_point {points x y taken spacing} {
    set best ""
    set best_distance inf
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set free 1
        foreach other $taken {
            if {hypot($px - [lindex $other 0], $py - [lindex $other 1]) < $spacing} {
                set free 0
                break
            }
        }
        if {$free} {
            set best $point
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spares: no cell of the unit lies clear of the other clusters near ($x, $y)"
    }
    return $best
}

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# clock nets below the roots, scan enable, and the scan tie that stitching replaces
set clock_nets [dict create]
dict for {domain root} $spare_clock_roots {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        error "spares: no clock root $root for $domain"
    }
    set net [[$inst findITerm Y] getNet]
    set flops 0
    foreach term [$net getITerms] {
        if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 0} {
        error "spares: the net [$net getName] below $root clocks no scan flop"
    }
    dict set clock_nets $domain $net
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
set scan_tie [$block findNet scan_tie_low]
lassign $tie_low tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set flop_master [$db findMaster $spare_flop]

set totals [dict create gates 0]
set held {}
set anchors {}
set spacing [dbu [expr {2 * $spare_cluster_radius_um}]]
set tie_count 0
set cluster_count 0
set sinks [dict create]
dict for {domain net} $clock_nets {
    dict set sinks $domain [llength [$net getITerms]]
}
# every placed standard cell, for grid points with no cell of their unit near
set all_points [unit_points [list *]]
dict for {unit entry} $spare_units {
    lassign $entry patterns clusters flops
    set points [unit_points $patterns]
    set index 0

    # A cluster sits on a flop of its smallest clock tree where the unit has such a flop clear of the other
    # clusters and within twice the cluster radius of the grid point, and on the nearest of the unit's cells
    # otherwise, so that its spare flops join their tree among its sinks and the grid still covers the unit.
    set domain ""
    foreach candidate [dict keys $flops] {
        if {$domain eq "" || [dict get $sinks $candidate] < [dict get $sinks $domain]} {
            set domain $candidate
        }
    }
    set anchor_points [unit_flop_points $patterns [dict get $clock_nets $domain]]
    if {[llength $anchor_points] < $clusters} {
        set anchor_points $points
    }

    # Each grid point moves onto the nearest such cell of its unit, so that no cluster lands on a macro or in the
    # notch, and clear of other units' clusters by twice the cluster radius. Where the unit has no cell that near,
    # as when it lies in two lumps and the grid point falls between them, the point moves onto the nearest
    # standard cell of any unit instead, since a move onto a far lump would leave the other lump uncovered.
    foreach point [grid_points [unit_box $points] $clusters] {
        set anchor ""
        foreach candidates [list $anchor_points $points] {
            if {![catch {nearest_free_point $candidates {*}$point $anchors $spacing} found]
                    && hypot([lindex $found 0] - [lindex $point 0], [lindex $found 1] - [lindex $point 1]) <= $spacing} {
                set anchor $found
                break
            }
        }
        if {$anchor eq ""} {
            set anchor [nearest_free_point $all_points {*}$point $anchors $spacing]
        }
        lassign $anchor x y
        lappend anchors [list $x $y]
        set prefix spare_${unit}_$index

        # the cluster's cells in rows of about 4 um around its anchor
        set cells {}
        dict for {master count} $spare_kit {
            lappend cells {*}[lrepeat $count [list [$db findMaster $master] ""]]
        }
        dict for {domain count} $flops {
            lappend cells {*}[lrepeat $count [list $flop_master $domain]]
        }
        set row_width [dbu 4.0]
        set offset_x 0
        set offset_y 0
        set serial 0
        set tie_net NULL
        set tie_loads $spare_tie_fanout
        set ties {}
        foreach item $cells {
            lassign $item master domain
            set inst [odb::dbInst_create $block $master ${prefix}_$serial]
            incr serial
            set cell_x [expr {$x - $row_width / 2 + $offset_x}]
            set cell_y [expr {$y + ($offset_y - 2) * $row_height}]
            incr offset_x [$master getWidth]
            if {$offset_x > $row_width} {
                set offset_x 0
                incr offset_y
            }
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus PLACED

            # inputs on the cluster's tie cells, a new one whenever the last has its share of pins
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && !($domain ne "" && [[$term getMTerm] getName] in {CLK SE SI})} {
                    lappend inputs $term
                }
            }
            # a tie net is not named after its cell, since the netlist readers refuse a net and a cell of one name
            if {$tie_loads + [llength $inputs] > $spare_tie_fanout} {
                set tie_index [expr {[llength $ties] / 2}]
                set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
                set tie_net [odb::dbNet_create $block ${prefix}_low_$tie_index]
                [$tie findITerm $tie_pin] connect $tie_net
                $tie setLocation $cell_x $cell_y
                $tie setPlacementStatus PLACED
                lappend ties $tie $tie_net
                set tie_loads 0
            }
            foreach term $inputs {
                $term connect $tie_net
                incr tie_loads
            }

            # Spare flops stay free of dont_touch, since the tree builder must reconnect their clock pins
            # (ODB-0370). They join the chains of their own tree at stitching, which takes each output net.
            if {$domain eq ""} {
                lappend held $inst
                dict incr totals gates
            } else {
                [$inst findITerm CLK] connect [dict get $clock_nets $domain]
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm SI] connect $scan_tie
                [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_out]
                dict incr totals $domain
            }
        }

        lappend held {*}$ties
        incr tie_count [expr {[llength $ties] / 2}]
        puts [format "spares: %s at (%.1f, %.1f) um, %d cells, %d tie cells" $prefix [um $x] [um $y] $serial [expr {[llength $ties] / 2}]]
        incr index
        incr cluster_count
    }
}

# Supplies first, since global_connect passes over held cells. The tie cells and their nets are held too, or
# the tree stage gives every tied pin a tie cell of its own.
global_connect
foreach object $held {
    $object setDoNotTouch 1
}

set flop_counts [dict remove $totals gates]
puts "spares: [dict get $totals gates] gates and [tcl::mathop::+ {*}[dict values $flop_counts]] flops ([join [lmap {domain count} $flop_counts {list $domain $count}] {, }]) in $cluster_count clusters, $tie_count tie cells"
