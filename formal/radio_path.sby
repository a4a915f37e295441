[tasks]
entry_words
entry_region
radio_cut

[options]
entry_words: mode prove
entry_words: depth 2
entry_region: mode prove
entry_region: depth 2
radio_cut: mode bmc
radio_cut: depth 24
radio_cut: vcd_sim on
timeout 300

[engines]
entry_words: smtbmc yices
entry_region: smtbmc yices
radio_cut: abc bmc3

[script]
entry_words: tcl mutate.tcl merger_radio_queue.v entry_words_reset
entry_words: tcl mutate.tcl merger_bank_copy.v
entry_region: tcl mutate.tcl merger_radio_queue.v entry_region_reset
entry_region: tcl mutate.tcl merger_bank_copy.v
radio_cut: tcl mutate.tcl merger_radio_queue.v
radio_cut: tcl mutate.tcl merger_bank_copy.v d_cut_words
radio_cut: read_slang -D OUTPUTS_ONLY --top radio_path_miter -I. merger_channel_map.v merger_radio_queue.v merger_bank_copy.v merger_radio_queue_mutant.v merger_bank_copy_mutant.v radio_path.sv radio_path_miter.sv
~radio_cut: read_slang --top radio_path_miter -I. merger_channel_map.v merger_radio_queue.v merger_bank_copy.v merger_radio_queue_mutant.v merger_bank_copy_mutant.v radio_path.sv radio_path_miter.sv
prep -top radio_path_miter

[files]
formal/mutate.tcl
formal/bank_copy_state.svh
formal/radio_path.sv
formal/radio_path_miter.sv
rtl/merger_channel_map.v
rtl/merger_radio_queue.v
rtl/merger_bank_copy.v
