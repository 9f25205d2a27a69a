# Top clock trees and timing repair

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

open_backend 6_stitch.odb

set block [ord::get_db_block]
set clock_buffer sg13g2_buf_8
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set channel [open $cells_dir/clock_cells.txt]
set clock_cells [split [string trim [read $channel]]]
close $channel
foreach cell $tree_buffers {
  if {[lsearch -exact $clock_cells $cell] < 0} {
    error "$cell is not a clock cell of the restricted set"
  }
}

# Macros off the tree
# The tree builder puts macros and clock gates on a tree of their own and
# balances it against the registers with a long delay chain. The lanes'
# insertion delay (about 3 ns at the slow corner) then leaves the gated
# branches far from the plain registers. The lanes get their own feeds and
# the buffer SRAMs hang on the register tree, both after the tree is built.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
foreach sram [instances_of $sram_master] {
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "[llength $sram_pins] SRAM clock pins held off the tree"
set lane_pins {}
foreach lane [instances_of $lane_master] {
  set iterm [$lane findITerm core_clk]
  if {[$iterm getNet] ne $clock_net} {
    error "[$lane getName]/core_clk is not on the core_clk port's net"
  }
  lappend lane_pins $iterm
  $iterm disconnect
}

# Tree
# Without the macro insertion delays and the long-wire repair the builder
# left a smaller spread on this long and narrow band of registers, and no
# net with more than eight loads.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -dont_use_dummy_load -no_insertion_delay
detailed_placement

# Buffers of the ungated tree, from the port through buffers only. A pin
# hung anywhere behind a clock gate would take that gate's enable.
proc ungated_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# SRAM clock pins on the nearest ungated tree buffer with room
proc tree_buffers_with_room {} {
  set found {}
  foreach inst [ungated_buffers] {
    set net [[$inst findITerm X] getNet]
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
          incr registers
        }
      }
    }
    if {$loads < 8 && $registers > 0} {
      lappend found $inst
    }
  }
  return $found
}

foreach iterm $sram_pins {
  set sram [$iterm getInst]
  lassign [location $sram] x y
  set best ""
  set best_distance 1e9
  foreach inst [tree_buffers_with_room] {
    lassign [location $inst] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tree buffer with room for [$sram getName]"
  }
  $iterm connect [[$best findITerm X] getNet]
  puts [format "%s/%s on %s, %.0f um away" [$sram getName] [[$iterm getMTerm] getName] \
    [$best getName] $best_distance]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 7_cts_built

# Liberty allows a fanout of 8, and the builder left some gated roots with
# 16 loads. Each such net drives its loads through buffers of eight, taken
# in order of x.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} {
    continue
  }
  set loads [lmap item [lsort -integer -index 0 $loads] {lindex $item 1}]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    lassign [[[lindex $group 0] getInst] getLocation] x y
    set branch [new_net "fanout_split_${split}_net" $net]
    $branch setSigType CLOCK
    add_buffer $clock_buffer "fanout_split_$split" $net $branch $x $y
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    incr split
  }
}
puts "$split buffers split wide clock nets"
detailed_placement
estimate_parasitics -placement

# Gated branches
# The builder hangs each clock gate where its own subtree fits, and the
# branches behind the gates came out up to 1.2 ns apart at the slow corner.
# Each gate's registers are brought to the ungated registers' mean: an
# early branch gets buffers ahead of its gate, and a late one has its gate
# moved up the tree to the first net that leaves it on time.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc remove_dead_branch {net} {
  while {[load_count $net] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Registers behind a clock net, through buffers only
proc branch_registers {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[$master findMTerm SCD] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [arrival [$inst getName]/CLK]}]
  }
  expr {$sum / [llength $registers]}
}

proc gated_registers {} {
  set registers {}
  foreach gate [clock_gates] {
    lappend registers {*}[branch_registers [[$gate findITerm GCLK] getNet]]
  }
  return $registers
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Branch heads: every clock gate, and every buffer of the ungated tree that
# drives registers itself. The ungated tree came out up to 5 ns apart
# between registers beside the port and those in the middle of the die, so
# its leaves are balanced the same way as the gates. The target is the
# median of the heads' means.
proc leaf_buffers {} {
  set leaves {}
  foreach inst [ungated_buffers] {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

set heads {}
foreach gate [clock_gates] {
  lappend heads $gate CLK GCLK
}
foreach leaf [leaf_buffers] {
  lappend heads $leaf A X
}
set means {}
foreach {head input output} $heads {
  set registers [branch_registers [[$head findITerm $output] getNet]]
  if {[llength $registers] > 0} {
    lappend means [mean_arrival $registers]
  }
}
set means [lsort -real $means]
set branch_target [lindex $means [expr {[llength $means] / 2}]]
set stage_delay 0.105
set branch_lines [list [format "%d branch heads, median mean arrival %.3f ns slow (%.3f to %.3f)" \
  [llength $means] $branch_target [lindex $means 0] [lindex $means end]]]
set count 0
foreach {gate input output} $heads {
  set registers [branch_registers [[$gate findITerm $output] getNet]]
  if {[llength $registers] == 0} {
    continue
  }
  set built [mean_arrival $registers]
  set shift [expr {$branch_target - $built}]
  set clock_pin [$gate findITerm $input]
  set gate_net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  set action "kept"
  if {$shift > $stage_delay / 2} {
    set stages [expr {int(round($shift / $stage_delay))}]
    set net $gate_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set next [new_net "branch_delay_${count}_${stage}_net" $net]
      $next setSigType CLOCK
      add_buffer $clock_buffer "branch_delay_${count}_$stage" $net $next $x $y
      set net $next
    }
    $clock_pin disconnect
    $clock_pin connect $net
    set action "$stages buffers ahead"
  } elseif {$shift < -$stage_delay / 2} {
    # Up the branch to the first net with room that leaves the gate on time
    set clock_arrival [arrival [$gate getName]/$input]
    set net $gate_net
    set tap ""
    while {[set driver [driver_of $net]] ne ""} {
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        break
      }
      set up [[$inst findITerm A] getNet]
      set up_driver [driver_of $up]
      if {$up_driver eq ""} {
        break
      }
      set up_arrival [arrival [[$up_driver getInst] getName]/[[$up_driver getMTerm] getName]]
      set predicted [expr {$built + $up_arrival + $stage_delay - $clock_arrival}]
      set net $up
      if {[load_count $up] < 8} {
        set tap $up
        if {$predicted <= $branch_target + $stage_delay / 2} {
          break
        }
      }
    }
    if {$tap ne ""} {
      set feed [new_net "branch_feed_${count}_net" $tap]
      $feed setSigType CLOCK
      add_buffer $clock_buffer "branch_feed_$count" $tap $feed $x $y
      $clock_pin disconnect
      $clock_pin connect $feed
      remove_dead_branch $gate_net
      set action "moved up"

      # The new feed's wire is only estimated above, and an early result
      # gets buffers ahead of the head
      estimate_parasitics -placement
      set stages [expr {int(round(($branch_target - [mean_arrival $registers]) / $stage_delay))}]
      if {$stages > 0} {
        set net $feed
        for {set stage 0} {$stage < $stages} {incr stage} {
          set next [new_net "branch_delay_${count}_${stage}_net" $net]
          $next setSigType CLOCK
          add_buffer $clock_buffer "branch_delay_${count}_$stage" $net $next $x $y
          set net $next
        }
        $clock_pin disconnect
        $clock_pin connect $net
        set action "moved up, $stages buffers ahead"
      }
    }
  }
  incr count
  estimate_parasitics -placement
  lappend branch_lines [format "%-50s %4d registers  built %.3f ns  now %.3f ns  %s" \
    [$gate getName] [llength $registers] $built [mean_arrival $registers] $action]
}
detailed_placement
estimate_parasitics -placement
set channel [open $pnr_dir/reports/7_cts_branches.rpt w]
puts $channel [join $branch_lines "\n"]
close $channel
puts [join $branch_lines "\n"]
report_clock_tree 7_cts_branches

# Lane balance
# A lane's registers see its clock pin's arrival plus the insertion delay
# that its view gives (max_clock_tree_path of core_clk, per corner). The gap
# is that less the mean arrival at the top's registers, late at the slow
# corner and early at the fast one.
proc lane_insertion {corner} {
  global macro_views
  foreach {lef libs} $macro_views {
    if {[file rootname [file tail $lef]] ne "hcu_lane"} {
      continue
    }
    set channel [open [dict get $libs $corner]]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    set start [string first max_clock_tree_path $text $start]
    if {$start < 0 || ![regexp {values\("([0-9.]+)"\)} [string range $text $start end] -> delay]} {
      error "no max_clock_tree_path for core_clk in [dict get $libs $corner]"
    }
    return $delay
  }
  error "no lane view"
}
set lane_insertion [dict create max [lane_insertion slow] min [lane_insertion fast]]

proc register_mean {side} {
  set sum 0.0
  set flops [scan_flops]
  foreach flop $flops {
    set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_${side}_rise]}]
  }
  expr {$sum / [llength $flops]}
}

proc lane_gaps {} {
  global lane_insertion
  set gaps {}
  foreach side {max min} {
    set mean [register_mean $side]
    set worst 0.0
    foreach inst [instances_of hcu_lane] {
      set pin [get_pins [$inst getName]/core_clk]
      set gap [expr {[get_property $pin arrival_${side}_rise] + [dict get $lane_insertion $side] - $mean}]
      if {abs($gap) > abs($worst)} {
        set worst $gap
      }
    }
    lappend gaps $worst
  }
  return $gaps
}

proc lane_balance {stage} {
  global pnr_dir lane_insertion
  set lines {}
  foreach side {max min} corner {slow fast} {
    set mean [register_mean $side]
    foreach inst [instances_of hcu_lane] {
      set arrival [get_property [get_pins [$inst getName]/core_clk] arrival_${side}_rise]
      set lane [expr {$arrival + [dict get $lane_insertion $side]}]
      lappend lines [format "%s %s  pin %.3f ns  lane registers %.3f ns  top registers %.3f ns  gap %+.3f ns" \
        [$inst getName] $corner $arrival $lane $mean [expr {$lane - $mean}]]
    }
  }
  set channel [open $pnr_dir/reports/${stage}_lanes.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Lane feeds
# Each lane's pin gets a chain of clock buffers from the port, about every
# 250 um along the channel north of the lanes. The chains are then padded to
# the latest lane's arrival at the slow corner.
set feed_step 250.0
proc chain_buffer {name input x y} {
  set output [new_net ${name}_net $input]
  $output setSigType CLOCK
  lassign [inside_core $x $y $::clock_buffer] x y
  add_buffer $::clock_buffer $name $input $output $x $y
  return $output
}

set port_box [[$block findBTerm core_clk] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
set feeds {}
foreach iterm $lane_pins {
  set lane [[$iterm getInst] getName]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [expr {[$pin_box yMax] + [dbu 12.0]}]
  set vertical [expr {abs($port_y - $pin_y)}]
  set horizontal [expr {abs($pin_x - $port_x)}]
  set length [expr {$vertical + $horizontal}]
  set stages [expr {max(1, int(ceil([microns $length] / $feed_step)))}]
  set net $clock_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $vertical} {
      set x $port_x
      set y [expr {$port_y + ($pin_y - $port_y) * $along / $vertical}]
    } else {
      set x [expr {$port_x + ($pin_x - $port_x) * ($along - $vertical) / $horizontal}]
      set y $pin_y
    }
    set net [chain_buffer "${lane}_feed_$stage" $net $x $y]
  }
  $iterm connect $net
  lappend feeds $iterm $stages
}
detailed_placement
estimate_parasitics -placement

proc pin_arrival {iterm side} {
  get_property [get_pins [[$iterm getInst] getName]/core_clk] arrival_${side}_rise
}
set latest 0.0
foreach {iterm stages} $feeds {
  set latest [expr {max($latest, [pin_arrival $iterm max])}]
}
foreach {iterm stages} $feeds {
  set lane [[$iterm getInst] getName]
  set first [$block findInst "${lane}_feed_1"]
  set pad 0
  while {$pad < 40 && $latest - [pin_arrival $iterm max] >= 0.06} {
    lassign [$first getLocation] x y
    set net [chain_buffer "${lane}_pad_$pad" $clock_net $x $y]
    set first_input [$first findITerm A]
    $first_input disconnect
    $first_input connect $net
    set first [$block findInst "${lane}_pad_$pad"]
    incr pad
    estimate_parasitics -placement
  }
  puts [format "%s: %d feed buffers, %d padding buffers" $lane $stages $pad]
}
detailed_placement
estimate_parasitics -placement
lane_balance 7_cts_feeds

# Register tree delay
# Buffers between the port and the tree's root move every top register
# together. Their number is the one that leaves the smallest gap at either
# corner, because the lanes' own trees scale with the corner a little
# differently from a chain of buffers.
set tree_loads {}
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && ![string match "*_feed_*" $name] && ![string match "*_pad_*" $name]} {
    lappend tree_loads $iterm
  }
}
if {[llength $tree_loads] == 0} {
  error "no tree root on the core_clk port's net"
}
set root_x [expr {$port_x + [dbu 40.0]}]
lassign [lane_gaps] slow_gap fast_gap
set worst [expr {max(abs($slow_gap), abs($fast_gap))}]
puts [format "tree delay 0 buffers: gap %+.3f ns slow, %+.3f ns fast" $slow_gap $fast_gap]
set output $clock_net
set added 0
while {$added < 60} {
  set next [chain_buffer "tree_delay_$added" $output $root_x $port_y]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $next
  }
  estimate_parasitics -placement
  lassign [lane_gaps] slow_gap fast_gap
  set now [expr {max(abs($slow_gap), abs($fast_gap))}]
  puts [format "tree delay %d buffers: gap %+.3f ns slow, %+.3f ns fast" [expr {$added + 1}] $slow_gap $fast_gap]
  if {$now >= $worst} {
    # The last buffer made it worse
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $output
    }
    odb::dbInst_destroy [$block findInst "tree_delay_$added"]
    odb::dbNet_destroy $next
    break
  }
  set worst $now
  set output $next
  incr added
}
puts "$added tree delay buffers"
detailed_placement
estimate_parasitics -placement
lane_balance 7_cts_balanced

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
flow_exceptions
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 7_cts_before_repair
report_paths 7_cts_before_repair

# Timing repair at the slow and fast corners
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 7_cts
report_paths 7_cts
report_clock_tree 7_cts
lane_balance 7_cts

save_stage 7_cts.odb
