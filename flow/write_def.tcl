source $::env(FLOW_DIR)/common.tcl
set stage $::env(STAGE)
load_stage $stage
write_def $flow_build/$stage.def
set handle [open $flow_build/lefs.txt w]
puts $handle [join [concat [cell_lefs $vt_list] [macro_lefs $macro_masters]] "\n"]
close $handle
