# Session set-up of the stages after placement

source [file join [file dirname [info script]] .. pnr load.tcl]

set backend_dir [file dirname [info script]]

# Every stage from here on sees the scan chains. The enable is left live in
# the functional constraints, so that shift paths get hold repair.
set ::env(SDC_SCAN_EN_FREE) 1

# The lane's repairs also time the reset pins' test-mode bypass, which
# sign-off times in shift mode under the reset bound (hcu_lane_func.sdc)
set ::env(SDC_TEST_MODE_FREE) 1

# Both repair corners in one session (read_corner_views, load.tcl). Sign-off
# times one corner per session, and the views are written the same way
# (views.tcl).
#
# A routed stage's extraction, where one is given, comes before the
# constraints, as in sign-off, since the port budgets' reference register is
# chosen when the constraints are read (port_budget.tcl). Estimates are made
# by each stage after it: made here, ahead of a stage's own estimates from
# global routing, they stopped repair_design (EST-0104, inconsistent
# parasitics state).
proc open_backend {db_file {corners {slow fast}} {spef_file ""}} {
  global pnr_dir
  read_corner_views $corners
  read_db $pnr_dir/$db_file
  set_signoff_rc
  if {$spef_file ne ""} {
    read_signoff_spef $spef_file
  }
  read_sdc $::env(PNR_SDC)
  flow_exceptions
}

# In functional mode sign-off holds scan_en at 0, and shift mode times it at
# 25 MHz. Its setup at 120 MHz means nothing and is left out of repair, while
# its hold and that of the shift paths stay in.
proc flow_exceptions {} {
  set_false_path -setup -from [get_ports scan_en]
}

# Clocks as built, from a fresh session. The constraints' port budgets then
# count from the registers' mean clock arrival.
proc open_built {db_file {corners {slow fast}} {spef_file ""}} {
  set ::clock_tree_built 1
  open_backend $db_file $corners $spef_file
  set_propagated_clock [all_clocks]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Repair buffers carry the prefix that repair_timing gives them
proc hold_buffer_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Cell area without macros and physical-only cells
proc logic_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Setup and hold at every loaded corner, one line each, into the stage's
# summary and the log
proc report_corners {stage} {
  global pnr_dir
  set lines {}
  foreach name [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set wns [sta::worst_slack_scene $name $side]
      set tns [sta::total_negative_slack_scene_cmd $name $side]
      lappend lines [format "%-6s %-5s wns %8.3f ns  tns %9.3f ns" $name $check \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
    }
  }
  set hold [hold_buffer_area]
  set cells [logic_cell_area]
  lappend lines [format "hold buffers %.0f um2 of %.0f um2 cell area (%.2f%%)" \
    $hold $cells [expr {100.0 * $hold / $cells}]]
  set channel [open $pnr_dir/reports/${stage}_summary.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

proc report_paths {stage} {
  global pnr_dir
  set reports $pnr_dir/reports
  foreach name [sta::scenes] {
    report_checks -path_delay max -scenes $name -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
      > $reports/${stage}_setup_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
      > $reports/${stage}_hold_$name.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_drv.rpt
}

# Clock network
# Nets from each clock port through buffers, inverters and clock gates, with
# the clock cells on them
proc clock_network {} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [$block findNet [get_full_name $source]]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend cells $inst
        lappend queue [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  list $nets $cells
}

proc clock_pin_arrivals {} {
  set arrivals [dict create]
  foreach flop [scan_flops] {
    set pin [get_pins [$flop getName]/CLK]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    dict lappend arrivals $clock [list \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

# Register clock arrival: late at the slow corner and early at the fast one,
# which bound the spread that hold and setup see
proc report_clock_tree {stage} {
  global pnr_dir
  set lines {}
  dict for {clock pairs} [clock_pin_arrivals] {
    set late [lsort -real [lmap pair $pairs {lindex $pair 0}]]
    set early [lsort -real [lmap pair $pairs {lindex $pair 1}]]
    set count [llength $late]
    lappend lines [format "%-9s %4d registers  slow late %.3f to %.3f ns (mean %.3f, spread %.3f)  fast early %.3f to %.3f ns (spread %.3f)" \
      $clock $count [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / $count}] \
      [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0] [lindex $early end] \
      [expr {[lindex $early end] - [lindex $early 0]}]]
  }

  lassign [clock_network] nets cells
  set fanout 0
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  set masters [dict create]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    dict incr masters [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  lappend lines [format "clock cells %d (%s), %.0f um2, largest fanout %d on %d clock nets" \
    [llength $cells] [join [lmap {name count} $masters {string cat "$count $name"}] ", "] \
    $area $fanout [llength $nets]]

  set channel [open $pnr_dir/reports/${stage}_clock.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Extracted parasitics as sign-off reads them: the nominal extraction with
# its capacitance unit scaled by each loaded corner's factor
# (capacitance_factor, load.tcl). A scaled copy for each corner is written
# beside the file.
proc read_signoff_spef {spef_file} {
  set channel [open $spef_file]
  set text [read $channel]
  close $channel
  foreach scene [sta::scenes] {
    set factor [capacitance_factor $scene]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled] != 1} {
      error "$spef_file has no '*C_UNIT 1 PF' line to scale"
    }
    set scaled_file [file rootname $spef_file]_$scene.spef
    set channel [open $scaled_file w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $scene $scaled_file
    puts "read $scaled_file for corner $scene (capacitance x $factor)"
  }
}

# Extracted parasitics for every loaded corner. The kit's extraction rules
# hold one process corner; sign-off scales it for each (read_signoff_spef).
proc extract_corners {spef_file} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_signoff_spef $spef_file
}

# Corridor
# The banks block Metal1 to Metal4 across most of the lane, so a net that
# passes a bank must use Metal2 and Metal4 in the east corridor. FastRoute
# fixes each net's Steiner points before it looks for room, and a net whose
# pins lie west of a bank on both sides is drawn straight across it, where
# no upright track exists. The procs below give such nets pins in the
# corridor, so that their routes pass it by construction.

# Banks as spans of y, back-to-back banks merged, south to north
proc bank_spans {} {
  set spans {}
  foreach inst [instances_of $::sram_master] {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] > 0 && [lindex $span 0] - [lindex $merged end 1] < [dbu [expr {3 * $::macro_halo}]]} {
      lset merged end 1 [lindex $span 1]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Regions between the banks, numbered from the south
proc region_of {y} {
  set region 0
  foreach span $::bank_spans {
    if {$y > ([lindex $span 0] + [lindex $span 1]) / 2} {
      incr region
    }
  }
  return $region
}

proc pin_region {term} {
  set box [$term getBBox]
  region_of [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A place in the corridor inside one region, at its edge towards another
proc corridor_place {region toward} {
  global corridor_slot
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set sram [lindex [instances_of $::sram_master] 0]
  set x1 [expr {[[$sram getBBox] xMax] + [dbu $::macro_halo]}]
  set x2 [$core xMax]
  # Successive buffers are spread over the corridor's width and a band
  # beside the bank, so that the routes do not all turn at one place.
  set slot [incr corridor_slot]
  set x [expr {$x1 + ($slot * 7919) % ($x2 - $x1 - [dbu 10])}]
  set offset [expr {[dbu [expr {2 * $::macro_halo}]] + ($slot * 3571) % [dbu 60]}]
  if {$toward > $region} {
    set y [expr {[lindex $::bank_spans $region 0] - $offset}]
  } else {
    set y [expr {[lindex $::bank_spans [expr {$region - 1}] 1] + $offset}]
  }
  list $x $y
}

proc add_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name like} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType [$like getSigType]
  return $net
}

# Driver and loads of a net, ports included
proc net_terms {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  list $driver $loads
}

# Signal nets that pass a bank: an exit buffer in the corridor on the
# driver's side, and an entry buffer in the corridor of each far region,
# which then drives that region's loads
proc route_through_corridor {buffer} {
  set clock_nets [lindex [clock_network] 0]
  set count 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [lsearch -exact $clock_nets $net] >= 0} {
      continue
    }
    lassign [net_terms $net] driver loads
    if {$driver eq ""} {
      continue
    }
    set home [pin_region $driver]
    set far [dict create]
    foreach load $loads {
      set region [pin_region $load]
      if {$region != $home} {
        dict lappend far $region $load
      }
    }
    if {[dict size $far] == 0} {
      continue
    }
    incr nets
    foreach direction {1 -1} {
      set regions {}
      foreach region [lsort -integer [dict keys $far]] {
        if {($region - $home) * $direction > 0} {
          lappend regions $region
        }
      }
      if {[llength $regions] == 0} {
        continue
      }
      set trunk [new_net "corridor_trunk_$count" $net]
      lassign [corridor_place $home [expr {$home + $direction}]] x y
      add_buffer $buffer "corridor_exit_$count" $net $trunk $x $y
      foreach region $regions {
        set branch [new_net "corridor_branch_${count}_$region" $net]
        foreach load [dict get $far $region] {
          $load disconnect
          $load connect $branch
          # An output port keeps its name on the net that reaches it
          if {[$load getName] eq [$net getName]} {
            $net rename "[$net getName]_source"
            $branch rename [$load getName]
          }
        }
        lassign [corridor_place $region $home] x y
        add_buffer $buffer "corridor_entry_${count}_$region" $trunk $branch $x $y
      }
      incr count
    }
  }
  return [list $nets $count]
}

# Clock nets ahead of the tree. Each clock port gets a strong buffer beside
# its pin, which then drives the tree. Sinks in another region than the
# net's driver hang from a clock buffer in that region's corridor, so that
# the tree builder grows each region's branch on its own side of the banks.
# A clock gate with sinks across a bank first gets a buffer of its own
# beside it, since the gate cell is too weak for the wire to the corridor.
proc split_clock_nets {buffer port_buffer} {
  set block [ord::get_db_block]
  set nets {}
  set count 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      set net [$port getNet]
      set driven [new_net "[$port getName]_buffered" $net]
      $driven setSigType CLOCK
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $driven
      }
      set box [$port getBBox]
      lassign [inside_core [$box xMin] [$box yMin] $port_buffer] x y
      add_buffer $port_buffer "[$port getName]_port_buffer" $net $driven $x $y
      lappend nets $driven
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }

  foreach net $nets {
    lassign [net_terms $net] driver loads
    set home [pin_region $driver]
    set far [dict create]
    foreach load $loads {
      set region [pin_region $load]
      if {$region != $home} {
        dict lappend far $region $load
      }
    }
    if {[dict size $far] == 0} {
      continue
    }
    set gate [$driver getInst]
    if {[[$gate getMaster] findMTerm GCLK] ne "NULL"} {
      set driven [new_net "[$net getName]_driven" $net]
      $driven setSigType CLOCK
      foreach load $loads {
        $load disconnect
        $load connect $driven
      }
      lassign [$gate getLocation] x y
      add_buffer $buffer "[$gate getName]_driver" $net $driven $x $y
      set net $driven
    }
    dict for {region sinks} $far {
      set branch [new_net "clock_region_net_${count}" $net]
      $branch setSigType CLOCK
      foreach sink $sinks {
        $sink disconnect
        $sink connect $branch
      }
      lassign [corridor_place $region $home] x y
      add_buffer $buffer "clock_region_$count" $net $branch $x $y
      incr count
    }
  }
  return $count
}

proc inside_core {x y master_name} {
  set core [[ord::get_db_block] getCoreArea]
  set master [[ord::get_db] findMaster $master_name]
  list [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}] \
       [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
}

# Routing layers
# Signals and clocks stay on Metal2 to Metal5. TopMetal1 carries only the
# supply straps, which are the lane's pins. The upright layers are derated
# least, because Metal2 and Metal4 in the corridor are the only way past the
# banks. At 0.3 on Metal2 the corridor beside banks 1 and 2 kept 17 gcells
# of overflow after 50 iterations, and at 0.2 it cleared in 11.
proc routing_setup {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.3
  # Every net that passes a lane bank runs upright through the corridor
  # beside it, where Metal2 and Metal4 are nearly full
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.1
}
