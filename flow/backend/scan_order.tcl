# Scan chain procs shared by the top's stitching

# Clock port of a flop, traced back through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an unconnected clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      if {$inverted} {
        error "[[$iterm getInst] getName] runs on an inverted clock"
      }
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* {set input CLK}
      sg13g2_buf_* {set input A}
      sg13g2_inv_* {
        set input A
        set inverted [expr {!$inverted}]
      }
      default {error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"}
    }
    set net [[$inst findITerm $input] getNet]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Row bands visited west to east and back, like a snake
proc snake_order {flops band_height from_north} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set band [expr {int(floor($y / $band_height))}]
    if {$from_north} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $x $flop]
  }
  set ordered {}
  set bands {}
  foreach item [lsort -integer -index 0 $keyed] {
    dict lappend bands [lindex $item 0] $item
  }
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set items [lsort -real -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set items [lreverse $items]
    }
    foreach item $items {
      lappend ordered [lindex $item 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc chain_length {flops} {
  set length 0.0
  set previous [location [lindex $flops 0]]
  foreach flop [lrange $flops 1 end] {
    set here [location $flop]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  return $length
}
