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

# Output region
# Every register that out_ready reaches, and every register that drives
# out_data or out_valid, is kept at the output pins, in a region that fills
# the gap between the two buffer SRAMs on either side of the pins, from the
# SRAMs' southern edge up to the core's north edge. Unplaced, these registers spread
# along the SRAMs, and in R08 out_ready ran 1.49 mm from its pin to
# u_out/out_data[118] at the east end (flat timing -0.054 ns), while the
# out_data registers have 5.4 ns of output budget as well. The prefetch
# entries stay near their SRAMs: out_ready does not reach them, and their
# path to out_data has the whole cycle. Both sets of registers are found by
# query, on the timing graph.
#
# Before global placement the registers are set in the gap's upper rows, in
# columns ordered by the x of the pin each serves, two register widths
# apart, and held (FIRM) while the rest is placed around them. Set in the
# lowest rows beside the SRAMs instead, nearer the clock trunk, they left
# global routing to take extra rounds and repair to string a chain of
# thirteen buffers on out_ready's path (R09). The region
# and its group are made after global placement and the first legalization:
# global placement with the region diverged here (GPL-0304, then GPL-0305:
# the region's target density came out negative). The detailed placer keeps every cell that is not in a
# region's group out of the region, so the group takes the registers and
# every other cell that global placement put in the gap, and, before each
# later legalization, every cell that a later step put there
# (join_output_region). Tried first: a region of the registers alone, and
# one of the registers, the drivers of their D pins and the port buffers,
# each against the north edge; the logic that global placement then put
# below the region crowded its southern edge, and global routing did not
# converge (about 330 and 570 gcells over after five extra iterations).
#
# Where the detailed placer's first pass over a group fails to find a site
# for one of its cells, it drops the pass and packs all the group's cells
# towards the region's edges (brick placement). In R10 that happened at the
# first legalization, on the cells as global placement left them: the
# registers left their columns for the upper rows at full density and the
# middle of the gap was left almost empty (R11). The first legalization
# therefore runs before the region exists, with the registers still held,
# and the region and its group are made on the legal placement. The region
# stops at the SRAMs' southern edge, on rows that end at both SRAMs' halos:
# a region that cuts through the band's rows, which run on past the gap,
# made the placer pack its group even on a legal placement (cells moved up
# to 94 um), while on the gap's own rows legalization moved none.
proc output_registers {} {
  set cells [concat \
    [get_fanout -from [get_ports out_ready] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {out_data[*] out_valid}] -flat -startpoints_only -only_cells]]
  set found [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
      continue
    }
    dict set found [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# The gap at the output pins: its box, and the rows that span it, north first
proc output_region_layout {} {
  global sram_master lane_master macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pins_x {}
  foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $pins_x] == 0} {
    error "no out_* pins"
  }
  set middle [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  set x1 [$core xMin]
  set x2 [$core xMax]
  foreach sram [instances_of $sram_master] {
    set box [$sram getBBox]
    if {[$box xMax] <= $middle} {
      set x1 [expr {max($x1, [$box xMax] + [dbu $macro_halo])}]
    } elseif {[$box xMin] >= $middle} {
      set x2 [expr {min($x2, [$box xMin] - [dbu $macro_halo])}]
    } else {
      error "buffer SRAM [$sram getName] lies across the output pins"
    }
  }
  set y1 [$core yMin]
  foreach lane [instances_of $lane_master] {
    set y1 [expr {max($y1, [[$lane getBBox] yMax] + [dbu $macro_halo])}]
  }

  # Rows inside the gap, north first: the rows that end at both SRAMs'
  # halos. Rows beside a macro end on a site inside its halo's edge, so the
  # gap narrows to the rows' common span. The band's rows below the SRAMs,
  # which run on past the gap, are left out: the detailed placer cannot
  # legalize a group whose region cuts through rows (see below).
  set slack [dbu 2.0]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box xMin] <= $x1 + $slack && [$box xMax] >= $x2 - $slack
        && [$box xMin] >= $x1 - $slack && [$box xMax] <= $x2 + $slack} {
      lappend rows [list [$box yMax] $row]
    }
  }
  if {[llength $rows] == 0} {
    error "no row spans the gap at the output pins"
  }
  set rows [lmap pair [lsort -integer -decreasing -index 0 $rows] {lindex $pair 1}]
  foreach row $rows {
    set x1 [expr {max($x1, [[$row getBBox] xMin])}]
    set x2 [expr {min($x2, [[$row getBBox] xMax])}]
  }
  if {[[[lindex $rows 0] getBBox] yMax] != [$core yMax]} {
    error "the gap's top row does not reach the core's north edge"
  }
  set y1 [[[lindex $rows end] getBBox] yMin]
  list [list $x1 $y1 $x2 [$core yMax]] $rows
}

# The box alone, for the floorplan check
proc output_region_box {} {
  lindex [output_region_layout] 0
}

# The pin that a register serves: out_data[i] for out_data[i] and
# skid_data[i], out_valid for the rest
proc output_register_pin {inst} {
  if {[regexp {(?:out_data|skid_data)\[(\d+)\]} [$inst getName] -> bit]} {
    return "out_data\[$bit\]"
  }
  return out_valid
}

proc before_global_placement {} {
  global output_registers
  set block [ord::get_db_block]
  set output_registers [output_registers]
  set count [llength $output_registers]
  if {$count == 0} {
    error "no register found for the output region"
  }
  lassign [output_region_layout] box rows
  lassign $box x1 y1 x2 y2

  set site_width [[[lindex $rows 0] getSite] getWidth]
  set width 0
  set keyed {}
  foreach inst $output_registers {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
    set pin [$block findBTerm [output_register_pin $inst]]
    if {$pin eq "NULL"} {
      error "no pin [output_register_pin $inst] for [$inst getName]"
    }
    set pin_box [$pin getBBox]
    lappend keyed [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$inst getName] $inst]
  }
  set pitch [expr {(2 * $width + $site_width - 1) / $site_width * $site_width}]
  set columns [expr {($x2 - $x1 - $width) / $pitch + 1}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  if {$per_column > [llength $rows]} {
    error "$count output registers need $per_column rows, the gap has [llength $rows]"
  }
  set index 0
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    set inst [lindex $entry 2]
    set row [lindex $rows [expr {$index % $per_column}]]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x1 + ($index / $per_column) * $pitch}] [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "output registers: %d in %d columns of %d rows, %.2f um apart" \
    $count $columns $per_column [microns $pitch]]
}

# Every standard cell placed inside the region that is in no group joins
# the region's group, so that legalization keeps it there
proc join_output_region {} {
  set block [ord::get_db_block]
  set region [$block findRegion output_region]
  if {$region eq "NULL"} {
    return 0
  }
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"
        || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set ibox [$inst getBBox]
    set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
    set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
    if {$cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  return $joined
}

# After global placement the region waits for the first legalization
# (detailed_placement below)
proc after_global_placement {} {
  global output_region_pending
  set output_region_pending 1
}

proc make_output_region {} {
  global output_registers
  set block [ord::get_db_block]
  lassign [output_region_box] x1 y1 x2 y2
  set region [odb::dbRegion_create $block output_region]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region output_registers]
  foreach inst $output_registers {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
  set others [join_output_region]
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set region_area [expr {[microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
  puts [format "output region %.2f %.2f %.2f %.2f um: %d registers and %d other cells, %.0f um2 of %.0f um2" \
    [microns $x1] [microns $y1] [microns $x2] [microns $y2] [llength $output_registers] \
    $others $area $region_area]
}

# Legalization in every later stage of the top first lets the cells that
# the stage put in the region join it
if {[llength [info commands detailed_placement]] > 0 && [llength [info commands flow_detailed_placement]] == 0} {
  rename detailed_placement flow_detailed_placement
  proc detailed_placement {args} {
    global output_region_pending
    if {[info exists output_region_pending]} {
      # The first legalization, with the registers still held in their
      # columns, runs before the region exists
      unset output_region_pending
      flow_detailed_placement {*}$args
      make_output_region
    }
    set joined [join_output_region]
    if {$joined > 0} {
      puts "output region: $joined cells joined its group"
    }
    flow_detailed_placement {*}$args
  }
}

# Hold repair with fine delay steps
# out_ready's paths into the output registers have a narrow window: setup
# leaves about 0.4 ns at the slow corner, and hold wants about 0.1 ns more
# at the fast one. The slower delay gates overshoot it: on the top's
# trials of R09 a dlygate4sd3_1 on out_ready's path gave 0.345 ns at the
# fast corner and 0.94 ns at the slow one, and setup missed by 0.216 ns
# after the tree. The top's hold repair therefore leaves them out and
# builds delay from sg13g2_dlygate4sd1_1 and buffers.
proc repair_hold {args} {
  set coarse [get_lib_cells -quiet {*/sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
  set_dont_use $coarse
  repair_timing -hold {*}$args
  unset_dont_use $coarse
}
