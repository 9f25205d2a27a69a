# Scan flop swap, ahead of the supply grid

source [file join [file dirname [info script]] load.tcl]

open_stage 2_floorplan.odb

# scan_replace crashes on IHP once the grid is built, so the swap runs here.
scan_replace

# Every flop must now have a scan input
set plain {}
set scan 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
  } else {
    incr scan
  }
}
puts "scan flops: $scan"
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

set utilization [start_utilization [ord::get_db_block]]
puts $utilization
set channel [open $pnr_dir/reports/3_scan_utilization.rpt w]
puts $channel $utilization
close $channel
save_stage 3_scan.odb
