# Lane hold ECO: a delay cell ahead of each pin still under the hold margin

source [file join [file dirname [info script]] session.tcl]

# The ECO's extraction, scaled per corner as sign-off scales it
open_built 10_eco.odb {slow fast} $pnr_dir/10_eco.spef
set reports $pnr_dir/reports
set block [ord::get_db_block]
report_corners 11_hold_before

set margin 0.03
# From the least delay up; each pin takes the first that meets its hold
# margin while its setup keeps the same margin
set delay_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Endpoints under the margin at any corner: name -> {pin worst_slack}
proc hold_misses {margin} {
  set misses [dict create]
  foreach scene [sta::scenes] {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                        -group_path_count 10000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
        dict set misses $name [list $pin $slack]
      }
    }
  }
  return $misses
}

# A pin's worst slack over the corners (min: hold, max: setup)
proc pin_slack {pin side} {
  set worst 1e9
  foreach scene [sta::scenes] {
    foreach path_end [find_timing_paths -to $pin -path_delay $side -scenes $scene \
                        -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  return $worst
}

set misses [hold_misses $margin]
set channel [open $reports/11_hold_pins.rpt w]
puts $channel "hold endpoints under $margin ns on the ECO's extraction: [dict size $misses]"
puts "hold endpoints under $margin ns: [dict size $misses]"

# With no endpoint under the margin the database is saved unchanged
if {[dict size $misses] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }

  routing_setup
  global_route -start_incremental

  set index 0
  set touched {}
  dict for {name miss} $misses {
    lassign $miss pin before
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts $channel "$name: not a cell pin, left (slack $before ns)"
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    # Below a macro's pins (all on its lower edge), beside a cell's pin;
    # detailed placement finds the legal site
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set y [expr {$y - [dbu 4]}]
    }
    lassign [inside_core $x $y [lindex $delay_cells end]] x y
    set buffer hold_eco_$index
    insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $delay_cells 0]] 0] \
      -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [microns $x] [microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    # The new cell drives the pin's net now (its name may carry a prefix)
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""
        || [[[$driver getInst] getMaster] getName] ne [lindex $delay_cells 0]} {
      error "insert_buffer put no [lindex $delay_cells 0] ahead of $name"
    }
    set inst [$driver getInst]
    set buffer [$inst getName]
    set chosen ""
    foreach cell $delay_cells {
      if {[[$inst getMaster] getName] ne $cell} {
        replace_cell $buffer $cell
      }
      set hold [pin_slack $pin min]
      set setup [pin_slack $pin max]
      if {$setup < $margin} {
        break
      }
      set chosen [list $cell $hold $setup]
      if {$hold >= $margin} {
        break
      }
    }
    if {$chosen eq ""} {
      error "$name: a delay cell breaks setup (slack $setup ns)"
    }
    lassign $chosen cell hold setup
    if {[[$inst getMaster] getName] ne $cell} {
      replace_cell $buffer $cell
    }
    puts $channel [format "%s: %s %s, hold %.4f -> %.4f ns, setup %.4f ns (estimates)" \
      $name $cell $buffer $before $hold $setup]
    lappend touched [$net getName] [[$iterm getNet] getName]
    incr index
  }

  # Only the new cells move
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  detailed_route -output_drc $reports/11_hold_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/11_hold_antennas.rpt]
  set rounds 0
  while {$antennas > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/11_hold_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/11_hold_antennas.rpt]
    incr rounds
  }
  puts $channel "delay cells inserted $index"
  puts $channel "router violations $violations"
  puts $channel "antenna violations $antennas"
  puts "delay cells $index, router violations $violations, antenna violations $antennas"
}
close $channel

# Diodes at the gates that the stricter antenna deck found over its limit
# The kit's deck and the router count a driver that only a higher metal
# joins as protection, and the stricter deck does not, so these gates are
# named from its report (antenna_gates.txt beside the level's settings).
# Each gets a diode beside its pin, placed with every other cell locked,
# and only its net is routed again.
set gates_file [file join $backend_dir .. $::env(PNR_LEVEL) antenna_gates.txt]
set diode_pins {}
if {[file exists $gates_file]} {
  set gates [open $gates_file]
  foreach line [split [read $gates] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    # Instance names keep their escaped brackets, so the line is split, not read as a list
    lassign [regexp -inline -all {\S+} $line] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna_gates.txt: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna_gates.txt: no connected pin $pin_name on $inst_name"
    }
    lappend diode_pins $iterm
  }
  close $gates
}

if {[llength $diode_pins] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }

  routing_setup
  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set touched {}
  set index 0
  foreach iterm $diode_pins {
    set net [$iterm getNet]
    set box [$iterm getBBox]
    lassign [inside_core [$box xCenter] [$box yCenter] sg13g2_antennanp] x y
    set diode [odb::dbInst_create $block $diode_master "gate_diode_$index"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend touched [$net getName]
    puts "gate_diode_$index on [$net getName], beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr index
  }
  global_connect

  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  detailed_route -output_drc $reports/11_hold_diodes_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/11_hold_diodes_antennas.rpt]
  puts "gate diodes $index, router violations $violations, antenna violations $antennas"
  if {$violations > 0 || $antennas > 0} {
    error "the gate diodes left $violations router violations and $antennas antenna violations"
  }
}

if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage 11_hold.odb

# Timing on the stage's own extraction
extract_corners $pnr_dir/11_hold.spef
report_corners 11_hold
report_paths 11_hold
report_clock_tree 11_hold
