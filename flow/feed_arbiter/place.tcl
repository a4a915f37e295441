source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
load_stage pdn
read_sdc $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

# synthesis buffers go, port buffers come
remove_buffers
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# timing-driven global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# spare cells before stitching, so that their flops join the chains
source $::env(FLOW_DIR)/spare_cells.tcl

# chains by placement, then buffering of the long and wide nets
stitch_scan_chains $scan_chains [[ord::get_db] findMaster $lockup_latch]
buffer_bare_ports BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design

# repair buffers sit on their nets' paths, some over the notch, until legalization
detailed_placement
global_connect
estimate_parasitics -placement

report_design_area
report_tns
report_wns
report_worst_slack -max

save_stage place
