# Antenna ECO on the released top (release 1.1)
#
# Reads the top's final database (final.odb, with fill) and the second
# ECO's extraction, and writes a new final database, DEF, netlist, SPEF,
# GDS and picture into a folder of its own (ECO_DIR). The released
# databases are left as they are.
#
# Why: a lane's output pins lie on Metal3 and above inside the lane, so a
# gate of the top on a lane-driven net is joined to the lane's driver only
# once a higher metal is made; until then the top's own Metal2 wire
# charges the gate unprotected. The top's global-route stage put a diode
# beside every gate that a lane drove then, but the ECO stages after it add
# gates (hold buffers among them) without one. Sign-off's antenna check
# counts the lane's output pins' diffusion area from its LEF, and so does
# the router's repair, so neither sees these gates; the stricter copy of
# the kit's antenna deck (flow/checks/strict_antenna.sh) does.
#
# What it does, found by query on the database:
# - every input pin of a standard cell on a net that a lane's output pin
#   drives, with no antenna diode on its net within diode_reach of it,
#   gets an sg13g2_antennanp;
# - a diode goes where fill cells lie, next to the gate: the fill cells
#   under it are removed, and where they were wider than the diode the rest
#   is filled again. A place that the fill cells cover exactly is taken
#   before a nearer one that needs new fill. No other cell is moved,
#   resized or removed;
# - the wires of the nets that got a diode are destroyed and routed again
#   (incremental global route, then detailed route); where check_antennas
#   then reports a net, its gates get diodes the same way and the round is
#   repeated, up to three times;
# - timing is reported before and after at sign-off's corner capacitance.
#
# A metal-only repair (a jump to a higher layer just ahead of each gate)
# would keep the base layers, but the router makes jumps only where its own
# antenna check fails, and that check counts the lane's output diffusion
# and passes these nets. The diodes replace fill cells only, and so change
# no logic cell's place.

source [file join [file dirname [info script]] session.tcl]

set start_dir $pnr_dir
set out_dir $::env(ECO_DIR)
file mkdir $out_dir/reports
set diode_reach 10.0
set search_reach {10.0 20.0 40.0}

open_built final.odb {slow fast} $start_dir/10_eco.spef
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

worst_slacks "before"
report_corners antenna_eco_before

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
  set name "antenna_eco_diode_$diodes_placed"
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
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
      set fill [odb::dbInst_create $block $master "antenna_eco_fill_$fills_added"]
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

# Reroutes the nets' wires after their diodes are placed
proc reroute {nets round} {
  global reports
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/antenna_eco_drc_$round.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/antenna_eco_antennas_$round.rpt]
  note "round $round: [llength $nets] nets rerouted, router violations $violations, check_antennas violations $antennas"
  return [list $violations $antennas]
}

# Nets that a check_antennas report names
proc reported_nets {report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "$report names net $name, which the database lacks"
      }
      lappend nets $net
    }
  }
  close $channel
  return $nets
}

# Each routed net's wire, entry by entry (operation and data), to find the
# nets whose wires the stage changed
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set entries {}
      set count [$wire length]
      for {set i 0} {$i < $count} {incr i} {
        lappend entries [$wire getOpcode $i] [$wire getData $i]
      }
      dict set signatures [$net getName] $entries
    }
  }
  return $signatures
}
set wires_before [wire_signatures]

routing_setup
global_route -start_incremental
set rerouted [protect $lane_nets "lane-driven nets"]
set all_rerouted $rerouted
lassign [reroute $rerouted 1] violations antennas
set round 1
# Nets that check_antennas still reports get diodes in turn; with none, a
# round is a plain detailed route against the router's own violations
while {($antennas > 0 || $violations > 0) && $round < 4} {
  incr round
  global_route -start_incremental
  set more [protect [reported_nets $reports/antenna_eco_antennas_[expr {$round - 1}].rpt] \
    "round $round, nets that check_antennas reports"]
  set all_rerouted [lsort -unique [concat $all_rerouted $more]]
  lassign [reroute $more $round] violations antennas
}
if {$violations > 0 || $antennas > 0} {
  error "router violations $violations and antenna violations $antennas remain after $round rounds"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_placement -verbose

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
# Nets that the stage rerouted: those it gave diodes, and any other whose
# wire the detailed router changed to make room beside a new diode
set diode_nets [lmap net $all_rerouted {$net getName}]
set moved {}
set wires_after [wire_signatures]
dict for {name signature} $wires_after {
  if {[lsearch -exact $diode_nets $name] < 0
      && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature)} {
    lappend moved $name
  }
}
set moved [lsort -dictionary $moved]
set touched_nets [expr {[llength $diode_nets] + [llength $moved]}]
note "nets rerouted $touched_nets: [llength $diode_nets] given diodes, [llength $moved] others whose wires the router changed"
if {[llength $moved] > 0} {
  note "  the others: [join $moved {, }]"
}

# The database and the DEF are written before extraction, which drops the
# router's patches from the wires
save_stage final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_names $out_dir/final.v

extract_corners $out_dir/final.spef
worst_slacks "after"
report_corners antenna_eco_after
report_paths antenna_eco_after

set channel [open $reports/antenna_eco.txt w]
puts $channel [join $summary "\n"]
close $channel

# The ECO's own bound for sign-off's frozen check: no net rerouted but
# those that this stage changed. signoff/hcu_top_antenna.toml includes this
# file.
set channel [open $out_dir/goals.toml w]
puts $channel "# Written by flow/backend/top_antenna_eco.tcl: the nets whose wires this ECO"
puts $channel "# changed (given diodes and rerouted, or moved by the router beside a new"
puts $channel "# diode), as a bound on sign-off's own count of rerouted nets"
puts $channel "\[\[goal\]\]"
puts $channel "figure = \"nets_rerouted\""
puts $channel "max = $touched_nets"
close $channel

# GDS, as the finishing stage streams it. These lines repeat finish.tcl's:
# finish.tcl is an input of release 1.0's finished databases at both levels,
# and moving its GDS step into a shared procedure would remake them.
set kit $::env(PDK_ROOT)/ihp-sg13g2
set klayout_tech $kit/libs.tech/klayout/tech
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set cell_layouts [list $kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach {lef libs} $macro_views {
  lappend lef_files $lef
  set name [file rootname [file tail $lef]]
  if {$name eq $lane_master} {
    lappend cell_layouts $::env(LANE_GDS)
  } else {
    lappend cell_layouts $sram_dir/gds/$name.gds
  }
}
exec klayout -zz -r $backend_dir/gds.py \
  -rd design=$level \
  -rd def_file=$out_dir/final.def \
  -rd gds_file=$out_dir/final.gds \
  -rd image_file=$out_dir/$level.png \
  -rd layer_map=$klayout_tech/sg13g2.map \
  -rd layer_properties=$klayout_tech/sg13g2.lyp \
  -rd lef_files=[join $lef_files " "] \
  -rd cell_layouts=[join $cell_layouts " "] \
  >@ stdout 2>@ stderr
