# Top clock trees and timing repair

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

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

# Trunk
# OpenROAD's tree builder left the top's registers 4 to 10 ns apart on this
# long band (record R06): single buffers on its west branches drove 0.3 pF of
# wire, about 1 ns a stage. The top's clock is therefore a trunk of the
# project's own: the port's chain to a root point between lanes 1 and 2, a
# balanced binary tree from there to the four lane pins, and a balanced
# binary tree from the band's middle to sixteen taps, one for each 228 um
# segment of the band. Both trees are symmetric by construction: the two
# arms of every node have the same length and the same number of buffers.
# Below the taps each clock gate heads a branch of its own (Branches).
set trunk_step 200.0
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set segments 16
set segment_width [expr {($core_x1 - $core_x0) / $segments}]
# Middle of the strip between the lanes' halo and the buffer SRAMs
set trunk_y 1997.0
set lane_feed_y_offset 12.0

proc segment_of {x_um} {
  global core_x0 segment_width segments
  set k [expr {int(floor(($x_um - $core_x0) / $segment_width))}]
  expr {max(0, min($segments - 1, $k))}
}

# A chain of clock buffers from (x0, y0) to (x1, y1), up the y and then
# along the x, one buffer each step or less, the last one at (x1, y1).
# Returns the last buffer's output net.
set trunk_count 0
proc trunk_chain {input x0 y0 x1 y1 prefix} {
  global trunk_step clock_buffer trunk_count
  set vertical [expr {abs($y1 - $y0)}]
  set horizontal [expr {abs($x1 - $x0)}]
  set length [expr {$vertical + $horizontal}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 - $y0) * $along / max($vertical, 1e-9)}]
    } else {
      set x [expr {$x0 + ($x1 - $x0) * ($along - $vertical) / max($horizontal, 1e-9)}]
      set y $y1
    }
    set output [new_net "${prefix}_${stage}_net" $input]
    $output setSigType CLOCK
    lassign [inside_core [dbu $x] [dbu $y] $clock_buffer] bx by
    add_buffer $clock_buffer "${prefix}_$stage" $net $output $bx $by
    set net $output
    incr trunk_count
  }
  return $net
}

# Balanced binary tree: from a node at x on net, to 2^levels leaves spaced
# span / 2^levels apart around x. Returns the leaves' nets from west to east.
proc binary_tree {net x y span levels prefix} {
  if {$levels == 0} {
    return [list $net]
  }
  set arm [expr {$span / 4.0}]
  set leaves {}
  foreach side {w e} sign {-1 1} {
    set child_x [expr {$x + $sign * $arm}]
    set child [trunk_chain $net $x $y $child_x $y "${prefix}$side"]
    lappend leaves {*}[binary_tree $child $child_x $y [expr {$span / 2.0}] [expr {$levels - 1}] "${prefix}$side"]
  }
  return $leaves
}

# Clock gates, one clone for each segment that holds some of a gate's
# registers, so that no gated net leaves its segment. The clones share the
# gate's enable and test enable.
set gate_clones 0
foreach gate [instances_of sg13g2_slgcp_1] {
  set gclk [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [location [$iterm getInst]] x y
    dict lappend groups [segment_of $x] $iterm
  }
  if {[dict size $groups] <= 1} {
    continue
  }
  # The gate keeps its largest group
  set keep ""
  set most 0
  dict for {k members} $groups {
    if {[llength $members] > $most} {
      set most [llength $members]
      set keep $k
    }
  }
  dict for {k members} $groups {
    if {$k == $keep} {
      continue
    }
    set name "[$gate getName]_seg$k"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [new_net "${name}_gclk" $gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sx 0
    set sy 0
    foreach iterm $members {
      lassign [location [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [inside_core [dbu [expr {$sx / [llength $members]}]] [dbu [expr {$sy / [llength $members]}]] [[$gate getMaster] getName]] cx cy
    $clone setLocation [expr {round($cx)}] [expr {round($cy)}]
    $clone setPlacementStatus PLACED
    incr gate_clones
  }
}
puts "$gate_clones clock gate clones, one per segment of a gate's registers"
detailed_placement

# Sinks left on the port's net: registers and clock gates, by segment
set segment_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq "NULL"} {
    continue
  }
  lassign [location [$iterm getInst]] x y
  dict lappend segment_sinks [segment_of $x] $iterm
}

# Port chain to the root, down the west edge and along the strip
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [microns [$port_box xMin]]
set port_y [microns [$port_box yMin]]
set lane_pin_x {}
foreach iterm $lane_pins {
  lappend lane_pin_x [microns [[$iterm getBBox] xCenter]]
}
set lane_pin_x [lsort -real $lane_pin_x]
set lane_pin_y [expr {[microns [[[lindex $lane_pins 0] getBBox] yMax]] + $lane_feed_y_offset}]
set lane_span [expr {[lindex $lane_pin_x end] - [lindex $lane_pin_x 0]}]
set root_x [expr {([lindex $lane_pin_x 0] + [lindex $lane_pin_x end]) / 2.0}]
set root_net [trunk_chain $clock_net $port_x $port_y $root_x $lane_pin_y port_trunk]

# Lane tree: four leaves spaced as the lanes' pins; each leaf drives its pin
set lane_leaves [binary_tree $root_net $root_x $lane_pin_y [expr {$lane_span * 4.0 / 3.0}] 2 lane_trunk]
foreach iterm $lane_pins {
  set x [microns [[$iterm getBBox] xCenter]]
  set index [lsearch -real $lane_pin_x $x]
  $iterm connect [lindex $lane_leaves $index]
}

# Register tree: to the band's middle, then sixteen taps
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_net [trunk_chain $root_net $root_x $lane_pin_y $middle_x $trunk_y top_trunk_feed]
set tap_nets [binary_tree $middle_net $middle_x $trunk_y [expr {$core_x1 - $core_x0}] 4 top_trunk]
for {set k 0} {$k < $segments} {incr k} {
  set tap [lindex $tap_nets $k]
  if {![dict exists $segment_sinks $k]} {
    continue
  }
  foreach iterm [dict get $segment_sinks $k] {
    $iterm disconnect
    $iterm connect $tap
  }
}
puts "$trunk_count trunk buffers"
detailed_placement

# Branches
# Below each tap every clock gate, and a buffer for the segment's ungated
# registers, heads a branch built as in the lane (clock_tree.tcl): a driver
# beside the head and two levels of clusters of eight. One distribution
# level joins the heads to the tap.
set fanout_limit 8
set port_buffer sg13g2_buf_16
set branch_count 0
set gate_reach 100.0
set moved_gates 0
for {set k 0} {$k < $segments} {incr k} {
  set tap [lindex $tap_nets $k]
  set heads {}
  set ungated {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[register_pin $iterm]} {
      lappend ungated $iterm
    } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set output [[$inst findITerm GCLK] getNet]
      set registers [lmap load [lindex [net_terms $output] 1] {
        if {[register_pin $load]} {set load} else continue
      }]
      if {[llength $registers] > 0} {
        # A gate placed away from its registers is moved to them, so that
        # its driver does not pull a long wire to the first cluster level.
        lassign [pin_centre $iterm] x y
        lassign [centre_of [lmap pin $registers {pin_centre $pin}]] centre_x centre_y
        if {abs($centre_x - $x) + abs($centre_y - $y) > [dbu $gate_reach]} {
          $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
          set x $centre_x
          set y $centre_y
          incr moved_gates
        }
        build_branch $output $registers $x $y "clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
        incr branch_count
      }
      lappend heads $iterm
    } else {
      error "[$inst getName] on tap [$tap getName] is neither a register nor a clock gate"
    }
  }
  if {[llength $ungated] > 0} {
    lassign [centre_of [lmap pin $ungated {pin_centre $pin}]] x y
    set head [tree_buffer "clock_segment${k}_ungated" $x $y]
    build_branch [[$head findITerm X] getNet] $ungated $x $y "clock_segment${k}_ungated"
    lappend heads [$head findITerm A]
    incr branch_count
  }
  if {[llength $heads] == 0} {
    continue
  }
  foreach input [cluster_levels $heads 1 "clock_segment${k}_distribution"] {
    $input connect $tap
  }
}
puts "$branch_count branches, $moved_gates gates moved to their registers"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 7_cts_built

# Early heads, mostly small ones, get delay stages up to the 80th percentile
set branch_line [balance_heads core_clk 0.8]
puts $branch_line
detailed_placement
estimate_parasitics -placement
set channel [open $pnr_dir/reports/7_cts_branches.rpt w]
puts $channel $branch_line
close $channel
report_clock_tree 7_cts_branches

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

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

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

proc chain_buffer {name input x y} {
  set output [new_net ${name}_net $input]
  $output setSigType CLOCK
  lassign [inside_core $x $y $::clock_buffer] x y
  add_buffer $::clock_buffer $name $input $output $x $y
  return $output
}
lane_balance 7_cts_trunk

# Register tree delay
# Buffers between the root and either the register tree's feed or the lane
# tree move the top's registers and the lanes against each other. Their
# number is the one that leaves the smallest gap at either corner, because
# the lanes' own trees scale with the corner a little differently from a
# chain of buffers.
lassign [lane_gaps] slow_gap fast_gap
set delayed [expr {$slow_gap > 0 ? "top_trunk_feed_1" : "lane_trunk*_1"}]
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match $delayed [[$iterm getInst] getName]]} {
    lappend tree_loads $iterm
  }
}
if {[llength $tree_loads] == 0} {
  error "no $delayed on the root net"
}
set delay_x [dbu $root_x]
set delay_y [dbu $lane_pin_y]
set worst [expr {max(abs($slow_gap), abs($fast_gap))}]
puts [format "tree delay 0 buffers: gap %+.3f ns slow, %+.3f ns fast" $slow_gap $fast_gap]
set output $root_net
set added 0
while {$added < 60} {
  set next [chain_buffer "tree_delay_$added" $output $delay_x $delay_y]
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
puts "$added tree delay buffers ahead of $delayed"
detailed_placement
estimate_parasitics -placement
lane_balance 7_cts_balanced

# SRAM clock lead
# The read path binds (clock to DOUT about 6.5 ns at the slow corner), so
# each buffer SRAM's clock pins are clocked ahead of its DOUT capture
# registers, as in the lane: 1.2 ns planned, 0.6 to 2.2 ns allowed. Each
# SRAM gets a buffer of its own on the ungated net near it whose arrival
# comes closest to the plan.
set lead_target 1.2
set lead_range {0.6 2.2}
proc sram_capture_flops {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    }
  }
  return [lsort -unique $flops]
}
set sram_groups [dict create]
foreach iterm $sram_pins {
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
set lead_lines {}
dict for {name pins} $sram_groups {
  set sram [$block findInst $name]
  set flops [sram_capture_flops $sram]
  if {[llength $flops] == 0} {
    error "$name has no DOUT capture registers"
  }
  set capture [mean_arrival $flops]
  set box [[lindex $pins 0] getBBox]
  set px [microns [$box xCenter]]
  set py [microns [$box yMin]]
  set best ""
  set best_error 1e9
  foreach inst [ungated_buffers] {
    set net [[$inst findITerm X] getNet]
    if {[load_count $net] >= 8} {
      continue
    }
    lassign [location $inst] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$distance > 600.0} {
      continue
    }
    set predicted [expr {$capture - [arrival [$inst getName]/X] - 0.15 - $distance * 0.0004}]
    set miss [expr {abs($predicted - $lead_target)}]
    if {$miss < $best_error} {
      set best_error $miss
      set best $net
    }
  }
  if {$best eq ""} {
    error "no ungated clock net with room near $name"
  }
  set output [chain_buffer "${name}_clock" $best [dbu $px] [dbu [expr {$py - 8.0}]]]
  foreach iterm $pins {
    $iterm connect $output
  }
}
detailed_placement
estimate_parasitics -placement
dict for {name pins} $sram_groups {
  set sram [$block findInst $name]
  set flops [sram_capture_flops $sram]
  foreach side {max min} corner {slow fast} {
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_${side}_rise]}]
    }
    set pin [[lindex $pins 0] getMTerm]
    set sram_arrival [get_property [get_pins $name/[$pin getName]] arrival_${side}_rise]
    set lead [expr {$sum / [llength $flops] - $sram_arrival}]
    # The plan is the slow corner's; the fast corner's lead is shown only
    if {$corner eq "slow"} {
      set judged [format " (planned %.1f, %.1f to %.1f)%s" $lead_target {*}$lead_range \
        [expr {$lead < [lindex $lead_range 0] || $lead > [lindex $lead_range 1] ? "  OUTSIDE" : ""}]]
    } else {
      set judged ""
    }
    lappend lead_lines [format "%s %s: %d capture registers, lead %.3f ns%s" \
      $name $corner [llength $flops] $lead $judged]
  }
}
set channel [open $pnr_dir/reports/7_cts_sram_lead.rpt w]
puts $channel [join $lead_lines "\n"]
close $channel
puts [join $lead_lines "\n"]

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
repair_hold -hold_margin 0.05

# The first hold pass can stop early (RSZ-0064) on out_ready's narrow
# window and leave the link inputs short; a second pass takes them up.
repair_hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 7_cts
report_paths 7_cts
report_clock_tree 7_cts
lane_balance 7_cts

save_stage 7_cts.odb
