# Cells on the clock nets of a database after clock-tree synthesis

set clock_gate sg13g2_slgcp_1

# Antenna diodes carry no signal and drive nothing, so they are counted
# apart from the tree's cells
set diode sg13g2_antennanp

foreach name {CHECK_DB CLOCK_PORTS CLOCK_CELLS CELL_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  clock cells: $name is not set"
    exit 1
  }
}
foreach path [list $::env(CHECK_DB) $::env(CLOCK_CELLS) $::env(CELL_LIBERTY)] {
  if {![file exists $path]} {
    puts "FAIL  clock cells: missing $path"
    exit 1
  }
}

set channel [open $::env(CLOCK_CELLS)]
set clock_cells [split [string trim [read $channel]]]
close $channel
if {[llength $clock_cells] == 0} {
  puts "FAIL  clock cells: $::env(CLOCK_CELLS) is empty"
  exit 1
}

# Liberty tells register clock pins from other inputs
read_liberty $::env(CELL_LIBERTY)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_clock_pin {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  set pin [get_lib_pins -quiet */$name]
  expr {[llength $pin] == 1 && [get_property $pin is_clock]}
}

# Walk from each clock port to the sinks
set offenders {}
set sinks 0
set macro_sinks 0
set diodes 0
array set tree_cells {}
set visited [dict create]
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL  clock cells: no clock port $port in $::env(CHECK_DB)"
    exit 1
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] $port
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin_name [[$iterm getMTerm] getName]
      set through 0
      if {[$master isBlock]} {
        incr macro_sinks
      } elseif {$master_name eq $diode} {
        incr diodes
      } elseif {$master_name eq $clock_gate && $pin_name eq "CLK"} {
        incr tree_cells($master_name)
        set through 1
      } elseif {$master_name in $clock_cells} {
        incr tree_cells($master_name)
        set through 1
      } elseif {[is_clock_pin $iterm]} {
        incr sinks
      } else {
        lappend offenders "[$inst getName] ($master_name) pin $pin_name on [$net getName] from $port"
        # Walk on through a combinational offender so that the cells behind it are seen too
        set through 1
        foreach other [$inst getITerms] {
          if {[is_clock_pin $other]} {
            set through 0
          }
        }
      }
      if {$through} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
}

# Report
set tree_total 0
foreach master [lsort [array names tree_cells]] {
  puts [format "%-22s %6d" $master $tree_cells($master)]
  incr tree_total $tree_cells($master)
}
puts "clock nets: [dict size $visited] from [llength $::env(CLOCK_PORTS)] ports, $sinks register clock pins, $macro_sinks macro or partition clock pins, $diodes antenna diodes"
foreach offender $offenders {
  puts "offender: $offender"
}

set buffers [expr {$tree_total - ([info exists tree_cells($clock_gate)] ? $tree_cells($clock_gate) : 0)}]
if {[llength $offenders] > 0} {
  puts "FAIL  clock cells: [llength $offenders] cells on clock nets are neither a buffer or inverter of drive 4 and up nor $clock_gate"
  exit 1
}
if {$buffers == 0} {
  puts "FAIL  clock cells: no clock buffer or inverter found, so this database is from before clock-tree synthesis"
  exit 1
}
if {$sinks + $macro_sinks == 0} {
  puts "FAIL  clock cells: no clock pin reached from $::env(CLOCK_PORTS)"
  exit 1
}
puts "PASS  clock cells: $tree_total cells on clock nets, all drive 4 and up or $clock_gate"
