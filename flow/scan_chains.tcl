# the clock tree of a register: the driver of its clock net, through clock gates, up to a multiplexer or a port
proc clock_tree_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set terms [$net getBTerms]
            return [expr {[llength $terms] ? [[lindex $terms 0] getName] : [$net getName]}]
        }
        set cell [$driver getInst]
        if {![string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm CLK] getNet]
    }
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# snake order in bands of rows, so that neighbours in a chain are neighbours on the die
proc snake_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]
    return [lmap item $sorted {lindex $item 3}]
}

proc mean_y {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
    }
    return [expr {$sum / [llength $insts]}]
}

proc first_stage_of_synchronizer {inst} {
    return [string match *sync*meta* [$inst getName]]
}

# A synchronizer's first stage must feed its second stage alone. Its scan output does that inside a run of one
# tree, where the next flop's scan input is idle in functional mode, but not at a run's end, where a lockup latch
# or the scan_out gate takes it (run S3, chain 15). Synchronizers often sit side by side, so at each run's end
# the run's last flop that is not a first stage moves there.
proc first_stages_inside {members} {
    set count [llength $members]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $members $index]
        if {$index < $count - 1 && [clock_tree_root $inst] eq [clock_tree_root [lindex $members [expr {$index + 1}]]]} {
            continue
        }
        set last $index
        while {$last >= $start && [first_stage_of_synchronizer [lindex $members $last]]} {
            incr last -1
        }
        if {$last < $start} {
            error "scan: a run of [expr {$index - $start + 1}] flops holds only synchronizer first stages"
        }
        set moved [lindex $members $last]
        set members [linsert [lreplace $members $last $last] $index $moved]
        set start [expr {$index + 1}]
    }
    return $members
}

# A chain starts and ends in trees that tclk clocks in capture mode, so that scan_in and scan_out are timed
# against tclk there, and runs through the fast trees in between. It changes tree only across crossings that
# the constraints bound in every mode, each change with a lockup latch on the launching clock.
proc stitch_scan_chains {count lockup_master} {
    global at_speed_roots
    set band [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 10}]

    set by_root [dict create]
    foreach inst [scan_flops] {
        dict lappend by_root [clock_tree_root $inst] $inst
    }
    set at_speed {}
    set slow {}
    dict for {root flops} $by_root {
        puts "scan: clock tree $root has [llength $flops] scan flops"
        if {[string match $at_speed_roots $root]} {
            lappend at_speed [list [llength $flops] $root]
        } else {
            lappend slow [list [llength $flops] $root]
        }
    }
    if {![llength $at_speed] || ![llength $slow]} {
        error "scan: chains need a fast tree and a tree on tclk in capture mode"
    }

    # the middle: the largest fast tree (the core) in snake order, the others after its first flop, since only
    # the core crosses to every other tree
    set at_speed [lsort -integer -decreasing -index 0 $at_speed]
    set middle [snake_order [dict get $by_root [lindex $at_speed 0 1]] $band]
    foreach entry [lrange $at_speed 1 end] {
        set middle [linsert $middle 1 {*}[snake_order [dict get $by_root [lindex $entry 1]] $band]]
    }

    # ends: the slow trees cut into two slices a chain, in proportion to their sizes
    set slices [expr {2 * $count}]
    set slow [lsort -integer -decreasing -index 0 $slow]
    set slow_total [tcl::mathop::+ {*}[lmap entry $slow {lindex $entry 0}]]
    set ends {}
    set left $slices
    foreach entry $slow {
        lassign $entry size root
        set share [expr {$entry eq [lindex $slow end] ? $left : min($left, max(1, round(double($slices) * $size / $slow_total)))}]
        set left [expr {$left - $share}]
        set ordered [snake_order [dict get $by_root $root] $band]
        for {set i 0} {$i < $share} {incr i} {
            lappend ends [lrange $ordered [expr {$i * $size / $share}] [expr {($i + 1) * $size / $share - 1}]]
        }
    }
    if {[llength $ends] != $slices} {
        error "scan: [llength $ends] chain ends for $count chains"
    }
    set ends [lmap item [lsort -real -index 0 [lmap slice $ends {list [mean_y $slice] $slice}]] {lindex $item 1}]

    # equal lengths: each chain's middle takes what its ends leave of the mean
    set total [expr {[llength $middle] + $slow_total}]
    set start 0
    set lengths {}
    set latches 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set head [lindex $ends [expr {2 * $chain}]]
        set tail [lindex $ends [expr {2 * $chain + 1}]]
        set length [expr {($chain + 1) * $total / $count - $chain * $total / $count}]
        set middle_length [expr {$chain == $count - 1 ? [llength $middle] - $start : $length - [llength $head] - [llength $tail]}]
        set members [concat $head [lrange $middle $start [expr {$start + $middle_length - 1}]] $tail]
        incr start $middle_length

        set members [first_stages_inside $members]
        incr latches [stitch_chain $chain $members $lockup_master]
        lappend lengths [llength $members]
    }
    puts "scan: $count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"
}

proc stitch_chain {chain members lockup_master} {
    set block [ord::get_db_block]
    set previous ""
    set latches 0
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        if {$previous eq ""} {
            $si connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
        } else {
            set net [[$previous findITerm QN] getNet]
            if {[clock_tree_root $previous] ne [clock_tree_root $inst]} {
                set name scan_lockup_${chain}_$latches
                set latch [odb::dbInst_create $block $lockup_master $name]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $net
                $latch setLocation {*}[$previous getLocation]
                $latch setPlacementStatus PLACED
                incr latches
            }
            $si connect $net
        }
        set previous $inst
    }
    connect_scan_out $chain [[$previous findITerm QN] getNet]
    return $latches
}

# the first driver of a net that is not a buffer, or its port
proc unbuffered_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set terms [$net getBTerms]
            return [expr {[llength $terms] ? [lindex $terms 0] : "NULL"}]
        }
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
}

# scan_out is forced low in functional mode: the chain's tail replaces the other input of the gate with test_mode
proc connect_scan_out {chain tail} {
    set block [ord::get_db_block]
    set gate [unbuffered_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set test_mode [$block findBTerm test_mode]
    set inputs {}
    set gated 0
    foreach term [$gate getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        if {[unbuffered_source [$term getNet]] eq $test_mode} {
            incr gated
        } else {
            lappend inputs $term
        }
    }
    if {$gated != 1 || [llength $inputs] != 1} {
        error "scan_out\[$chain\] is not driven by a two-input gate with test_mode"
    }
    set term [lindex $inputs 0]
    $term disconnect
    $term connect $tail
}
