# Clock trees, SRAM clock lead and timing repair

source [file join [file dirname [info script]] session.tcl]

open_backend 6_stitch.odb

set block [ord::get_db_block]

# Clock cells
set channel [open $cells_dir/clock_cells.txt]
set clock_cells [split [string trim [read $channel]]]
close $channel
set clock_buffer sg13g2_buf_8
set port_buffer sg13g2_buf_16
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
foreach cell [concat $tree_buffers $port_buffer] {
  if {[lsearch -exact $clock_cells $cell] < 0} {
    error "$cell is not a clock cell of the restricted set"
  }
}

# Nets that pass a bank
# Each gets buffers in the corridor (see session.tcl), and the long trunks
# there are then repaired like any other net.
set bank_spans [bank_spans]
lassign [route_through_corridor sg13g2_buf_4] crossing exits
puts "$crossing nets pass a bank, through $exits corridor trunks"
estimate_parasitics -placement
repair_design
detailed_placement

# Clock nets by region
# The tree builder knows nothing of the banks' blocked layers, and its
# branches across them could not be routed. It balances the port, region
# and gate buffers like clock gates.
set region_buffers [split_clock_nets $clock_buffer $port_buffer]
puts "$region_buffers region clock buffers"
detailed_placement

# Tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take eight
# sinks at most, and long branches get a buffer every 150 um. Stronger
# buffers gave the same skew for 40% more clock area.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -dont_use_dummy_load -repair_clock_nets

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 7_cts_built

# SRAM clock lead
# The tree balances each bank's clock pin like a register pin. The read data
# then reaches its capture registers late, and the bank's own input hold
# (about 1 ns at the slow corner) fails. Each bank's clock gate is moved up
# its branch to the first tree net whose arrival leaves the planned lead, and
# is fed from there through a clock buffer of its own.
set lead_target 1.2
set lead_range {0.6 2.2}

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

# Late arrival, which is the slow corner's, or early, which is the fast one's
proc arrival {pin {side max}} {
  get_property [get_pins $pin] arrival_${side}_rise
}

# Registers that take the bank's read data, through buffers at most
proc capture_flops {sram} {
  set flops {}
  set queue {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc bank_lead {sram flops {side max}} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [arrival [$flop getName]/CLK $side]}]
  }
  expr {$sum / [llength $flops] - [arrival [$sram getName]/A_CLK $side]}
}

# Buffers left without a load after the move are removed, up the branch
proc remove_dead_branch {net} {
  while {[load_count $net] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The net takes a name of its own, since SPEF readers confuse a net and an
# instance of one name.
proc new_clock_buffer {name input x y} {
  set output [new_net ${name}_net $input]
  $output setSigType CLOCK
  add_buffer $::clock_buffer $name $input $output $x $y
  return $output
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set lead_lines {}
set banks {}
foreach sram [instances_of $sram_master] {
  set bank [instance_index $sram bank]
  set gate [$block findInst "u_banks/bank_gate\\\[$bank\\\].u_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "no clock gate for [$sram getName]"
  }
  set flops [capture_flops $sram]
  if {[llength $flops] != 64} {
    error "[$sram getName] has [llength $flops] capture registers, expected 64"
  }
  set built_lead [bank_lead $sram $flops]
  lappend banks $sram $flops

  # Tap: the first net up the branch that leaves the lead, counting each new
  # buffer stage as long as the one that now drives the gate
  set gate_pin [$gate findITerm CLK]
  set gate_net [$gate_pin getNet]
  set leaf [[driver_of $gate_net] getInst]
  set stage_delay [expr {[arrival [$leaf getName]/X] - [arrival [$leaf getName]/A]}]
  set offset [expr {[arrival [$sram getName]/A_CLK] - [arrival [$gate getName]/CLK]}]
  set capture_mean [expr {$built_lead + [arrival [$sram getName]/A_CLK]}]
  set gate_region [region_of [lindex [centre $gate] 1]]
  set tap ""
  set net $gate_net
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set stages [expr {[region_of [lindex [centre $inst] 1]] == $gate_region ? 1 : 2}]
    set predicted [expr {$capture_mean - [arrival [$inst getName]/X] - $stages * $stage_delay - $offset}]
    if {[load_count $net] < 8 && $net ne $gate_net} {
      set tap $inst
      if {$predicted >= $lead_target} {
        break
      }
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$tap eq ""} {
    error "no tap for [$gate getName] on its branch"
  }

  # Feed, through the corridor when the tap lies across a bank
  lassign [centre $tap] tap_x tap_y
  lassign [centre $gate] gate_x gate_y
  set distance [microns [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]]
  set tap_region [region_of $tap_y]
  if {$tap_region == $gate_region} {
    set feed [new_clock_buffer "sram_clock_$bank" [[$tap findITerm X] getNet] $tap_x $tap_y]
  } else {
    lassign [corridor_place $tap_region $gate_region] x y
    set feed [new_clock_buffer "sram_clock_$bank" [[$tap findITerm X] getNet] $x $y]
    lassign [corridor_place $gate_region $tap_region] x y
    set feed [new_clock_buffer "sram_clock_${bank}_entry" $feed $x $y]
  }
  $gate_pin disconnect
  $gate_pin connect $feed
  remove_dead_branch $gate_net

  estimate_parasitics -placement
  set lead [bank_lead $sram $flops]
  lappend lead_lines [format "bank %d  lead %.3f ns (tree %.3f ns), tapped after %s, %.0f um away" \
    $bank $lead $built_lead [$tap getName] $distance]
  if {$lead < [lindex $lead_range 0] || $lead > [lindex $lead_range 1]} {
    puts [join $lead_lines "\n"]
    error [format "bank %d lead %.3f ns is outside %s ns" $bank $lead $lead_range]
  }
}
detailed_placement

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
flow_exceptions
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 7_cts_before_repair

# Timing repair at the slow and fast corners
# The margins cover the step from placement estimates to global routes.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 7_cts
report_paths 7_cts
report_clock_tree 7_cts

foreach {sram flops} $banks {
  lappend lead_lines [format "bank %d  after repair: lead %.3f ns slow, %.3f ns fast" \
    [instance_index $sram bank] [bank_lead $sram $flops max] [bank_lead $sram $flops min]]
}
set channel [open $pnr_dir/reports/7_cts_sram_lead.rpt w]
puts $channel "SRAM clock lead, capture registers' mean arrival less the bank's clock pin"
puts $channel [join $lead_lines "\n"]
close $channel
puts [join $lead_lines "\n"]

save_stage 7_cts.odb
