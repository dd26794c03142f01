set design vlane
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set reports $build/reports
set threads $::env(THREADS)

# libraries
set flavours {L SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H
set register_file fakeregfile_128x64
# bank and macro index in a register file's instance name, as in g_bank[3].u_bank.g_macro[1]
set bank_macro_pattern {bank\w*\\?\[(\d+)\\?\].*(?:sram|macro)\w*\\?\[(\d+)\\?\]}
set stack_memory fakeregfile_64x64
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* *_ASAP7_75t_R}

# floorplan: outline from the first full synthesis, flops counted at their scan size
set synth_logic_um2 6593.2
set synth_flops 16765
set scan_flop_um2 0.3645
set hold_buffers 4000
set hold_buffer_um2 0.0729
set macro_um2 [expr {16 * 8.36 * 33.6 + 8.36 * 28.0}]
set core_utilization 0.63
set core_aspect 1.6
set core_um2 [expr {($synth_logic_um2 + $synth_flops * $scan_flop_um2 + $hold_buffers * $hold_buffer_um2
    + $macro_um2) / $core_utilization}]
set row_height 0.270
set site_width 0.054
set core_margin 1.08
set core_width [expr {round(sqrt($core_um2 * $core_aspect) / (4 * $site_width)) * 4 * $site_width}]
set core_height [expr {round(sqrt($core_um2 / $core_aspect) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# floorplan: slices and macros
set west_strip 22.0
set macro_pin_pitch 0.048
set macro_halo 1.08
set min_row_width 14.0
# inward from a macro's pin edge, where M5 is kept off
set pin_via_keepout {0.014 0.058}
set tap_distance 25

# floorplan: pins
set pin_layer_west M4
set pin_layer_south M5
set pin_spacing_tracks 2

# floorplan: routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set m7_reserve_every 3
set m7_reserve_phase 0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.688
set m5_start 0.300
set m5_track_inset 0.024
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m9_width 1.6
set m9_spacing 1.2
set m9_pitch 10.8
set m9_offset 2.0
set stack_every_tracks 30
# M5 straps over the macros, from each core strap, in steps of three M7 tracks
set macro_strap_steps {0.768 1.344 1.920}
# distance from a macro's pin strip within which the band's stacks stay out
set pin_stack_clearance 1.0
set stack_cut_pitch 0.078
set m89_cut_pitch 0.114
# the platform leaves M8 and M9 without resistance; values of the extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set register_file_watts 1.2e-3
set stack_memory_watts 0.5e-3

# scan
set scan_chains 8
set scan_axi_chain 7
set scan_sync_pattern {*u_sync*stage*0*}
set scan_en_buffer BUFx6f_ASAP7_75t_L
set scan_en_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_en_fanout 24
set scan_en_branching 8

# placement
set place_density 0.70
set place_setup_margin 30
set scan_en_macro_buffer BUFx12f_ASAP7_75t_L
set scan_en_macro_inverter INVx8_ASAP7_75t_L
set macro_enable_depth 3
set macro_enable_inset 2.0
set place_pad 1
# buffers and inverters that repair adds stay off SLVT, which is kept for the logic on late paths; clock gates
# of the DC kind need about 35 ps more setup at SE and ENA than the plain ones
set repair_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL HB*_ASAP7_75t_SL ICGx*DC_ASAP7_75t_*}
set slow_corner SS

# eco on the routed layout, timed on sign-off's extraction: setup is repaired to 10 ps, a margin for the
# difference between the flow's timer and sign-off's and for the cluster's flat timing
set eco_setup_margin 10
# slew and load are repaired 10% inside their limits, since the nets routed again after repair come out
# longer than their estimate
set eco_slew_margin 10
