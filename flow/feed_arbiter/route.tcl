source $::env(FLOW_DIR)/backend.tcl

if {$::env(ROUTE_STEP) eq "global"} {
    load_corner_stage cts
    set_wire_parasitics
    estimate_parasitics -placement
    read_built_constraints $::env(FLOW_SDC)
    set_dont_use $dont_use
    set_route_layers
    set_placement_padding -global -left 1 -right 1

    pin_access
    global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 50 -verbose
    estimate_parasitics -global_routing
    set lines [report_slack global]

    # Repair on the routes' parasitics, rerouting only what moved. Extraction raised some slews by 11% over the
    # estimate in run R4 (73 pins over the 320 ps limit at SS), so the repair keeps a 15% margin.
    repair_design -slew_margin 15
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
    estimate_parasitics -global_routing

    # Margins cover what extraction takes away: run R3 lost 27.5 ps of setup and 14.5 ps of hold at SS from
    # global to detailed routing, which left the ECO stage to mend them.
    repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 15 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
    check_placement

    # Access points are computed again for the legalized placement, since the set from before the repair would
    # stay in the database. Such stale points are the suspected cause of DRT-1231 on pins of untouched cells in
    # the ECO stage (runs E2 and E3).
    pin_access
    estimate_parasitics -global_routing -spef_file $flow_build/grt.spef

    lappend lines {*}[report_slack grt]
    lappend lines {*}[report_clock_trees grt]
    lappend lines {*}[report_design_rules grt]
    lappend lines {*}[report_utilization grt]
    write_report grt.rpt $lines
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/grt_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/grt_hold.rpt

    # detailed routing starts only from a global route without overflow, which global_route itself refuses to
    # end with, and with setup within the gain that extraction usually brings and hold met
    set setup_floor_ps -25.0
    set hold_floor_ps -2.0
    set scene_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
    set scene_hold [tcl::mathfunc::min {*}[lmap corner $timing_corners {
        sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
    }]]
    if {$scene_setup < $setup_floor_ps || $scene_hold < $hold_floor_ps} {
        save_stage grt_rejected
        error [format "route: setup %.1f ps against %.1f, hold %.1f ps against %.1f; grt_rejected.odb kept" \
            $scene_setup $setup_floor_ps $scene_hold $hold_floor_ps]
    }
    puts [format "route: global route accepted, setup %.1f ps, hold %.1f ps" $scene_setup $scene_hold]
    save_stage grt
} else {
    load_corner_stage grt
    source $::env(FLOW_DIR)/$::env(DESIGN)/pin_access.tcl
    pin_access_inside_pins
    set route_arguments [list -output_drc $reports/route_drc.rpt -output_maze $flow_build/logs/route_maze.log \
        -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1 {*}$via_in_pin_arguments]
    detailed_route {*}$route_arguments

    # the kit's LEF has no antenna rules, so repair finds nothing to reroute and the check finds nothing
    if {[repair_antennas]} {
        detailed_route {*}$route_arguments
    }
    check_antennas -report_file $reports/route_antennas.rpt
    set antennas [ant::antenna_violation_count]
    set violations [detailed_route_num_drvs]
    puts "route: $violations violations after detailed routing, $antennas antenna violations"

    save_stage route

    # parasitics ahead of the constraints, so that the port budgets see them, and again after the loads
    set_wire_parasitics
    extract_to $flow_build/route.spef
    read_built_constraints $::env(FLOW_SDC)
    read_corner_spef $flow_build/route.spef
    set lines [list "route: $violations violations after detailed routing, $antennas antenna violations"]
    lappend lines {*}[report_slack route]
    lappend lines {*}[report_clock_trees route]
    lappend lines {*}[report_design_rules route]
    lappend lines {*}[report_utilization route]
    write_report route.rpt $lines
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/route_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/route_hold.rpt
}
