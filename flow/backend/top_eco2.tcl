# Second ECO on the routed top: drive strength on long routed nets, then hold

source [file join [file dirname [info script]] session.tcl]

# Slew limits for a stronger driver, in ns at the slow corner. Below
# 0.45 ns an added buffer's own delay eats the gain. The hardened blocks'
# inputs are limited to 0.595 ns (slow) and 0.476 ns (typical).
set slew_anywhere 1.0
set slew_critical 0.3
set slew_critical_added 0.45
set slack_critical 0.4
set slew_block_input 0.35
set hold_margin 0.05

# Timed at sign-off's corner capacitances, 1.12 and 0.88 times the
# nominal extraction
open_built 10_eco1.odb {slow fast} $pnr_dir/10_eco1.spef
set reports $pnr_dir/reports
set block [ord::get_db_block]

proc worst_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: worst setup %.3f ns, worst hold %.3f ns (sign-off's capacitance)" $label $setup $hold]
  return [list $setup $hold]
}

lassign [worst_slacks "before"] setup_before hold_before
report_corners 10_eco2_before

# Cells whose master, name and place are kept unless this stage changes them
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Nets of new, moved or resized cells lose their wires, and are routed again
proc reroute_touched {before stage {one_by_one 0}} {
  global reports
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stage: [llength $touched] nets rerouted"
  global_connect
  if {$one_by_one} {
    foreach net [lsort -command compare_names $touched] {
      route_alone $net
    }
  } else {
    global_route -end_incremental
  }

  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
  set rounds 0
  while {$antennas > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
    incr rounds
  }
  puts "$stage: router violations $violations, antenna violations $antennas after $rounds repair rounds"
  if {![design_is_routed]} {
    error "$stage: unrouted nets remain"
  }
  return [list [llength $touched] $violations $antennas $rounds]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# One net in a router window of its own, with congestion allowed. In a
# shared window the global router takes the nets in the order of their
# memory addresses, which move with the paths and variables the tool starts
# with, and it tears up other nets for congestion in the same order. The
# hold buffer's two nets share a gcell, so that order set their layers, and
# the top had two final layouts. The net is made dirty by taking one pin
# off before the window opens and putting it back inside.
proc route_alone {net} {
  set iterm [lindex [lsort -command compare_names [$net getITerms]] 0]
  $net clearGuides
  $iterm disconnect
  global_route -start_incremental
  $iterm connect $net
  global_route -end_incremental -allow_congestion
  grt::set_allow_congestion 0
  if {[llength [$net getGuides]] == 0} {
    error "[$net getName] has no route guides"
  }
}

# Only new and changed cells move in legalisation; the rest stay locked
proc legalise {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Drive strength
set clock_nets [dict create]
foreach net [lindex [clock_network] 0] {
  dict set clock_nets [$net getName] 1
}
set stronger {
  sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8
}

proc pin_of {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets to strengthen, with their reason, in the block's net order.
# Hardened blocks, tie cells, clock gates and the clock network keep their
# drivers.
proc slow_nets {} {
  global clock_nets stronger slew_anywhere slew_critical slew_critical_added slack_critical slew_block_input
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_tie* $name] || [string match sg13g2_*lgcp* $name]} {
      continue
    }
    set driver_pin [pin_of $driver]
    if {$driver_pin eq ""} {
      continue
    }
    set slew [get_property $driver_pin slew_max]
    set block_slew 0
    foreach load $loads {
      set pin [pin_of $load]
      if {$pin eq ""} {
        continue
      }
      set load_slew [get_property $pin slew_max]
      set slew [expr {max($slew, $load_slew)}]
      if {[[[$load getInst] getMaster] isBlock]} {
        set block_slew [expr {max($block_slew, $load_slew)}]
      }
    }
    set slack [get_property $driver_pin slack_max]
    set critical_slew [expr {[dict exists $stronger $name] ? $slew_critical : $slew_critical_added}]
    set reason ""
    if {$slew > $slew_anywhere} {
      set reason "slew"
    } elseif {$slew > $critical_slew && $slack < $slack_critical} {
      set reason "critical"
    } elseif {$block_slew > $slew_block_input} {
      set reason "block input"
    }
    if {$reason ne ""} {
      lappend found [list $net $driver $reason $slew $slack]
    }
  }
  return $found
}

# A buffer or inverter becomes drive 8 in place. Any other driver gets a
# buf_8 that takes over its loads, since most cells of the restricted set
# have one drive strength only.
set drive_lines {}
proc strengthen {found prefix} {
  global stronger drive_lines
  set block [ord::get_db_block]
  set swapped 0
  set added 0
  foreach item $found {
    lassign $item net driver reason slew slack
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    set line [format "%-12s %-24s %-48s slew %.3f slack %.3f: " $reason $name [$inst getName] $slew $slack]
    if {[dict exists $stronger $name]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $name]]
      append line "now [dict get $stronger $name]"
      incr swapped
    } elseif {[llength [$net getBTerms]] > 0} {
      # A port's net keeps its driver: the port buffers stand there already
      append line "left, the net holds a port"
    } else {
      set buffer_name ${prefix}_[incr added]
      set inner [new_net ${buffer_name}_net $net]
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          $iterm disconnect
          $iterm connect $inner
        }
      }
      if {[regexp {_(8|16)$} $name]} {
        # Amid the loads, where the wire's own resistance makes the slew
        set x 0
        set y 0
        set loads [$inner getITerms]
        foreach load $loads {
          set box [$load getBBox]
          set x [expr {$x + [$box xCenter] / double([llength $loads])}]
          set y [expr {$y + [$box yCenter] / double([llength $loads])}]
        }
        lassign [inside_core $x $y sg13g2_buf_8] x y
        append line "amid its loads, "
      } else {
        lassign [$inst getLocation] x y
      }
      add_buffer sg13g2_buf_8 $buffer_name $net $inner $x $y
      append line "$buffer_name"
    }
    lappend drive_lines $line
  }
  return [list $swapped $added]
}

routing_setup
set before [cell_states]
global_route -start_incremental
set found [slow_nets]
lassign [strengthen $found eco2_drive] swapped added
puts "drive: [llength $found] nets, $swapped drivers upsized, $added buffers added"
legalise $before
lassign [reroute_touched $before 10_eco2_drive] drive_nets drive_violations drive_antennas drive_rounds

# Hold, on the rerouted and extracted database. Faster drivers can shorten
# a hold path; hold buffers are added only if the margin is gone.
extract_corners $pnr_dir/10_eco2_drive.spef
lassign [worst_slacks "after drive"] setup_drive hold_drive
set hold_nets 0
set hold_violations $drive_violations
set hold_antennas $drive_antennas
if {$hold_drive < $hold_margin} {
  # The repair's nets are routed one at a time afterwards, so no router
  # window is open. The drive nets keep their shared window, since routed
  # one at a time their detailed route took over 30 minutes instead of 5.
  set before [cell_states]
  repair_timing -hold -hold_margin $hold_margin
  legalise $before
  lassign [reroute_touched $before 10_eco2_hold 1] hold_nets hold_violations hold_antennas
}

set channel [open $reports/10_eco2_route.rpt w]
puts $channel [format "before: setup %.3f ns, hold %.3f ns at sign-off's capacitance" $setup_before $hold_before]
puts $channel "drive: [llength $found] nets, $swapped drivers upsized, $added buffers added"
foreach line $drive_lines {
  puts $channel "  $line"
}
puts $channel "drive: $drive_nets nets rerouted, router violations $drive_violations, antenna violations $drive_antennas after $drive_rounds repair rounds"
puts $channel [format "after drive: setup %.3f ns, hold %.3f ns" $setup_drive $hold_drive]
puts $channel "hold: $hold_nets nets rerouted, router violations $hold_violations, antenna violations $hold_antennas"
close $channel
save_stage 10_eco.odb

# Timing on the extracted parasitics, scaled to the corners as sign-off
# reads them
extract_corners $pnr_dir/10_eco.spef
report_corners 10_eco
report_paths 10_eco
report_clock_tree 10_eco
worst_slacks "final"
report_corners 10_eco2_final
