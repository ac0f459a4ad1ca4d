# ------------------------------------------------------------------
# settings.tcl  Layout settings of partition and top
# ------------------------------------------------------------------

# ==================================================================
# Run
# ==================================================================
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set threads              [setting_from_env LAYOUT_THREADS 4]
set views                [setting_from_env LAYOUT_VIEWS grade]
set kit_dir              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set grade_dir            build/grade
set platform_dir         $::env(FLOW_HOME)/platforms/ihp-sg13g2
set part_views           [setting_from_env PART_VIEWS build/part]

# ==================================================================
# Corners
# ==================================================================
# The SRAM views of the fast corner are characterized at -55 C.
set cell_corner(slow)    slow_1p08V_125C
set cell_corner(typ)     typ_1p20V_25C
set cell_corner(fast)    fast_1p32V_m40C
set sram_corner(slow)    slow_1p08V_125C
set sram_corner(typ)     typ_1p20V_25C
set sram_corner(fast)    fast_1p32V_m55C

# ==================================================================
# Memories
# ==================================================================
set stream_bank_master   RM_IHPSG13_1P_256x64_c2_bm_bist
set gate_list_master     RM_IHPSG13_1P_256x32_c2_bm_bist
set class_table_master   RM_IHPSG13_1P_64x64_c2_bm_bist
set counter_master       RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_masters         [list $stream_bank_master $gate_list_master \
                              $class_table_master $counter_master]
set sram_supply_pins     {VDD! VDDARRAY! VSS!}

# ==================================================================
# Floorplan
# ==================================================================
set site                 CoreSite
set row_height           3.78
set site_width           0.48
set part_utilization     0.52
set part_util_tolerance  0.01
set part_macro_halo      15.0
set part_core_margin     4.2
set top_channel          25.0
set top_south_rows       11
set top_aspect           5.0
set top_min_end          100.0
set top_north_channel    110.0
set time_block_offset    150.0
set line_master          sg13g2_buf_8
set line_spacing         400.0
set line_fanout          7

# ==================================================================
# Routing layers
# ==================================================================
set part_min_layer       Metal2
set part_max_layer       Metal5
set top_min_layer        Metal2
set top_max_layer        TopMetal1
set pin_layer_hor        Metal3
set pin_layer_ver        Metal4

# ==================================================================
# Power grid
# ==================================================================
set rail_width           0.44
set m5_width             1.2
set m5_pitch             37.8
set tm1_width            4.0
set tm1_pitch            32.8
set sram_m5_width        2.2
set sram_m5_pitch        11.34
set sram_grid_halo       5.0
set tm2_width            8.0
set tm2_pitch            60.0

# ==================================================================
# Scan
# ==================================================================
set part_scan_plan       {clk_core 7 clk_ring 1}
set top_scan_plan        {clk_core 7 clk_ring 1 clk_ptp 1}
set scan_band            [expr {4 * $row_height}]
set enable_fanout        8
set enable_region        350.0
set enable_slew          0.6
set enable_leaf          sg13g2_buf_4
set enable_branch        sg13g2_buf_8
set enable_trunk         sg13g2_buf_16
set enable_span          400.0
set tree_inverter        sg13g2_inv_4

# ==================================================================
# Placement
# ==================================================================
set place_density        0.60
set place_padding        1
set setup_margin         0.0
set port_buffer          sg13g2_buf_8

# ==================================================================
# Clock tree
# ==================================================================
set clock_rule_file      $grade_dir/clock_ndr.tcl
set clock_rule           CLOCK_2W2S
set part_clock_min_layer Metal4
set part_clock_max_layer Metal5
set clock_leaf_size      8
set part_tree_skew       0.12
set part_tree_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set part_leaf_buffer     sg13g2_buf_4
set clock_sink_slew      0.20
set gate_direct_flops    4
set gate_buffer          sg13g2_buf_4
set gated_tree_slew      0.08
set gated_tree_buffer    sg13g2_buf_16
set gated_inner_buffer   sg13g2_buf_8
set part_root_buffer     sg13g2_buf_16
set part_route_skew      0.16
set part_pad_master     sg13g2_buf_1
set hold_margin          0.10
set max_transition       1.2
set sram_hold_margin     0.05

# ==================================================================
# Routing
# ==================================================================
set route_adjustments    {Metal2 0.25 Metal3 0.20 Metal4 0.10 Metal5 0.10}
set route_overflow_limit 10
set route_slack_floor    -0.36
set antenna_cell         sg13g2_antennanp
set antenna_margin       10
# Obstruction rounds of the top's clock rule in each routing pass.
set clock_reroutes       8
set pin_access_reach     [expr {2 * $row_height}]
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
