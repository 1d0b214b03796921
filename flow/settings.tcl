# Flow settings

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
    lappend sram_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Threads for OpenROAD, from make
set threads $::env(FLOW_THREADS)

# Synthesis
set top tcr_top
set clock_period_ps [expr {round(1000.0 * $::env(CLK_HR_PERIOD))}]
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set site CoreSite
# The outline was sized at the RTL freeze for 53% utilization at 4:1, in
# whole rows and sites, and stays fixed so that the die holds its area limit
set core_width 3344.64
set core_height 812.70
set core_margin_x 13.44
set core_margin_y 15.12

# The tree, the repairs and the hold cells add about four points, and the
# router was clean at 57% final
set start_utilization_limit 0.55
set scan_enable_port scan_en
set scan_excluded {u_clk_ctrl.u_gfmux.* *_sync.stage1*}

# Macros
set macro_halo 10.0
# The sample buffers' edge shapes break Metal1 and n-well spacing when the
# two macros abut exactly, so they stand six sites apart
set sample_buffer_seam 2.88
set macro_channel 20.0
set blocked_channel_um 80.0

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set north_window_um 120.0
set south_window_um 80.0

# Power grid
set rail_width 0.44
set sram_strap_width 1.6
set sram_strap_pitch 10.0
set core_strap_width 0.8
set core_strap_rows 8
set top_width 3.0
set top_pitch 60.0

# Placement
set place_density 0.60
set timing_driven_placement 1
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set port_buffer sg13g2_buf_4
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Scan chains
set scan_chains 8
set scan_strip_um 40.0
set scan_lockup_cell sg13g2_dllrq_1
set scan_trees {
    clk_core u_clk_ctrl.u_core_test_mux.u_cell
    aclk u_clk_ctrl.u_aclk_test_mux.u_cell
}

# Clock tree
set trunk_buffer sg13g2_buf_16
set trunk_span_um 420.0
set trunk_levels 3
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set tree_fanout 8
set tree_cluster_um 60.0
set tree_buffer_um 300.0
set gate_fanout 6
set gate_group_um 150.0
set tree_skew_ns 0.45
set crossing_buffer sg13g2_buf_8
set sram_clock_buffer sg13g2_buf_4
# Each off-tree SRAM clock pin is set this far ahead of the mean arrival of
# its capture registers. At 150 MHz with ideal clocks the placed reads had
# 0.58 ns of setup slack and the macros' inputs 0.62 ns, so the lead
# widens the read window by what the inputs can spare.
set sram_lead_ns 0.1
set setup_margin 0.2
set hold_margin 0.1
# Hold delay cells may never bring an endpoint's setup slack under this
set hold_setup_keep 0.3

# Routing
set design_rule_margin_pct 40
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
