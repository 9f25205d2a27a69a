# Antenna joins, first session: diodes and their joins

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] wire_signatures.tcl]
source [file join [file dirname [info script]] low_joins.tcl]

set out_dir $::env(ECO_DIR)
file mkdir $out_dir/reports
# A new diode is looked for within each search reach in turn, in um, and
# diode_reach is the distance that the summary counts from
set diode_reach 10.0
set search_reach {10.0 20.0 40.0 80.0}

# Round 1 starts from the level's filled database; a later round from the
# one that the last round's repair left
set round $::env(ECO_ROUND)
set prefix $::env(ECO_PREFIX)
if {$round == 1} {
  open_built $::env(ECO_START).odb {slow fast} $::env(ECO_SPEF)
} else {
  set pnr_dir $out_dir
  open_built repaired_[expr {$round - 1}].odb {slow fast}
}
# Reports and saved databases go to the stage's folder from here on
set pnr_dir $out_dir
set reports $out_dir/reports
set block [ord::get_db_block]
set diode_name sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $diode_name]
set diode_width [$diode_master getWidth]
set fill_names {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set summary {}

proc note {line} {
  global summary
  lappend summary $line
  puts $line
}

proc worst_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  note [format "%s: worst setup %.6f ns, worst hold %.6f ns (sign-off's corner capacitance)" $label $setup $hold]
}

if {$round == 1} {
  worst_slacks "before"
  report_corners ${prefix}_before
  # The starting wires, for the second session's count of changed nets
  write_wire_signatures $out_dir/wires_start.txt
}

proc is_fill {inst} {
  expr {[lsearch -exact $::fill_names [[$inst getMaster] getName]] >= 0}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fill cells by row (the y of their origin), in order of x
set fills [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lassign [$inst getLocation] x y
    dict lappend fills $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
foreach y [dict keys $fills] {
  dict set fills $y [lsort -integer -index 0 [dict get $fills $y]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set taken [dict create]

# A diode guards a gate's lower layers only where Metal2 or Metal1 joins
# it to the gate: the stricter copy of the kit's deck counts a diode at a
# layer only through the metal up to that layer. Metal2 runs upright and
# Metal1 is the cells' own, so the router takes any run across a row up to
# Metal3, and a diode that it joins so guards no layer below. The diode is
# therefore placed on a Metal2 track that the piece of the gate's net
# below Metal3 already runs on, and this stage draws the join itself: a
# Via1 on the diode's pin and, where the pin is not under that Metal2, a
# Metal2 run along the track to it, where no other net's Metal2 lies.
set tech [[ord::get_db] getTech]
set metal2 [$tech findLayer Metal2]
lassign [[$block findTrackGrid $metal2] getGridPatternX 0] track_origin track_count track_step
lassign [[$block findTrackGrid [$tech findLayer Metal1]] getGridPatternY 0] row_track_origin row_track_count row_track_step
set track_half [expr {[$metal2 getWidth] / 2}]
set metal2_spacing [$metal2 getSpacing]
set track_clear [expr {$track_half + $metal2_spacing}]
set diode_pin [$diode_master findMTerm A]
set pin_via [$tech findVia Via1_YY]
# The via's Metal1 may stand out of the pin's shape by as much as the
# router's own accesses to this diode do
set pin_via_overhang 20
foreach box [$pin_via getBoxes] {
  switch [[$box getTechLayer] getName] {
    Metal1 {set pin_via_metal1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
    Metal2 {set pin_via_metal2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
  }
}

# The places {x y} on a pin's shapes where the via lands, on a Metal2 track
# and a Metal1 track, its Metal1 inside one shape
proc via_spots {boxes} {
  global track_origin track_step row_track_origin row_track_step pin_via_metal1 pin_via_overhang
  lassign $pin_via_metal1 vxl vyl vxh vyh
  set spots {}
  foreach box $boxes {
    lassign $box layer xl yl xh yh
    if {$layer ne "Metal1"} {
      continue
    }
    set k [expr {int(ceil(double($xl - $vxl - $pin_via_overhang - $track_origin) / $track_step))}]
    for {set x [expr {$track_origin + $k * $track_step}]} {$x + $vxh <= $xh + $pin_via_overhang} {incr x $track_step} {
      set m [expr {int(ceil(double($yl - $vyl - $pin_via_overhang - $row_track_origin) / $row_track_step))}]
      for {set y [expr {$row_track_origin + $m * $row_track_step}]} {$y + $vyh <= $yh + $pin_via_overhang} {incr y $row_track_step} {
        lappend spots [list $x $y]
      }
    }
  }
  return [lsort -unique $spots]
}

# Other nets' Metal2, by track: {y-low y-high net-id} of each shape that
# comes within a wire's width and spacing of the track
set track_shapes [dict create]
proc index_metal2 {xl yl xh yh net_id} {
  global track_shapes track_origin track_step track_clear
  set first [expr {int(ceil(double($xl - $track_clear - $track_origin) / $track_step))}]
  set last [expr {int(floor(double($xh + $track_clear - $track_origin) / $track_step))}]
  for {set k $first} {$k <= $last} {incr k} {
    set t [expr {$track_origin + $k * $track_step}]
    if {$xl < $t + $track_clear && $xh > $t - $track_clear} {
      dict lappend track_shapes $t [list $yl $yh $net_id]
    }
  }
}
proc index_via_metal2 {via x y net_id} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "Metal2"} {
      index_metal2 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net_id
    }
  }
}
set itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set net_id [$net getId]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr getNextPath $wire_path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          index_via_metal2 $via $x $y $net_id
        } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
          index_metal2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net_id
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        index_via_metal2 $via $x $y $net_id
      } elseif {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "Metal2"} {
        index_metal2 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $net_id
      }
    }
  }
}

# 1 when no other net's Metal2 comes within spacing of track t between
# y-low and y-high
proc track_free {t low high net_id} {
  global track_shapes metal2_spacing
  if {![dict exists $track_shapes $t]} {
    return 1
  }
  foreach entry [dict get $track_shapes $t] {
    lassign $entry yl yh id
    if {$id != $net_id && $yl < $high + $metal2_spacing && $yh > $low - $metal2_spacing} {
      return 0
    }
  }
  return 1
}

# Lists of numbers compared in order, the first difference deciding
proc key_less {a b} {
  foreach x $a y $b {
    if {$x != $y} {
      return [expr {$x < $y}]
    }
  }
  return 0
}

# Where the piece of the gate's net below Metal3 runs on each Metal2 track:
# {track {y-low y-high} ...}, the y range that a via's centre may take on
# each of its Metal2 shapes across the track
proc piece_tracks {net load} {
  global track_origin track_step track_half piece_tracks_memo
  if {[info exists piece_tracks_memo] && [lindex $piece_tracks_memo 0] eq "$net $load"} {
    return [lindex $piece_tracks_memo 1]
  }
  set runs [dict create]
  foreach box [low_piece_of $net $load] {
    lassign $box layer xl yl xh yh
    if {$layer ne "Metal2"} {
      continue
    }
    set k [expr {int(ceil(double($xl + $track_half - $track_origin) / $track_step))}]
    for {set t [expr {$track_origin + $k * $track_step}]} {$t + $track_half <= $xh} {incr t $track_step} {
      # The join meets the piece on its centre line, short of the end
      # extensions: joins that met a wire within its end extension were
      # left unjoined by the router's repair (DRT-0206, R23)
      set low [expr {min($yl + 2 * $track_half, ($yl + $yh) / 2)}]
      set high [expr {max($yh - 2 * $track_half, ($yl + $yh) / 2)}]
      dict lappend runs $t [list $low $high]
    }
  }
  # One target's reaches and maze search read the same piece
  set piece_tracks_memo [list "$net $load" $runs]
  return $runs
}

# A join runs along the diode's track from its via, across the tracks at
# one height, and along the piece's track to the piece: Metal2 jogs, which
# the router itself would not draw, across at most max_jog of other tracks
set max_jog [expr {16 * $track_step}]
set jog_weight 4
set jog_reach [dbu 2.0]
set maze_reach 40.0
set maze_joins 0

# The free stretch of track t around y-low to y-high: {lowest highest} y
# that a wire's Metal2 may reach without coming within spacing of another
# net's, or "" where the stretch itself is taken
proc free_stretch {t low high net_id} {
  global track_shapes metal2_spacing
  set lowest -1000000000
  set highest 1000000000
  if {![dict exists $track_shapes $t]} {
    return [list $lowest $highest]
  }
  foreach entry [dict get $track_shapes $t] {
    lassign $entry yl yh id
    if {$id == $net_id} {
      continue
    }
    if {$yl < $high + $metal2_spacing && $yh > $low - $metal2_spacing} {
      return ""
    }
    if {$yh <= $low - $metal2_spacing} {
      set lowest [expr {max($lowest, $yh + $metal2_spacing)}]
    } else {
      set highest [expr {min($highest, $yl - $metal2_spacing)}]
    }
  }
  return [list $lowest $highest]
}

# The cheapest join from the via at (vx, vy) to the piece's span low-high
# on track t, as {cost height join}, or "": the height is where it crosses
# the tracks, and join where it meets the piece
proc best_join {vx vy t low high net_id} {
  global pin_via_metal2 track_half track_step row_track_origin row_track_step jog_weight max_jog jog_reach
  set jog [expr {abs($t - $vx)}]
  if {$jog > $max_jog} {
    return ""
  }
  lassign $pin_via_metal2 mxl myl mxh myh
  set at_via [free_stretch $vx [expr {$vy + $myl}] [expr {$vy + $myh}] $net_id]
  if {$at_via eq ""} {
    return ""
  }
  set join [expr {min(max($vy, $low), $high)}]
  if {$jog == 0} {
    lassign $at_via lowest highest
    if {min($vy + $myl, $join - $track_half) < $lowest || max($vy + $myh, $join + $track_half) > $highest} {
      return ""
    }
    return [list [expr {abs($join - $vy)}] $join $join]
  }
  set at_piece [free_stretch $t [expr {$join - $track_half}] [expr {$join + $track_half}] $net_id]
  if {$at_piece eq ""} {
    return ""
  }
  lassign $at_via via_lowest via_highest
  lassign $at_piece piece_lowest piece_highest
  # Heights on the Metal1 track grid that both stretches hold, between the
  # via and the piece or a little beyond
  set from [expr {max($via_lowest, $piece_lowest, min($vy, $join) - $jog_reach) + $track_half}]
  set to [expr {min($via_highest, $piece_highest, max($vy, $join) + $jog_reach) - $track_half}]
  set best ""
  set m [expr {int(ceil(double($from - $row_track_origin) / $row_track_step))}]
  set step [expr {$t > $vx ? $track_step : -$track_step}]
  for {set y [expr {$row_track_origin + $m * $row_track_step}]} {$y <= $to} {incr y $row_track_step} {
    if {min($vy + $myl, $y - $track_half) < $via_lowest || max($vy + $myh, $y + $track_half) > $via_highest} {
      continue
    }
    set cost [expr {abs($y - $vy) + $jog * $jog_weight + abs($join - $y)}]
    if {$best ne "" && $cost >= [lindex $best 0]} {
      continue
    }
    set free 1
    for {set x [expr {$vx + $step}]} {$x != $t} {incr x $step} {
      if {[free_stretch $x [expr {$y - $track_half}] [expr {$y + $track_half}] $net_id] eq ""} {
        set free 0
        break
      }
    }
    if {$free} {
      set best [list $cost $y $join]
    }
  }
  return $best
}

# The best place for a diode on the piece of the gate's net below Metal3,
# within reach (um, Manhattan from the diode's via to the gate pin's centre):
# on fill cells, the shortest Metal2 run first, then the fewest fill cells
# broken, then the nearest. Returns {x y orient fill-cells via-x via-y
# join-y distance} or "".
proc diode_place {net load reach} {
  global fills taken diode_width diode_pin row_height
  set runs [piece_tracks $net $load]
  if {[dict size $runs] == 0} {
    error "the net [$net getName] has no Metal2 joined below Metal3 to [[$load getInst] getName]"
  }
  lassign [centre [$load getBBox]] gx gy
  set net_id [$net getId]
  set best ""
  set best_key ""
  dict for {y row} $fills {
    if {abs($y + $row_height / 2 - $gy) > $reach + $row_height} {
      continue
    }
    set count [llength $row]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $row $i] x width inst
      if {$x + $width < $gx - $reach - $diode_width || $x > $gx + $reach || [dict exists $taken $y,$x]} {
        continue
      }
      # Every site from this fill cell's left edge, over the adjacent free
      # fill cells that follow
      set orient [$inst getOrient]
      set site [[[$inst getMaster] getSite] getWidth]
      for {set x0 $x} {$x0 < $x + $width} {incr x0 $site} {
        set cover {}
        set at $x
        set j $i
        while {$at < $x0 + $diode_width && $j < $count} {
          lassign [lindex $row $j] nx nwidth ninst
          if {$nx != $at || [dict exists $taken $y,$nx]} {
            break
          }
          lappend cover $ninst
          set at [expr {$nx + $nwidth}]
          incr j
        }
        if {$at < $x0 + $diode_width} {
          break
        }
        foreach spot [via_spots [low_master_pin_boxes $diode_pin $x0 $y $orient]] {
          lassign $spot vx vy
          set distance [expr {abs($vx - $gx) + abs($vy - $gy)}]
          if {$distance > $reach} {
            continue
          }
          dict for {t spans} $runs {
            foreach span $spans {
              lassign $span low high
              # A long trunk's piece runs on far past the reach
              if {abs($t - $vx) > $::max_jog || $low - $vy > $reach || $vy - $high > $reach} {
                continue
              }
              set found [best_join $vx $vy $t $low $high $net_id]
              if {$found eq ""} {
                continue
              }
              lassign $found cost height join
              set key [list $cost [llength $cover] $distance]
              if {$best eq "" || [key_less $key $best_key]} {
                set best [list $x0 $y $orient $cover $vx $vy $t $height $join $distance]
                set best_key $key
              }
            }
          }
        }
      }
    }
  }
  return $best
}

# Where no join of that shape is free, a path on the Metal2 grid (Metal2
# tracks across, Metal1 tracks up) within reach of the gate, from the
# piece to a diode's via: the cheapest, a step across the tracks costing
# jog_weight steps up and each bend bend_weight. Returns the place as
# diode_place does, with the path's points from the piece to the via in
# place of {t height join}, or "".
set bend_weight 3
proc maze_place {net load reach} {
  global fills taken diode_width diode_pin row_height track_origin track_step row_track_origin
  global row_track_step track_half metal2_spacing pin_via_metal2 jog_weight bend_weight track_shapes rip_weight
  set net_id [$net getId]
  lassign [centre [$load getBBox]] gx gy
  set i_lo [expr {int(ceil(double($gx - $reach - $track_origin) / $track_step))}]
  set i_hi [expr {int(floor(double($gx + $reach - $track_origin) / $track_step))}]
  set j_lo [expr {int(ceil(double($gy - $reach - $row_track_origin) / $row_track_step))}]
  set j_hi [expr {int(floor(double($gy + $reach - $row_track_origin) / $row_track_step))}]
  # A node is taken where another net's Metal2 comes within spacing of a
  # wire's Metal2 through it: for good where that net may not be routed
  # again, else at a cost, and the nets that the path crosses lose their
  # wires, which the repair routes again from their guides
  array set blocked {}
  array set crossed {}
  for {set i $i_lo} {$i <= $i_hi} {incr i} {
    set x [expr {$track_origin + $i * $track_step}]
    if {![dict exists $track_shapes $x]} {
      continue
    }
    foreach entry [dict get $track_shapes $x] {
      lassign $entry yl yh id
      if {$id == $net_id} {
        continue
      }
      set from [expr {max($j_lo, int(ceil(double($yl - $metal2_spacing - $track_half - $row_track_origin) / $row_track_step)))}]
      set to [expr {min($j_hi, int(floor(double($yh + $metal2_spacing + $track_half - $row_track_origin) / $row_track_step)))}]
      set fixed [expr {![rippable $id]}]
      for {set j $from} {$j <= $to} {incr j} {
        if {$fixed} {
          set blocked($i,$j) 1
        } else {
          lappend crossed($i,$j) $id
        }
      }
    }
  }
  # Targets: each free via spot of a diode on fill cells within the window
  lassign $pin_via_metal2 mxl myl mxh myh
  array set target {}
  dict for {y row} $fills {
    if {$y + $row_height < $gy - $reach || $y > $gy + $reach} {
      continue
    }
    set count [llength $row]
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $row $k] x width inst
      if {$x + $width < $gx - $reach || $x > $gx + $reach || [dict exists $taken $y,$x]} {
        continue
      }
      set orient [$inst getOrient]
      set site [[[$inst getMaster] getSite] getWidth]
      for {set x0 $x} {$x0 < $x + $width} {incr x0 $site} {
        set cover {}
        set at $x
        set m $k
        while {$at < $x0 + $diode_width && $m < $count} {
          lassign [lindex $row $m] nx nwidth ninst
          if {$nx != $at || [dict exists $taken $y,$nx]} {
            break
          }
          lappend cover $ninst
          set at [expr {$nx + $nwidth}]
          incr m
        }
        if {$at < $x0 + $diode_width} {
          break
        }
        foreach spot [via_spots [low_master_pin_boxes $diode_pin $x0 $y $orient]] {
          lassign $spot vx vy
          set i [expr {($vx - $track_origin) / $track_step}]
          set j [expr {($vy - $row_track_origin) / $row_track_step}]
          if {$i < $i_lo || $i > $i_hi || $j < $j_lo || $j > $j_hi
              || [free_stretch $vx [expr {$vy + $myl}] [expr {$vy + $myh}] $net_id] eq ""} {
            continue
          }
          if {![info exists target($i,$j)] || [llength $cover] < [llength [lindex $target($i,$j) 3]]} {
            set target($i,$j) [list $x0 $y $orient $cover $vx $vy]
          }
        }
      }
    }
  }
  if {[array size target] == 0} {
    return ""
  }
  # Sources: the piece's Metal2 on the grid
  set queue [dict create]
  array set best {}
  array set parent {}
  dict for {t spans} [piece_tracks $net $load] {
    set i [expr {($t - $track_origin) / $track_step}]
    if {$i < $i_lo || $i > $i_hi} {
      continue
    }
    foreach span $spans {
      lassign $span low high
      set from [expr {max($j_lo, int(ceil(double($low - $row_track_origin) / $row_track_step)))}]
      set to [expr {min($j_hi, int(floor(double($high - $row_track_origin) / $row_track_step)))}]
      for {set j $from} {$j <= $to} {incr j} {
        set state $i,$j,s
        set best($state) 0
        set parent($state) ""
        dict lappend queue 0 $state
      }
    }
  }
  set moves {x+ {1 0} x- {-1 0} y+ {0 1} y- {0 -1}}
  set found ""
  set cost 0
  set last_cost [expr {($i_hi - $i_lo + $j_hi - $j_lo) * ($jog_weight + $bend_weight)}]
  while {$found eq "" && $cost <= $last_cost} {
    if {![dict exists $queue $cost]} {
      incr cost
      continue
    }
    set states [dict get $queue $cost]
    dict unset queue $cost
    foreach state $states {
      if {$best($state) < $cost} {
        continue
      }
      lassign [split $state ,] i j d
      if {$d ne "s" && [info exists target($i,$j)]} {
        set found $state
        break
      }
      foreach {move delta} $moves {
        lassign $delta di dj
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {$ni < $i_lo || $ni > $i_hi || $nj < $j_lo || $nj > $j_hi || [info exists blocked($ni,$nj)]} {
          continue
        }
        set step [expr {$di != 0 ? $jog_weight : 1}]
        if {[info exists crossed($ni,$nj)]} {
          incr step $rip_weight
        }
        if {$d ne "s" && $d ne $move} {
          incr step $bend_weight
        }
        set next $ni,$nj,$move
        set next_cost [expr {$cost + $step}]
        if {![info exists best($next)] || $next_cost < $best($next)} {
          set best($next) $next_cost
          set parent($next) $state
          dict lappend queue $next_cost $next
        }
      }
    }
    incr cost
  }
  if {$found eq ""} {
    return ""
  }
  # The path's corners, from the piece to the via
  set nodes {}
  for {set state $found} {$state ne ""} {set state $parent($state)} {
    lassign [split $state ,] i j
    set nodes [linsert $nodes 0 [list [expr {$track_origin + $i * $track_step}] [expr {$row_track_origin + $j * $row_track_step}]]]
  }
  set points [list [lindex $nodes 0]]
  set count [llength $nodes]
  for {set k 1} {$k < $count - 1} {incr k} {
    lassign [lindex $nodes [expr {$k - 1}]] ax ay
    lassign [lindex $nodes $k] bx by
    lassign [lindex $nodes [expr {$k + 1}]] cx cy
    if {!(($ax == $bx && $bx == $cx) || ($ay == $by && $by == $cy))} {
      lappend points [list $bx $by]
    }
  }
  if {$count > 1} {
    lappend points [lindex $nodes end]
  }
  set ripped {}
  foreach node $nodes {
    lassign $node x y
    set key [expr {($x - $track_origin) / $track_step}],[expr {($y - $row_track_origin) / $row_track_step}]
    if {[info exists crossed($key)]} {
      lappend ripped {*}$crossed($key)
    }
  }
  lassign [split $found ,] i j
  lassign $target($i,$j) x0 y orient cover vx vy
  return [list $x0 $y $orient $cover $vx $vy $points [expr {abs($vx - $gx) + abs($vy - $gy)}] [lsort -integer -unique $ripped]]
}

# A net whose wire may be destroyed to make room for a join: a signal net
# with route guides, neither a clock, nor a target's in need, nor one with
# a diode
proc rippable {net_id} {
  set net [odb::dbNet_getNet [ord::get_db_block] $net_id]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    return 0
  }
  if {[dict exists $::target_net_ids $net_id] || [dict exists $::diode_net_ids $net_id]} {
    return 0
  }
  return [expr {[llength [$net getGuides]] > 0}]
}
# Nets that carry a diode keep their joins
set diode_net_ids [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $diode_name} {
    set diode_net [[$inst findITerm A] getNet]
    if {$diode_net ne "NULL"} {
      dict set diode_net_ids [$diode_net getId] 1
    }
  }
}
set rip_weight 30
set ripped_nets {}

set diodes_placed 0
# A later round numbers its cells on from the last round's
proc next_index {prefix} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> index] && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }
  return $next
}
set diode_base [next_index ${prefix}_diode_]
set fill_base [next_index ${prefix}_fill_]
# {net diode gate-pin} for each diode placed
set placed {}
set fills_removed 0
set fills_added 0
set widest_reach 0.0
set distances {}
set track_runs {}

# Fill cells from x to x-end in row y, widest first
proc refill {x x_end y orient} {
  global fill_names fills_added fill_base
  foreach fill_name $fill_names {
    set master [[ord::get_db] findMaster $fill_name]
    while {$x_end - $x >= [$master getWidth]} {
      set fill [odb::dbInst_create [ord::get_db_block] $master "${::prefix}_fill_[expr {$fill_base + $fills_added}]"]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr fills_added
    }
  }
  if {$x != $x_end} {
    error "a gap of [expr {$x_end - $x}] database units that no fill cell covers at y $y"
  }
}

# The fill cells' handles stay in the table after they are destroyed, so a
# taken one is known by its place and never touched again.
# A diode on net, joined below Metal3 to the pin load. Where no place is
# free within the widest reach, it fails, or returns 0 for a target that
# may be left.
proc place_diode {net load {must 1}} {
  global block diode_master diode_width search_reach taken metal2 pin_via
  global diodes_placed fills_removed widest_reach distances track_runs pin_via_metal2 maze_reach
  global piece_tracks_memo
  set piece_tracks_memo ""
  set place ""
  foreach reach $search_reach {
    set place [diode_place $net $load [dbu $reach]]
    if {$place ne ""} {
      set widest_reach [expr {max($widest_reach, $reach)}]
      # The join's points from the piece to the via
      lassign $place x y orient cover vx vy t height join distance
      set points [list [list $t $join] [list $t $height] [list $vx $height] [list $vx $vy]]
      set place [list $x $y $orient $cover $vx $vy $points $distance]
      break
    }
  }
  if {$place eq ""} {
    set place [maze_place $net $load [dbu $maze_reach]]
    if {$place ne ""} {
      incr ::maze_joins
      # The nets in the path's way lose their wires, and their shapes
      # leave the index
      foreach id [lindex $place end] {
        set other [odb::dbNet_getNet $block $id]
        puts "  the wire of [$other getName] is destroyed to make room for the join; the repair routes it again"
        odb::dbWire_destroy [$other getWire]
        lappend ::ripped_nets [$other getName]
        dict for {t entries} $::track_shapes {
          dict set ::track_shapes $t [lsearch -all -inline -not -index 2 $entries $id]
        }
      }
      set place [lrange $place 0 end-1]
    }
  }
  if {$place eq ""} {
    set message "no fill cells within [lindex $search_reach end] um of [[$load getInst] getName]/[[$load getMTerm] getName] where a diode's via reaches the Metal2 of its net's piece below Metal3 on a free path"
    if {$must} {
      error $message
    }
    note "left without a diode: $message"
    return 0
  }
  lassign $place x y orient cover vx vy points distance
  lappend distances [microns $distance]
  set run 0
  set last ""
  set unique {}
  foreach point $points {
    if {$point ne $last} {
      if {$last ne ""} {
        set run [expr {$run + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      lappend unique $point
      set last $point
    }
  }
  set points $unique
  lappend track_runs [microns $run]
  set cover_start [lindex [[lindex $cover 0] getLocation] 0]
  set last [lindex $cover end]
  set cover_end [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}]
  foreach inst $cover {
    dict set taken $y,[lindex [$inst getLocation] 0] 1
    puts "  fill [$inst getName] ([[$inst getMaster] getName]) removed"
    odb::dbInst_destroy $inst
    incr fills_removed
  }
  set name "${::prefix}_diode_[expr {$::diode_base + $diodes_placed}]"
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set ::diode_net_ids [$net getId] 1
  # The join: from the piece's Metal2 along the points to the via on the pin
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $metal2 ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder addTechVia $pin_via
  $encoder end
  lappend ::placed [list $net $diode $load]
  # The join's Metal2 counts against the next diodes' joins
  lassign $pin_via_metal2 mxl myl mxh myh
  index_metal2 [expr {$vx + $mxl}] [expr {$vy + $myl}] [expr {$vx + $mxh}] [expr {$vy + $myh}] [$net getId]
  set last ""
  foreach point $points {
    if {$last ne ""} {
      lassign $last ax ay
      lassign $point bx by
      index_metal2 [expr {min($ax, $bx) - $::track_half}] [expr {min($ay, $by) - $::track_half}] \
        [expr {max($ax, $bx) + $::track_half}] [expr {max($ay, $by) + $::track_half}] [$net getId]
    }
    set last $point
  }
  incr diodes_placed
  puts [format "diode %s on %s beside %s/%s at (%.2f, %.2f), its via at (%.2f, %.2f), joined by %.2f um of Metal2 through %s" \
    $name [$net getName] [[$load getInst] getName] [[$load getMTerm] getName] [microns $x] [microns $y] \
    [microns $vx] [microns $vy] [microns $run] \
    [join [lmap point $points {format "(%.2f, %.2f)" [microns [lindex $point 0]] [microns [lindex $point 1]]}] " "]]
  # What the diode leaves of the fill cells is filled again, widest first
  refill $cover_start $x $y $orient
  refill [expr {$x + $diode_width}] $cover_end $y $orient
  return 1
}

# Targets and their needs
set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach {lef libs} $macro_views {
  lappend lef_files $lef
}
read_antenna_lefs $lef_files
set targets [join_targets]
note "round $round: [llength $targets] targets, every gate and SRAM input"
set needs [join_needs $targets]
set target_net_ids [dict create]
foreach need $needs {
  dict set target_net_ids [[lindex $need 0] getId] 1
}
set over 0
foreach need $needs {
  incr over [string match ratio* [lindex $need 2]]
}
note "round $round: [llength $needs] of them need a diode, [expr {[llength $needs] - $over}] whose metal joins a block's pin or a port with no diffusion and $over over a ratio of $join_ratio"
# One diode a net in a round. A second join drawn onto a net in the same
# round was left unjoined by the router's repair (DRT-0206, R23), and the
# next round judges the net's other targets on its routed wire.
set left 0
set deferred 0
set joined_nets [dict create]
foreach need $needs {
  lassign $need net gate reason must
  if {[dict exists $joined_nets [$net getId]]} {
    incr deferred
    continue
  }
  puts "needs a diode: [[$gate getInst] getName]/[[$gate getMTerm] getName] on [$net getName], $reason"
  if {[place_diode $net $gate $must]} {
    dict set joined_nets [$net getId] 1
  } else {
    incr left
  }
}
note "round $round: $left targets under a ratio of $join_limit left without a diode, for want of a place, and $deferred left to the next round, their nets having a diode of this round"
set channel [open $out_dir/deferred_$round.txt w]
puts $channel $deferred
close $channel

# A later round also gives a diode to each gate that the last repair's
# check_antennas names
if {$round > 1} {
  set report $reports/${prefix}_antennas_[expr {$round - 1}].rpt
  set channel [open $report]
  set net ""
  set pins 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$report names net $name, which the database lacks"
      }
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$net eq "" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "$report names pin $inst_name/$pin_name, which the database lacks"
      }
      if {![place_diode $net [$inst findITerm $pin_name] 0]} {
        incr left
      }
      incr pins
    }
  }
  close $channel
  note "round $round: $pins gates that check_antennas named get a diode each"
}
note "diodes placed $diodes_placed, widest search $widest_reach um; $maze_joins joined by a path on the Metal2 grid where no join of one crossing was free"
note "[llength [lsort -unique $ripped_nets]] nets lose their wires to make room for those paths, for the repair to route again: [join [lsort -unique $ripped_nets] {, }]"
set distances [lsort -real $distances]
if {[llength $distances] > 0} {
  set far 0
  foreach distance $distances {
    if {$distance > $diode_reach} {
      incr far
    }
  }
  note [format "diode's via to gate pin centre: median %.1f um, largest %.1f um, %d over %.0f um" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] $far $diode_reach]
  set track_runs [lsort -real $track_runs]
  note [format "drawn Metal2 from each diode's via to its gate's piece: median %.2f um, longest %.2f um" \
    [lindex $track_runs [expr {[llength $track_runs] / 2}]] [lindex $track_runs end]]
}
note "fill cells removed $fills_removed, added $fills_added"
check_placement -verbose

global_connect
# Each diode's net and gate, for the repair session's check that the join
# stays below Metal3 once the router has been over it
set channel [open $out_dir/diodes_$round.txt w]
puts $channel "# Written by flow/backend/antenna_joins.tcl: each diode of round $round, its net and its gate"
foreach entry $placed {
  lassign $entry net diode load
  puts $channel "[$diode getName] [$net getName] [[$load getInst] getName]/[[$load getMTerm] getName]"
}
close $channel
set high {}
foreach entry $placed {
  lassign $entry net diode load
  if {![joins_low $net [$diode findITerm A] $load]} {
    lappend high [$diode getName]
  }
}
note "[llength $placed] diodes joined by this stage's own Metal2 and Via1, [llength $high] of them not below Metal3"
if {[llength $high] > 0} {
  error "diodes that the drawn join leaves above Metal2: [join $high {, }]"
}

save_stage diodes_$round.odb
set channel [open $reports/$prefix.txt [expr {$round == 1 ? "w" : "a"}]]
puts $channel [join $summary "\n"]
close $channel
