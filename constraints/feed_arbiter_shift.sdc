# scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# shift mode: every register of the chains is clocked by tclk through the test clock multiplexers and the clock
# controllers' scan multiplexers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# tclk
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]

# clk_core and clk_dec clock only the clock controllers' own registers
create_clock -name clk_core -period 853 [get_ports clk_core]
create_clock -name clk_dec -period 1000 [get_ports clk_dec]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_dec]

# clk_rxa, clk_rxb and hclk stop at the test clock multiplexers
create_clock -name clk_rxa -period 2560 [get_ports clk_rxa]
create_clock -name clk_rxb -period 2560 [get_ports clk_rxb]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 77 [get_clocks {clk_rxa clk_rxb}]
set_clock_uncertainty -setup 120 [get_clocks hclk]

set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation; the SRAM macros have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# test controller, north edge
set outside [at_mean_arrival tclk]
set_input_delay {*}$outside -max 1600 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 1800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# radio MAC, fiber MAC and AHB-Lite, whose registers shift on tclk
set_input_delay {*}$outside -max 1150 [get_ports rxa_*]
set_input_delay {*}$outside -min 0 [get_ports rxa_*]
set_input_delay {*}$outside -max 1400 [get_ports rxb_*]
set_input_delay {*}$outside -min 0 [get_ports rxb_*]
set_input_delay {*}$outside -max 1600 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$outside -min 0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$outside -max 1800 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$outside -min 0 [get_ports {hrdata* hreadyout hresp}]

# egress ports belong to the decoder clock's controller and are asynchronous to tclk at the block's edge
set_max_delay 1000 -ignore_clock_latency -from [get_ports dec_credit]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {dec_data* dec_empty* dec_start dec_end dec_error dec_valid dec_channel* dec_source*}]
set_false_path -hold -from [get_ports dec_credit]
set_false_path -hold -to [get_ports {dec_data* dec_empty* dec_start dec_end dec_error dec_valid dec_channel* dec_source*}]

# resets are asynchronous to every clock and reach only the data inputs of the reset synchronizers' first
# stages, through the gates that combine them. These paths need a bound but no hold check.
set_max_delay 853 -ignore_clock_latency -from [get_ports {rst_core_n rst_dec_n rst_rxa_n rst_rxb_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_dec_n rst_rxa_n rst_rxb_n hresetn}]
