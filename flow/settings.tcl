set top leopon_rxfe

# floorplan
# The outline was fixed at RTL freeze from the first full synthesis, sized
# as the specification's Floorplan section derives it.
set core_width_um 2286.24
set core_height_um 1523.34
set target_utilization 0.54
# the scan-swapped netlist may fill the core to this share and no more, and repair may add this much
set utilization_tolerance 0.005
set placed_growth 0.03
set aspect_ratio 1.5
# area that the scan swap adds to each flop (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1)
set scan_swap_area_um2 14.51
set core_margin_um 15.0
set site CoreSite

# Share of the width beside the two macro columns given to each band. The
# west band holds the input registers and the STF correlators of the lanes,
# the centre band the combiner, CORDIC, NCO and the lane register stage, and
# the east band only the framer.
set band_share {west 0.35 centre 0.40 east 0.25}

# Signal tracks on Metal1 to Metal5 follow the cells' pin grid (x and y
# pitch), which the LEF pitches miss. The top metals keep the LEF's tracks.
set track_pitch {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42} Metal4 {0.48 0.42} Metal5 {0.48 0.42}}

# macros
set macro_halo_um 10.0
set macro_spacing_um 20.0
set channel_min_um 100.0
set channel_density 0.60
set hold_cell sg13g2_dlygate4sd3_1

# Column stacks from the south edge upwards. A macro row names its slot, its
# master, the module that holds it, its index among that module's macros of
# this master (by name) and its orientation: R0 has its pins down, MX up. A
# channel row names the modules whose cells it takes, with their share, and
# the macros whose live inputs get hold cells there. A gap row is the
# back-to-back spacing.
# Each lane shares one complex multiplier between its LTF passes and its
# derotator, so a quarter of the lane area is counted in the LTF channel and
# a quarter is split over the two derotator channels.
set column_a {
    {macro   stf  RM_IHPSG13_2P_256x32_c2_bm_bist rxfe_stf_lag 0 MX}
    {channel stf_ltf {rxfe_stf_lag 1.0 rxfe_ltf_lag 0.5} {stf ltf0}}
    {macro   ltf0 RM_IHPSG13_2P_512x32_c2_bm_bist rxfe_ltf_lag 0 R0}
    {gap}
    {macro   ltf1 RM_IHPSG13_2P_512x32_c2_bm_bist rxfe_ltf_lag 1 MX}
    {channel ltf {rxfe_ltf_lag 0.5 rxfe_lane 0.25} {ltf1}}
    {macro   ctx0 RM_IHPSG13_1P_512x64_c2_bm_bist rxfe_ctx 0 MX}
    {channel ctx {rxfe_ctx 1.0} {ctx0 ctx1}}
    {macro   ctx1 RM_IHPSG13_1P_512x64_c2_bm_bist rxfe_ctx 1 R0}
}
set column_b {
    {macro   lb0 RM_IHPSG13_2P_512x32_c2_bm_bist rxfe_lookback 0 MX}
    {channel derotator01 {rxfe_lookback 0.5 rxfe_lane 0.125} {lb0 lb1}}
    {macro   lb1 RM_IHPSG13_2P_512x32_c2_bm_bist rxfe_lookback 1 R0}
    {gap}
    {macro   lb2 RM_IHPSG13_2P_512x32_c2_bm_bist rxfe_lookback 2 MX}
    {channel derotator23 {rxfe_lookback 0.5 rxfe_lane 0.125} {lb2 lb3}}
    {macro   lb3 RM_IHPSG13_2P_512x32_c2_bm_bist rxfe_lookback 3 R0}
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set antenna_count 4
set dfe_valid_span_um 20.0
set south_centre_share 0.3

# power grid
# sizes derived in the specification, Power
set rail_width_um 0.44
set metal5_width_um 2.0
set topmetal1_width_um 2.2
set topmetal1_pitch_um 75.6
set macro_metal5_pitch_um 20.0
set macro_metal5_offset_um 5.0

# routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_excluded_modules {rxfe_reset_sync}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
# chains 0 to 6 run through core_clk registers and chain 7 through axi_clk registers
set scan_chains {
    0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 axi_clk
}

# flops are ordered along strips of this height before the chains are cut
set scan_strip_um 40.0

# placement
# margins derived in the specification, Flow margins
set place_density 0.60
set max_slew_ns 0.8
# repair_design keeps slews and loads this many percent inside the Liberty limits
set repair_slew_margin 20
set repair_cap_margin 20

# spare cells
# Mix, radius and count are derived in the specification, Spare cells.
set spare_group_cells {
    sg13g2_inv_1 3
    sg13g2_nand2_1 2
    sg13g2_nor2_1 3
    sg13g2_and2_1 2
    sg13g2_or2_1 2
    sg13g2_a21o_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_buf_4 1
    sg13g2_sdfrbpq_1 1
}
# groups within the radius of an axi_clk register add a flop of that domain
set spare_axi_flop sg13g2_sdfrbpq_1
set spare_radius_um 450.0
set spare_radius_margin_um 20.0
# groups that every logic cell must have within the radius
set spare_cover_groups 2
set spare_logic_cells_per_group 1500
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_rows 2
set spare_grid_um 10.0
set spare_iterations 12

# clock tree
# sizes derived in the specification, Clocking and Clock tree plan
set cts_cluster_size 8
set cts_buffer_distance_um 600.0
set cts_max_slew_ns 0.2
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_max_skew_ns 0.15
set cts_useful_skew_ns 0.0
# axi_clk registers exchange data with core_clk registers on aligned edges,
# so the earlier tree is delayed at its root until the mean arrivals agree,
# by the slowest cells of this list that do not overshoot
set clock_balance_ns 0.05
set clock_balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8}
set clock_balance_max_buffers 20
# each SRAM clock pin pair hangs on a buffer of its own behind the macro's gate
set sram_clock_buffer sg13g2_buf_4
set sram_clock_pins {A_CLK B_CLK}
# the macro clock gates tap the tree up to this many levels ahead of the DOUT
# gate, aiming at this hold slack at the macro inputs before repair and
# keeping this much setup there, see the specification, Clock tree plan
set macro_tap_levels_max 6
set macro_hold_aim_ns 0.15
set macro_setup_reserve_ns 1.0
set clock_ports {core_clk axi_clk}

# timing repair
# margins derived in the specification, Flow margins
set hold_margin_ns 0.1
set cts_setup_margin_ns 0.0
set grt_setup_margin_ns 0.1

# global route
# adjustments derived in the specification, Flow margins
set layer_adjustment {Metal2 0.45 Metal3 0.25 Metal4 0.15 Metal5 0.05}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
set congestion_iterations 100
# detailed routing starts only where global routes leave setup at least this
set route_entry_wns_ns -0.15
# A few gcell edges at the LTF0 pin row stay one track over the adjusted
# Metal2 capacity whatever the adjustment, with real tracks free, so that
# many are left to the detailed router.
set route_entry_overflow 5

# detailed route
set droute_end_iteration 64
set droute_max_violations 0

# Decap cells take every gap that they fit, ahead of detailed routing, so
# that the router keeps its wires clear of their Metal1 (rule M1.b). The
# amount is derived in the specification, Power.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# views
# corner factors over the nominal extraction, see the specification, Flow margins
set view_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# the single-port derivative's own settings
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne "base"} {
    source flow/settings_$::env(FLOW_VARIANT).tcl
}
