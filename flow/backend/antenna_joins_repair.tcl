# Antenna joins, second session: repair, checks and views

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] wire_signatures.tcl]
source [file join [file dirname [info script]] low_joins.tcl]

set out_dir $::env(ECO_DIR)
set pnr_dir $out_dir
set reports $out_dir/reports
set fill_names {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set prefix $::env(ECO_PREFIX)
set diode_prefix ${prefix}_diode_

# The first session's summary goes on
set channel [open $reports/$prefix.txt]
set summary [split [string trimright [read $channel] "\n"] "\n"]
close $channel

proc note {line} {
  global summary
  lappend summary $line
  puts $line
}

set round $::env(ECO_ROUND)
set last_round 3
open_built diodes_$round.odb {slow fast}
routing_setup

# Each diode of this round and the earlier ones, from the first sessions'
# lists
set diode_lists [lsort -dictionary [glob $out_dir/diodes_*.txt]]
set listed 0
foreach file $diode_lists {
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
      incr count
    }
  }
  close $channel
  incr listed $count
  if {$file eq "$out_dir/diodes_$round.txt"} {
    set round_diodes $count
  }
}

# The router reroutes nets only at a violation, from its fourth pass on. A
# round that placed no diode changed no wire, and the router is not run.
if {$round_diodes > 0} {
  # A net that the router leaves unjoined (DRT-0206) loses its wire, the
  # joins included, and the router runs once more. Its gates are judged
  # again below.
  if {[catch {detailed_route -output_drc $reports/${prefix}_drc_$round.rpt -verbose 1} message]} {
    set channel [open $out_dir/logs/antenna_joins_repair_$round.out]
    set broken [regexp -all -inline -line {checkConnectivity break, net (\S+)} [read $channel]]
    close $channel
    set names [lsort -unique [lmap {match name} $broken {set name}]]
    if {[llength $names] == 0} {
      error $message
    }
    note "round $round: the router left [llength $names] nets unjoined ($message): [join $names {, }], routed again from their guides"
    foreach name $names {
      set broken_net [[ord::get_db_block] findNet $name]
      if {$broken_net eq "NULL"} {
        error "the router names net $name, which the database lacks"
      }
      if {[$broken_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$broken_net getWire]
      }
    }
    detailed_route -output_drc $reports/${prefix}_drc_$round.rpt -verbose 1
  }
  set violations [drt::detailed_route_num_drvs]
} else {
  set violations 0
  note "round $round placed no diode, so the router was not run"
}
set antennas [check_antennas -report_file $reports/${prefix}_antennas_$round.rpt]
note "round $round, the router's repair on the joined nets: router violations $violations, check_antennas violations $antennas"
if {$violations > 0} {
  error "router violations $violations remain"
}

# The router's own antenna repair, where its check still finds a gate: the
# fill comes out so that its diodes find room, and goes back after
if {$antennas > 0} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  detailed_route -output_drc $reports/${prefix}_drc_${round}_antennas.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  filler_placement $fill_cells
  global_connect
  set antennas [check_antennas -report_file $reports/${prefix}_antennas_$round.rpt]
  note "round $round, the router's own antenna repair: router violations $violations, check_antennas violations $antennas"
  if {$violations > 0} {
    error "router violations $violations remain"
  }
}

# Whether every diode still joins its gate below Metal3 once the router has
# been over the nets. The router may take a join up, so the targets are
# judged again below, and one that needs a diode gets a new one.
if {$listed > 0} {
  lassign [diode_joins_high $diode_lists] checked high
  note "round $round: $checked diodes checked, [llength $high] joined to their gates only above Metal2 after the router"
  foreach line $high {
    note "  $line"
  }
}

# Every target again, on the routed nets
set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach {lef libs} $macro_views {
  lappend lef_files $lef
}
read_antenna_lefs $lef_files
set targets [join_targets]
set needs [join_needs $targets]
set musts 0
foreach need $needs {
  incr musts [lindex $need 3]
}
note "round $round: of [llength $targets] targets, [llength $needs] over a ratio of $join_ratio or joining a pin or port with no diffusion after the router, $musts of them over $join_limit or at a pin or port"
foreach need $needs {
  lassign $need net gate reason must
  note "  [[$gate getInst] getName]/[[$gate getMTerm] getName] on [$net getName]: $reason[expr {$must ? {} : {, left standing}}]"
}

# A gate that check_antennas still names, a target over join_limit or at a
# pin or port, or a target whose net had a diode of this round already,
# gets a diode of its own in another round of both sessions, at most three
set channel [open $out_dir/deferred_$round.txt]
set deferred [string trim [read $channel]]
close $channel
set again [expr {$antennas > 0 || $musts > 0 || ($deferred > 0 && [llength $needs] > 0)}]
if {$again && $round >= $last_round} {
  if {$antennas > 0 || $musts > 0} {
    error "antenna violations $antennas and $musts targets in need remain after $round rounds"
  }
  note "round $round is the last, and the targets above stay as listed"
} elseif {$again} {
  set channel [open $reports/$prefix.txt w]
  puts $channel [join $summary "\n"]
  close $channel
  save_stage repaired_$round.odb
  puts "another round follows"
  exit 0
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_placement -verbose

# Nets that carry a diode of this stage, and any other whose wire differs
# from the starting one
set block [ord::get_db_block]
set diode_nets {}
set diodes 0
foreach inst [$block getInsts] {
  if {[string match "${diode_prefix}*" [$inst getName]]} {
    incr diodes
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] is on no net"
    }
    lappend diode_nets [$net getName]
  }
}
set diode_nets [lsort -unique $diode_nets]
set wires_before [read_wire_signatures $out_dir/wires_start.txt]
set moved {}
set kept 0
dict for {name signature} [wire_signatures] {
  if {[lsearch -exact -sorted $diode_nets $name] >= 0} {
    continue
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    lappend moved $name
  } else {
    incr kept
  }
}
set moved [lsort -dictionary $moved]
set touched_nets [expr {[llength $diode_nets] + [llength $moved]}]
note "nets whose wires changed $touched_nets: [llength $diode_nets] that got $diodes diodes, [llength $moved] others whose wires the first session took for a join or the repair routed again; $kept nets keep their starting wires"
if {[llength $moved] > 0} {
  note "  the others: [join $moved {, }]"
}

# The database and the DEF are written before extraction, which drops the
# router's patches from the wires
save_stage final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_names $out_dir/final.v

# The timing after is reported by a session of its own on the extraction
# (antenna_joins_timing.tcl): this session read the constraints before
# any extraction, so its port budgets count from estimated clock arrivals
extract_corners $out_dir/final.spef

set channel [open $reports/$prefix.txt w]
puts $channel [join $summary "\n"]
close $channel

# GDS, as the finishing stage streams it
set kit $::env(PDK_ROOT)/ihp-sg13g2
set klayout_tech $kit/libs.tech/klayout/tech
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set cell_layouts [list $kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach {lef libs} $macro_views {
  lappend lef_files $lef
  set name [file rootname [file tail $lef]]
  if {[info exists lane_master] && $name eq $lane_master} {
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
