# functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# functional mode: test clock multiplexers pass the functional clocks, the clock controllers pass their fast clocks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clk_core
create_clock -name clk_core -period 853 [get_ports clk_core]
set_clock_uncertainty -setup 26 [get_clocks clk_core]

# clk_dec
create_clock -name clk_dec -period 1000 [get_ports clk_dec]
set_clock_uncertainty -setup 30 [get_clocks clk_dec]

# clk_rxa, clk_rxb
create_clock -name clk_rxa -period 2560 [get_ports clk_rxa]
create_clock -name clk_rxb -period 2560 [get_ports clk_rxb]
set_clock_uncertainty -setup 77 [get_clocks {clk_rxa clk_rxb}]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]

# tclk stops at the multiplexers in this mode
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]

set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation; the SRAM macros have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# radio MAC, west edge
set outside [at_mean_arrival clk_rxa]
set_input_delay {*}$outside -max 1150 [get_ports rxa_*]
set_input_delay {*}$outside -min 0 [get_ports rxa_*]

# fiber MAC, south edge
set outside [at_mean_arrival clk_rxb]
set_input_delay {*}$outside -max 1400 [get_ports rxb_*]
set_input_delay {*}$outside -min 0 [get_ports rxb_*]

# egress, east edge
set outside [at_mean_arrival clk_dec]
set_input_delay {*}$outside -max 450 [get_ports dec_credit]
set_input_delay {*}$outside -min 0 [get_ports dec_credit]
set_output_delay {*}$outside -max 450 [get_ports {dec_data* dec_empty* dec_start dec_end dec_error dec_valid dec_channel* dec_source*}]
set_output_delay {*}$outside -min 0 [get_ports {dec_data* dec_empty* dec_start dec_end dec_error dec_valid dec_channel* dec_source*}]

# AHB-Lite, north edge
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1600 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$outside -min 0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$outside -max 1800 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$outside -min 0 [get_ports {hrdata* hreadyout hresp}]

# scan inputs are held low in functional mode, and scan_out is forced low by test_mode
set_case_analysis 0 [get_ports scan_in*]

# resets are asynchronous to every clock and reach only the data inputs of the reset synchronizers' first
# stages, through the gates that combine them. These paths need a bound but no hold check.
set_max_delay 853 -ignore_clock_latency -from [get_ports {rst_core_n rst_dec_n rst_rxa_n rst_rxb_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_dec_n rst_rxa_n rst_rxb_n hresetn}]

# radio and fiber FIFOs: Gray pointers and held entries cross into the core and the read pointers back
set_max_delay 853 -ignore_clock_latency -from [get_clocks {clk_rxa clk_rxb}] -to [get_clocks clk_core]
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_rxa clk_rxb}]
set_false_path -hold -from [get_clocks {clk_rxa clk_rxb}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_rxa clk_rxb}]

# egress FIFO: Gray pointers, SRAM words and sideband entries between the core and the decoder clock
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dec]
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dec]
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_core]

# configuration transfer and counter reads: qualified handshakes between hclk and the core
set_max_delay 853 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
