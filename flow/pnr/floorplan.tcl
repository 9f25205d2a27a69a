# Floorplan: outline, rows, tracks, macros and pins

source [file join [file dirname [info script]] load.tcl]

read_views
read_verilog $::env(PNR_NETLIST)
link_design $level
read_sdc $::env(PNR_SDC)

# Outline and rows
lassign $die_area die_x1 die_y1 die_x2 die_y2
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_x1 [expr {$die_x1 + $margin_left}]
set core_y1 [expr {$die_y1 + $margin_bottom}]
set core_x2 [expr {$die_x2 - $margin_right}]
set core_y2 [expr {$die_y2 - $margin_top}]
initialize_floorplan -site CoreSite -die_area $die_area \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]

set row_height 3.78
set core_rows [expr {($core_y2 - $core_y1) / $row_height}]
if {abs($core_rows - round($core_rows)) > 1e-6} {
  error "core height [expr {$core_y2 - $core_y1}] is not a whole number of rows"
}

# Tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# One tie cell per tied pin for global placement, which puts each beside its
# pin; placement then shares them, eight pins a tie (place.tcl). Flops
# without a reset in the RTL have their reset pin tied high, since every
# flop in the restricted set has one.
foreach tie_pin {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie_pin]] 0] library]]
  repair_tie_fanout -separation 2 $library/$tie_pin
}

# repair_tie_fanout puts each tie beside its load, which at the top is often
# a lane pin off the rows, where the grid check fails it. The ties are left
# unplaced for the global placer instead.
foreach inst [instances_of {sg13g2_tiehi sg13g2_tielo}] {
  $inst setPlacementStatus NONE
}

# Macro placement and halos
proc place_block {inst x y orientation halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lassign $halo left bottom right top
  odb::dbBox_create $inst [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  puts [format "placed %-32s %-3s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

switch $level {
  hcu_lane {
    set banks [instances_of $sram_master]
    if {[llength $banks] != 4} {
      error "expected 4 instances of $sram_master, found [llength $banks]"
    }
    set sram_master_db [[lindex $banks 0] getMaster]
    set sram_width [microns [$sram_master_db getWidth]]
    set sram_height [microns [$sram_master_db getHeight]]

    # Region heights from the free height, in whole rows
    set free_height [expr {$core_y2 - $core_y1 - 4 * $sram_height - $bank_gap}]
    foreach {region share} $region_share {
      set height($region) [expr {floor($share * $free_height / $row_height) * $row_height}]
    }
    set height(output) [expr {$free_height - $height(fifo) - $height(energy) - $height(walk)}]

    # South to north: fifo, bank 0, energy, bank 1, bank 2, walk, bank 3, output
    set bank_y(0) [expr {$core_y1 + $height(fifo)}]
    set bank_y(1) [expr {$bank_y(0) + $sram_height + $height(energy)}]
    set bank_y(2) [expr {$bank_y(1) + $sram_height + $bank_gap}]
    set bank_y(3) [expr {$bank_y(2) + $sram_height + $height(walk)}]
    foreach region {fifo energy walk output} {
      puts [format "region %-7s %8.2f um" $region $height($region)]
    }

    set corridor [expr {$core_x2 - $core_x1 - $sram_width}]
    if {$corridor < $corridor_min} {
      error [format "corridor %.2f um is under %.2f um" $corridor $corridor_min]
    }
    puts [format "corridor %.2f um" $corridor]

    set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    foreach inst $banks {
      set index [instance_index $inst bank]
      place_block $inst $core_x1 $bank_y($index) [dict get $bank_orientation $index] $halo
    }
  }
  hcu_top {
    set lanes [instances_of $lane_master]
    set buffers [instances_of $sram_master]
    if {[llength $lanes] != 4 || [llength $buffers] != 4} {
      error "expected 4 lanes and 4 buffer SRAMs, found [llength $lanes] and [llength $buffers]"
    }

    # Lanes along the south, on the supply strap pitch
    set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    foreach inst $lanes {
      set index [instance_index $inst lane]
      set x [expr {$lane_origin_x + $index * $lane_stride}]
      place_block $inst $x $lane_origin_y R0 $halo
    }

    # Buffer SRAMs flush with the north edge, pins facing south
    set buffer_master_db [[lindex $buffers 0] getMaster]
    set buffer_width [microns [$buffer_master_db getWidth]]
    set buffer_height [microns [$buffer_master_db getHeight]]
    set centre [expr {($core_x1 + $core_x2) / 2.0}]
    set buffer_y [expr {$core_y2 - $buffer_height}]
    foreach inst $buffers {
      set index [instance_index $inst sram]
      set step [expr {$buffer_width + $buffer_gap}]
      if {$index < 2} {
        set x [expr {$centre - $output_gap / 2.0 - (2 - $index) * $step + $buffer_gap}]
      } else {
        set x [expr {$centre + $output_gap / 2.0 + ($index - 2) * $step}]
      }
      set x [expr {round($x / 0.48) * 0.48}]
      place_block $inst $x $buffer_y R0 $halo
    }
  }
}

# Rows stay clear of every halo, and none is left shorter than a scan flop
set widest [microns [[[ord::get_db] findMaster sg13g2_sdfrbp_2] getWidth]]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $widest

# Pins
proc port_names {patterns taken} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $taken $name] >= 0} {
      continue
    }
    foreach pattern $patterns {
      if {$name eq $pattern || [string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names side span} {
  global die_x1 die_y1 die_x2 die_y2
  lassign $span from to
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {$side eq "north" || $side eq "south"} {
    set layer Metal2
    set start [expr {$die_x1 + $from * ($die_x2 - $die_x1)}]
    set length [expr {($to - $from) * ($die_x2 - $die_x1)}]
    set grid 0.48
  } else {
    set layer Metal3
    set start [expr {$die_y1 + $from * ($die_y2 - $die_y1)}]
    set length [expr {($to - $from) * ($die_y2 - $die_y1)}]
    set grid 0.42
  }
  set step [expr {$length / $count}]
  set inset 0.50
  if {$step < 2 * $grid} {
    error "$count pins do not fit on the $side edge within $span"
  }
  set index 0
  foreach name $names {
    set along [expr {round(($start + ($index + 0.5) * $step) / $grid) * $grid}]
    switch $side {
      north {set location [list $along [expr {$die_y2 - $inset}]]}
      south {set location [list $along [expr {$die_y1 + $inset}]]}
      east  {set location [list [expr {$die_x2 - $inset}] $along]}
      west  {set location [list [expr {$die_x1 + $inset}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size [list 0.20 [expr {2 * $inset}]] -force_to_die_boundary -placed_status
    incr index
  }
  puts [format "%3d pins on the %s edge" $count $side]
}

# A top port wired to a lane's south pin goes straight below it
proc pins_below_lanes {names} {
  global die_y1
  set block [ord::get_db_block]
  foreach name $names {
    set net [[$block findBTerm $name] getNet]
    set lane_pin ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set lane_pin $iterm
      }
    }
    if {$lane_pin eq ""} {
      error "$name reaches no lane pin"
    }
    set x [microns [[$lane_pin getBBox] xCenter]]
    set shape [lindex [[lindex [[$lane_pin getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] \
      -location [list $x [expr {$die_y1 + 0.5}]] \
      -pin_size {0.20 1.00} -force_to_die_boundary -placed_status
  }
  puts [format "%3d pins on the south edge, below their lanes" [llength $names]]
}

set taken {}
foreach {side span patterns} $pin_groups {
  set names [port_names $patterns $taken]
  if {$span eq "below_lanes"} {
    pins_below_lanes $names
  } else {
    spread_pins $names $side $span
  }
  lappend taken {*}$names
}

set unplaced [port_names * $taken]
if {[llength $unplaced] > 0} {
  error "ports without a planned edge: $unplaced"
}

report_design_area
save_stage 2_floorplan.odb
