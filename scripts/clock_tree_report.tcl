source $::env(FLOW_DIR)/common.tcl
set design $::env(CLOCKS_ODB)
set corner $::env(CLOCKS_CORNER)
set spef $::env(CLOCKS_SPEF)

read_db $design
foreach lib [concat [corner_libs $corner $vt_list] [macro_libs $macro_masters]] {
    read_liberty $lib
}

# the five functional clocks at their pins, with the OCC multiplexers on the pulse gates and test_mode free. A pulse
# gate held open by a low test_mode passes the clock too, because corner_libs reads the ICG view without the
# condition on its falling arc.
create_clock -name clk_core -period 853 [get_ports clk_core]
create_clock -name clk_dec -period 1000 [get_ports clk_dec]
create_clock -name clk_rxa -period 2560 [get_ports clk_rxa]
create_clock -name clk_rxb -period 2560 [get_ports clk_rxb]
create_clock -name hclk -period 4000 [get_ports hclk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_dec clk_rxa clk_rxb hclk}]
set_propagated_clock [all_clocks]

# parasitics: extracted once from the routed wires and shared by the corners, else estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {![file exists $spef] || [file mtime $spef] < [file mtime $design]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef.tmp
        file rename -force $spef.tmp $spef
    }
    read_spef $spef
    puts "clocks: $corner parasitics extracted"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "clocks: $corner parasitics estimated from placement, since the database has no routing"
}

# register, latch and SRAM clock pins
set sinks [all_registers -clock_pins]
foreach macro [find_macros] {
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter is_clock] {
        lappend sinks $pin
    }
}

# Only the pin's own clock counts. The free test_mode reaches the test multiplexers' select pins as an
# unclocked data arrival, which is 100 ps and more later than the clock.
proc clock_arrival {pin clock_name} {
    set arrival ""
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {[regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock_name} {
                set value [expr {[$path arrival] * 1e12}]
                if {$arrival eq "" || $value > $arrival} {
                    set arrival $value
                }
            }
        }
        $iterator finish
    }
    return $arrival
}

# With CLOCKS_ARRIVALS set, every sink and the input of every buffer or clock gate above it are listed with their
# arrival, for the ECO stage's clock mend.
set listing ""
if {[info exists ::env(CLOCKS_ARRIVALS)]} {
    set listing [open $::env(CLOCKS_ARRIVALS).tmp w]
}
set listed [dict create]

# late rising arrival at each sink; the OCC control registers on the raw clocks are a group of their own
sta::find_timing_cmd 1
set unclocked 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr unclocked
        if {$unclocked <= 5} {
            puts "clocks: $corner sink $name has [llength $clocks] clocks"
        }
        continue
    }
    set group [get_name [lindex $clocks 0]]
    if {[string match u_occ_* $name]} {
        set group ${group}_occ_control
    }
    set clock_name [get_name [lindex $clocks 0]]
    set arrival [clock_arrival $pin $clock_name]
    if {$arrival eq ""} {
        incr unclocked
        continue
    }
    if {$listing ne ""} {
        puts $listing [format "sink %s %s %.2f" $group $name $arrival]
        set net [get_nets -quiet -of_objects $pin]
        while {$net ne ""} {
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[string match BUF* $master]} {
                set input [get_pins [get_full_name $cell]/A]
            } elseif {[string match ICG* $master]} {
                set input [get_pins [get_full_name $cell]/CLK]
            } else {
                break
            }
            set input_name [get_full_name $input]
            if {[dict exists $listed $input_name]} {
                break
            }
            dict set listed $input_name 1
            set value [clock_arrival $input $clock_name]
            if {$value eq ""} {
                break
            }
            puts $listing [format "input %s %s %.2f" $group $input_name $value]
            set net [get_nets -quiet -of_objects $input]
        }
    }
    if {![info exists latest($group)] || $arrival > $latest($group)} {
        set latest($group) $arrival
        set latest_pin($group) $name
    }
    if {![info exists earliest($group)] || $arrival < $earliest($group)} {
        set earliest($group) $arrival
        set earliest_pin($group) $name
    }
    incr count($group)
}

foreach group [lsort [array names count]] {
    puts [format "clocks: %s group %s sinks %d insertion %.1f skew %.1f latest %s earliest %s" $corner $group $count($group) \
        $latest($group) [expr {$latest($group) - $earliest($group)}] $latest_pin($group) $earliest_pin($group)]
}
puts "clocks: $corner unclocked $unclocked of [llength $sinks]"
if {$listing ne ""} {
    close $listing
    file rename -force $::env(CLOCKS_ARRIVALS).tmp $::env(CLOCKS_ARRIVALS)
}
