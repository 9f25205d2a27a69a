# Read-back of a level's hand-off Liberty at one corner, timed alone with the
# hand-off constraints of one mode

set level $::env(READBACK_LEVEL)
set dir $::env(READBACK_DIR)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)

# The kit's cells are read for the ports' driving cell
read_liberty $::env(READBACK_CELL_LIB)
read_liberty $dir/${level}_$corner.lib

set cell [get_lib_cells ${level}_$corner/$level]
foreach pin [get_lib_pins -of_objects $cell] {
  puts "libpin [get_name $pin] [get_property $pin direction]"
}
foreach arc_set [$cell timing_arc_sets] {
  set ends {}
  foreach port [list [$arc_set from] [$arc_set to]] {
    lappend ends [expr {$port eq "NULL" ? "-" : [$port name]}]
  }
  puts "arc [join $ends { }] [string map {{ } _} [$arc_set role]]"
}

# The block as the only instance of a wrapper with the same ports
read_verilog $::env(READBACK_WRAPPER)
link_design ${level}_model
read_sdc $dir/${level}_${mode}_$corner.sdc

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clock_ports} {
    continue
  }
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -[expr {$direction eq "input" ? "from" : "to"}] $port -group_path_count 1]
    if {[llength $ends] > 0} {
      puts [format "slack %s %s %.4f" $name $side [get_property [lindex $ends 0] slack]]
    }
  }
}
