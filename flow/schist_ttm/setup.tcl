set top schist_ttm

# kit
# The technology and cell LEF are the flow platform's, which sign-off reads with the DEF, and the
# two-port SRAMs, which the platform lacks, come from the kit.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set hist_master RM_IHPSG13_2P_256x16_c2_bm_bist
set lut_master RM_IHPSG13_2P_512x16_c2_bm_bist
set macro_lefs {}
foreach master [list $hist_master $lut_master] {
    lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

# Synthesis folds the test-mode selection of a reset into the logic that the reset drives, which then
# passes core_rst_n around its synchronizer in the functional mode and fails sign-off's crossing
# check (runs lp-2 and repair-1). The selected resets stay whole nets, each driven by its multiplexer.
set kept_nets {core_rst_sync_n reg_rst_sync_n}

# layouts of the cells and macros, merged into the GDS
set klayout_technology $platform_dir/sg13g2.lyt
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master [list $hist_master $lut_master] {
    lappend cell_gds $kit_dir/sg13g2_sram/gds/$master.gds
}

# timing corners: cells, then SRAMs, whose fast view is characterized at -55 C
set corner slow_1p08V_125C
set corner_libraries [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
dict for {name entry} $corner_libraries {
    lassign $entry cells sram_corner
    set files [list $cells]
    foreach master [list $hist_master $lut_master] {
        lappend files $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    dict set corner_libraries $name $files
}
set liberty_files [dict get $corner_libraries slow]

# wire capacitance at each corner over the nominal extraction rules, as sign-off takes it
set corner_capacitance_scale {slow 1.12 fast 0.88}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set site CoreSite

# clocks
set clock_ports {core_clk reg_clk}
set main_clock core_clk
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_clock_pin CLK

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 100
set clock_ndr half
set clock_skew_limit 0.1
set clock_slew_target 0.2
set sram_clock_pins {A_CLK B_CLK}
set sram_trunk_buffer sg13g2_buf_16
set sram_column_buffer sg13g2_buf_8

# synthesis
# Scan flops, latches and delay cells are left to the layout, so every flop that synthesis
# picks has a scan twin.
set dont_use_cells {
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set tie_low_cell {sg13g2_tielo L_LO}
set tie_high_cell {sg13g2_tiehi L_HI}

# floorplan outline
set target_utilization 0.53
set aspect 2.0
# outline frozen at RTL freeze from the first synthesis; DIE_AREA overrides it
set die_area {0 0 2525.04 1262.52}
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    set die_area $::env(DIE_AREA)
}
# the core ring needs 20 um between core and die, rounded up to whole sites and rows
set core_margin_x 20.16
set core_margin_y 22.68

# macro rows and channels
set pair_pattern {g_pair\\?\[([0-9]+)\\?\]}
set hist_orient R0
set lut_orient MX
set macro_halo 10.0
set pair_band_height 150.0
set channel_width 60.0
set min_channel_width 50.0
set tag_strip_width 250.0
set channel_max_density 10

# tracks on the site grid (x) and the row grid (y)
set track_pitches {
    Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42} Metal4 {0.48 0.42} Metal5 {0.48 0.42}
    TopMetal1 {2.28 2.28} TopMetal2 {4.0 4.0}
}
set track_offsets {TopMetal1 1.64 TopMetal2 2.0}
set signal_layers {Metal1 Metal5}

# pins
set north_pin_layer Metal4
set west_pin_layer Metal3
set tdc_pin_pitch 3.84
set tag_pin_pitch 3.84
set west_pin_pitch 3.78
set pin_width 0.2
set pin_length 1.0

# scan replacement
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set flop_pins {D Q CLK}
set scan_data_pin SCD
set scan_enable_pin SCE

# power grid
set supply_pin_layer TopMetal1
set ring_layers {Metal5 TopMetal1}
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 25.0
set macro_strap_offset 6.0

# global placement
set place_density 0.65
set place_seed 1
set timing_derate 0.05
set signal_rc_layers {Metal2 Metal3}
set clock_rc_layers {Metal4 Metal5}

# scan chains
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_gate {sg13g2_and2_1 A B X}
set scan_buffer_cell sg13g2_buf_2
set scan_buffer_fanout 8
set lockup_latch_cell sg13g2_dllrq_1
set lockup_latch_pins {D GATE_N RESET_B Q}
set repeater_cells {sg13g2_buf_* sg13g2_inv_*}
set scan_strip_width 100.0
set scan_buffer_strip_width 20.0

# design repair after stitching
set max_fanout 8
set max_data_transition 0.75
set port_buffer_cell sg13g2_buf_2
set max_wire_length 1000
set slew_margin 20
set cap_margin 20

# timing repair after the tree
set setup_margin 0.3
set hold_margin 0.15
set hold_buffer_percent 8

# routing
set clock_layers {Metal2 Metal5}
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 30
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
