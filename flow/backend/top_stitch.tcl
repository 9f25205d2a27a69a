# Top scan chains

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

open_backend 5_place.odb

set block [ord::get_db_block]
set core_chains 4
set lanes 4

# Every top flop runs on core_clk
set flops [scan_flops]
foreach flop $flops {
  set port [clock_port [$flop findITerm CLK]]
  if {$port ne "core_clk"} {
    error "[$flop getName] runs on $port, expected core_clk"
  }
}
puts "[llength $flops] top scan flops on core_clk"

# Balanced stretches, from the scan ports at the north-east corner
set order [snake_order $flops 30.24 1]
set stretches [dict create]
set total [llength $order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set stretches $chain [lrange $order $first $last]
}

# Stitching, ahead of lane 0 on each core chain. The RTL already runs the
# core chains through the four lanes and each link chain through its lane.
set input_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set scan_enable [[$block findBTerm scan_en] getNet]
set lane0 [$block findInst u_lane0]

dict for {chain stretch} $stretches {
  set lane_pin [$lane0 findITerm "scan_in\[$chain\]"]
  set previous [$lane_pin getNet]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$previous eq [$port getNet]} {
    set buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$port getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous
    set pin_box [$port getBBox]
    place_near $buffer [$pin_box xMin] [$pin_box yMin]
  }

  foreach flop $stretch {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [output_net $flop Q]
  }
  $lane_pin disconnect
  $lane_pin connect $previous
}

# Chain description, scan input side first, with the lanes' own chains
set lane_chains [dict create]
set channel [open $::env(LANE_CHAINS)]
set chain ""
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    dict set lane_chains $chain {}
  } else {
    dict lappend lane_chains $chain $line
  }
}
close $channel

set chain_file $pnr_dir/scan_chains.txt
set channel [open $chain_file w]
puts $channel "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
dict for {chain stretch} $stretches {
  set names [lmap flop $stretch {$flop getName}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach name [dict get $lane_chains $chain] {
      lappend names u_lane$lane/$name
    }
  }
  puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names] core_clk"
  puts $channel [join $names "\n"]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set chain [expr {$core_chains + $lane}]
  set names [lmap name [dict get $lane_chains $core_chains] {string cat u_lane$lane/$name}]
  puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names] link${lane}_clk"
  puts $channel [join $names "\n"]
}
close $channel

# Scan-enable tree and long scan wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set lines {}
dict for {chain stretch} $stretches {
  lappend lines [format "chain %d  %4d top flops  %7.0f um between them  then u_lane0 to u_lane3" \
    $chain [llength $stretch] [chain_length $stretch]]
}
set channel [open $pnr_dir/reports/6_stitch.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

save_stage 6_stitch.odb
