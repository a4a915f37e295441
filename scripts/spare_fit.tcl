source $::env(FLOW_DIR)/common.tcl
set odb [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : "$flow_build/place.odb"}]

proc could_not_run {reason} {
    puts "spares-fit: FAIL could not run: $reason"
    exit 1
}

# ECO 1's registers by their release 2.0 names: the fiber-late event, the fifth counter, the read select's third bit
set targets {
    {^u_merger\.merger_fiber_late$}
    {^u_event_counters\.(step\[16\]|low_carry\[4\]|(low|high)\[(6[4-9]|7[0-9])\]|select_held\[2\])$}
    {^u_ahb_regs\.counter_select\[2\]$}
}
if {[info exists ::env(SPARES_FIT_TARGETS)] && [string trim $::env(SPARES_FIT_TARGETS)] ne ""} {
    set targets [regexp -all -inline {\S+} $::env(SPARES_FIT_TARGETS)]
}

# the farthest that release 1.2 legalized a cell of ECO 1 (runs F1 and F2), a figure to compare with, not a limit
set reach_um 22.0

if {![file readable $odb]} {
    could_not_run "cannot read $odb"
}
if {[catch {read_db $odb} message] || [ord::get_db_block] eq "NULL"} {
    could_not_run "no design read from $odb"
}
set block [ord::get_db_block]
puts "spares-fit: $odb"

proc is_register {master} {
    return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]
}

# function classes of the spare kit, with AND and OR beside NAND and NOR, and AO and OA beside AOI and OAI
proc cell_class {master} {
    switch -regexp -- $master {
        {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} {return flop}
        {^(INV|BUF|HB)} {return inverter/buffer}
        {^(NAND|NOR|AND|OR)\d} {return NAND/NOR}
        {^(AOI|OAI|AO|OA)\d} {return AOI/OAI/AO/OA}
        {^(XOR|XNOR)\d} {return XOR/XNOR}
        {^MUX} {return mux}
        default {return other}
    }
}

# the domain of a flop: the clock root above its clock pin, through buffers, inverters and clock gates
set root_domain [dict create]
dict for {domain root} $spare_clock_roots {
    dict set root_domain $root $domain
}
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : "no driver"}]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[dict exists $::root_domain [$cell getName]]} {
            return [dict get $::root_domain [$cell getName]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [$cell getName]
        }
    }
    return "no clock"
}

proc class_of {inst} {
    set master [[$inst getMaster] getName]
    set class [cell_class $master]
    if {$class eq "flop"} {
        append class " [clock_domain $inst]"
    }
    return $class
}

proc input_count {inst} {
    set count 0
    foreach term [$inst getITerms] {
        incr count [$term isInputSignal]
    }
    return $count
}

proc median {values} {
    set values [lsort -real $values]
    set half [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $half]
    }
    return [expr {([lindex $values [expr {$half - 1}]] + [lindex $values $half]) / 2.0}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# spares and counter registers
set spares [dict create]
set spare_types {}
set spare_inputs [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_\w+_\d+_\d+$} $name] && ![regexp {_tie_\d+$} $name]} {
        set class [class_of $inst]
        dict lappend spares $class [centre $inst]
        lappend spare_types [lindex [split $master x] 0]
        set inputs [input_count $inst]
        if {![dict exists $spare_inputs $class] || $inputs > [dict get $spare_inputs $class]} {
            dict set spare_inputs $class $inputs
        }
        continue
    }
    if {![is_register $master]} {
        continue
    }
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" rtl_name
    foreach pattern $targets {
        if {[regexp -- $pattern $rtl_name]} {
            dict set registers $inst $rtl_name
            break
        }
    }
}
if {![dict size $registers]} {
    could_not_run "no register matches [join $targets {, }]"
}
if {![dict size $spares]} {
    could_not_run "no spare cells in $odb"
}

# The counter's gates are the next-state cone that it alone uses: every load of a gate is a counter register or
# another such gate. The cone stops at other registers, macros, ports and tie cells.
set cone [dict create]
set pending {}
dict for {inst rtl_name} $registers {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ni {CLK SE SI} && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
        }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set gate [$driver getInst]
    set master [$gate getMaster]
    if {[dict exists $cone $gate] || [$master isBlock] || [is_register [$master getName]]
            || [string match TIE* [$master getName]]} {
        continue
    }
    dict set cone $gate 1
    foreach term [$gate getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
        }
    }
}
set changed 1
while {$changed} {
    set changed 0
    foreach gate [dict keys $cone] {
        foreach term [$gate getITerms] {
            if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} {
                continue
            }
            set shared [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell ne $gate && ![dict exists $cone $cell] && ![dict exists $registers $cell]} {
                    set shared 1
                    break
                }
            }
            if {$shared} {
                dict unset cone $gate
                set changed 1
                break
            }
        }
    }
}

# Cells to map, by class. An AND, OR, AO or OA gate of a type that the kit lacks becomes its inverting form
# and a spare inverter, so it asks for one inverter more at its own place.
set needs [dict create]
set names [dict create]
set inverters_added 0
set wide 0
set xs {}
set ys {}
foreach inst [concat [dict keys $registers] [dict keys $cone]] {
    lassign [centre $inst] x y
    lappend xs [um $x]
    lappend ys [um $y]
    set class [class_of $inst]
    set inputs [input_count $inst]
    if {![string match flop* $class] && [dict exists $spare_inputs $class] && $inputs > [dict get $spare_inputs $class]} {
        incr wide
    }
    dict lappend needs $class [centre $inst]
    dict lappend names $class [string map {\\ ""} [$inst getName]]
    set type [lindex [split [[$inst getMaster] getName] x] 0]
    if {[regexp {^(AND|OR|AO|OA)\d} $type] && $type ni $spare_types} {
        dict lappend needs inverter/buffer [centre $inst]
        dict lappend names inverter/buffer "inverter after [string map {\\ ""} [$inst getName]]"
        incr inverters_added
    }
}
puts [format "spares-fit: cells placed over (%.1f to %.1f, %.1f to %.1f) um" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
puts "spares-fit: [dict size $registers] registers match, [dict size $cone] gates feed them alone,\
$inverters_added inverters added after AND, OR, AO and OA gates, $wide gates wider than every spare of their class"

# an augmenting path of a bipartite matching, from a cell over the spares within reach
proc augment {cell} {
    foreach spare [dict get $::near $cell] {
        if {[dict exists $::visited $spare]} {
            continue
        }
        dict set ::visited $spare 1
        if {![dict exists $::owner $spare] || [augment [dict get $::owner $spare]]} {
            dict set ::owner $spare $cell
            return 1
        }
    }
    return 0
}

# Each class first takes the largest set of cells that can each have their own spare within the reach (a maximum
# matching), and the other cells then take the closest free spare, nearest pair first.
set reach [dbu $reach_um]
set missing {}
set all_distances {}
set within_total 0
set unmapped_total 0
set farthest {}
foreach class [lsort [dict keys $needs]] {
    set points [dict get $needs $class]
    set free [expr {[dict exists $spares $class] ? [dict get $spares $class] : {}}]
    if {![llength $free]} {
        lappend missing "$class ([llength $points] needed)"
        puts [format "spares-fit: %-22s needed %3d, no spare of this class in the die" $class [llength $points]]
        continue
    }
    set pairs {}
    set i 0
    foreach point $points {
        set j 0
        foreach spare $free {
            lappend pairs [list [expr {hypot([lindex $point 0] - [lindex $spare 0], [lindex $point 1] - [lindex $spare 1])}] $i $j]
            incr j
        }
        incr i
    }
    set pairs [lsort -real -index 0 $pairs]

    set near [dict create]
    for {set i 0} {$i < [llength $points]} {incr i} {
        dict set near $i {}
    }
    foreach pair $pairs {
        lassign $pair distance i j
        if {$distance > $reach} {
            break
        }
        dict lappend near $i $j
    }
    set owner [dict create]
    for {set i 0} {$i < [llength $points]} {incr i} {
        set visited [dict create]
        augment $i
    }
    set cell_done [dict create]
    set spare_done [dict create]
    dict for {j i} $owner {
        dict set cell_done $i $j
        dict set spare_done $j $i
    }
    foreach pair $pairs {
        lassign $pair distance i j
        if {[dict size $cell_done] == [llength $points] || [dict size $spare_done] == [llength $free]} {
            break
        }
        if {![dict exists $cell_done $i] && ![dict exists $spare_done $j]} {
            dict set cell_done $i $j
            dict set spare_done $j $i
        }
    }
    set distances {}
    dict for {i j} $cell_done {
        set point [lindex $points $i]
        set spare [lindex $free $j]
        set distance [expr {hypot([lindex $point 0] - [lindex $spare 0], [lindex $point 1] - [lindex $spare 1])}]
        lappend distances $distance
        lappend farthest [list $distance [lindex [dict get $names $class] $i] $class]
    }

    set within 0
    foreach distance $distances {
        incr within [expr {$distance <= $reach}]
    }
    set unmapped [expr {[llength $points] - [llength $distances]}]
    puts [format "spares-fit: %-22s needed %3d, spares in the die %3d, within %.0f um %3d, worst %5.1f um, median %5.1f um%s" \
        $class [llength $points] [llength $free] $reach_um $within [um [tcl::mathfunc::max {*}$distances]] [um [median $distances]] \
        [expr {$unmapped ? ", $unmapped without a spare" : ""}]]
    lappend all_distances {*}$distances
    incr within_total $within
    incr unmapped_total $unmapped
}

foreach item [lrange [lsort -real -decreasing -index 0 $farthest] 0 4] {
    lassign $item distance name class
    puts [format "spares-fit: farthest %-40s %5.1f um (%s)" $name [um $distance] $class]
}

if {[llength $missing]} {
    foreach class $missing {
        puts "spares-fit: FAIL no spare of class $class in the die"
    }
    exit 1
}

set needed [tcl::mathop::+ {*}[lmap class [dict keys $needs] {llength [dict get $needs $class]}]]
set spare_count [tcl::mathop::+ {*}[lmap class [dict keys $spares] {llength [dict get $spares $class]}]]
puts [format "spares-fit: measured, no bound on distance: %d cells of ECO 1 on %d spares, %d within %.0f um,\
worst %.1f um, median %.1f um, %d without a spare of their class; slack not computed" \
    $needed $spare_count $within_total $reach_um [um [tcl::mathfunc::max {*}$all_distances]] [um [median $all_distances]] \
    $unmapped_total]
