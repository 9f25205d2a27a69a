# Lane views for the top: LEF once, Liberty for one corner per session

source [file join [file dirname [info script]] load.tcl]

# The SDC drives every input through a buffer. write_timing_model would count
# that buffer into every clock arc, so clock ports are left undriven here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

open_stage 5_place.odb
estimate_parasitics -placement

set abstract_dir $pnr_dir/abstract
file mkdir $abstract_dir

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $abstract_dir/${level}_$corner.lib

# The lane uses TopMetal1 only for its supply straps, which are pins. Its
# TopMetal1 blockage is dropped, so the top's straps can run over the pins.
if {$corner eq "slow"} {
  set lef_file $abstract_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set skipping 0
  set in_obstruction 0
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
    }
    if {$in_obstruction && [lindex $words 0] eq "LAYER"} {
      set skipping [expr {[lindex $words 1] eq $strap_layer}]
    }
    if {!$skipping || !$in_obstruction} {
      lappend kept $line
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
