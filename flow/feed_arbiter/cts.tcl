source $::env(FLOW_DIR)/backend.tcl
load_corner_stage place
read_sdc $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set block [ord::get_db_block]

# one tie cell beside each tied pin; a shared tie cell drives nets whose slew reaches tens of nanoseconds
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# clock gates and clock multiplexers in SLVT; the tree builder would pull the multiplexers away from the
# clock pins and the pulse gates toward their loads, so they are held in place while it runs
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set root_cell [regexp {^u_(occ_\w+\.u_scan_mux|test_mux_\w+)\.u_mux$|^u_occ_\w+\.u_pulse_gate\.} $name]
    if {[string match ICG*_ASAP7_75t_R $master] || $root_cell} {
        $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $master _SL]]
    }
    if {$root_cell} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

# Trees of every clock, SRAMs aside. Cutting the builder's delay buffers back (-delay_buffer_derate 0) took 12 ps
# off the mean insertion delay of clk_core at this stage.
set detached [detach_macro_clocks]
# leaf clusters of 20 registers within 30 um keep the clock slew under 60 ps at TT
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_buffer BUFx8_ASAP7_75t_SL \
    -sink_clustering_size 20 -sink_clustering_max_diameter 30 -distance_between_buffers 80 -repair_clock_nets \
    -delay_buffer_derate 0
shorten_gated_trees 16 u_occ_core.u_scan_mux.u_mux
center_branch_buffers 20
leaf_stray_sinks BUFx8_ASAP7_75t_SL
attach_macro_clocks $detached BUFx16f_ASAP7_75t_SL
split_far_clock_sinks 45 BUFx4_ASAP7_75t_SL
foreach port {clk_core clk_dec} {
    unbuffer_port_clock $port
}
foreach root {u_occ_core.u_scan_mux.u_mux u_occ_dec.u_scan_mux.u_mux} {
    drive_trunk_at_root $root BUFx16f_ASAP7_75t_SL
}
remove_register_tree_delay clk_core

# In shift mode tclk reached the MAC and bus trees through their test multiplexers about 100 ps before the core
# tree, and hold repair then padded the port FIFOs' read paths, which the core's setup paths share (runs R14 and
# R15). Buffers on the multiplexers' tclk inputs bring those trees closer to the core tree; the functional clocks
# do not pass them.
foreach {mux count} {u_test_mux_rxa.u_mux 3 u_test_mux_rxb.u_mux 3 u_test_mux_hclk.u_mux 5} {
    set tag [string map {. _} $mux]
    for {set k 0} {$k < $count} {incr k} {
        set pin [get_pins $mux/B1]
        insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name test_delay_${k}_$tag -net_name test_delay_net_${k}_$tag
    }
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree from here on
read_built_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
set lines [report_clock_trees tree]
lappend lines {*}[report_slack tree]

# repair at both corners; hold covers shift paths too, since the flow constraints leave scan_en free
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

lappend lines {*}[report_slack cts]
lappend lines {*}[report_clock_trees cts]
lappend lines {*}[report_design_rules cts]
lappend lines {*}[report_utilization cts]
write_report cts.rpt $lines
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt

save_stage cts
