# one mode's constraints as sign-off reads them, resolved on the final database: the clocks with the clock
# controllers' pulse clocks, the drivers and loads, and the port budgets against the mean arrival at the port
# registers, which are taken over the three sign-off corners
source $::env(FLOW_DIR)/backend.tcl
set mode $::env(VIEW_MODE)
set timing_corners {SS TT FF}
load_corner_stage final
read_corner_spef $flow_build/final.spef
read_built_constraints [file join $::env(FLOW_DIR) .. constraints ${design}_$mode.sdc]

file mkdir $flow_build/views
write_sdc -no_timestamp $flow_build/views/${design}_$mode.sdc.tmp
file rename -force $flow_build/views/${design}_$mode.sdc.tmp $flow_build/views/${design}_$mode.sdc
