# hcu_top physical settings (sizes in um)

# Macro views: the routed lane's abstract and timing views, and the output
# buffer SRAM
set lane_master hcu_lane
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set lane_views $::env(LANE_VIEWS)
set macro_views [list \
  $lane_views/$lane_master.lef [dict create \
    slow $lane_views/${lane_master}_slow.lib \
    typ $lane_views/${lane_master}_typ.lib \
    fast $lane_views/${lane_master}_fast.lib] \
  $sram_dir/lef/$sram_master.lef [dict create \
    slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib \
    typ $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib \
    fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Floorplan: 1.6 to 1, wide enough for the lanes and sized for 52% at the
# start, on the scan netlist with its estimated buffer trees
set die_area {0 0 3657.60 2286.00}
set core_margin {7.56 10.44 4.80 4.80}
set target_utilization 0.52
set utilization_tolerance 0.02

# One halo for lanes and SRAMs, so the channels between lanes lie inside it
set macro_halo 10.0

# Lanes along the south, above four rows for the link scan wires. The stride
# is 12 supply strap pitches, which leaves 11.52 um channels. Lane 0's halo
# meets the west core edge, so the spare width is one 29 um column on the
# east side: two narrow columns would hold rows shorter than a scan flop.
set lane_origin_x 14.40
set lane_origin_y 32.76
set lane_stride 902.88

# Buffer SRAMs along the north edge, two each side of the output stage
set output_gap 240.0
set buffer_gap 10.0

# Pins; the link pins sit straight below their lane's own pins
set pin_groups {
  south  below_lanes {link*}
  north  {0.4667 0.5333} {out_*}
  west   {0.87 0.99} {core_clk core_rst_n cfg_*}
  east   {0.004 0.010} {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  east   {0.87 0.99} {scan_en test_mode scan_in* scan_out*}
}

# Routing and grid; the TopMetal1 straps follow the lanes' supply pins
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set rail_width 0.44
set strap_layer TopMetal1
set macro_strap_layer Metal5
set macro_strap_width 1.80
set macro_strap_pitch 19.32

# Placement
set place_density 0.62
