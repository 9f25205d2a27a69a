# Set aside: the stub form of the top's antenna ECO (flow/backend/top_antenna_eco_repair.tcl as at
# 41428da, R21), which the current layout no longer uses. It runs at 41428da,
# with that commit's flow/backend and flow/backend.mk; outside the build and CI.

# Antenna ECO on the released top, second session: repair, checks and views

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] wire_signatures.tcl]

set out_dir $::env(ECO_DIR)
set pnr_dir $out_dir
set reports $out_dir/reports
set fill_names {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_prefix antenna_eco_diode_

# The first session's summary goes on
set channel [open $reports/antenna_eco.txt]
set summary [split [string trimright [read $channel] "\n"] "\n"]
close $channel

proc note {line} {
  global summary
  lappend summary $line
  puts $line
}

set round $::env(ECO_ROUND)
set last_round 3
open_built stubs_$round.odb {slow fast}
routing_setup

# A session of its own, because a second router run in the stubs' session
# does not see the merge. The router reroutes nets only at a violation,
# from its fourth pass on.
detailed_route -output_drc $reports/antenna_eco_drc_$round.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna_eco_antennas_$round.rpt]
note "round $round, repair on the merged nets: router violations $violations, check_antennas violations $antennas"
if {$violations > 0} {
  error "router violations $violations remain"
}
# A gate that check_antennas still names gets a diode of its own in another
# round of both sessions, at most three
if {$antennas > 0} {
  set channel [open $reports/antenna_eco.txt w]
  puts $channel [join $summary "\n"]
  close $channel
  if {$round >= $last_round} {
    error "antenna violations $antennas remain after $round rounds"
  }
  save_stage repaired_$round.odb
  puts "another round follows"
  exit 0
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_placement -verbose

# Nets that carry a diode of this stage, and any other whose wire differs
# from the released one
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
note "nets whose wires changed $touched_nets: [llength $diode_nets] that got $diodes diodes, [llength $moved] others that the repair routed again where a stub broke a rule; $kept nets keep their released wires"
if {[llength $moved] > 0} {
  note "  the others: [join $moved {, }]"
}

# The database and the DEF are written before extraction, which drops the
# router's patches from the wires
save_stage final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_names $out_dir/final.v

# The timing after is reported by a session of its own on the extraction
# (top_antenna_eco_timing.tcl): this session read the constraints before
# any extraction, so its port budgets count from estimated clock arrivals
extract_corners $out_dir/final.spef

set channel [open $reports/antenna_eco.txt w]
puts $channel [join $summary "\n"]
close $channel

# The ECO's own bound for sign-off's frozen check: no net rerouted but
# those whose wires this stage changed. signoff/hcu_top_antenna.toml
# includes this file.
set channel [open $out_dir/goals.toml w]
puts $channel "# Written by flow/backend/top_antenna_eco_repair.tcl: the nets whose wires the"
puts $channel "# antenna ECO changed (given diodes, or routed again by the repair where a"
puts $channel "# stub broke a rule), as a bound on sign-off's own count of rerouted nets"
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
