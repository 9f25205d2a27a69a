# Scan chains, stitched by location in each clock domain

source [file join [file dirname [info script]] session.tcl]

open_backend 5_place.odb

set block [ord::get_db_block]
set core_chains 4
set link_chain 4

# Clock domain of each flop
# A flop's clock is traced back through buffers and clock gates to its port,
# so a gated clock counts as its master clock.
proc clock_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an unconnected clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      if {$inverted} {
        error "[[$iterm getInst] getName] runs on an inverted clock"
      }
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* {set input CLK}
      sg13g2_buf_* {set input A}
      sg13g2_inv_* {
        set input A
        set inverted [expr {!$inverted}]
      }
      default {error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"}
    }
    set net [[$inst findITerm $input] getNet]
  }
}

set domains [dict create]
foreach flop [scan_flops] {
  dict lappend domains [clock_port [$flop findITerm CLK]] $flop
}
foreach port [dict keys $domains] {
  puts [format "%-9s %5d scan flops" $port [llength [dict get $domains $port]]]
}
if {[lsort [dict keys $domains]] ne {core_clk link_clk}} {
  error "scan flops on clocks [dict keys $domains], expected core_clk and link_clk"
}

# Order by location
# The flops are visited row band by row band, west to east and back, like a
# snake. Core chains start at the north edge, next to their ports, and each
# takes the next stretch of the snake. The link chain starts at the south.
set band_height 30.24

proc location {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake_order {flops band_height from_north} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set band [expr {int(floor($y / $band_height))}]
    if {$from_north} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $x $flop]
  }
  set ordered {}
  set bands {}
  foreach item [lsort -integer -index 0 $keyed] {
    dict lappend bands [lindex $item 0] $item
  }
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set items [lsort -real -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set items [lreverse $items]
    }
    foreach item $items {
      lappend ordered [lindex $item 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

set core_order [snake_order [dict get $domains core_clk] $band_height 1]
set link_order [snake_order [dict get $domains link_clk] $band_height 0]

# Balanced core chains, lengths within one flop of each other
set chains [dict create]
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [lrange $core_order $first $last]
}
dict set chains $link_chain $link_order

# No chain ends on a synchronizer's first stage, whose output would then
# reach a port. Such a flop trades places with its predecessor.
proc first_stage {inst} {
  regexp {(^|[./])stage1\$} [$inst getName]
}

dict for {chain flops} $chains {
  set position [expr {[llength $flops] - 1}]
  while {$position > 0 && [first_stage [lindex $flops $position]]} {
    incr position -1
  }
  if {$position == 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set last [expr {[llength $flops] - 1}]
  if {$position != $last} {
    set moved [lindex $flops $position]
    set flops [lreplace $flops $position $position]
    lappend flops $moved
    puts "chain $chain: [$moved getName] moved to the end"
    dict set chains $chain $flops
  }
}

# Stitching
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set input_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set scan_enable [[$block findBTerm scan_en] getNet]

dict for {chain flops} $chains {
  # Scan input through a port buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  set pin_box [$port getBBox]
  place_near $buffer [$pin_box xMin] [$pin_box yMin]

  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [output_net $flop Q]
  }

  # The scan output's port buffer was tied low in the RTL
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  set ties {}
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}

# Chain description, scan input side first
set chain_file $pnr_dir/scan_chains.txt
set channel [open $chain_file w]
puts $channel "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
dict for {chain flops} $chains {
  set clock [expr {$chain == $link_chain ? "link_clk" : "core_clk"}]
  puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops] $clock"
  foreach flop $flops {
    puts $channel [$flop getName]
  }
}
close $channel

# Scan-enable tree and long scan wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Reports
set lines {}
dict for {chain flops} $chains {
  set length 0.0
  set previous [location [lindex $flops 0]]
  foreach flop [lrange $flops 1 end] {
    set here [location $flop]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  lappend lines [format "chain %d  %4d flops  %7.0f um between flops  ends on %s" \
    $chain [llength $flops] $length [[lindex $flops end] getName]]
}
set channel [open $pnr_dir/reports/6_stitch.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

save_stage 6_stitch.odb
