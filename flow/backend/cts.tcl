# Clock trees, SRAM clock lead and timing repair

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

open_backend 6_stitch.odb

set block [ord::get_db_block]

# Clock gates by region
# A gate whose registers lie on both sides of a bank gets a clone in each
# far region, sharing its enable and test enable. Every gated branch then
# stays inside one region, and the enables cross the banks in the corridor
# like any other signal (below).
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc clone_gate {gate region sinks} {
  set block [ord::get_db_block]
  set name "[$gate getName]_region_$region"
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set output [new_net "${name}_gclk" [[$gate findITerm GCLK] getNet]]
  $output setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  [$clone findITerm GCLK] connect $output
  lassign [centre_of [lmap sink $sinks {pin_centre $sink}]] x y
  $clone setLocation [expr {round($x)}] [expr {round($y)}]
  $clone setPlacementStatus PLACED
  return $clone
}

set bank_spans [bank_spans]
set clones 0
foreach gate [clock_gates] {
  lassign [pin_centre [$gate findITerm CLK]] gate_x gate_y
  set home [region_of $gate_y]
  set far [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [register_pin $iterm] && [region_of [lindex [pin_centre $iterm] 1]] != $home} {
      dict lappend far [region_of [lindex [pin_centre $iterm] 1]] $iterm
    }
  }
  dict for {region sinks} $far {
    clone_gate $gate $region $sinks
    incr clones
  }
}
puts "$clones clock gate clones"

# Nets that pass a bank
# Each gets buffers in the corridor (see session.tcl), and the long trunks
# there are then repaired like any other net.
lassign [route_through_corridor sg13g2_buf_4] crossing exits
puts "$crossing nets pass a bank, through $exits corridor trunks"
estimate_parasitics -placement
repair_design
detailed_placement

# Tree
# Every register sits below the same stages: the port buffer, the trunk
# taps in the corridor, one distribution level in its region, the clock
# gate (a buffer for ungated registers), the gate's driver and two levels
# of clusters of at most eight, which is Liberty's fanout limit. Clusters
# come from halving each group along its longer side, so they stay compact
# and full. The design plan derives it (section Clock tree).
set clock_buffer sg13g2_buf_8
set port_buffer sg13g2_buf_16
set fanout_limit 8

# Clock wire estimates at Metal4's resistance, where the long trunk wires
# are routed. With the platform's clock estimate the first routed lane
# (R18) came out with its north region 0.28 ns late: balancing had
# overstated the trunk by nearly half.
foreach scene [sta::scenes] {
  set factor [capacitance_factor $scene]
  set_wire_rc -corner $scene -clock -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $factor}]
}
set channel [open $cells_dir/clock_cells.txt]
set clock_cells [split [string trim [read $channel]]]
close $channel
foreach cell [list $clock_buffer $port_buffer] {
  if {[lsearch -exact $clock_cells $cell] < 0} {
    error "$cell is not a clock cell of the restricted set"
  }
}

set block [ord::get_db_block]
set bank_gates {}
set region_roots {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set port_net [$port getNet]

  # Heads by region: the gates, and a buffer for the ungated registers
  set heads [dict create]
  set ungated [dict create]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    lassign [pin_centre $iterm] x y
    set region [region_of $y]
    if {[register_pin $iterm]} {
      dict lappend ungated $region $iterm
    } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set output [[$inst findITerm GCLK] getNet]
      set registers [lmap load [lindex [net_terms $output] 1] {
        if {[register_pin $load]} {set load} else continue
      }]
      if {[llength $registers] == 0} {
        lappend bank_gates $inst $region $clock_name
        continue
      }
      build_branch $output $registers $x $y "clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
      dict lappend heads $region $iterm
    } else {
      error "[$inst getName] on [$port_net getName] is neither a register nor a clock gate"
    }
  }
  dict for {region registers} $ungated {
    lassign [centre_of [lmap pin $registers {pin_centre $pin}]] x y
    set head [tree_buffer "clock_${clock_name}_region${region}_ungated" $x $y]
    build_branch [[$head findITerm X] getNet] $registers $x $y "clock_${clock_name}_region${region}_ungated"
    dict lappend heads $region [$head findITerm A]
  }

  # Distribution level
  set roots {}
  dict for {region pins} $heads {
    set inputs [cluster_levels $pins 1 "clock_${clock_name}_region${region}_distribution"]
    lappend roots $region $inputs
    lappend region_roots $clock_name $region $inputs
  }

  # Trunk
  # A tap in the corridor of each region away from the port drives the
  # region's distribution buffers and the next tap. Repeaters on these
  # wires were tried and cost more in stages than they saved.
  set driven [new_net "[$port getName]_buffered" $port_net]
  $driven setSigType CLOCK
  set box [$port getBBox]
  lassign [inside_core [$box xMin] [$box yMin] $port_buffer] x y
  add_buffer $port_buffer "[$port getName]_port_buffer" $port_net $driven $x $y
  set port_region [region_of $y]
  set feeds [dict create $port_region $driven]
  foreach direction {-1 1} {
    set far [lmap region [dict keys $roots] {
      expr {($region - $port_region) * $direction > 0 ? $region : [continue]}
    }]
    if {[llength $far] == 0} {
      continue
    }
    set last [expr {$direction > 0 ? [tcl::mathfunc::max {*}$far] : [tcl::mathfunc::min {*}$far]}]
    set feed $driven
    for {set region [expr {$port_region + $direction}]} {$region != $last + $direction} {incr region $direction} {
      lassign [corridor_place $region [expr {$region - $direction}]] x y
      set tap [tree_buffer "clock_${clock_name}_trunk_region$region" $x $y $port_buffer]
      [$tap findITerm A] connect $feed
      set feed [[$tap findITerm X] getNet]
      dict set feeds $region $feed
    }
  }
  dict for {region inputs} $roots {
    foreach input $inputs {
      $input connect [dict get $feeds $region]
    }
  }
}
puts "[expr {[llength $bank_gates] / 3}] bank clock gates"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set balance_lines {}
foreach clock [lsort -unique [lmap {clock region inputs} $region_roots {set clock}]] {
  set means {}
  foreach {root_clock region inputs} $region_roots {
    if {$root_clock eq $clock} {
      lappend means $region $inputs [pins_mean $inputs]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap {region inputs mean} $means {set mean}]]
  foreach {region inputs mean} $means {
    set stages [expr {int(round(($latest - $mean) / $stage_delay))}]
    lappend balance_lines [format "%s region %d  mean arrival %.3f ns, %d delay stages" $clock $region $mean $stages]
    delay_ahead $inputs $stages "clock_${clock}_region$region"
  }
}
estimate_parasitics -placement

# Heads whose registers come early, mostly small ones, get delay stages
# ahead of their driver, up to the clock's 80th percentile head
foreach clock [lsort -unique [lmap {clock region inputs} $region_roots {set clock}]] {
  lappend balance_lines [balance_heads $clock 0.8]
}
puts [join $balance_lines "\n"]
puts "$delay_count delay stages"
detailed_placement
estimate_parasitics -placement
report_clock_tree 7_cts_built

# SRAM clock lead
# A bank's inputs need about 1 ns of hold at the slow corner. Its clock
# gate is fed from the region's distribution input, so the bank is clocked
# ahead of its registers by the distribution, driver and cluster stages.
set lead_range {0.6 2.2}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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
    set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_${side}_rise]}]
  }
  expr {$sum / [llength $flops] - [get_property [get_pins [$sram getName]/A_CLK] arrival_${side}_rise]}
}

foreach {gate region clock} $bank_gates {
  foreach {root_clock root_region pins} $region_roots {
    if {$root_clock eq $clock && $root_region == $region} {
      set inputs $pins
    }
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[lindex $inputs 0] getNet]
}
estimate_parasitics -placement

proc load_count {net} {
  expr {[llength [lindex [net_terms $net] 1]]}
}

# A bank short of the planned lead moves its gate up the trunk, a buffer
# stage at a time
set lead_target 0.8
set lead_lines {}
set banks {}
foreach sram [instances_of $sram_master] {
  set bank [instance_index $sram bank]
  set flops [capture_flops $sram]
  if {[llength $flops] != 64} {
    error "[$sram getName] has [llength $flops] capture registers, expected 64"
  }
  lappend banks $sram $flops
  set gate [$block findInst "u_banks/bank_gate\\\[$bank\\\].u_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "no clock gate for [$sram getName]"
  }
  set clock_pin [$gate findITerm CLK]
  set lead [bank_lead $sram $flops]
  set moves 0
  while {$lead < $lead_target} {
    set driver [driver_of [$clock_pin getNet]]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    if {[load_count $feed] >= $fanout_limit} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $feed
    estimate_parasitics -placement
    set lead [bank_lead $sram $flops]
    incr moves
  }
  lappend lead_lines [format "bank %d  lead %.3f ns, %d stages up the trunk" $bank $lead $moves]
  if {$lead < [lindex $lead_range 0] || $lead > [lindex $lead_range 1]} {
    puts [join $lead_lines "\n"]
    error [format "bank %d lead %.3f ns is outside %s ns" $bank $lead $lead_range]
  }
}
puts [join $lead_lines "\n"]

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
