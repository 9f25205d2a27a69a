# Block abstract with antenna data on its pins, for the lane's views and the hand-off

# write_abstract_lef gives the pins no antenna data, and the antenna check of
# the level above then skips every wire into the block. Each signal pin gets
# the gate area that its net reaches inside the block (ANTENNAGATEAREA) and
# the diffusion area of the cells that drive it (ANTENNADIFFAREA), summed from
# the cells' own LEF values, the largest where a cell pin gives several
# layers. Antenna diodes inside the block are not counted as diffusion: they
# may join the net only above the layer that the level above is checking.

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

# A block placed inside this one (the lane in the top) counts with the
# antenna data of its own abstract, which macro_views names.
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
          error "$master/$pin drives block pin [$bterm getName] and has no ANTENNADIFFAREA"
        }
        set diff [expr {$diff + [dict get $cell_areas $key]}]
      } elseif {[$iterm isInputSignal]} {
        set key [list $master $pin ANTENNAGATEAREA]
        if {[dict exists $cell_areas $key]} {
          set gate [expr {$gate + [dict get $cell_areas $key]}]
        } elseif {![string match sg13g2_antenna* $master]} {
          error "$master/$pin loads block pin [$bterm getName] and has no ANTENNAGATEAREA"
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
        puts "note: block pin $pin ($direction) reaches no gate and no driver"
        dict incr counts none
      }
      if {$direction eq "OUTPUT" && $diff == 0} {
        error "block output $pin has no driver with diffusion area"
      }
      set pin ""
    }
  }
  puts "antenna data: [dict get $counts gate] pins with gate area, [dict get $counts diff] with diffusion area, [dict get $counts none] with neither"
  return $result
}

# Abstract with every occupied layer blocked whole. The supply strap layer's
# blockage is dropped where no signal is routed on it (the lane), so that the
# straps of the level above can run over the block's supply pins. The top
# routes signals up to TopMetal1 and keeps that blockage.
proc write_pin_abstract {lef_file} {
  global strap_layer max_routing_layer
  set tech [ord::get_db_tech]
  set free_strap_layer [expr {[[$tech findLayer $strap_layer] getRoutingLevel] > \
    [[$tech findLayer $max_routing_layer] getRoutingLevel]}]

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
      set skipping [expr {$free_strap_layer && [lindex $words 1] eq $strap_layer}]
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

# write_timing_model counts the clock port's driving cell into every arc, so
# the clock ports are left undriven while the constraints are read. The other
# inputs keep theirs.
proc leave_clock_ports_undriven {} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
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
}
