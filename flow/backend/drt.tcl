# Detailed routing and antenna repair

source [file join [file dirname [info script]] session.tcl]

open_built 8_grt.odb

set reports $pnr_dir/reports
set drc_report $reports/9_drt_drc.rpt

# The layers of global routing. Metal1 serves pin access only.
routing_setup

proc route {} {
  global drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  drt::detailed_route_num_drvs
}

set violations [route]
puts "router violations: $violations"

# Antennas
# Each round of diodes needs another routing pass, so the rounds are few.
# The first round runs whatever check_antennas says, with a margin of 20%,
# so that no gate is left near the limit.
proc diode_count {} {
  llength [instances_of sg13g2_antennanp]
}
set rounds 0
set diodes [diode_count]
repair_antennas sg13g2_antennanp -ratio_margin 20
if {[diode_count] > $diodes} {
  puts "margin round: [expr {[diode_count] - $diodes}] diodes"
  set violations [route]
  incr rounds
}
set antennas [check_antennas -report_file $reports/9_drt_antennas.rpt]
while {$antennas > 0 && $rounds < 4} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  set violations [route]
  set antennas [check_antennas -report_file $reports/9_drt_antennas.rpt]
  incr rounds
}

set channel [open $reports/9_drt_route.rpt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas after $rounds repair rounds"
close $channel
puts "router violations $violations, antenna violations $antennas after $rounds repair rounds"

if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage 9_drt.odb

# Timing on extracted parasitics. The database is saved first, because
# extraction drops the router's patches.
extract_corners $pnr_dir/9_drt.spef
report_corners 9_drt
report_paths 9_drt
report_clock_tree 9_drt
