source $::env(FLOW_DIR)/common.tcl
set design $::env(VT_DESIGN)
set slvt_limit 0.28
set utilization_target 0.52

if {![file exists $design]} {
    puts "vt: FAIL could not run: missing $design"
    exit 1
}
if {[string match *.odb $design]} {
    read_db $design
} else {
    foreach lef [concat [cell_lefs $vt_list] [macro_lefs $macro_masters]] {
        read_lef $lef
    }
    read_verilog $design
    link_design $::env(DESIGN)
}
set block [ord::get_db_block]

# instances by threshold flavour, without macros, taps, fill and decaps
set count [dict create R 0 L 0 SL 0]
set area [dict create R 0.0 L 0.0 SL 0.0]
set unparsed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend unparsed [$master getName]
        continue
    }
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cells [tcl::mathop::+ {*}[dict values $count]]
set cell_area [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
    puts "vt: FAIL could not run: no standard cells in $design"
    exit 1
}
set share [expr {double([dict get $count SL]) / $cells}]
foreach flavour {SL L R} name {SLVT LVT RVT} {
    puts [format "vt: %-4s %6d cells (%4.1f%%), %8.1f um2 (%4.1f%% of the cell area)" $name [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $cells}] [dict get $area $flavour] [expr {100.0 * [dict get $area $flavour] / $cell_area}]]
}

# utilization of the L: every cell but fill, and the macros, over the core less the notch
if {[string match *.odb $design]} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER}} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    lassign [notch_box] notch_x notch_y
    set l_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $notch_x}]] * [um [expr {[$core yMax] - $notch_y}]]}]
    puts [format "vt: utilization %.1f%% of the %.0f um2 L core (target %.0f%% at the start), reported and not judged here" \
        [expr {100 * $used / $l_area}] $l_area [expr {100 * $utilization_target}]]
} else {
    puts "vt: utilization not measured, since a netlist has no core"
}

if {[llength $unparsed]} {
    puts "vt: FAIL could not run: [llength $unparsed] cells of no known flavour, such as [lindex $unparsed 0]"
    exit 1
}
set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "vt: %s SLVT %.1f%% of %d cells (limit %.0f%%) on %s" $verdict [expr {100 * $share}] $cells [expr {100 * $slvt_limit}] $design]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
