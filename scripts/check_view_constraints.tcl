source $::env(FLOW_DIR)/common.tcl
set mode $::env(VIEW_MODE)
set sdc $flow_build/views/${design}_$mode.sdc

read_views
read_verilog $flow_build/views/$design.v
link_design $design

# A name that matches nothing is only a warning in OpenSTA, so every message of the reading is caught and counted.
# The body runs in a scope of its own and gives back an error as its result.
set result [with_output_to_variable messages "read_sdc {$sdc}"]
puts $messages
set failures [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
if {$result ne ""} {
    lappend failures $result
}

# write_sdc ends every file with its design rules heading, which a view cut short lacks
set handle [open $sdc]
if {![regexp {# Design Rules\n#+\n*$} [read $handle]]} {
    lappend failures "$sdc does not end as write_sdc ends a file"
}
close $handle

# the clocks that the mode's own constraints create
set handle [open [file join $::env(FLOW_DIR) .. constraints ${design}_$mode.sdc]]
set expected [lsort [lmap words [regexp -all -inline {create_(?:generated_)?clock -name \S+} [read $handle]] {lindex $words end}]]
close $handle
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne $expected} {
    lappend failures "$sdc defines the clocks {$clocks}, the mode {$expected}"
}
puts "constraints: $mode, clocks $clocks"
rule_failures constraints $failures
