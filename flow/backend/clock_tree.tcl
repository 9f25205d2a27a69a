# Clock tree builder shared by both levels

set tree_count 0
set delay_count 0
set stage_delay 0.12

proc register_pin {iterm} {
  expr {[[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"}
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Groups of at most `limit` items {x y payload}, by halving. Given a span
# (database units), a group wider than that is split at its widest gap.
proc halve {items limit {span 0}} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  if {$count <= $limit} {
    if {$count < 2 || $span <= 0 || max($x_spread, $y_spread) <= $span} {
      return [list $items]
    }
    set cut 1
    set widest -1
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  } else {
    set groups [expr {($count + $limit - 1) / $limit}]
    set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  }
  concat [halve [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] [halve [lrange $sorted $cut end] $limit $span]
}

proc tree_buffer {prefix x y {master ""}} {
  global clock_buffer tree_count
  if {$master eq ""} {
    set master $clock_buffer
  }
  set name "${prefix}_$tree_count"
  incr tree_count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Loads (iterms) below `levels` levels of cluster buffers; returns the top
# level's input pins. Given a span (um), no first-level cluster is wider.
proc cluster_levels {loads levels prefix {span 0}} {
  global fanout_limit
  for {set level 1} {$level <= $levels} {incr level} {
    set inputs {}
    set limit_span [expr {$level == 1 && $span > 0 ? [dbu $span] : 0}]
    foreach group [halve [lmap load $loads {concat [pin_centre $load] [list $load]}] $fanout_limit $limit_span] {
      lassign [centre_of $group] x y
      set buffer [tree_buffer "${prefix}_level$level" $x $y]
      set output [[$buffer findITerm X] getNet]
      foreach item $group {
        set load [lindex $item 2]
        $load disconnect
        $load connect $output
      }
      lappend inputs [$buffer findITerm A]
    }
    set loads $inputs
  }
  return $loads
}

proc drive {net loads} {
  global fanout_limit
  if {[llength $loads] > $fanout_limit} {
    error "[$net getName] would drive [llength $loads] loads"
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# Branch below a gate, or below a buffer for ungated registers: a driver
# beside the head, and two cluster levels. A register cluster spans at most
# 150 um, because one register far from the rest of its gate's registers
# left a first-level net with 440 um of wire and a clock slew of 155 ps at
# the typical corner (R23).
proc build_branch {head_net registers x y prefix} {
  set driver [tree_buffer "${prefix}_driver" $x $y]
  drive [[$driver findITerm X] getNet] [cluster_levels $registers 2 $prefix 150.0]
  [$driver findITerm A] connect $head_net
}

# Balancing
# The regions nearer the port get delay stages ahead of their distribution
# buffers, from the mean register arrival below each.
proc registers_below {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[register_pin $iterm]} {
        lappend registers $inst
      } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] findMTerm X] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $registers
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
  }
  expr {$sum / [llength $registers]}
}

proc delay_ahead {pins stages prefix} {
  global delay_count
  if {$stages <= 0} {
    return
  }
  set net [[lindex $pins 0] getNet]
  lassign [centre_of [lmap pin $pins {pin_centre $pin}]] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [tree_buffer "${prefix}_delay" $x $y]
    [$delay findITerm A] connect $net
    set net [[$delay findITerm X] getNet]
    incr delay_count
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

proc pins_mean {pins} {
  set registers {}
  foreach pin $pins {
    lappend registers {*}[registers_below [[[$pin getInst] findITerm X] getNet]]
  }
  mean_arrival $registers
}

# Heads whose registers come early get delay stages ahead of their driver,
# up to the given fraction of the clock's heads. Returns a report line.
proc balance_heads {clock fraction} {
  global stage_delay
  set heads {}
  foreach driver [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_.*_driver_\d+$} [$driver getName]]} {
      continue
    }
    set clocks [get_property [get_pins [$driver getName]/A] clocks]
    if {[get_full_name [lindex $clocks 0]] eq $clock} {
      lappend heads $driver [mean_arrival [registers_below [[$driver findITerm X] getNet]]]
    }
  }
  if {[llength $heads] == 0} {
    error "no heads on $clock"
  }
  set means [lsort -real [lmap {driver mean} $heads {set mean}]]
  set target [lindex $means [expr {int($fraction * ([llength $means] - 1))}]]
  set added 0
  foreach {driver mean} $heads {
    set stages [expr {int(floor(($target - $mean) / $stage_delay))}]
    delay_ahead [list [$driver findITerm A]] $stages [$driver getName]
    incr added [expr {max(0, $stages)}]
  }
  format "%s heads  target %.3f ns, %d delay stages" $clock $target $added
}

# Trunk balance again on extracted parasitics
# Each region's chain of delay stages ahead of its distribution buffers is
# lengthened or shortened so that the regions' mean register arrivals meet
# at the latest region without its stages.
proc region_chain {clock region} {
  set block [ord::get_db_block]
  set inputs {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_${clock}_region${region}_distribution_level1_\\d+\$" [$inst getName]]} {
      lappend inputs [$inst findITerm A]
    }
  }
  set chain {}
  if {[llength $inputs] == 0} {
    return [list $inputs $chain]
  }
  set net [[lindex $inputs 0] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp "^clock_${clock}_region${region}_delay_\\d+\$" [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  list $inputs $chain
}

proc remove_stage {buffer} {
  global rebalanced_nets
  set input [[$buffer findITerm A] getNet]
  lappend rebalanced_nets $input
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc rebalance_regions {stage_delay} {
  global delay_count
  set lines {}
  set clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(.+)_region(\d+)_distribution_level1_\d+$} [$inst getName] -> clock region]} {
      dict set clocks $clock $region 1
    }
  }
  dict for {clock regions} $clocks {
    set raw {}
    foreach region [lsort -integer [dict keys $regions]] {
      lassign [region_chain $clock $region] inputs chain
      set mean [pins_mean $inputs]
      lappend raw $region [llength $chain] $mean [expr {$mean - [llength $chain] * $stage_delay}]
    }
    set target [tcl::mathfunc::max {*}[lmap {region stages mean bare} $raw {set bare}]]
    foreach {region stages mean bare} $raw {
      set wanted [expr {int(round(($target - $bare) / $stage_delay))}]
      lassign [region_chain $clock $region] inputs chain
      for {set stage $stages} {$stage > $wanted} {incr stage -1} {
        remove_stage [lindex $chain [expr {$stage - 1}]]
      }
      if {$wanted > $stages} {
        delay_ahead $inputs [expr {$wanted - $stages}] "clock_${clock}_region$region"
        lappend ::rebalanced_nets [[lindex $inputs 0] getNet]
      }
      lappend lines [format "%s region %d  mean arrival %.3f ns with %d delay stages, now %d" \
        $clock $region $mean $stages $wanted]
    }
  }
  return $lines
}
