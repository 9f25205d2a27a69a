# Channels between the lanes and the top's outline, on the top's placed database

set lane_master hcu_lane
set channel_max 40.0
set outline_ratio 1.6
set outline_tolerance 0.01

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL  channels: no database (CHECK_DB=[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}])"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set box [$inst getBBox]
    lappend lanes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lanes [lsort -dictionary -index 0 $lanes]
if {[llength $lanes] < 2} {
  puts "FAIL  channels: [llength $lanes] instances of $lane_master in $::env(CHECK_DB), so there is no channel to measure"
  exit 1
}

# Each lane's nearest neighbour to the east and to the north, among the
# lanes that face it across the gap
set channels 0
foreach lane $lanes {
  lassign $lane name x1 y1 x2 y2
  set east {}
  set north {}
  foreach other $lanes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$other_name eq $name} {
      continue
    }
    if {$ox1 >= $x2 && $oy1 < $y2 && $oy2 > $y1 && ($east eq "" || $ox1 < [lindex $east 1])} {
      set east [list $other_name $ox1]
    }
    if {$oy1 >= $y2 && $ox1 < $x2 && $ox2 > $x1 && ($north eq "" || $oy1 < [lindex $north 1])} {
      set north [list $other_name $oy1]
    }
  }
  foreach {neighbour edge side} [list $east $x2 east $north $y2 north] {
    if {$neighbour eq ""} {
      continue
    }
    incr channels
    set width [expr {([lindex $neighbour 1] - $edge) / $units}]
    set verdict PASS
    if {$width > $channel_max} {
      set verdict FAIL
      incr failures
    }
    puts [format "%s  channel %s to %s (%s): %.2f um, at most %.0f um" \
      $verdict $name [lindex $neighbour 0] $side $width $channel_max]
  }
}
if {$channels == 0} {
  puts "FAIL  channels: no two $lane_master instances face each other"
  incr failures
}

# Outline
set die [$block getDieArea]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
set ratio [expr {$width / $height}]
set verdict PASS
if {abs($ratio / $outline_ratio - 1.0) > $outline_tolerance} {
  set verdict FAIL
  incr failures
}
puts [format "%s  outline %.2f x %.2f um, %.4f:1, planned %.1f:1 within %.0f%%" \
  $verdict $width $height $ratio $outline_ratio [expr {100 * $outline_tolerance}]]

if {$failures > 0} {
  puts "FAIL  channels: $failures failed"
  exit 1
}
puts "PASS  channels: $channels channels and the outline"
