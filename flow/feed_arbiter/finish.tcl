source $::env(FLOW_DIR)/backend.tcl
load_corner_stage eco
set block [ord::get_db_block]

# A net named like an instance (the lockup latches' output nets) stops Yosys reading the netlist and makes
# SPEF nodes of the net read as pins of the instance, so such nets take a suffix.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# filler of every flavour, since a gap takes the implant of its neighbours; no decaps, which placed after
# routing can break the spacing to the wires
filler_placement [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]}]]
global_connect
check_placement -verbose
save_stage final

# views for the stream, the netlist and the abstract; the database is written before extraction, which drops
# the router's patches
write_def $flow_build/final.def
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $flow_build/final.v
write_abstract_lef -bloat_occupied_layers $flow_build/final.lef
set handle [open $flow_build/final.lefs w]
puts $handle [join [concat [cell_lefs $vt_list] [macro_lefs $macro_masters]] "\n"]
close $handle

set_wire_parasitics
extract_to $flow_build/final.spef
read_built_constraints $::env(FLOW_SDC)
read_corner_spef $flow_build/final.spef
set lines [report_slack final]
lappend lines {*}[report_clock_trees final]
lappend lines {*}[report_design_rules final]
lappend lines {*}[report_utilization final]
write_report final.rpt $lines
