# the logic of a functional ECO, mapped as synthesis maps the design, written as JSON for the ECO stage
yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set out $::env(ECO_LOGIC_OUT)

set cell_libs [unzipped [corner_libs $synth_corner $vt_list]]
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
foreach lib $cell_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_verilog $::env(ECO_LOGIC)
hierarchy -check -auto-top
synth -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire {t:$_*DFF*}
dfflibmap {*}$lib_args {*}$dont_use_args
opt

set constr [open [file rootname $out].constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr [file rootname $out].constr -D $clock_period_ps
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys rename -enumerate

tee -o [file rootname $out].stat stat {*}$lib_args
check -assert -mapped
write_json $out
write_verilog -noattr [file rootname $out].v
