# Global placement, repair and detailed placement

source [file join [file dirname [info script]] load.tcl]

# Both corners, timed with sign-off's parasitics (load.tcl)
open_stage 4_pdn.odb {slow fast}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# The functional SDC holds scan_en and test_mode at 0, and neither
# buffer_ports nor repair_design touches a constant net. The hold is lifted
# while they run, so both nets get their buffers.
set test_ports [get_ports -quiet {scan_en test_mode}]
proc with_test_ports_live {script} {
  global test_ports
  if {[llength $test_ports] > 0} {
    unset_case_analysis $test_ports
  }
  uplevel 1 $script
  if {[llength $test_ports] > 0} {
    set_case_analysis 0 $test_ports
  }
}

# Port buffers, except on nets that only reach a lane's pins: the link input
# budget runs from the top's pins straight to the lane's FIFO register.
set straight {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set to_blocks_only [expr {[llength [$net getITerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set to_blocks_only 0
    }
  }
  if {$to_blocks_only} {
    lappend straight [get_nets [$net getName]]
  }
}
if {[llength $straight] > 0} {
  set_dont_touch $straight
}
with_test_ports_live {
  buffer_ports
}
if {[llength $straight] > 0} {
  unset_dont_touch $straight
}

# Keep-outs beside the lanes
# The rows below the lanes and the column east of the last one are far from
# the logic north of the lanes, and cells that the placer spreads into them
# got wires of a millimetre or more. They are blocked during global
# placement only, so that diodes and repair buffers can still use them.
set keepouts {}
if {[info exists lane_master]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [dbu $macro_halo]
  set lanes_x2 0
  set lanes_y1 [$core yMax]
  set lanes_y2 0
  foreach lane [instances_of $lane_master] {
    set box [$lane getBBox]
    set lanes_x2 [expr {max($lanes_x2, [$box xMax])}]
    set lanes_y1 [expr {min($lanes_y1, [$box yMin])}]
    set lanes_y2 [expr {max($lanes_y2, [$box yMax])}]
  }
  lappend keepouts [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {$lanes_y1 - $halo}]]
  lappend keepouts [odb::dbBlockage_create $block [expr {$lanes_x2 + $halo}] [$core yMin] [$core xMax] [expr {$lanes_y2 + $halo}]]
}

# A level's own steps before and after global placement, where it has any
# (hcu_top.tcl: the output region)
proc level_hook {name} {
  if {[llength [info procs $name]] > 0} {
    $name
  }
}

# Global placement
level_hook before_global_placement
global_placement -density $place_density -routability_driven -timing_driven
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}
level_hook after_global_placement
estimate_parasitics -placement

# Repair
with_test_ports_live {
  repair_design
}

# Tie sharing
# The floorplan gives every tied pin a tie of its own, which global placement
# puts beside its pin. Here the tied pins of each tie cell are grouped by
# location, eight at most (Liberty's max_fanout) and none further than
# tie_reach from the group's tie, as a Manhattan distance. Each group gets
# one new tie, which legalization then places, and the floorplan's ties are
# removed. The eight tied pins nearest a lane register span 58 um at the
# median (R17's placement), so a reach of 50 um lets most groups fill up: in
# R17's lane 615 ties serve 4,771 pins, where eight a tie would take 599,
# and a reach of 135 um would get there. A tie net never spans one of the
# lane's banks, which leave no row and no track across the lane but the
# corridor's. Ties that drive a port are left alone. Sharing comes after
# repair_design, which leaves constant nets alone: ties removed ahead of it
# crashed it, on a driver list kept from the timing-driven global placement.
set tie_reach [dbu 50.0]
set tie_fanout 8
set block [ord::get_db_block]

# Banks as spans of y, back-to-back banks as one (bank_spans in the back
# end's session), and the stretches between them
set bank_middles {}
if {$level eq "hcu_lane"} {
  set spans {}
  foreach bank [instances_of $sram_master] {
    set box [$bank getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] > 0 && [lindex $span 0] - [lindex $merged end 1] < [dbu [expr {3 * $macro_halo}]]} {
      lset merged end 1 [lindex $span 1]
    } else {
      lappend merged $span
    }
  }
  set bank_middles [lmap span $merged {expr {([lindex $span 0] + [lindex $span 1]) / 2}}]
}

proc stretch_of {y} {
  set stretch 0
  foreach middle $::bank_middles {
    if {$y > $middle} {
      incr stretch
    }
  }
  return $stretch
}

proc tie_output {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tie [$tie getName] has no output"
}

proc term_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pins are {x y iterm}, in database units
proc pin_box {pins} {
  set xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]
}

# The point whose Manhattan distance to the furthest pin is least lies at
# the middle of the pins' box turned by 45 degrees. Returns the point and
# that distance.
proc pin_centre {pins} {
  set us [lsort -integer [lmap pin $pins {expr {[lindex $pin 0] + [lindex $pin 1]}}]]
  set vs [lsort -integer [lmap pin $pins {expr {[lindex $pin 0] - [lindex $pin 1]}}]]
  set u [expr {([lindex $us 0] + [lindex $us end]) / 2}]
  set v [expr {([lindex $vs 0] + [lindex $vs end]) / 2}]
  list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}] \
    [expr {(max([lindex $us end] - [lindex $us 0], [lindex $vs end] - [lindex $vs 0]) + 1) / 2}]
}

proc pin_reach {pins} {
  lindex [pin_centre $pins] 2
}

# Halves along the longer side, the first a whole number of full groups
proc bisect_pins {pins} {
  set count [llength $pins]
  if {$count <= $::tie_fanout} {
    return [list $pins]
  }
  lassign [pin_box $pins] x1 y1 x2 y2
  set sorted [lsort -integer -index [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}] $pins]
  set groups [expr {($count + $::tie_fanout - 1) / $::tie_fanout}]
  set split [expr {$groups / 2 * $::tie_fanout}]
  concat [bisect_pins [lrange $sorted 0 $split-1]] [bisect_pins [lrange $sorted $split end]]
}

# The pin furthest from the group's median leaves it until the group fits
# the reach. Returns the group and the pins that left.
proc fit_reach {group} {
  set spilled {}
  while {[pin_reach $group] > $::tie_reach} {
    set middle [expr {[llength $group] / 2}]
    set mx [lindex [lsort -integer [lmap pin $group {lindex $pin 0}]] $middle]
    set my [lindex [lsort -integer [lmap pin $group {lindex $pin 1}]] $middle]
    set furthest 0
    set distance -1
    set index 0
    foreach pin $group {
      lassign $pin x y
      if {abs($x - $mx) + abs($y - $my) > $distance} {
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        set furthest $index
      }
      incr index
    }
    lappend spilled [lindex $group $furthest]
    set group [lreplace $group $furthest $furthest]
  }
  list $group $spilled
}

# A spilled pin joins the group with room that stays tightest with it, and
# those that find none are grouped among themselves, until none is left
proc share_groups {pins} {
  set groups {}
  while {[llength $pins] > 0} {
    set spilled {}
    foreach group [bisect_pins $pins] {
      lassign [fit_reach $group] group left
      lappend groups $group
      lappend spilled {*}$left
    }
    set pins {}
    foreach pin $spilled {
      set best -1
      set best_reach 0
      set index 0
      foreach group $groups {
        if {[llength $group] < $::tie_fanout} {
          set reach [pin_reach [concat $group [list $pin]]]
          if {$reach <= $::tie_reach && ($best < 0 || $reach < $best_reach)} {
            set best $index
            set best_reach $reach
          }
        }
        incr index
      }
      if {$best >= 0} {
        lset groups $best [concat [lindex $groups $best] [list $pin]]
      } else {
        lappend pins $pin
      }
    }
  }
  return $groups
}

# Tied pins by tie cell and stretch
set tied [dict create]
set tied_pins 0
set floorplan_ties 0
foreach tie [instances_of {sg13g2_tiehi sg13g2_tielo}] {
  set net [[tie_output $tie] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set master [[$tie getMaster] getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [term_centre $iterm] x y
    dict lappend tied [list $master [stretch_of $y]] [list $x $y $iterm]
    $iterm disconnect
    incr tied_pins
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $tie
  incr floorplan_ties
}

set shared_ties 0
foreach key [lsort [dict keys $tied]] {
  set master [[ord::get_db] findMaster [lindex $key 0]]
  foreach group [share_groups [dict get $tied $key]] {
    set name "tie_share_$shared_ties"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [tie_output $tie] connect $net
    foreach pin $group {
      [lindex $pin 2] connect $net
    }
    lassign [pin_centre $group] x y
    $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    incr shared_ties
  }
}
puts [format "tie sharing: %d tied pins on %d ties, %d before" $tied_pins $shared_ties $floorplan_ties]

# Legalize
detailed_placement

# Legalization can move a tied pin across a bank's middle (region_of in the
# back end's session), in the corridor beside a bank, where the clock tree
# stage would route its net through corridor buffers. Such pins get a tie of
# their own on their side, and a tie left without a pin on its own side
# follows its pins. Either is put two rows clear of the middle and
# legalized again.
proc nearest_middle {y} {
  set nearest ""
  foreach middle $::bank_middles {
    if {$nearest eq "" || abs($y - $middle) < abs($y - $nearest)} {
      set nearest $middle
    }
  }
  return $nearest
}

proc place_tie_beside {tie pins} {
  lassign [pin_centre $pins] x y
  set master [$tie getMaster]
  set middle [nearest_middle $y]
  set clear [expr {2 * [$master getHeight]}]
  if {$middle ne "" && $y > $middle} {
    set y [expr {max($y, $middle + $clear)}]
  } elseif {$middle ne ""} {
    set y [expr {min($y, $middle - $clear)}]
  }
  $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

set split_nets 0
foreach tie [instances_of {sg13g2_tiehi sg13g2_tielo}] {
  set output [tie_output $tie]
  if {[$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
    continue
  }
  set sides [dict create]
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lassign [term_centre $iterm] x y
      dict lappend sides [stretch_of $y] [list $x $y $iterm]
    }
  }
  set own [stretch_of [lindex [term_centre $output] 1]]
  if {[dict keys $sides] eq [list $own]} {
    continue
  }
  incr split_nets
  dict for {stretch pins} $sides {
    if {$stretch == $own} {
      continue
    }
    if {![dict exists $sides $own]} {
      set own $stretch
      place_tie_beside $tie $pins
      continue
    }
    set name "tie_share_$shared_ties"
    set copy [odb::dbInst_create $block [$tie getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [tie_output $copy] connect $net
    foreach pin $pins {
      [lindex $pin 2] disconnect
      [lindex $pin 2] connect $net
    }
    place_tie_beside $copy $pins
    $copy setPlacementStatus PLACED
    incr shared_ties
  }
}
if {$split_nets > 0} {
  puts "$split_nets tie nets across a bank's middle after legalization, split or moved"
  detailed_placement
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Tie nets as placed: fanout, and reach from the tie's pin to each load
set tie_lines {}
set reaches {}
foreach master {sg13g2_tiehi sg13g2_tielo} {
  set ties [instances_of $master]
  set pins 0
  set largest 0
  foreach tie $ties {
    set output [tie_output $tie]
    lassign [term_centre $output] tx ty
    set fanout 0
    if {[$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [term_centre $iterm] x y
      if {[stretch_of $y] != [stretch_of $ty]} {
        error "tie [$tie getName] and its pin on [[$iterm getInst] getName] lie either side of a bank's middle"
      }
      lappend reaches [microns [expr {abs($x - $tx) + abs($y - $ty)}]]
      incr fanout
    }
    incr pins $fanout
    set largest [expr {max($largest, $fanout)}]
  }
  lappend tie_lines [format "%-12s %5d ties for %5d tied pins, largest fanout %d" $master [llength $ties] $pins $largest]
}
set reaches [lsort -real $reaches]
if {[llength $reaches] > 0} {
  lappend tie_lines [format "reach from tie to tied pin: median %.1f um, 99th percentile %.1f um, largest %.1f um (bound %.1f um before legalization)" \
    [lindex $reaches [expr {[llength $reaches] / 2}]] [lindex $reaches [expr {int(0.99 * ([llength $reaches] - 1))}]] \
    [lindex $reaches end] [microns $tie_reach]]
}

# Reports at the worse of the two corners
set reports $pnr_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/5_place_setup.rpt
report_worst_slack -max -digits 3 > $reports/5_place_wns.rpt
report_wns -digits 3 >> $reports/5_place_wns.rpt
report_tns -digits 3 > $reports/5_place_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.rpt
set channel [open $reports/5_place_area.rpt w]
puts $channel [placed_utilization [ord::get_db_block]]
close $channel

set corner_lines {}
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    lappend corner_lines [format "%-6s %-5s wns %8.3f ns  tns %9.3f ns" $scene $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
set channel [open $reports/5_place_corners.rpt w]
puts $channel [join $corner_lines "\n"]
close $channel
set channel [open $reports/5_place_ties.rpt w]
puts $channel [join $tie_lines "\n"]
close $channel

foreach file {5_place_wns.rpt 5_place_tns.rpt 5_place_area.rpt 5_place_corners.rpt 5_place_ties.rpt} {
  set channel [open $reports/$file]
  puts [string trim [read $channel]]
  close $channel
}

save_stage 5_place.odb
