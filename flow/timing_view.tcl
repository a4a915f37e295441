# one corner and one mode of the final database: the resolved constraints, and in the functional mode the
# Liberty view
source $::env(FLOW_DIR)/backend.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set timing_corners [list $corner]
load_corner_stage final $corner
read_corner_spef $flow_build/final.spef

# write_timing_model counts a port's driving cell into every arc, so the views leave the SDC's drivers out
rename set_driving_cell constrained_set_driving_cell
proc set_driving_cell {args} {}
read_built_constraints [file join $::env(FLOW_DIR) .. constraints ${design}_$mode.sdc]
rename set_driving_cell {}
rename constrained_set_driving_cell set_driving_cell
read_corner_spef $flow_build/final.spef

file mkdir $flow_build/views
write_sdc $flow_build/views/${design}_${mode}_$corner.sdc
if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $flow_build/views/${design}_$corner.lib
}
