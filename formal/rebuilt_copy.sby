[options]
mode prove
depth 2
timeout 300

[engines]
smtbmc yices

[script]
tcl mutate.tcl merger_bank_copy.v d_cut_words
read_slang --top rebuilt_copy_miter -I. merger_channel_map.v merger_bank_copy.v merger_bank_copy_mutant.v rebuilt_copy.sv rebuilt_copy_miter.sv
prep -top rebuilt_copy_miter

[files]
formal/mutate.tcl
formal/bank_copy_state.svh
formal/rebuilt_copy.sv
formal/rebuilt_copy_miter.sv
rtl/merger_channel_map.v
rtl/merger_bank_copy.v
