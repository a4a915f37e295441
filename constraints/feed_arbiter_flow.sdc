# implementation constraints of all three modes at once, in ps and fF; test_mode and scan_en are left free, so
# that placement and repair see functional, shift and capture paths together

source /opt/signoff/sdc.tcl

# clocks at the ports, each reaching its registers through its controller or test clock multiplexer
create_clock -name clk_core -period 853 [get_ports clk_core]
create_clock -name clk_dec -period 1000 [get_ports clk_dec]
create_clock -name clk_rxa -period 2560 [get_ports clk_rxa]
create_clock -name clk_rxb -period 2560 [get_ports clk_rxb]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_dec]
set_clock_uncertainty -setup 77 [get_clocks {clk_rxa clk_rxb}]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 8 [all_clocks]

# the multiplexers pass either tclk or the functional clocks, never both
set_clock_groups -logically_exclusive -group tclk -group {clk_core clk_dec clk_rxa clk_rxb hclk}

# lockup latches hold a scan bit for half a cycle and lend no time; they come with the chains after placement
if {[llength [get_cells -quiet scan_lockup_*]]} {
    set_max_time_borrow 0 [get_cells scan_lockup_*]
}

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

# test controller, north edge
set outside [at_mean_arrival tclk]
set_output_delay {*}$outside -max 1800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# shift mode budgets the AHB outputs against tclk's mean over every tree, later than hclk's own
set_output_delay {*}$outside -max 1800 -add_delay [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$outside -min 0 -add_delay [get_ports {hrdata* hreadyout hresp}]

# In capture mode tclk reaches only the slow trees, whose mean arrival is earlier than that of all trees, which
# shift mode and these constraints see (about 55 ps at SS after the tree). The inputs that capture mode budgets
# against tclk take that earlier reference here, measured under capture mode's case analysis: their hold is then
# repaired for capture, and with margin for shift. Setup on tclk has 10 ns and loses nothing that matters.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set capture [at_mean_arrival tclk]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$capture -max 1600 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$capture -min 0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$capture -max 1150 -add_delay [get_ports rxa_*]
set_input_delay {*}$capture -min 0 -add_delay [get_ports rxa_*]
set_input_delay {*}$capture -max 1400 -add_delay [get_ports rxb_*]
set_input_delay {*}$capture -min 0 -add_delay [get_ports rxb_*]
set_input_delay {*}$capture -max 1600 -add_delay [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$capture -min 0 -add_delay [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]

# resets are asynchronous to every clock and reach only the data inputs of the reset synchronizers' first
# stages, through the gates that combine them. These paths need a bound but no hold check.
set_max_delay 853 -ignore_clock_latency -from [get_ports {rst_core_n rst_dec_n rst_rxa_n rst_rxb_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_dec_n rst_rxa_n rst_rxb_n hresetn}]

# radio and fiber FIFOs
set_max_delay 853 -ignore_clock_latency -from [get_clocks {clk_rxa clk_rxb}] -to [get_clocks clk_core]
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_rxa clk_rxb}]
set_false_path -hold -from [get_clocks {clk_rxa clk_rxb}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_rxa clk_rxb}]

# egress FIFO
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dec]
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dec]
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_core]

# configuration transfer and counter reads
set_max_delay 853 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Scan enable into the clock controllers' domains. A capture starts at the fall of scan_en, which each
# controller's synchronizer takes at a raw edge, and the first pulse comes three raw edges later. The virtual
# clock scan_en_edge launches scan_en at the pin with no external delay, so that the bounds time the path inside
# the block: the crossings' bound into the synchronizers' first stage, and two periods of the domain's clock into
# its registers and clock gates, scan enable pins included. The same wires are timed against tclk for shift, so
# the virtual launch has no other capture and no hold check.
create_clock -name scan_en_edge -period 10000
set_input_delay 0 -clock scan_en_edge -add_delay [get_ports scan_en]
set_max_delay 1706 -ignore_clock_latency -from [get_clocks scan_en_edge] -to [get_clocks clk_core]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks scan_en_edge] -to [get_clocks clk_dec]
set_max_delay 853 -ignore_clock_latency -from [get_clocks scan_en_edge] -to [get_pins u_occ_*.u_scan_en_sync.meta*/D]
set_false_path -from [get_clocks scan_en_edge] -to [get_clocks {tclk clk_rxa clk_rxb hclk}]
set_false_path -hold -from [get_clocks scan_en_edge]
