source $::env(FLOW_DIR)/common.tcl
load_stage scan

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps and a mesh whose pitch follows the drop budget; pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch(M5) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch(M6) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $strap_pitch(M7) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $strap_pitch(M8) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $strap_pitch(M9) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays break the V6 and V8 spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros get M5 straps of their own over their M4 supply stripes, tied to the core M6 straps. The grid has no
# halo, because the block buffer's banks are stacked edge to edge and overlapping halos left the lower stripes of
# the upper bank without a strap.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Where two straps cross in a strip thinner than a cut, pdngen still draws a via array there, with a negative
# enclosure: its cuts overhang its own pads and the straps (rule V8.AUX.1 of the deck, at the notch's corner, where
# the notch trims the M8 and M9 ground straps). Such a via joins nothing that the straps do not join elsewhere, so it
# is removed; check_power_grid below confirms that every shape stays connected.
set block [ord::get_db_block]
set removed_vias {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || ![$via hasParams]} {
                continue
            }
            set params [$via getViaParams]
            set least [tcl::mathfunc::min [$params getXBottomEnclosure] [$params getYBottomEnclosure] \
                [$params getXTopEnclosure] [$params getYTopEnclosure]]
            if {$least >= 0} {
                continue
            }
            lappend removed_vias [format "%s %s at (%.3f, %.3f) um" [$net getName] [$via getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]]
            odb::dbSBox_destroy $box
        }
    }
}
puts "pdn: [llength $removed_vias] vias with cuts outside their pads removed[expr {[llength $removed_vias] ? ": [join $removed_vias {; }]" : ""}]"

# The rail-to-M5 via stacks leave an M3 pad of 90 by 34 nm. The design rule manual holds an edge of 36 nm or less
# to 25 nm from the side of another M3 shape (M3.S.2, tip to side), while the router, whose end-of-line rule covers
# only ends under 25 nm wide, keeps 18 nm from such a pad. Each pad below 37 nm in either direction is grown to 40 nm
# about its centre, so that every edge of it is over 36 nm and side-to-side spacing (18 nm) applies.
set pad_grown 0
set pad_limit [dbu 0.2]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M2 M3}} {
                continue
            }
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$x1 - $x0 >= $pad_limit || $y1 - $y0 >= $pad_limit} {
                continue
            }
            if {$x1 - $x0 < [dbu 0.037]} {
                set grow [expr {([dbu 0.040] - ($x1 - $x0)) / 2}]
                set x0 [expr {$x0 - $grow}]
                set x1 [expr {$x1 + $grow}]
            }
            if {$y1 - $y0 < [dbu 0.037]} {
                set grow [expr {([dbu 0.040] - ($y1 - $y0)) / 2}]
                set y0 [expr {$y0 - $grow}]
                set y1 [expr {$y1 + $grow}]
            }
            if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} {
                continue
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
            incr pad_grown
        }
    }
}
puts "pdn: $pad_grown M2 and M3 pads grown to 40 nm"

# every macro pin, tap and end cap reaches the grid; placed cells are judged after legalization
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
