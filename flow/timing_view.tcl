# the Liberty view of the functional mode at one corner, with that corner alone loaded, since a second corner in
# the session gives every corner's model the slowest delays
source $::env(FLOW_DIR)/backend.tcl
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
load_corner_stage final
read_corner_spef $flow_build/final.spef

# write_timing_model counts the clock port's driving cell into every arc, so the model is made without the SDC's drivers
rename set_driving_cell constrained_set_driving_cell
proc set_driving_cell {args} {}
read_built_constraints [file join $::env(FLOW_DIR) .. constraints ${design}_func.sdc]
rename set_driving_cell {}
rename constrained_set_driving_cell set_driving_cell
read_corner_spef $flow_build/final.spef

file mkdir $flow_build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $flow_build/views/${design}_$corner.lib
