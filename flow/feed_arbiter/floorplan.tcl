source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $flow_build/synth.v
link_design $design
set block [ord::get_db_block]

# macro groups by instance pattern and master
proc group_macros {group} {
    global macro_groups
    lassign [dict get $macro_groups $group] pattern master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set groups {}
foreach group [dict keys $macro_groups] {
    dict set groups $group [group_macros $group]
}
set grouped [concat {*}[dict values $groups]]
set macros [find_macros]
if {[llength $grouped] != [llength $macros] || [llength [lsort -unique $grouped]] != [llength $macros]} {
    error "macro groups take [llength $grouped] instances of [llength $macros] macros"
}
foreach {group expected} {syndrome 4 bank 8 bitmap 4 egress 1} {
    if {[llength [dict get $groups $group]] != $expected} {
        error "macro group $group has [llength [dict get $groups $group]] instances, expected $expected"
    }
}

proc master_size {group} {
    global groups
    set master [[lindex [dict get $groups $group] 0] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size syndrome] regfile_width regfile_height
lassign [master_size bitmap] bitmap_width bitmap_height
lassign [master_size egress] fifo_width fifo_height

# two facing pairs side by side, backs abutted, pins across each channel
set pair_row_width [expr {4 * $regfile_width + 2 * $row_channel_um}]
set bitmap_row_width [expr {4 * $bitmap_width + 2 * $row_channel_um}]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set notch_share [expr {$notch_width_fraction * $notch_height_fraction}]
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set height_by_area [expr {sqrt($core_needed / ($aspect_ratio * (1.0 - $notch_share))) + 2 * $core_margin}]

# the lower leg holds the bitmap row, the tall leg the syndrome and bank arrays, the notch edge the bank array
set width_by_bitmaps [expr {$bitmap_row_width / $notch_width_fraction}]
set width_by_tall_leg [expr {(2 * $pair_row_width + $row_channel_um) / (1.0 - $notch_width_fraction)}]
set height_by_banks [expr {2 * $regfile_height / $notch_height_fraction}]
set height_by_lower_leg [expr {($bitmap_height + $row_channel_um + $fifo_height) / (1.0 - $notch_height_fraction)}]

# heights on whole rows and M4 tracks (2.16 um), widths on sites (1.08 um), exactly 3:2
set grid_y 2.16
set height [tcl::mathfunc::max $height_by_area [expr {$width_by_bitmaps / $aspect_ratio}] \
    [expr {$width_by_tall_leg / $aspect_ratio}] $height_by_banks $height_by_lower_leg]
set derived_height [expr {ceil($height / $grid_y) * $grid_y}]

# the outline was frozen with the RTL; it must still hold the macro rows, and a netlist whose area would call
# for another outline is reported
lassign $frozen_die_um frozen_width height
if {abs($frozen_width - $aspect_ratio * $height) > 0.001} {
    error "frozen die $frozen_die_um is not 3:2"
}
if {abs($derived_height - $height) > 0.001} {
    puts [format "outline: the synthesized area calls for a die height of %.2f um, the frozen outline has %.2f" \
        $derived_height $height]
}
set width $frozen_width
set notch_x [expr {ceil($width * (1.0 - $notch_width_fraction) / 1.08) * 1.08}]
set notch_y [expr {ceil($height * (1.0 - $notch_height_fraction) / $grid_y) * $grid_y}]
set lower_leg_width [expr {$width - $core_margin - $notch_x}]
set tall_leg_width [expr {$notch_x - $core_margin}]
set notch_edge [expr {$height - $core_margin - $notch_y}]
set lower_leg_height [expr {$notch_y - $core_margin}]
if {$lower_leg_width < $bitmap_row_width || $tall_leg_width < 2 * $pair_row_width + $row_channel_um
    || $notch_edge < 2 * $regfile_height || $lower_leg_height < $bitmap_height + $row_channel_um + $fifo_height} {
    error "the frozen outline $frozen_die_um does not hold the macro rows"
}

puts [format "outline: cells %.0f um2, macros %.0f um2, at %.0f%% need an L of %.0f um2" \
    $cell_area $macro_area [expr {100 * $target_utilization}] $core_needed]
puts [format "outline: height by area %.1f, by banks %.1f, by lower leg %.1f; width by bitmaps %.1f, by tall leg %.1f" \
    $height_by_area $height_by_banks $height_by_lower_leg $width_by_bitmaps $width_by_tall_leg]
set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - $lower_leg_width * $notch_edge}]
puts [format "outline: die %.2f x %.2f um, notch from (%.2f, %.2f), core L %.0f um2, utilization %.1f%% at synthesis" \
    $width $height $notch_x $notch_y $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Rows stop at the notch. The lower leg's top row stops there too: its upper rail lies on the notch edge, where no
# strap can reach it without entering the notch, so its cells drew their ground current along the M1 and M2 rails
# from the tall leg. In run S2 that row held every point over 3% of VSS drop (30.1 mV at worst); with its points
# left out, the worst on S2's layout was 12.3 mV (1.76%), on the row below (a probe on that layout with
# sign-off's power figures, its grid rebuilt unchanged).
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [dbu $notch_y] || [$box xMin] >= [dbu $notch_x]} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    set sites [expr {([dbu $notch_x] - [$box xMin]) / $site_width}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set site_master [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}

# the notch is kept free of cells, and of wires on every layer above the lower leg's last rail
odb::dbBlockage_create $block [dbu $notch_x] [dbu $notch_y] [dbu $width] [dbu $height]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [dbu $notch_x] [dbu [expr {$notch_y + 0.054}]] [dbu $width] [dbu $height]
    }
}

# macros: facing pairs, R0 pins on the left edge and MY pins on the right edge
proc place_pairs {insts x y} {
    global row_channel_um
    foreach {left right} $insts {
        set macro_width [um [[$left getMaster] getWidth]]
        place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
        place_macro -macro_name [$right getName] -location [list [expr {$x + $macro_width + $row_channel_um}] $y] -orientation R0
        set x [expr {$x + 2 * $macro_width + $row_channel_um}]
    }
}

# syndrome store at the north of the tall leg, below a band of rows for the north pins' logic
set syndrome_y [expr {floor(($height - $core_margin - $row_channel_um - $regfile_height) / 0.048) * 0.048}]
place_pairs [dict get $groups syndrome] $core_margin $syndrome_y

# bank array at the inner corner, along the notch edge
set bank_x [expr {$notch_x - $pair_row_width}]
set banks [dict get $groups bank]
place_pairs [lrange $banks 0 3] $bank_x [expr {$height - $core_margin - $regfile_height}]
place_pairs [lrange $banks 4 7] $bank_x [expr {$height - $core_margin - 2 * $regfile_height}]

# bitmap row along the notch edge of the lower leg, channels open toward the merger below
place_pairs [dict get $groups bitmap] [expr {$width - $core_margin - $bitmap_row_width}] [expr {$notch_y - $bitmap_height}]

# egress fifo in the south-east, pins toward the merger, port registers between it and the dec pins
set fifo [lindex [dict get $groups egress] 0]
set fifo_x [expr {$width - $core_margin - $row_channel_um - $fifo_width}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $core_margin] -orientation R0

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# taps and end caps; rows within the halo of a macro are cut
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# pins, spread in order along their edge segment
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc spread_pins {names edge from to} {
    global width height pin_layers
    lassign $pin_layers horizontal_layer vertical_layer
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set pitch 0.048
    set offset 0.012
    set position [expr {$from + $step / 2}]
    foreach name $names {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            west { place_pin -pin_name $name -layer $horizontal_layer -location [list 0 $track] -pin_size {0.2 0.024} -force_to_die_boundary }
            east { place_pin -pin_name $name -layer $horizontal_layer -location [list $width $track] -pin_size {0.2 0.024} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $vertical_layer -location [list $track 0] -pin_size {0.024 0.2} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $vertical_layer -location [list $track $height] -pin_size {0.024 0.2} -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

set margin [expr {$core_margin + 2.0}]
spread_pins [ports_of {rxa_*}] west $margin [expr {$syndrome_y - 2.0}]
spread_pins [ports_of {rxb_*}] south [expr {$notch_x + 2.0}] [expr {$fifo_x - 2.0}]
spread_pins [ports_of {dec_*}] east $margin [expr {$notch_y - $bitmap_height - 2.0}]
spread_pins [ports_of {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp
    test_mode scan_en scan_in* scan_out*}] north $margin [expr {$bank_x - $margin}]

# clocks and resets but hclk and hresetn at the east end of the north edge, its nearest point to the middle of the L
spread_pins [ports_of {clk_core rst_core_n clk_dec rst_dec_n clk_rxa rst_rxa_n clk_rxb rst_rxb_n tclk}] \
    north $bank_x [expr {$notch_x - $margin}]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

save_stage floorplan
