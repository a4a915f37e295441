# timing of one mode at one corner on a stage's database, as sign-off times it: one corner a session
source $::env(FLOW_DIR)/backend.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set timing_corners [list $corner]
load_corner_stage $stage $corner

# parasitics before the constraints, so that the port budgets see them, and again after the loads
proc annotate {} {
    if {$::env(TIMING_PARASITICS) eq "placement"} {
        set_wire_parasitics
        estimate_parasitics -placement
    } else {
        read_spef $::env(TIMING_PARASITICS)
    }
}
annotate
read_built_constraints [file join $::env(FLOW_DIR) .. constraints ${design}_$mode.sdc]
annotate

set label "$stage $mode"
set lines [report_slack $label]
lappend lines {*}[report_clock_trees $label]
lappend lines {*}[report_design_rules "$label $corner"]
write_report ${stage}_${mode}_$corner.rpt $lines
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/${stage}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/${stage}_${mode}_${corner}_hold.rpt
