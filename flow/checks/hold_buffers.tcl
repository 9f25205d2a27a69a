# Hold-buffer area as a share of standard-cell area

set limit_pct 10.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL  hold buffers: no database (CHECK_DB=[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}])"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# repair_timing -hold names its buffers holdN, and the lane's pin-by-pin
# hold ECO hold_eco_N (insert_buffer appends its own count). Delay cells count wherever
# they are, since only hold repair and hold ECOs place them. A plain match on
# "hold" would also take the lane's generate block hold[k] and sg13g2_sighold.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_count 0
array set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [$inst getName] /] end]
  set is_delay [string match sg13g2_dlygate* [$master getName]]
  if {[regexp {^hold(_eco_)?[0-9]+$} $leaf] || $is_delay} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    incr delay_count $is_delay
    incr hold_masters([$master getName])
  }
}

if {$cell_area == 0.0} {
  puts "FAIL  hold buffers: $::env(CHECK_DB) holds no standard cell"
  exit 1
}

foreach master [lsort [array names hold_masters]] {
  puts [format "%-22s %6d" $master $hold_masters($master)]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d instances (%d delay cells), %.1f um2 of %.1f um2 standard-cell area" \
  $hold_count $delay_count $hold_area $cell_area]
if {$share > $limit_pct} {
  puts [format "FAIL  hold buffers: %.2f%% of cell area, limit %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "PASS  hold buffers: %.2f%% of cell area, limit %.0f%%" $share $limit_pct]
