# picture of a stage's database with the spare clusters highlighted, flops in a colour of their own
source $::env(FLOW_DIR)/common.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
load_stage $stage
set gates {}
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        if {[[$inst getMaster] getName] eq $spare_flop} {
            lappend flops [$inst getName]
        } else {
            lappend gates [$inst getName]
        }
    }
}
puts "image: [llength $gates] spare gates and tie cells, [llength $flops] spare flops"

set image_commands [string map [list FILE $flow_build/spares_$stage.png GATES [list $gates] FLOPS [list $flops]] {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name GATES {
        gui::highlight_inst $name 0
    }
    foreach name FLOPS {
        gui::highlight_inst $name 1
    }
    save_image -width 800 FILE
}]
gui::show $image_commands false
