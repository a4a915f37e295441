# picture of a functional ECO's new cells on the final layout, over the placed cells without wires
source $::env(FLOW_DIR)/common.tcl
load_stage final
set handle [open $::env(ECO_CELLS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

set image_commands [string map [list FILE $flow_build/eco_cells.png NAMES [list $names]] {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name NAMES {
        gui::highlight_inst $name 0
    }
    save_image -width 1600 FILE
}]
gui::show $image_commands false
