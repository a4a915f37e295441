source $::env(FLOW_DIR)/common.tcl
load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable and a tie for the scan inputs until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

# the scan twin of each flop keeps the flop's name and nets; swapMaster refuses other pin lists
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
        continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
    set new [odb::dbInst_create $block $twin ${name}__scan]
    foreach pin {CLK D QN} {
        [$new findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$new findITerm SE] connect $scan_enable
    [$new findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept out of the chains"
foreach name [lsort $kept] {
    puts "scan: kept $name"
}

save_stage scan
