source $::env(FLOW_DIR)/common.tcl
load_stage final
set block [ord::get_db_block]
set views $flow_build/views
file mkdir $views

# netlists: for timing without the physical cells, for LVS with them and with the supply pins
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_lvs.v

# The notch belongs to the chip's timestamp unit. Its routing obstructions keep the block's own router out, and are
# dropped in this session so that the abstract leaves the notch open.
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $views/$design.lef

# SRAM power, as the specification gives it and sign-off adds it to each macro
set handle [open [file join $::env(FLOW_DIR) .. signoff $design.limits.toml]]
regexp {macro_mw = \{([^\}]*)\}} [read $handle] -> figures
close $handle
set instances [dict create]
foreach inst [find_macros] {
    dict incr instances [[$inst getMaster] getName]
}
set handle [open $views/${design}_sram_power.txt w]
puts $handle "# SRAM macro power of the specification, which power and IR-drop sign-off add to each instance, in mW"
puts $handle [format "%-20s %9s %6s %6s" master instances each total]
set sum 0.0
dict for {master count} $instances {
    if {![regexp "\\m$master = (\[0-9.\]+)" $figures -> power]} {
        error "views: no power figure for $master"
    }
    set sum [expr {$sum + $count * $power}]
    puts $handle [format "%-20s %9d %6.1f %6.1f" $master $count $power [expr {$count * $power}]]
}
puts $handle [format "%-20s %9d %6s %6.1f" all [llength [find_macros]] "" $sum]
close $handle
