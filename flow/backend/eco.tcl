# ECO on the routed lane: hold repair on extracted parasitics, rerouting of
# the touched nets, antenna repair. Writes 10_eco.odb and 10_eco.spef.

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

open_built 9_drt.odb {slow fast} $pnr_dir/9_drt.spef
set reports $pnr_dir/reports
report_corners 10_eco_before

# Clock trunk and hold on extracted parasitics
# The trunk's delay stages were counted on estimated wires, and both the
# placement and the global-route estimates miss the long trunk wires (in
# R18 the north region came out 0.28 ns late, and 0.44 ns early with another
# wire estimate). Each region's chain is set again here from the extracted
# arrivals. The tree was balanced on estimated wires, and extracted, some
# shift paths into the ungated registers miss hold. Both are repaired here
# and routed again. Only the nets of new, moved or rewired cells lose their
# wires.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
routing_setup
global_route -start_incremental
set clock_buffer sg13g2_buf_8
set rebalanced_nets {}
set balance_lines [rebalance_regions 0.10]
puts [join $balance_lines "\n"]
set channel [open $reports/10_eco_trunk.rpt w]
puts $channel [join $balance_lines "\n"]
close $channel
if {[llength $rebalanced_nets] > 0 || [sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin 0.05

  # Only new cells are legalized. A moved cell would reroute its nets, and
  # a rerouted trunk net changed its delay by 0.3 ns in R18.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
    }
  }
  set touched [lsort -unique [concat $touched $rebalanced_nets]]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "hold repair touched [llength $touched] nets"
  global_route -end_incremental

  detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/10_eco_antennas.rpt]
  set rounds 0
  while {$antennas > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/10_eco_antennas.rpt]
    incr rounds
  }
  set channel [open $reports/10_eco_route.rpt w]
  puts $channel "router violations $violations"
  puts $channel "antenna violations $antennas"
  close $channel
  puts "after hold repair: router violations $violations, antenna violations $antennas"
  if {![design_is_routed]} {
    error "unrouted nets remain after hold repair"
  }
} else {
  global_route -end_incremental
}


if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage 10_eco.odb

# Timing on the ECO's extracted parasitics. The database is saved first,
# because extraction drops the router's patches.
extract_corners $pnr_dir/10_eco.spef
report_corners 10_eco
report_paths 10_eco
report_clock_tree 10_eco
