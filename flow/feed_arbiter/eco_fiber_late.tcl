source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
package require json
read_corner_views $timing_corners
read_db $::env(ECO_BASE_BUILD)/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_route_layers
set prefix eco_fiber_late

# the database keeps bus brackets in instance names escaped
proc inst_named {name} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the released database"
    }
    return $inst
}

proc pin_net {name pin} {
    return [[[inst_named $name] findITerm $pin] getNet]
}

# the net behind a port's input buffer
proc port_net {port} {
    foreach term [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$term isInputSignal]} {
            return [[[$term getInst] findITerm Y] getNet]
        }
    }
    error "eco: port $port has no input buffer"
}

# the copy of a buffered net whose driver is nearest the point, so that a new load stays off the tree's root
proc nearest_copy {net x y} {
    set best $net
    set best_distance inf
    set open [list $net]
    while {[llength $open]} {
        set open [lassign $open current]
        set driver [$current getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach term [$current getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend open [[$inst findITerm Y] getNet]
            }
        }
    }
    return $best
}

proc center {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]]
}

proc nearest {insts x y} {
    set best ""
    set best_distance inf
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# every placement and master, to count what the ECO changes
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
set lines [list "eco: [dict size $start_cells] cells in the released database, fill aside"]

# the fill gives way to the new cells and is placed again by the finish stage
remove_fillers
global_route -start_incremental

# the released nets that the new logic reads, by port of the ECO module
set inputs [dict create \
    s3_valid_n            [pin_net {u_merger.u_fiber.s3_valid$_SDFF_PN0_} QN] \
    s3_start_n            [pin_net {u_merger.u_fiber.s3_start$_SDFF_PN0_} QN] \
    s3_granted_n          [pin_net {u_merger.u_fiber.s3_granted$_SDFF_PN0_} QN] \
    c2_valid_n            [pin_net {u_merger.u_bitmap.c2_valid$_SDFF_PN0_} QN] \
    c2_grant_n            [pin_net {u_merger.u_bitmap.c2_grant[0]$_SDFF_PN0_} QN] \
    c2_started_n          [pin_net {u_merger.u_bitmap.c2_started$_SDFF_PN0_} QN] \
    c2_late_n             [pin_net {u_merger.u_bitmap.c2_late$_SDFF_PN0_} QN] \
    c2_in_window_n        [pin_net {u_merger.u_bitmap.c2_in_window$_SDFF_PN0_} QN] \
    c2_bit_set_n          [pin_net {u_merger.u_bitmap.c2_bit_set$_SDFF_PN0_} QN] \
    c2_mapped_n           [pin_net {u_merger.u_bitmap.c2_mapped$_SDFF_PN0_} QN] \
    request_sync_n        [pin_net {u_event_counters.request_sync$_SDFF_PN0_} QN] \
    request_seen_n        [pin_net {u_event_counters.request_seen$_SDFF_PN0_} QN] \
    capture_high_n        [pin_net {u_event_counters.capture_high$_SDFF_PN0_} QN] \
    counter_request_next  [pin_net {counter_request$_SDFFE_PN0P_} D] \
    counter_request_n     [pin_net {counter_request$_SDFFE_PN0P_} QN]]
for {set bit 0} {$bit < 32} {incr bit} {
    dict set inputs "value_next\[$bit\]" [pin_net "counter_value\[$bit\]\$_SDFFE_PN0P_" D]
}
for {set bit 2} {$bit < 12} {incr bit} {
    dict set inputs "haddr\[$bit\]" [port_net "haddr\[$bit\]"]
}

# Resets come from the synchronizers' last stages through buffer trees, and each new pin takes the copy nearest
# its cell once the cells are placed. The QN of a last stage is the active-high reset.
set trees [dict create \
    core_reset          [pin_net {u_reset_sync_core.released$_DFF_PN0_} QN] \
    transfer_core_reset [pin_net {u_reset_sync_transfer_core.released$_DFF_PN0_} QN] \
    transfer_hclk_reset [pin_net {u_reset_sync_transfer_hclk.released$_DFF_PN0_} QN]]

# new registers take the names that synthesis of the changed RTL gives them
set registers {
    merger_fiber_late {merger_fiber_late {} $_SDFF_PN0_ core}
    step              {u_event_counters.step 16 $_SDFF_PN0_ core}
    low               {u_event_counters.low 64 $_SDFF_PN0_ core}
    low_carry         {u_event_counters.low_carry 4 $_SDFF_PN0_ core}
    high              {u_event_counters.high 64 $_SDFF_PN0_ core}
    select_held       {u_event_counters.select_held 2 $_SDFFE_PN0P_ core}
    counter_select    {counter_select 2 $_SDFFE_PN0P_ hclk}
}
set domain_reference {
    core {u_event_counters.low[0]$_SDFF_PN0_}
    hclk {counter_select[0]$_SDFFE_PN0P_}
}

# the mapped ECO logic
set handle [open $::env(ECO_LOGIC_JSON)]
set module [dict get [json::json2dict [read $handle]] modules fiber_late_eco]
close $handle

set bit_nets [dict create]
set touched [dict create]
set output_bits [dict create]
dict for {port record} [dict get $module ports] {
    set bits [dict get $record bits]
    set width [llength $bits]
    set offset [expr {[dict exists $record offset] ? [dict get $record offset] : 0}]
    for {set index 0} {$index < $width} {incr index} {
        set key [expr {$width > 1 ? "$port\[[expr {$index + $offset}]\]" : $port}]
        set bit [lindex $bits $index]
        if {[dict get $record direction] eq "input"} {
            if {$port in {core_clk hclk}} {
                continue
            }
            if {[dict exists $trees $port]} {
                dict set bit_nets $bit [odb::dbNet_create $block ${prefix}_$port]
                continue
            }
            set net [dict get $inputs $key]
            dict set bit_nets $bit $net
            dict set touched [$net getName] $net
        } else {
            dict set output_bits $key $bit
        }
    }
}

set new_cells {}
set new_flops {}
set clock_pins {}
dict for {cell_name record} [dict get $module cells] {
    set type [dict get $record type]
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $type -> flop vt]} {
        if {![regexp {^\\?(\w+)(?:\[(\d+)\])?\$} $cell_name -> register index]} {
            error "eco: register $cell_name has no name to map"
        }
        lassign [dict get $registers $register] stem offset suffix domain
        if {$offset eq ""} {
            set name $stem$suffix
        } else {
            set name "$stem\[[expr {($index eq "" ? 0 : $index) + $offset}]\]$suffix"
        }
        set master [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
        set inst [odb::dbInst_create $block $master [string map {\[ \\[ \] \\]} $name]]
        lappend new_flops [list $inst $domain]
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $type] ${prefix}_[string trim $cell_name _]]
    }
    lappend new_cells $inst
    dict for {pin bits} [dict get $record connections] {
        set bit [lindex $bits 0]
        if {$pin eq "CLK" && [string match DFF* $type]} {
            continue
        }
        if {![string is integer $bit]} {
            error "eco: constant on $cell_name/$pin"
        }
        if {![dict exists $bit_nets $bit]} {
            set net [odb::dbNet_create $block ${prefix}_net_$bit]
            dict set bit_nets $bit $net
        }
        [$inst findITerm $pin] connect [dict get $bit_nets $bit]
    }
}

# outputs: each counter_value D pin moves to the new multiplexer, and the bus decode reads the changed haddr[4]
for {set bit 0} {$bit < 32} {incr bit} {
    set term [[inst_named "counter_value\[$bit\]\$_SDFFE_PN0P_"] findITerm D]
    $term disconnect
    $term connect [dict get $bit_nets [dict get $output_bits "value_d\[$bit\]"]]
}
set address_net [port_net {haddr[4]}]
set decode_net [dict get $bit_nets [dict get $output_bits decode_haddr4]]
set moved 0
foreach term [$address_net getITerms] {
    if {[$term isInputSignal] && [lsearch -exact $new_cells [$term getInst]] < 0} {
        $term disconnect
        $term connect $decode_net
        incr moved
    }
}
lappend lines "eco: [llength $new_cells] cells added, [llength $new_flops] of them registers; 32 counter_value D pins and $moved haddr\[4\] loads moved to the new logic"
set handle [open $reports/eco_fiber_late_cells.txt w]
puts $handle [join [lmap inst $new_cells {$inst getName}] "\n"]
close $handle

# Each new cell starts at the mean of the cells on its nets, the new ones included, which settles in a few
# passes. Clock, reset and other nets of more than 16 pins are left out, since they pull towards the die's centre.
set neighbours [dict create]
foreach inst $new_cells {
    set found {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    dict set neighbours $inst $found
}
set fixed {}
foreach inst $new_cells {
    foreach other [dict get $neighbours $inst] {
        if {[lsearch -exact $new_cells $other] < 0} {
            lappend fixed $other
        }
    }
}
set location [dict create]
foreach inst $new_cells {
    dict set location $inst [center $fixed]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set points {}
        foreach other [dict get $neighbours $inst] {
            lappend points [expr {[dict exists $location $other] ? [dict get $location $other] : [$other getLocation]}]
        }
        if {[llength $points]} {
            set sum_x 0.0
            set sum_y 0.0
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            dict set location $inst [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
        }
    }
}
foreach inst $new_cells {
    $inst setLocation {*}[dict get $location $inst]
    $inst setPlacementStatus PLACED
}

# only the new cells move in legalization
set_placement_padding -global -left 1 -right 1
set unchanged {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
set displacement 0.0
foreach inst $new_cells {
    lassign [dict get $location $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {max($displacement, [um [expr {abs($placed_x - $x) + abs($placed_y - $y)}]])}]
}
lappend lines [format "eco: new cells legalized at most %.2f um from their targets" $displacement]

set tree_pins 0
dict for {port root} $trees {
    set placeholder [$block findNet ${prefix}_$port]
    foreach term [$placeholder getITerms] {
        lassign [[$term getInst] getLocation] x y
        set net [nearest_copy $root $x $y]
        $term disconnect
        $term connect $net
        dict set touched [$net getName] $net
        incr tree_pins
    }
    odb::dbNet_destroy $placeholder
}
lappend lines "eco: $tree_pins reset pins on the nearest copy of their tree"

# Each new register is clocked from the nearest leaf buffer of its own tree and enters the scan chain ahead of the
# nearest register of that tree: it takes that register's scan input and drives it. Registers fed by a
# synchronizer's first stage are passed over, so that the first stage keeps feeding one register.
set leaves [dict create]
set chained [dict create]
dict for {domain reference} $domain_reference {
    set root [clock_root_net [pin_net $reference CLK] 0]
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
                    if {[clock_root_net $net 0] eq $root} {
                        dict lappend leaves $domain $inst
                    }
                    break
                }
            }
        } elseif {[string match SDFH* $master_name] && [lsearch -exact $new_cells $inst] < 0} {
            set clock_net [[$inst findITerm CLK] getNet]
            set scan_driver [[[$inst findITerm SI] getNet] getFirstOutput]
            if {$clock_net ne "NULL" && [clock_root_net $clock_net 0] eq $root
                && !($scan_driver ne "NULL" && [first_stage_of_synchronizer [$scan_driver getInst]])} {
                dict lappend chained $domain $inst
            }
        }
    }
}


set taken {}
foreach item $new_flops {
    lassign $item inst domain
    lassign [$inst getLocation] x y

    set leaf [nearest [dict get $leaves $domain] $x $y]
    set clock_net [[$leaf findITerm Y] getNet]
    [$inst findITerm CLK] connect $clock_net
    dict set touched [$clock_net getName] $clock_net

    set candidates [lmap other [dict get $chained $domain] {expr {[lsearch -exact $taken $other] < 0 ? $other : [continue]}}]
    set next [nearest $candidates $x $y]
    lappend taken $next
    set scan_in [$next findITerm SI]
    set scan_net [$scan_in getNet]
    set enable_net [[$next findITerm SE] getNet]
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm SE] connect $enable_net
    set scan_out [[$inst findITerm QN] getNet]
    if {$scan_out eq "NULL"} {
        error "eco: [$inst getName] drives nothing"
    }
    $scan_in disconnect
    $scan_in connect $scan_out
    foreach net [list $scan_net $enable_net] {
        dict set touched [$net getName] $net
    }
    lappend lines [format "eco: %s on leaf %s, scan ahead of %s" [$inst getName] [$leaf getName] [$next getName]]
}

# the wires of every released net whose pins changed are removed and routed again with the new nets
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
if {[$address_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$address_net getWire]
}
lappend lines "eco: [expr {$rerouted + 1}] released nets and [expr {[dict size $bit_nets] - [dict size $inputs] - [dict size $trees]}] new nets to route"

global_route -end_incremental -congestion_report_file $reports/eco_fiber_late_congestion.rpt
detailed_route -output_drc $reports/eco_fiber_late_drc.rpt -droute_end_iter 40 -verbose 1
lappend lines "eco: [detailed_route_num_drvs] violations after detailed routing"

# the database is saved before extraction, which drops the router's patches
save_stage route

# what moved, counted against the released database
set moved_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master x y
        if {$master ne [[$inst getMaster] getName]} {
            incr resized_cells
        }
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved_cells
        }
    }
}
lappend lines "eco: $moved_cells released cells moved, $resized_cells resized"

set_wire_parasitics
extract_to $flow_build/route.spef
read_built_constraints $::env(FLOW_SDC)
read_corner_spef $flow_build/route.spef
lappend lines {*}[report_slack eco_fiber_late]
lappend lines {*}[report_design_rules eco_fiber_late]
lappend lines {*}[report_clock_trees eco_fiber_late]
foreach line $lines {
    puts $line
}
write_report eco_fiber_late.rpt $lines
