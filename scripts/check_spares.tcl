source $::env(FLOW_DIR)/common.tcl
set odb [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : "$flow_build/place.odb"}]

proc could_not_run {reason} {
    puts "spares: FAIL could not run: $reason"
    exit 1
}

# another set of settings on top of the flow's, for a planted fault
if {[info exists ::env(SPARES_SETTINGS)]} {
    if {![file exists $::env(SPARES_SETTINGS)]} {
        could_not_run "missing $::env(SPARES_SETTINGS)"
    }
    source $::env(SPARES_SETTINGS)
}
foreach name {spare_kit spare_flop spare_units spare_clock_roots spare_tie_fanout spare_cell_share spare_cluster_radius_um} {
    if {![info exists $name]} {
        could_not_run "no $name in the settings"
    }
}
if {![file exists $odb]} {
    could_not_run "missing $odb"
}
read_views
read_db $odb
set block [ord::get_db_block]
puts "spares: $odb"

set failures {}
proc fail {message} {
    lappend ::failures $message
}

# the kit against the flow's cell rules
set tags [lmap vt $vt_list {vt_tag $vt}]
foreach master [concat [dict keys $spare_kit] [list $spare_flop]] {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        fail "$master is not in the kit's views"
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || $flavour ni $tags} {
        fail "$master is of no flavour that the flow uses ($vt_list)"
    }
    if {$master eq $spare_flop} {
        if {![regexp {^(SDFHx\d)_} $master -> twin] || $twin ni [dict values $scan_flop_map]} {
            fail "$master is not a scan twin of the flow's flops"
        }
        continue
    }
    foreach pattern $dont_use {
        if {[string match $pattern $master]} {
            fail "$master is a dont_use cell ($pattern)"
        }
    }
}

# spare cells and tie cells by unit and cluster
set clusters [dict create]
set ties [dict create]
set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr standard_cells
    }
    set name [$inst getName]
    if {[regexp {^spare_(\w+)_(\d+)_tie_\d+$} $name -> unit cluster]} {
        dict lappend ties "$unit $cluster" $inst
    } elseif {[regexp {^spare_(\w+)_(\d+)_\d+$} $name -> unit cluster]} {
        dict lappend clusters "$unit $cluster" $inst
    } elseif {[string match spare_* $name]} {
        fail "$name is named as a spare of no cluster"
    }
}
if {![dict size $clusters]} {
    fail "the database holds no spare cells"
}

# clusters of each unit
set wanted [dict create]
set domains {}
dict for {unit entry} $spare_units {
    lassign $entry patterns count flops
    for {set index 0} {$index < $count} {incr index} {
        dict set wanted "$unit $index" $flops
    }
}
foreach key [dict keys $clusters] {
    if {![dict exists $wanted $key]} {
        fail "cluster [join $key _] is not in the settings"
    }
}
foreach key [dict keys $wanted] {
    if {![dict exists $clusters $key]} {
        fail "cluster [join $key _] is missing"
    }
}

# the domain of a flop: the root cell above its clock pin, through the tree's buffers and inverters
set root_domain [dict create]
dict for {domain root} $spare_clock_roots {
    dict set root_domain $root $domain
}
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "no driver"
        }
        set cell [$driver getInst]
        if {[dict exists $::root_domain [$cell getName]]} {
            return [dict get $::root_domain [$cell getName]]
        }
        if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
    }
    return "no clock"
}

proc tie_driven {term} {
    set net [$term getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return 0
    }
    return [expr {[[[$driver getInst] getMaster] getName] eq [lindex $::tie_low 0]}]
}

# mix, connections and spread of each cluster
set radius [dbu $spare_cluster_radius_um]
set centres [dict create]
set totals [dict create gates 0 flops 0 ties 0]
set spare_area 0.0
set ordered [concat [lmap key [dict keys $wanted] {expr {[dict exists $clusters $key] ? $key : [continue]}}] \
    [lmap key [dict keys $clusters] {expr {[dict exists $wanted $key] ? [continue] : $key}}]]
foreach key $ordered {
    set insts [dict get $clusters $key]
    set cluster [join $key _]
    set gates [dict create]
    set flops [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + [um [$box getDX]] * [um [$box getDY]]}]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        if {![$inst isPlaced]} {
            fail "$name is not placed"
        }
        if {$master eq $spare_flop} {
            dict incr flops [clock_domain $inst]
            dict incr totals flops
            if {[$inst isDoNotTouch]} {
                fail "spare flop $name is dont_touch, which stops the tree builder"
            }
            if {![tie_driven [$inst findITerm D]]} {
                fail "spare flop $name has its D pin off the tie cells"
            }
            set scan_net [[$inst findITerm SI] getNet]
            if {$scan_net eq "NULL" || [$scan_net getName] eq "scan_tie_low" || [tie_driven [$inst findITerm SI]]} {
                fail "spare flop $name is in no scan chain"
            }
            continue
        }
        dict incr gates $master
        dict incr totals gates
        if {![$inst isDoNotTouch]} {
            fail "spare gate $name is not dont_touch"
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && ![tie_driven $term]} {
                fail "spare gate $name has input [[$term getMTerm] getName] off the tie cells"
            }
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                fail "spare gate $name drives [[$term getNet] getName]"
            }
        }
    }
    foreach master [lsort -unique [concat [dict keys $spare_kit] [dict keys $gates]]] {
        set have [expr {[dict exists $gates $master] ? [dict get $gates $master] : 0}]
        set want [expr {[dict exists $spare_kit $master] ? [dict get $spare_kit $master] : 0}]
        if {$have != $want} {
            fail "cluster $cluster has $have $master, not $want"
        }
    }
    if {[dict exists $wanted $key]} {
        set want_flops [dict get $wanted $key]
        foreach domain [lsort -unique [concat [dict keys $want_flops] [dict keys $flops]]] {
            set have [expr {[dict exists $flops $domain] ? [dict get $flops $domain] : 0}]
            set want [expr {[dict exists $want_flops $domain] ? [dict get $want_flops $domain] : 0}]
            if {$have != $want} {
                fail "cluster $cluster has $have spare flops clocked from $domain, not $want"
            }
        }
    }

    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    dict set centres $key [list $centre_x $centre_y]
    set farthest 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set farthest [expr {max($farthest, hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y))}]
    }
    if {$farthest > $radius} {
        fail [format "cluster %s spreads %.1f um from its centre, over %.1f um" $cluster [um $farthest] $spare_cluster_radius_um]
    }

    # tie cells: held, each with at most its share of the cluster's own pins
    set cluster_ties [expr {[dict exists $ties $key] ? [dict get $ties $key] : {}}]
    dict incr totals ties [llength $cluster_ties]
    foreach tie $cluster_ties {
        set net [[$tie findITerm [lindex $tie_low 1]] getNet]
        if {[[$tie getMaster] getName] ne [lindex $tie_low 0] || $net eq "NULL"} {
            fail "tie cell [$tie getName] is not a [lindex $tie_low 0] with a net"
            continue
        }
        if {[$block findInst [$net getName]] ne "NULL"} {
            fail "tie net [$net getName] has the name of a cell, which the netlist readers refuse"
        }
        if {![$tie isDoNotTouch] || ![$net isDoNotTouch]} {
            fail "tie cell [$tie getName] or its net is not dont_touch"
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $spare_tie_fanout} {
            fail "tie cell [$tie getName] has $loads loads, over $spare_tie_fanout"
        }
        foreach term [$net getITerms] {
            if {[$term getInst] ne $tie && [lsearch -exact $insts [$term getInst]] < 0} {
                fail "tie cell [$tie getName] drives [[$term getInst] getName] outside its cluster"
            }
        }
    }
    puts [format "spares: %-16s at (%6.1f, %6.1f) um, %2d gates, %d flops (%s), %d tie cells, within %.1f um" $cluster \
        [um $centre_x] [um $centre_y] [tcl::mathop::+ 0 {*}[dict values $gates]] [tcl::mathop::+ 0 {*}[dict values $flops]] \
        [join [lmap {domain count} $flops {list $domain $count}] {, }] [llength $cluster_ties] [um $farthest]]
}

# clusters apart from each other
set keys [dict keys $centres]
for {set i 0} {$i < [llength $keys]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $keys]} {incr j} {
        lassign [dict get $centres [lindex $keys $i]] x0 y0
        lassign [dict get $centres [lindex $keys $j]] x1 y1
        if {hypot($x1 - $x0, $y1 - $y0) < $radius} {
            fail "clusters [join [lindex $keys $i] _] and [join [lindex $keys $j] _] are within $spare_cluster_radius_um um"
        }
    }
}

# Each unit's grid: every cell in the middle of the unit (tenth to ninetieth percentile) has a cluster of its unit
# within half a grid cell's diagonal, with twice the cluster radius for the move onto the unit's cells.
dict for {unit entry} $spare_units {
    lassign $entry patterns count
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend points [$inst getLocation]
                break
            }
        }
    }
    if {[llength $points] < 10} {
        fail "unit $unit has [llength $points] cells matching $patterns"
        continue
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] * 9 / 10}]
    lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] x0 y0 x1 y1
    set width [expr {max($x1 - $x0, 1)}]
    set height [expr {max($y1 - $y0, 1)}]
    set columns [expr {max(1, min($count, round(sqrt(double($count) * $width / $height))))}]
    set rows [expr {($count + $columns - 1) / $columns}]
    set bound [expr {hypot(double($width) / $columns, double($height) / $rows) / 2 + 2 * $radius}]
    set own {}
    for {set index 0} {$index < $count} {incr index} {
        if {[dict exists $centres "$unit $index"]} {
            lappend own [dict get $centres "$unit $index"]
        }
    }
    if {![llength $own]} {
        continue
    }
    set reach 0.0
    foreach point $points {
        lassign $point x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set nearest inf
        foreach centre $own {
            set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        set reach [expr {max($reach, $nearest)}]
    }
    puts [format "spares: unit %-12s %2d clusters over %5.1f x %5.1f um, every cell within %5.1f um of one (bound %5.1f um)" \
        $unit [llength $own] [um $width] [um $height] [um $reach] [um $bound]]
    if {$reach > $bound} {
        fail [format "unit %s has a cell %.1f um from its nearest cluster, over %.1f um" $unit [um $reach] [um $bound]]
    }
}

# count against the planned share of the placed cells
set spare_count [expr {[dict get $totals gates] + [dict get $totals flops]}]
set share [expr {$standard_cells ? double($spare_count) / $standard_cells : 0}]
puts [format "spares: %d spare cells (%d gates, %d flops, %.1f um2) and %d tie cells in %d clusters, %.2f%% of %d standard cells" \
    $spare_count [dict get $totals gates] [dict get $totals flops] $spare_area [dict get $totals ties] [dict size $clusters] \
    [expr {100 * $share}] $standard_cells]
if {abs($share - $spare_cell_share) > 0.25 * $spare_cell_share} {
    fail [format "spare cells are %.2f%% of the standard cells, not within a quarter of %.2f%%" [expr {100 * $share}] [expr {100 * $spare_cell_share}]]
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 29] {
        puts "spares: FAIL $failure"
    }
    puts "spares: FAIL [llength $failures] failures on $odb"
    exit 1
}
puts "spares: PASS [dict size $clusters] clusters hold the kit, their flops and tie cells, on $odb"
