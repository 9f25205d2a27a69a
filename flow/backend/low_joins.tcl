# Whether a diode joins its gate through Metal1, Via1 and Metal2 alone.
# The stricter antenna deck counts a diode at a layer only where the metal
# up to that layer joins it to the gate, so a diode that reaches its gate
# only over Metal3 or higher guards no layer below the one that joins them.
# Used by the antenna joins: the first session (antenna_joins.tcl) finds
# the piece of a gate's net below Metal3 to draw a diode's join to, and the
# second (antenna_joins_repair.tcl) checks every diode's join once the
# router has been over the nets.

set low_join_metals {Metal1 Metal2}
set low_join_cuts {Via1}

# The boxes of a net's wire on the low layers, as {layer xl yl xh yh}
proc low_wire_boxes {net} {
  global low_join_metals low_join_cuts
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set layers [concat $low_join_metals $low_join_cuts]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $layers} {
          lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      # A via's boxes, from its definition, about its origin
      if {[$shape getTechVia] ne "NULL"} {
        set via_boxes [[$shape getTechVia] getBoxes]
      } else {
        set via_boxes [[$shape getVia] getBoxes]
      }
      lassign [$shape getViaXY] x y
      foreach part $via_boxes {
        set layer [[$part getTechLayer] getName]
        if {$layer in $layers} {
          lappend boxes [list $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# A master's pin shapes on the low layers, as the master would lie with its
# box's lower left corner at (x0, y0) in the orientation given
proc low_master_pin_boxes {mterm x0 y0 orient} {
  global low_join_metals low_join_cuts
  set boxes {}
  set layers [concat $low_join_metals $low_join_cuts]
  set master [$mterm getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$orient ni {R0 MX MY R180}} {
    error "[$master getName] placed $orient, which the check does not turn"
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} {
        continue
      }
      set xl [$geometry xMin]
      set yl [$geometry yMin]
      set xh [$geometry xMax]
      set yh [$geometry yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
      }
      lappend boxes [list [$layer getName] [expr {$x0 + $xl}] [expr {$y0 + $yl}] \
        [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
    }
  }
  return $boxes
}

# The pin shapes of an instance's terminal on the low layers
proc low_pin_boxes {iterm} {
  set inst [$iterm getInst]
  set place [$inst getBBox]
  return [low_master_pin_boxes [$iterm getMTerm] [$place xMin] [$place yMin] [$inst getOrient]]
}

proc low_join_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Two boxes join where they overlap or touch, on one metal, or a cut and a
# metal that it lands on
proc low_boxes_join {a b} {
  global low_join_cuts
  lassign $a la axl ayl axh ayh
  lassign $b lb bxl byl bxh byh
  if {$axl > $bxh || $bxl > $axh || $ayl > $byh || $byl > $ayh} {
    return 0
  }
  if {$la eq $lb} {
    return 1
  }
  set cut_a [expr {$la in $low_join_cuts}]
  set cut_b [expr {$lb in $low_join_cuts}]
  if {$cut_a == $cut_b} {
    return 0
  }
  # Via1 lies between Metal1 and Metal2, the only cut counted
  return 1
}

# The indexes of the low and high edges that a sweep over boxes follows:
# across the longer side of their extent, so that an upright trunk is swept
# from bottom to top
proc sweep_axis {boxes} {
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  foreach box $boxes {
    lassign $box layer xl yl xh yh
    set x_low [expr {min($x_low, $xl)}]
    set x_high [expr {max($x_high, $xh)}]
    set y_low [expr {min($y_low, $yl)}]
    set y_high [expr {max($y_high, $yh)}]
  }
  if {$y_high - $y_low > $x_high - $x_low} {
    return {2 4}
  }
  return {1 3}
}

# The root of each box's piece: boxes with one root are joined. The boxes
# are swept in order of one edge, since a long net has thousands.
proc low_pieces {boxes} {
  set count [llength $boxes]
  lassign [sweep_axis $boxes] low high
  set order {}
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
    lappend order [list [lindex $boxes $i $low] $i]
  }
  set order [lsort -integer -index 0 $order]
  for {set a 0} {$a < $count} {incr a} {
    set i [lindex $order $a 1]
    set box_i [lindex $boxes $i]
    set right [lindex $box_i $high]
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $order $b] left j
      if {$left > $right} {
        break
      }
      if {[low_boxes_join $box_i [lindex $boxes $j]]} {
        set ri [low_join_root parent $i]
        set rj [low_join_root parent $j]
        if {$ri != $rj} {
          set parent($ri) $rj
        }
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    lappend roots [low_join_root parent $i]
  }
  return $roots
}

# The boxes of the net's Metal1, Via1 and Metal2 that join the pin iterm
# below Metal3, the pin's own shapes included
proc low_piece_of {net iterm} {
  set pin [low_pin_boxes $iterm]
  if {[llength $pin] == 0} {
    error "[[$iterm getInst] getName] has no pin shape on Metal1 or Metal2"
  }
  set boxes [concat $pin [low_wire_boxes $net]]
  set roots [low_pieces $boxes]
  set pin_roots [lrange $roots 0 [expr {[llength $pin] - 1}]]
  set piece {}
  foreach box $boxes root $roots {
    if {$root in $pin_roots} {
      lappend piece $box
    }
  }
  return $piece
}

# 1 when the diode's pin and the gate's pin lie in one piece of the net's
# Metal1, Via1 and Metal2; 0 when they join only higher up or not at all
proc joins_low {net diode_iterm gate_iterm} {
  set diode_boxes [low_pin_boxes $diode_iterm]
  if {[llength $diode_boxes] == 0} {
    error "[[$diode_iterm getInst] getName] has no pin shape on Metal1 or Metal2"
  }
  foreach box [low_piece_of $net $gate_iterm] {
    foreach diode_box $diode_boxes {
      if {[low_boxes_join $box $diode_box]} {
        return 1
      }
    }
  }
  return 0
}

# Each diode and its gate, from the lines "DIODE NET INST/PIN" of the
# files that the first session writes; returns the count checked and
# the lines of the diodes that join their gates only above Metal2, or
# error on a name that the database lacks
proc diode_joins_high {files} {
  set block [ord::get_db_block]
  set high {}
  set checked 0
  foreach file $files {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
      }
      # Split at white space: the names keep their backslashes
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 3} {
        error "$file: not DIODE NET INST/PIN: $line"
      }
      lassign $fields diode_name net_name pin
      set diode [$block findInst $diode_name]
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$diode eq "NULL" || $inst eq "NULL" || $slash < 1} {
        error "$file: $line names a cell that the database lacks"
      }
      set gate [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set diode_pin [$diode findITerm A]
      set net [$diode_pin getNet]
      if {$gate eq "NULL" || $net eq "NULL" || [$gate getNet] ne $net} {
        error "$file: $line: the diode and the gate are not on one net"
      }
      incr checked
      if {![joins_low $net $diode_pin $gate]} {
        lappend high $line
      }
    }
    close $channel
  }
  if {$checked == 0} {
    error "no diode listed in [join $files {, }]"
  }
  return [list $checked $high]
}

# Gates that check_antennas can't judge, and every other gate
# A block's abstract leaves out the wire behind its pins, and a port the
# wire beyond it. Each SRAM input, and each gate on a net that a block or
# an input port drives, is a target. So is every other gate, because the
# router's count can come out under the stricter deck's, which found 201.9
# at a lane gate that check_antennas passed (R23).
#
# A target's figure follows the stricter deck. At each routing layer, the
# metal of that layer that joins the gate through the layers up to it is
# divided by the area of the gates that it joins. It counts nothing where
# a diffusion is joined too (a diode, a cell's output, or a block output
# that its LEF joins below Metal3), and the figures add up the layers. An
# SRAM input adds its own wire's ratio from its LEF. Where the metal up to
# a layer joins the gate to the block's pin or the port with no diffusion,
# the wire outside counts too, which only a diode can answer. A target
# needs a diode there, or where the sum passes join_ratio. Where no diode
# can be placed, a sum up to join_limit is left standing, and listed.
set join_ratio 150.0
set join_limit 180.0
set join_levels {Metal1 1 Via1 1.5 Metal2 2 Via2 2.5 Metal3 3 Via3 3.5 Metal4 4 Via4 4.5
  Metal5 5 TopVia1 5.5 TopMetal1 6}

# Gate area, own Metal2 ratio and low diffusion of each macro pin in the
# LEFs read
proc read_antenna_lefs {files} {
  global pin_gate_area pin_own_ratio pin_low_diffusion
  foreach file $files {
    set channel [open $file]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {set macro [lindex $words 1]}
        PIN {set pin [lindex $words 1]}
        ANTENNAGATEAREA {
          set key $macro/$pin
          set area [lindex $words 1]
          if {![info exists pin_gate_area($key)] || $area > $pin_gate_area($key)} {
            set pin_gate_area($key) $area
          }
        }
        ANTENNAMAXAREACAR {
          if {[lindex $words 3] eq "Metal2"} {
            set pin_own_ratio($macro/$pin) [lindex $words 1]
          }
        }
        ANTENNADIFFAREA {
          if {[lindex $words 3] in {Metal1 Metal2}} {
            set pin_low_diffusion($macro/$pin) 1
          }
        }
      }
    }
    close $channel
  }
}

proc join_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
      lappend gates $iterm
    }
  }
  return $gates
}

# {net gate source} for each target, in order of names, so that diodes take
# their places in the same order in every run. The source is {port BTERM},
# {pin ITERM} for a block's output, {own} for an SRAM input, or own_logic.
proc join_targets {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set sram [string match RM_IHPSG13_* [$master getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] && $sram} {
        dict set found "[$net getName] [$inst getName]/[[$iterm getMTerm] getName]" [list $net $iterm own]
      } elseif {[$iterm isOutputSignal]} {
        foreach gate [join_gates $net] {
          dict set found "[$net getName] [[$gate getInst] getName]/[[$gate getMTerm] getName]" [list $net $gate [list pin $iterm]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach gate [join_gates $net] {
      dict set found "[$net getName] [[$gate getInst] getName]/[[$gate getMTerm] getName]" [list $net $gate [list port $bterm]]
    }
  }

  # Every other gate, whose figure check_antennas gives by its own count
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    foreach gate [join_gates $net] {
      set key "[$net getName] [[$gate getInst] getName]/[[$gate getMTerm] getName]"
      if {![dict exists $found $key]} {
        dict set found $key [list $net $gate own_logic]
      }
    }
  }
  return [lmap key [lsort -dictionary [dict keys $found]] {dict get $found $key}]
}

# A net's wire on every layer, as {layer xl yl xh yh}
proc all_wire_boxes {net} {
  global join_levels
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      if {[$shape getTechVia] ne "NULL"} {
        set via_boxes [[$shape getTechVia] getBoxes]
      } else {
        set via_boxes [[$shape getVia] getBoxes]
      }
      lassign [$shape getViaXY] x y
      foreach part $via_boxes {
        lappend boxes [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      }
    }
  }
  set routed {}
  foreach box $boxes {
    if {[dict exists $join_levels [lindex $box 0]]} {
      lappend routed $box
    }
  }
  return $routed
}

# An instance terminal's or a port's pin shapes on the routing layers
proc all_pin_boxes {term is_port} {
  global join_levels
  set boxes {}
  if {$is_port} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $join_levels [$layer getName]]} {
          lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    return $boxes
  }
  set inst [$term getInst]
  set place [$inst getBBox]
  set x0 [$place xMin]
  set y0 [$place yMin]
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName] placed $orient, which the check does not turn"
  }
  foreach mpin [[$term getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || ![dict exists $join_levels [$layer getName]]} {
        continue
      }
      set xl [$geometry xMin]
      set yl [$geometry yMin]
      set xh [$geometry xMax]
      set yh [$geometry yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
      }
      lappend boxes [list [$layer getName] [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
    }
  }
  return $boxes
}

# The root of each box's piece, among the boxes up to a level: two boxes
# join where they touch on one layer, or a cut touches a metal next to it.
# Boxes above the level get the root -1.
proc level_pieces {boxes levels level} {
  set count [llength $boxes]
  lassign [sweep_axis $boxes] low high
  set order {}
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
    if {[lindex $levels $i] <= $level} {
      lappend order [list [lindex $boxes $i $low] $i]
    }
  }
  set order [lsort -integer -index 0 $order]
  set length [llength $order]
  for {set a 0} {$a < $length} {incr a} {
    set i [lindex $order $a 1]
    set box_i [lindex $boxes $i]
    lassign $box_i layer_i xl_i yl_i xh_i yh_i
    set end_i [lindex $box_i $high]
    set level_i [lindex $levels $i]
    for {set b [expr {$a + 1}]} {$b < $length} {incr b} {
      lassign [lindex $order $b] start_j j
      if {$start_j > $end_i} {
        break
      }
      lassign [lindex $boxes $j] layer_j xl_j yl_j xh_j yh_j
      if {$xl_j > $xh_i || $xl_i > $xh_j || $yl_j > $yh_i || $yl_i > $yh_j} {
        continue
      }
      set level_j [lindex $levels $j]
      if {$layer_i ne $layer_j && abs($level_i - $level_j) != 0.5} {
        continue
      }
      set ri [low_join_root parent $i]
      set rj [low_join_root parent $j]
      if {$ri != $rj} {
        set parent($ri) $rj
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    lappend roots [expr {[lindex $levels $i] <= $level ? [low_join_root parent $i] : -1}]
  }
  return $roots
}

# The targets that need a diode, {net gate reason must} each, where must is
# 1 for a target that may not be left without one
proc join_needs {targets} {
  global pin_gate_area pin_own_ratio pin_low_diffusion join_ratio join_limit join_levels
  set by_net [dict create]
  foreach target $targets {
    dict lappend by_net [[lindex $target 0] getName] $target
  }
  set metal_levels {}
  dict for {layer level} $join_levels {
    if {$level == int($level)} {
      lappend metal_levels $layer $level
    }
  }
  set needs {}
  dict for {name net_targets} $by_net {
    set net [lindex $net_targets 0 0]
    if {[$net getWire] eq "NULL"} {
      error "the net $name has no wire"
    }

    # Wire and pins, each pin's boxes under its terminal
    set boxes [all_wire_boxes $net]
    set owners [lrepeat [llength $boxes] ""]
    set diffusions {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin_boxes [all_pin_boxes $iterm 0]
      set boxes [concat $boxes $pin_boxes]
      set owners [concat $owners [lrepeat [llength $pin_boxes] $iterm]]
      if {[$master isBlock]} {
        if {[$iterm isOutputSignal] && [info exists pin_low_diffusion([$master getName]/[[$iterm getMTerm] getName])]} {
          lappend diffusions $iterm
        }
      } elseif {[$master getName] eq "sg13g2_antennanp" || [$iterm isOutputSignal]} {
        lappend diffusions $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set pin_boxes [all_pin_boxes $bterm 1]
      set boxes [concat $boxes $pin_boxes]
      set owners [concat $owners [lrepeat [llength $pin_boxes] $bterm]]
    }
    set levels [lmap box $boxes {dict get $join_levels [lindex $box 0]}]

    # Gate area of each input on the net, as the deck divides by the area
    # of every gate that the metal joins
    set gate_areas [dict create]
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [info exists pin_gate_area($key)]} {
        dict set gate_areas $iterm $pin_gate_area($key)
      }
    }

    # Each target's figure, layer by layer
    set sums [dict create]
    set reach [dict create]
    dict for {metal level} $metal_levels {
      set roots [level_pieces $boxes $levels $level]
      set pieces_of [dict create]
      set metal_area [dict create]
      foreach box $boxes owner $owners root $roots {
        if {$root < 0} {
          continue
        }
        if {$owner ne ""} {
          dict lappend pieces_of $owner $root
        }
        lassign $box layer xl yl xh yh
        if {$layer eq $metal} {
          set area [expr {[microns [expr {$xh - $xl}]] * [microns [expr {$yh - $yl}]]}]
          if {[dict exists $metal_area $root]} {
            set area [expr {$area + [dict get $metal_area $root]}]
          }
          dict set metal_area $root $area
        }
      }
      foreach target $net_targets {
        lassign $target net gate source
        if {![dict exists $pieces_of $gate]} {
          continue
        }
        set piece [lsort -unique [dict get $pieces_of $gate]]
        set guarded 0
        foreach diffusion $diffusions {
          if {$diffusion ne $gate && [dict exists $pieces_of $diffusion]} {
            foreach root [dict get $pieces_of $diffusion] {
              if {$root in $piece} {
                set guarded 1
              }
            }
          }
        }
        if {$guarded} {
          continue
        }
        lassign $source kind term
        set kind_of_gate($gate) $kind
        if {$kind in {port pin} && [dict exists $pieces_of $term] && ![dict exists $reach $gate]} {
          foreach root [dict get $pieces_of $term] {
            if {$root in $piece} {
              dict set reach $gate "reaches the pin of [expr {$kind eq {port} ? [$term getName] : [[$term getInst] getName]}] through $metal"
            }
          }
        }
        set key [[[$gate getInst] getMaster] getName]/[[$gate getMTerm] getName]
        if {![info exists pin_gate_area($key)]} {
          error "no gate area for $key in the LEFs read"
        }
        set area 0.0
        foreach root $piece {
          if {[dict exists $metal_area $root]} {
            set area [expr {$area + [dict get $metal_area $root]}]
          }
        }
        set gate_area 0.0
        dict for {other other_area} $gate_areas {
          if {![dict exists $pieces_of $other]} {
            continue
          }
          foreach root [lsort -unique [dict get $pieces_of $other]] {
            if {$root in $piece} {
              set gate_area [expr {$gate_area + $other_area}]
              break
            }
          }
        }
        set ratio [expr {$area / $gate_area}]
        if {$kind eq "own" && $metal eq "Metal2" && [info exists pin_own_ratio($key)]} {
          set ratio [expr {$ratio + $pin_own_ratio($key)}]
        }
        # Running sum, and the largest sum with its layer
        if {![dict exists $sums $gate]} {
          dict set sums $gate [list 0.0 0.0 ""]
        }
        lassign [dict get $sums $gate] sum worst worst_metal
        set sum [expr {$sum + $ratio}]
        if {$sum > $worst} {
          set worst $sum
          set worst_metal $metal
        }
        dict set sums $gate [list $sum $worst $worst_metal]
      }
    }

    foreach target $net_targets {
      lassign $target net gate source
      if {[dict exists $reach $gate]} {
        # The top's own ports meet the chip's wire, which no layout here
        # holds: a gate there without a place for a diode is left, listed
        set must [expr {!($kind_of_gate($gate) eq "port" && $::level eq "hcu_top")}]
        lappend needs [list $net $gate [dict get $reach $gate] $must]
      } elseif {[dict exists $sums $gate] && [lindex [dict get $sums $gate] 1] > $join_ratio} {
        lassign [dict get $sums $gate] sum worst metal
        lappend needs [list $net $gate [format "ratio %.1f up to %s" $worst $metal] [expr {$worst > $join_limit}]]
      }
    }
  }
  return $needs
}
