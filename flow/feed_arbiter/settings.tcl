set design feed_arbiter
set thread_count 8
set solver_columns 2

# synthesis
set synth_corner SS
set vt_list {LVT RVT SLVT}
set clock_period_ps 853
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set abc_delay_ps $clock_period_ps

# module name patterns mapped inside their parent instead of as units of their own. The merger's radio and
# rebuilt copy engines, their channel maps and the rebuilt queue trade requests, grants and lookups with the
# merger combinationally within one core cycle, so they are mapped in the merger, which keeps its prefix.
set merged_units {
    *.u_merger.u_radio
    *.u_merger.u_radio.u_channel_map
    *.u_merger.u_rebuilt
    *.u_merger.u_rebuilt.u_channel_map
    *.u_merger.u_rebuilt_queue
}

# Units on the core paths that cross several units in one cycle are mapped at their own shortest delay, since
# a unit mapped to the target spends the whole period on its own piece of such a path. The rest keep the target,
# which holds SLVT at synthesis near 15% of cells. The port FIFOs join them because their read multiplexers carry
# seven to nine hold buffers a path, and setup through them missed by up to 48.9 ps at global routing (run R9).
set delay_units {
    *.u_rx_radio
    *.u_rx_fiber
    *.u_radio_ingress
    *.u_block_tracker
    *.u_block_buffer
    *.u_erasure_solver
    *.u_merger
    *.u_merger.u_bitmap
}

# floorplan
set site asap7sc7p5t
set target_utilization 0.52
set aspect_ratio 1.5
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set core_margin 2.16
set row_channel_um 14.0
set macro_halo_um 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance_um 25
set signal_layers {M1 M7}
set pin_layers {M4 M5}

# outline frozen with the RTL: 9,357 um2 of cells and 6,414 um2 of macros at synthesis need an L of 30,329 um2
# at 52%, which the row and track grid rounds up to this die
set frozen_die_um {243.00 162.00}

# macro groups: instance pattern and master
set macro_groups {
    syndrome {*syndrome* fakeregfile_128x64}
    bank     {*buffer*   fakeregfile_128x64}
    bitmap   {*merger*   fakeram_256x64}
    egress   {*egress*   fakeregfile_64x64}
}

# power grid, strap pitches in um; see flow/README.rst for the drop budget
array set strap_pitch {M5 5.4 M6 5.4 M7 10.8 M8 10.8 M9 10.8}
set macro_strap_pitch 1.08

# scan
set scan_chains 16
set lockup_latch DLLx1_ASAP7_75t_L
set at_speed_roots u_occ_*
set scan_excluded_patterns {u_occ_* *reset_sync*}
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# placement
set place_density 0.62
set clock_wire_layer M5

# spare cells
# Every cluster holds this kit of gates. The kit has no multiplexer cell, so AO22 with a spare inverter on the
# select stands in for one.
set spare_kit {
    INVx1_ASAP7_75t_R    4
    INVx2_ASAP7_75t_SL   2
    NAND2x1_ASAP7_75t_R  2
    NAND2x1_ASAP7_75t_SL 1
    NAND3x1_ASAP7_75t_R  1
    NOR2x1_ASAP7_75t_R   2
    NOR2x1_ASAP7_75t_SL  1
    NOR3x1_ASAP7_75t_R   1
    AOI21x1_ASAP7_75t_R  2
    AOI22x1_ASAP7_75t_R  1
    OAI21x1_ASAP7_75t_R  2
    OAI22x1_ASAP7_75t_R  1
    XOR2x1_ASAP7_75t_R   1
    XOR2x1_ASAP7_75t_SL  1
    XNOR2x1_ASAP7_75t_R  1
    AO22x1_ASAP7_75t_R   2
    BUFx2_ASAP7_75t_R    1
    BUFx4_ASAP7_75t_SL   1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_clock_roots {
    core u_occ_core.u_scan_mux.u_mux
    dec  u_occ_dec.u_scan_mux.u_mux
    hclk u_test_mux_hclk.u_mux
    rxa  u_test_mux_rxa.u_mux
    rxb  u_test_mux_rxb.u_mux
}
# unit: cell name patterns, clusters on its grid, spare flops of each clock domain in every cluster
set spare_units {
    merger      {{u_merger.*} 8 {core 4}}
    bus         {{u_ahb_regs.* counter_*} 3 {hclk 4}}
    counters    {{u_event_counters.*} 2 {core 4}}
    egress      {{u_egress.*} 2 {core 2 dec 2}}
    solver      {{u_erasure_solver.*} 2 {core 4}}
    accumulator {{u_syndrome_accumulator.*} 2 {core 4}}
    tracker     {{u_block_tracker.*} 1 {core 4}}
    ingress     {{u_radio_ingress.*} 1 {core 4}}
    banks       {{u_block_buffer.*} 2 {core 4}}
    radio       {{u_rx_radio.*} 1 {core 2 rxa 2}}
    fiber       {{u_rx_fiber.*} 1 {core 2 rxb 2}}
}
set spare_tie_fanout 16
set spare_cell_share 0.01
set spare_cluster_radius_um 8.0
