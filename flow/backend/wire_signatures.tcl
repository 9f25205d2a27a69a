# Each routed net's wire, entry by entry (operation and data), to find the
# nets whose wires a stage changed. Used by the two sessions of the antenna joins.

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

# One line a net: its name, a tab, its entries
proc write_wire_signatures {file} {
  set channel [open $file w]
  dict for {name entries} [wire_signatures] {
    puts $channel "$name\t$entries"
  }
  close $channel
}

proc read_wire_signatures {file} {
  set signatures [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set tab [string first "\t" $line]
    if {$tab < 1} {
      error "$file: a line without a net name: [string range $line 0 60]"
    }
    dict set signatures [string range $line 0 [expr {$tab - 1}]] [string range $line [expr {$tab + 1}] end]
  }
  close $channel
  if {[dict size $signatures] == 0} {
    error "$file holds no wire"
  }
  return $signatures
}
