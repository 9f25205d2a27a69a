# First ECO on the routed top

source [file join [file dirname [info script]] session.tcl]

open_built 9_drt.odb {slow fast} $pnr_dir/9_drt.spef
set reports $pnr_dir/reports
set block [ord::get_db_block]
report_corners 10_eco1_before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

routing_setup
global_route -start_incremental

# Port buffers
# A port is buffered when its net holds one cell pin besides antenna
# diodes, and that cell is a buffer. Clock ports are left out: their nets
# are the clock trees' roots.
set port_buffer sg13g2_buf_4
set port_lines {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [string match *_clk [$bterm getName]]} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend cells $iterm
    }
  }
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    continue
  }
  set name "port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType [$net getSigType]
  foreach iterm $cells {
    $iterm disconnect
    $iterm connect $inner
  }
  set box [$bterm getBBox]
  lassign [inside_core [$box xCenter] [$box yCenter] $port_buffer] x y
  if {[$bterm getIoType] eq "INPUT"} {
    add_buffer $port_buffer $name $net $inner $x $y
  } else {
    add_buffer $port_buffer $name $inner $net $x $y
  }
  lappend port_lines "[$bterm getName] ([string tolower [$bterm getIoType]]): $name"
}
puts "[llength $port_lines] port buffers"

# Reset tree
# The reset's buffers came from repair_design as buf_2, and in shift mode,
# where the reset pin reaches the registers straight through the test
# bypass, the path missed its bound by 0.394 ns over nine buf_2 stages of
# 0.4 to 0.8 ns each. Every buf_1 or buf_2 between a register's reset pin
# and the ports or registers behind it becomes a buf_8.
proc reset_tree_buffers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach inst [scan_flops] {
    lappend queue [[$inst findITerm RESET_B] getNet]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} {
        continue
      }
      if {[string match sg13g2_buf_* [$master getName]]} {
        dict set found [$inst getName] $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict values $found]
}
set upsized 0
set reset_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [reset_tree_buffers] {
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    $inst swapMaster $reset_master
    incr upsized
  }
}
puts "$upsized reset tree buffers upsized to buf_8"
detailed_placement

# Drive, slew and capacitance, then setup, with margins for sign-off's
# capacitance scaling
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -repair_tns 100
detailed_placement

# Hold
repair_timing -hold -hold_margin 0.05
detailed_placement

# Nets of new, moved or resized cells lose their wires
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
puts "the ECO touched [llength $touched] nets"
global_connect
global_route -end_incremental

detailed_route -output_drc $reports/10_eco1_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/10_eco1_antennas.rpt]
set rounds 0
while {$antennas > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $reports/10_eco1_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/10_eco1_antennas.rpt]
  incr rounds
}
set channel [open $reports/10_eco1_route.rpt w]
puts $channel "port buffers:"
foreach line $port_lines {
  puts $channel "  $line"
}
puts $channel "reset tree buffers upsized: $upsized"
puts $channel "nets rerouted: [llength $touched]"
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas after $rounds repair rounds"
close $channel
puts "router violations $violations, antenna violations $antennas"
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
save_stage 10_eco1.odb

# Timing on the ECO's extracted parasitics. The database is saved first,
# because extraction drops the router's patches.
extract_corners $pnr_dir/10_eco1.spef
report_corners 10_eco1
report_paths 10_eco1
report_clock_tree 10_eco1
