# Proof for mutants at the scan outputs' gates. In the RTL each scan output is an AND2 cell whose B pin is tied
# low, since the flow connects each chain's last flop there. This proof reads the RTL as synthesis does, with the
# AND2 cell's function from the kit's Liberty view and every other kit cell and macro as a black box, and proves
# every scan output low whatever drives the A pins: the A pins are cut from test_mode and left as free inputs, so a
# mutant that inverts or replaces test_mode at any of them is equivalent at the ports. SCAN_OUT_CUT=0 keeps
# test_mode on the A pins (the design as drawn); SCAN_OUT_B=free frees the B pins too, a planted fault that
# the proof must refute.
yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set out $::env(FORMAL_OUT)
file mkdir $out
set cut [expr {[info exists ::env(SCAN_OUT_CUT)] ? $::env(SCAN_OUT_CUT) : 1}]
set free_b [expr {[info exists ::env(SCAN_OUT_B)] && $::env(SCAN_OUT_B) eq "free"}]

# the top level with the scan output gates' pins rewritten, in a copy
set files {}
foreach file $::env(RTL_FILES) {
    if {[file tail $file] ne "$design.v"} {
        lappend files $file
        continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set original {            AND2x2_ASAP7_75t_R u_gate (
                .A (test_mode),
                .B (1'b0),
                .Y (scan_out[chain])
            );}
    if {[string first $original $text] < 0 || [string first $original $text] != [string last $original $text]} {
        error "scan_out: the scan output gate is not written once as expected in $file"
    }
    set pin_a [expr {$cut ? "scan_a\[chain\]" : "test_mode"}]
    set pin_b [expr {$free_b ? "scan_b\[chain\]" : "1'b0"}]
    set gate [string map [list "(test_mode)" "($pin_a)" "(1'b0)" "($pin_b)"] $original]
    # free inputs: undriven wires, which the solver leaves unconstrained
    set text [string map [list $original $gate "    genvar chain;" "    wire \[15:0\] scan_a;\n    wire \[15:0\] scan_b;\n    genvar chain;"] $text]
    set copy $out/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend files $copy
}

# kit cells and macros as black boxes, then the AND2 cell's own view with its function
set cell_libs [unzipped [corner_libs $synth_corner $vt_list]]
foreach lib [concat $cell_libs [macro_libs $macro_masters]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set and_lib [lsearch -inline -all -glob $cell_libs *SIMPLE_RVT*]
if {[llength $and_lib] != 1} {
    error "scan_out: no single SIMPLE RVT view among $cell_libs"
}
read_liberty -overwrite $and_lib

set slang_args [list --top $design -G SOLVER_COLUMNS=$solver_columns --ignore-assertions]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $design
yosys proc
flatten
opt_clean

# every scan output low, over the cone of the scan outputs alone, other cells' outputs free
sat -prove scan_out 16'h0000 -ignore_unknown_cells -verify -show-inputs w:scan_out %ci*
puts "scan_out: PROVED every scan output low, A pins [expr {$cut ? "free" : "on test_mode"}], B pins [expr {$free_b ? "free" : "tied low"}]"
