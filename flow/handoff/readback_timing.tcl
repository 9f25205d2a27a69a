# Read-back of a level's hand-off netlists, SPEF and SDC at one corner in one mode

set level $::env(READBACK_LEVEL)
set dir $::env(READBACK_DIR)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}

# The logical netlist takes the constraints alone. The LVS netlist holds the
# antenna diodes that the SPEF names, and is timed.
set netlist $::env(READBACK_NETLIST)
read_verilog $dir/$level[dict get {logical {} lvs _lvs} $netlist].v
link_design $level
puts "$netlist ports [llength [get_ports *]] cells [llength [get_cells *]]"
foreach port [get_ports *] {
  puts "port [get_full_name $port] [get_property $port direction]"
}
foreach cell [get_cells *] {
  if {[regexp {^sg13g2_(fill|decap|antenna)} [get_property $cell ref_name]]} {
    puts "cell [get_full_name $cell] [get_property $cell ref_name]"
  }
}
if {$netlist eq "lvs"} {
  read_spef $dir/${level}_$corner.spef
}
read_sdc $dir/${level}_${mode}_$corner.sdc
read_sdc $dir/${level}_${mode}_inner.sdc
if {$netlist eq "logical"} {
  exit
}
report_parasitic_annotation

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
