yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set out $::env(FLOW_BUILD)

set cell_libs [unzipped [corner_libs $synth_corner $vt_list]]
set all_libs [concat $cell_libs [macro_libs $macro_masters]]
set lib_args {}
foreach lib $all_libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib $all_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set slang_args [list --top $design -G SOLVER_COLUMNS=$solver_columns --ignore-assertions --keep-hierarchy]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# arrays become flip-flops named after their words before synthesis, because the memory passes fold address
# and data registers into read ports and repack words under names that sign-off's rtl check cannot pair
yosys proc
memory_collect
memory_map

# modules named in the settings are mapped inside their parent, for paths that cross them combinationally
setattr -mod -set keep_hierarchy 1 *
foreach pattern $merged_units {
    setattr -mod -unset keep_hierarchy $pattern
}
flatten -noscopeinfo
setattr -mod -unset keep_hierarchy *

# generic synthesis, one module at a time
synth -top $design -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# registers keep their rtl names for equivalence and scan
yosys rename -wire {t:$_*DFF*}

# flops without DFFHQx4, which has no scan twin
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# delay-oriented mapping at the core period
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr

# The kit's script maps at the shortest delay that each run reaches and ignores -D. Mapped one module at a
# time, every small unit then took SLVT and upsized cells on all its paths (a third of the cells were SLVT), so
# the mapper and the sizing steps get a delay target, the core period unless the settings give another.
set handle [open $::env(FLOW_HOME)/scripts/abc_speed.script]
set speed_script [read $handle]
close $handle
set abc_script [regsub -all -line {^(&nf|upsize -c|dnsize -c)$} $speed_script "\\1 -D $abc_delay_ps"]
set handle [open $out/abc.script w]
puts -nonewline $handle $abc_script
close $handle

# units on paths across several units at their own shortest delay
set target_modules *
if {[llength $delay_units]} {
    foreach pattern $delay_units {
        select -assert-any $pattern
    }
    select -set delay_modules {*}$delay_units
    set handle [open $out/abc_speed.script w]
    puts -nonewline $handle $speed_script
    close $handle
    abc -script $out/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr @delay_modules
    set target_modules {* @delay_modules %d}
}
abc -script $out/abc.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr {*}$target_modules

opt_clean -purge

# ABC and Yosys number new cells and nets with counters that run across modules, so every module's private
# names are enumerated on their own before flattening; an edit in one unit then renames nothing in another
yosys rename -enumerate -pattern cell_% t:*
yosys rename -enumerate -pattern net_% w:*
flatten -noscopeinfo
splitnets
opt_clean -purge

# ties and feedthrough buffers of the flat design
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys rename -enumerate -pattern tie_% t:TIE*
yosys rename -enumerate -pattern feedthrough_% t:BUF*
yosys rename -enumerate -pattern net_% w:*
select -assert-none w:$* c:$*

tee -o $out/synth_check.rpt check
tee -o $out/synth_stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
