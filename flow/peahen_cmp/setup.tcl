set design_name peahen_cmp

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [lmap master $macro_masters {string cat $sram_dir/lef/$master.lef}]
set corner_libs [dict create \
    slow [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        [lmap master $macro_masters {string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib}]] \
    fast [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        [lmap master $macro_masters {string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib}]]]

# synthesis
set clock_period_ps 7272.7
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set dont_use_synthesis [concat $dont_use_cells sg13g2_sdf* sg13g2_dlygate*]
set synth_keep_modules {match_window}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set core_utilization 0.52
set core_aspect 2.0
# The outline was fixed at RTL freeze from the cell area then (2,086.56 x 1,043.28 um die), so later
# logic raises the starting utilization instead of the outline.
set core_rows 268
set core_margin_y 15.12
set core_margin_x 30.24
set site CoreSite
set row_height 3.78
set site_width 0.48
set macro_channel 50.0
set macro_keepout 10.0

# macro roles: instance pattern, strip and order from the strip's start
set macro_roles {
    input_fifo     {u_in_fifo.*}              north 0
    scheme1_even   {*s1_buffer.even_sram.*}  north 1
    scheme1_odd    {*s1_buffer.odd_sram.*}   north 2
    output_fifo    {u_out_fifo.*}             south 0
    scheme2_even   {*s2_buffer.even_sram.*}  south 1
    scheme2_odd    {*s2_buffer.odd_sram.*}   south 2
}

# match window region in the west half of the central band
set window_pattern {u_match_window.*}
set window_size {720.0 650.0}
set window_clearance 25.0

# pins by edge, each a list of port patterns
set pins_west {clk_host rst_host_n s_axis_*}
set pins_east {clk_buf rst_buf_n m_axis_* buf_stop_*}
set pins_north {rst_core_n rst_power_n s_axil_* irq_* ctl_phase}
set pins_south {test_mode scan_en scan_in* scan_out*}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch_min 1.0

# scan
set scan_chain_max 400
set scan_domains {
    {clk_core clk_ctl} {0 15}
    clk_host           {16 18}
    clk_buf            {19 19}
}
set scan_exclude_patterns {*.first_stage\$*}
set scan_flop_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# placement
set place_density 0.60
set port_buffer sg13g2_buf_4
set place_repair_passes 50
set slew_margin 20
# the library allows 2.5 ns, at which a long mux net in run 006 took 2 ns on its own
set repair_max_slew 1.0

# routing
set route_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1
# metal5 straps: width, pitch per net and the rows between a vdd strap and the vss strap above it
set metal5_strap_width 2.0
set metal5_strap_pitch 75.6
set metal5_strap_stagger 9
set antenna_rounds 3
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# clock tree
set clock_mux_output u_clk_div2.u_clock_mux/X
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_delay_buffer sg13g2_buf_2
set clock_balance_tolerance 0.05
set route_layers_all {Metal2 Metal3 Metal4 Metal5}
set clock_trunk_spacing 0.42
set hold_margin 0.05
# ports whose budgets the constraints refer to the neighbours' virtual clocks
set virtual_clock_inputs {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready buf_stop_req
    s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}
set virtual_clock_outputs {s_axis_tready m_axis_* buf_stop_ack s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq_*}

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
