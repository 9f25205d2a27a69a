# Lane views for the top: abstract LEF and a Liberty model for one corner

source [file join [file dirname [info script]] session.tcl]

# make writes into a scratch folder (VIEW_DIR) and keeps only the views
# whose content changed, so that the top is not rebuilt for a new date
set view_dir $pnr_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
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
# Parasitics first, as in sign-off (open_backend, session.tcl)
extract_corners $view_dir/hcu_lane_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
puts "wrote $view_dir/${level}_$corner.lib"

# The corner's own slack, as sign-off reads it in functional mode, with the
# shift enable's setup at 120 MHz left out once the model is written
flow_exceptions
report_corners views_$corner
report_paths views_$corner

# Antenna data of the abstract's pins
# write_abstract_lef gives the pins no antenna data, and the top's antenna
# check then skips every wire into a lane. Each signal pin gets the gate
# area that its net reaches inside the lane (ANTENNAGATEAREA) and the
# diffusion area of the cells that drive it (ANTENNADIFFAREA), summed from
# the cells' own LEF values, the largest where a cell pin gives several
# layers. Antenna diodes inside the lane are not counted as diffusion: they
# may join the net only above the layer that the top is checking.
# The first two words of a LEF line, without its semicolon
proc lef_words {line} {
  if {![regexp {^\s*([^\s;]+)(?:\s+([^\s;]+))?} $line -> first second]} {
    return {"" ""}
  }
  list $first $second
}

proc cell_pin_antenna {lef_files} {
  set areas [dict create]
  foreach lef $lef_files {
    set channel [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $channel] "\n"] {
      lassign [lef_words $line] first second
      switch -- $first {
        MACRO { set macro $second }
        PIN { set pin $second }
        END {
          if {$second eq $pin} { set pin "" }
          if {$second eq $macro} { set macro "" }
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          if {$macro ne "" && $pin ne ""} {
            set key [list $macro $pin $first]
            set value $second
            if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
              dict set areas $key $value
            }
          }
        }
      }
    }
    close $channel
  }
  return $areas
}

proc pin_antenna_areas {} {
  global platform_dir macro_views
  set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
  foreach {lef libs} $macro_views {
    lappend lef_files $lef
  }
  set cell_areas [cell_pin_antenna $lef_files]
  set areas [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set key [list $master $pin ANTENNADIFFAREA]
        if {![dict exists $cell_areas $key]} {
          error "$master/$pin drives lane pin [$bterm getName] and has no ANTENNADIFFAREA"
        }
        set diff [expr {$diff + [dict get $cell_areas $key]}]
      } elseif {[$iterm isInputSignal]} {
        set key [list $master $pin ANTENNAGATEAREA]
        if {[dict exists $cell_areas $key]} {
          set gate [expr {$gate + [dict get $cell_areas $key]}]
        } elseif {![string match sg13g2_antenna* $master]} {
          error "$master/$pin loads lane pin [$bterm getName] and has no ANTENNAGATEAREA"
        }
      }
    }
    dict set areas [$bterm getName] [list [$bterm getIoType] $gate $diff]
  }
  return $areas
}

# The LEF's lines with each signal pin's antenna data after its USE line
proc add_pin_antenna {lines} {
  set areas [pin_antenna_areas]
  set result {}
  set pin ""
  set counts [dict create gate 0 diff 0 none 0]
  foreach line $lines {
    lappend result $line
    lassign [lef_words $line] first second
    if {$first eq "PIN"} {
      set pin $second
    } elseif {$first eq "USE" && $pin ne "" && [dict exists $areas $pin]} {
      lassign [dict get $areas $pin] direction gate diff
      if {$gate > 0} {
        lappend result [format "    ANTENNAGATEAREA %.4f ;" $gate]
        dict incr counts gate
      }
      if {$diff > 0} {
        lappend result [format "    ANTENNADIFFAREA %.4f ;" $diff]
        dict incr counts diff
      }
      if {$gate == 0 && $diff == 0} {
        puts "note: lane pin $pin ($direction) reaches no gate and no driver"
        dict incr counts none
      }
      if {$direction eq "OUTPUT" && $diff == 0} {
        error "lane output $pin has no driver with diffusion area"
      }
      set pin ""
    }
  }
  puts "antenna data: [dict get $counts gate] pins with gate area, [dict get $counts diff] with diffusion area, [dict get $counts none] with neither"
  return $result
}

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
  set kept [add_pin_antenna $kept]
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "wrote $lef_file"
}
