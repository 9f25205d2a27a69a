# Set aside: the stub form of the top's antenna ECO (flow/backend/top_antenna_eco.tcl as at
# 41428da, R21), which the current layout no longer uses. It runs at 41428da,
# with that commit's flow/backend and flow/backend.mk; outside the build and CI.

# Antenna ECO on the released top, first session: diodes and their stubs

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] wire_signatures.tcl]

set start_dir $pnr_dir
set out_dir $::env(ECO_DIR)
file mkdir $out_dir/reports
# A gate with a diode within diode_reach is covered. A new diode is looked
# for within each search reach in turn, in um.
set diode_reach 10.0
set search_reach {10.0 20.0 40.0}

# Round 1 starts from the released top; a later round from the database
# that the last round's repair left, whose check_antennas report names the
# gates that are still over the limit
set round $::env(ECO_ROUND)
if {$round == 1} {
  open_built final.odb {slow fast} $start_dir/10_eco.spef
} else {
  set pnr_dir $out_dir
  open_built repaired_[expr {$round - 1}].odb {slow fast}
}
# Reports and saved databases go to the ECO's folder from here on
set pnr_dir $out_dir
set reports $out_dir/reports
set block [ord::get_db_block]
set diode_name sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $diode_name]
set diode_width [$diode_master getWidth]
set fill_names {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set summary {}

proc note {line} {
  global summary
  lappend summary $line
  puts $line
}

proc worst_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  note [format "%s: worst setup %.6f ns, worst hold %.6f ns (sign-off's corner capacitance)" $label $setup $hold]
}

if {$round == 1} {
  worst_slacks "before"
  report_corners antenna_eco_before
  # The released wires, for the second session's count of changed nets
  write_wire_signatures $out_dir/wires_start.txt
}

proc is_fill {inst} {
  expr {[lsearch -exact $::fill_names [[$inst getMaster] getName]] >= 0}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fill cells by row (the y of their origin), in order of x
set fills [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lassign [$inst getLocation] x y
    dict lappend fills $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
foreach y [dict keys $fills] {
  dict set fills $y [lsort -integer -index 0 [dict get $fills $y]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set taken [dict create]

# The cheapest run of adjacent fill cells in one row that is at least a
# diode wide, near the point (gx, gy): exact cover first, then distance
# from the diode's centre. Returns {x y leftover fill-cells distance} or "".
proc diode_place {gx gy reach} {
  global fills taken diode_width row_height
  set best ""
  set best_key ""
  dict for {y row} $fills {
    if {abs($y + $row_height / 2 - $gy) > $reach} {
      continue
    }
    set count [llength $row]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $row $i] x width inst
      if {$x > $gx + $reach || $x + $diode_width < $gx - $reach} {
        continue
      }
      if {[dict exists $taken $y,$x]} {
        continue
      }
      set cover [list $inst]
      set end [expr {$x + $width}]
      set j $i
      while {$end - $x < $diode_width && $j + 1 < $count} {
        incr j
        lassign [lindex $row $j] nx nwidth ninst
        if {$nx != $end || [dict exists $taken $y,$nx]} {
          break
        }
        lappend cover $ninst
        set end [expr {$nx + $nwidth}]
      }
      if {$end - $x < $diode_width} {
        continue
      }
      set distance [expr {abs($x + $diode_width / 2 - $gx) + abs($y + $row_height / 2 - $gy)}]
      if {$distance > $reach} {
        continue
      }
      set leftover [expr {$end - $x - $diode_width}]
      set key [list [expr {$leftover > 0}] $distance]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best [list $x $y $leftover $cover $distance]
        set best_key $key
      }
    }
  }
  return $best
}

set diodes_placed 0
# A later round numbers its cells on from the last round's
proc next_index {prefix} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> index] && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }
  return $next
}
set diode_base [next_index antenna_eco_diode_]
set fill_base [next_index antenna_eco_fill_]
# {net stub diode gate-pin} for each diode placed
set stubs {}

# Route guides for a stub: one box over the diode and the gate's pin, 2 um
# wider on each side, on Metal1 and Metal2, so that the diode joins the
# gate at Metal2 or below and guards every layer above
proc stub_guides {stub diode load} {
  set tech [[ord::get_db] getTech]
  set d [$diode getBBox]
  set p [$load getBBox]
  set margin [dbu 2.0]
  set box [odb::Rect]
  $box init [expr {min([$d xMin], [$p xMin]) - $margin}] [expr {min([$d yMin], [$p yMin]) - $margin}] \
    [expr {max([$d xMax], [$p xMax]) + $margin}] [expr {max([$d yMax], [$p yMax]) + $margin}]
  odb::dbGuide_create $stub [$tech findLayer Metal1] [$tech findLayer Metal2] $box 0
  odb::dbGuide_create $stub [$tech findLayer Metal2] [$tech findLayer Metal1] $box 0
}
set exact_places 0
set fills_removed 0
set fills_added 0
set widest_reach 0.0
set distances {}

# The fill cells' handles stay in the table after they are destroyed, so a
# taken one is known by its place and never touched again.
# A diode on net beside the pin load, on fill cells; fails if none is free
# within the widest reach
proc place_diode {net load} {
  global block diode_master diode_width search_reach taken fill_names
  global diodes_placed exact_places fills_removed fills_added widest_reach distances
  lassign [centre [$load getBBox]] gx gy
  set place ""
  foreach reach $search_reach {
    set place [diode_place $gx $gy [dbu $reach]]
    if {$place ne ""} {
      set widest_reach [expr {max($widest_reach, $reach)}]
      break
    }
  }
  if {$place eq ""} {
    error "no fill cells a diode wide within [lindex $search_reach end] um of [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  lassign $place x y leftover cover distance
  lappend distances [microns $distance]
  set orient [[lindex $cover 0] getOrient]
  foreach inst $cover {
    dict set taken $y,[lindex [$inst getLocation] 0] 1
    puts "  fill [$inst getName] ([[$inst getMaster] getName]) removed"
    odb::dbInst_destroy $inst
    incr fills_removed
  }
  set name "antenna_eco_diode_[expr {$::diode_base + $diodes_placed}]"
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # The gate moves to the stub until the merge, so that the router sees a
  # net without wires and routes it
  set stub [odb::dbNet_create $block "antenna_eco_stub_[expr {$::diode_base + $diodes_placed}]"]
  $load disconnect
  $load connect $stub
  [$diode findITerm A] connect $stub
  lappend ::stubs [list $net $stub $diode $load]
  stub_guides $stub $diode $load
  incr diodes_placed
  if {$leftover == 0} {
    incr exact_places
  }
  puts [format "diode %s on %s beside %s/%s at (%.2f, %.2f)" $name [$net getName] \
    [[$load getInst] getName] [[$load getMTerm] getName] [microns $x] [microns $y]]
  # What the diode leaves of the fill cells is filled again, widest first
  set at [expr {$x + $diode_width}]
  foreach fill_name $fill_names {
    set master [[ord::get_db] findMaster $fill_name]
    while {$leftover >= [$master getWidth]} {
      set fill [odb::dbInst_create $block $master "antenna_eco_fill_[expr {$::fill_base + $fills_added}]"]
      $fill setOrient $orient
      $fill setLocation $at $y
      $fill setPlacementStatus PLACED
      set at [expr {$at + [$master getWidth]}]
      set leftover [expr {$leftover - [$master getWidth]}]
      incr fills_added
    }
  }
  if {$leftover != 0} {
    error "a gap of $leftover database units that no fill cell covers beside $name"
  }
}

proc diode_near {net load} {
  global diode_name diode_reach
  lassign [centre [$load getBBox]] gx gy
  # Diodes placed in this run sit on their stubs until the merge
  foreach entry $::stubs {
    lassign $entry stub_net stub diode
    if {$stub_net eq $net} {
      lassign [centre [$diode getBBox]] dx dy
      if {abs($dx - $gx) + abs($dy - $gy) <= [dbu $diode_reach]} {
        return 1
      }
    }
  }
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq $diode_name} {
      lassign [centre [[$other getInst] getBBox]] dx dy
      if {abs($dx - $gx) + abs($dy - $gy) <= [dbu $diode_reach]} {
        return 1
      }
    }
  }
  return 0
}

# Standard-cell input pins on a net, diodes left out
proc gates_of {net} {
  global diode_name
  set gates {}
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $diode_name} {
      lappend gates $load
    }
  }
  return $gates
}

# Gives diodes to the gates on nets that have none near; returns the nets
proc protect {nets label} {
  set touched {}
  set gates 0
  set covered 0
  foreach net $nets {
    foreach load [gates_of $net] {
      incr gates
      if {[diode_near $net $load]} {
        incr covered
        continue
      }
      place_diode $net $load
      lappend touched $net
    }
  }
  set touched [lsort -unique $touched]
  note "$label: $gates gates, $covered with a diode within $::diode_reach um, [llength $touched] nets given diodes"
  return $touched
}

# Nets that a lane's output pin drives
set lane_nets {}
set clock_nets 0
foreach lane [instances_of $lane_master] {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    lappend lane_nets $net
  }
}
# In order of name, so that the diodes take their places in the same order
# in every run (a handle's text is an address, which differs between runs)
set by_name [dict create]
foreach net $lane_nets {
  dict set by_name [$net getName] $net
}
set lane_nets [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
note "[llength $lane_nets] nets driven by lane outputs ($clock_nets of them clock nets)"

routing_setup
if {$round == 1} {
  set protected [protect $lane_nets "lane-driven nets"]
} else {
  # Each gate that the last repair's check_antennas names gets a diode of
  # its own beside it, whatever diode its net has: one that the repair
  # joined above Metal2 does not guard it
  set protected {}
  set report $reports/antenna_eco_antennas_[expr {$round - 1}].rpt
  set channel [open $report]
  set net ""
  set pins 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$report names net $name, which the database lacks"
      }
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$net eq "" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "$report names pin $inst_name/$pin_name, which the database lacks"
      }
      place_diode $net [$inst findITerm $pin_name]
      lappend protected $net
      incr pins
    }
  }
  close $channel
  if {$pins == 0} {
    error "$report names no pin"
  }
  set protected [lsort -unique $protected]
  note "round $round: $pins gates that check_antennas named get a diode each"
}
note "diodes placed $diodes_placed ($exact_places on fill cells that they cover exactly), widest search $widest_reach um"
set distances [lsort -real $distances]
if {[llength $distances] > 0} {
  set far 0
  foreach distance $distances {
    if {$distance > $diode_reach} {
      incr far
    }
  }
  note [format "diode centre to gate pin centre: median %.1f um, largest %.1f um, %d over %.0f um" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] $far $diode_reach]
}
note "fill cells removed $fills_removed, added $fills_added"
check_placement -verbose

# A net left with a single pin while its gate is on a stub would stop the
# router (a pin that no guide visits), so that pin leaves it until the merge
set parked {}
foreach entry $stubs {
  set net [lindex $entry 0]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    lappend parked [list $net $iterm]
  }
}
note "[llength $parked] nets with a single pin left had it taken off while the stubs were routed"

# The first pass only: it routes the stubs, and leaves the routed nets as
# they are. Its count takes each stub against its own gate's net, so only
# the repair session's count is real.
global_connect
detailed_route -output_drc $reports/antenna_eco_drc_stubs_$round.rpt -verbose 1 -droute_end_iter 1
note "[llength $stubs] stubs routed; the router's count, which includes each stub against its own gate's net, [drt::detailed_route_num_drvs]"

# Merge: each stub's wire is appended to its gate's net, which keeps its
# released wire
foreach entry $parked {
  lassign $entry net iterm
  $iterm connect $net
}
set merged 0
foreach entry $stubs {
  lassign $entry net stub diode load
  set wire [$stub getWire]
  if {$wire eq "NULL"} {
    error "stub [$stub getName] from [$diode getName] to [[$load getInst] getName]/[[$load getMTerm] getName] has no wire"
  }
  set net_wire [$net getWire]
  if {$net_wire eq "NULL"} {
    error "net [$net getName] has no wire"
  }
  $net_wire append $wire
  $load disconnect
  [$diode findITerm A] disconnect
  $load connect $net
  [$diode findITerm A] connect $net
  odb::dbNet_destroy $stub
  incr merged
}
note "$merged stubs merged into [llength $protected] nets"

save_stage stubs_$round.odb
set channel [open $reports/antenna_eco.txt [expr {$round == 1 ? "w" : "a"}]]
puts $channel [join $summary "\n"]
close $channel
