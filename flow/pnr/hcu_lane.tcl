# hcu_lane physical settings (sizes in um)

# Macro views
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_views [list \
  $sram_dir/lef/$sram_master.lef [dict create \
    slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib \
    typ $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib \
    fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Floorplan. The width is set so that four lanes and the output band tile
# the top's 1.6:1 outline (it leaves a 97 um corridor), and 498 rows give 53%
# at the start, on the scan netlist with its estimated buffer trees.
set die_area {0 0 891.36 1897.56}
set core_margin {7.56 7.56 4.80 4.80}
set target_utilization 0.53
set utilization_tolerance 0.02

# Banks, south to north, each flush with the west core edge
set bank_orientation {0 MX 1 R0 2 MX 3 R0}
set macro_halo 10.0
set bank_gap 10.0
set corridor_min 60.0

# Share of the free height given to each region, south to north, from the
# synthesized units' areas: FIFO, decode and epoch tracking; energy unit and
# the energy banks' write queue; walk unit and its queue; control, BIST and
# the output register
set region_share {fifo 0.16 energy 0.45 walk 0.31 output 0.08}

# Pins, by exact name or glob pattern
set pin_groups {
  south  {0.25 0.75} {link_clk link_rst_n link_valid link_data* scan_in[4] scan_out[4]}
  north  {0.52 0.99} {hit_valid hit_credit hit_data* coef_valid coef_ready coef_start coef_data*}
  north  {0.01 0.50} {*}
}

# Routing and grid
set min_routing_layer Metal2
set max_routing_layer Metal5
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.20

# A lane stride of 902.88 um at the top is 12 strap pitches. The offset puts
# one strap of each net in the corridor, beside the banks' halos.
set strap_pitch 75.24
set strap_offset 17.18
set strap_first GROUND

set macro_strap_layer Metal5
set macro_strap_width 1.80
set macro_strap_pitch 19.32

# Placement
set place_density 0.64
