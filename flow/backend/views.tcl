# Lane views for the top: abstract LEF and a Liberty model for one corner

source [file join [file dirname [info script]] session.tcl]

set view_dir $pnr_dir/views
file mkdir $view_dir

# One corner per session. With several loaded, every model would get the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_corner_views [list $corner]
read_db $pnr_dir/final.odb

# write_timing_model counts the clock port's driving cell into every arc,
# so the clock ports are left undriven here. The other inputs keep theirs.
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

# The scan enable stays live, so that the model keeps the shift arcs that
# the top's shift mode times. No flow exception is added here.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
extract_corners $view_dir/hcu_lane_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
puts "wrote $view_dir/${level}_$corner.lib"

# The corner's own slack, as sign-off reads it in functional mode, with the
# shift enable's setup at 120 MHz left out once the model is written
flow_exceptions
report_corners views_$corner
report_paths views_$corner

# Abstract, once. TopMetal1 carries only the supply straps, which are pins,
# so its blockage is dropped and the top's straps can run over them.
if {$corner eq "slow"} {
  set lef_file $view_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set in_obstruction 0
  set skipping 0
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set skipping 0
    }
    if {$in_obstruction && [lindex $words 0] eq "LAYER"} {
      set skipping [expr {[lindex $words 1] eq $strap_layer}]
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "wrote $lef_file"
}
