# pictures of a metal-only ECO: the die with the used spares and the rewired nets, and the change up close with
# the wiring of M1 to M4
source $::env(FLOW_DIR)/common.tcl
load_stage final
set block [ord::get_db_block]
set handle [open $flow_build/eco_touched.txt]
set nets [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $flow_build/eco_spares.txt]
set spares [lmap pin [split [string trim [read $handle]] "\n"] {file dirname $pin}]
close $handle

# free spares left in each cluster that gave one, by class
foreach spare $spares {
    set cluster [regsub {_[0-9]+$} $spare {}]
    set free [dict create]
    foreach inst [$block getInsts] {
        if {![string match ${cluster}_* [$inst getName]] || [string match ${cluster}_tie_* [$inst getName]]} {
            continue
        }
        # a gate is free while its output is open, a flop while its data input is on the cluster's tie net
        set free_cell 1
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && ![string match SDF* [[$inst getMaster] getName]]} {
                set free_cell 0
            }
            if {[[$term getMTerm] getName] eq "D" && ($net eq "NULL" || ![string match ${cluster}_low_* [$net getName]])} {
                set free_cell 0
            }
        }
        if {$free_cell} {
            dict incr free [[$inst getMaster] getName]
        }
    }
    puts "spares: $cluster after the change: [join [lmap {master count} [lsort -stride 2 $free] {list $master $count}] {, }]"
}

# the detail frames the cells on the rewired nets with a margin of 5 um
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach name $nets {
    foreach term [[$block findNet $name] getITerms] {
        set box [[$term getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set area [list [expr {[um $x0] - 5}] [expr {[um $y0] - 5}] [expr {[um $x1] + 5}] [expr {[um $y1] + 5}]]
puts "image: detail area $area um"

set image_commands [string map [list DIR $flow_build NETS [list $nets] SPARES [list $spares] AREA [list $area]] {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name SPARES {
        gui::highlight_inst $name 0
    }
    foreach name NETS {
        gui::highlight_net $name 1
    }
    save_image -width 1600 DIR/eco_metal.png
    foreach layer {M1 M2 M3 M4 V1 V2 V3} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -area AREA -width 1600 DIR/eco_metal_detail.png
}]
gui::show $image_commands false
