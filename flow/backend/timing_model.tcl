# Block Liberty model with the constraints' derates in its checks

# write_timing_model sets every set_timing_derate aside while it runs, so the
# model's setup and hold arcs carry data and clock delays without derates.
# The level above derates delay arcs but never checks, and the lane's input
# setup and hold came out up to 0.19 and 0.11 ns optimistic. The checks are
# therefore computed again with the derates in force and written over the
# model's values. Clock-to-output and combinational arcs are left as they
# are, because the level above applies its own derates to them.
proc write_block_model {lib_name cell_name lib_file} {
  write_timing_model -library_name $lib_name -cell_name $cell_name $lib_file
  replace_model_checks $lib_file [derated_check_margins]
}

# Each input's margin against each clock edge, found as write_timing_model
# finds it: the data delay from the pin less the clock latency, plus the
# library check, the largest over the endpoints. The data delay counts from
# the input's own port delay. Keys are {port clock_port timing_type rise|fall},
# values in seconds.
proc derated_check_margins {} {
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend clock_ports [get_name $clock] [get_full_name $source]
    }
  }
  set sources [concat {*}[dict values $clock_ports]]

  set margins [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || [$end is_output_delay]} {
          continue
        }
        # data_arrival_time adds a cycle offset between clocks of different
        # periods (25 ns from core_clk to link_clk), the path's own arrival
        # does not
        set start [lindex [get_property $end points] 0]
        set delay [expr {[[$end path] arrival] - [$start arrival]}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set check setup
          set margin [expr {$delay - $latency + [$end margin]}]
        } else {
          set check hold
          set margin [expr {$latency - $delay + [$end margin]}]
        }
        set type ${check}_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        foreach clock_port [dict get $clock_ports [get_name [$edge clock]]] {
          set key [list $name $clock_port $type $rf]
          if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

# A check that the search does not reach keeps the model's value and is
# named in the log
proc replace_model_checks {lib_file margins} {
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel

  set pin ""
  set related ""
  set type ""
  set rf ""
  set replaced 0
  set kept {}
  set used [dict create]
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> rf]} {
    } elseif {[regexp {^(setup|hold)_} $type] && [regexp {^(\s*)values\("[^"]+"\);$} $line -> indent]} {
      set key [list $pin $related $type $rf]
      if {[dict exists $margins $key]} {
        set line [format {%svalues("%.5f");} $indent [expr {[dict get $margins $key] * 1e9}]]
        dict set used $key 1
        incr replaced
      } else {
        lappend kept "$pin $type $rf"
      }
    }
    lappend result $line
  }

  set channel [open $lib_file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel

  set note [expr {[llength $kept] > 0 ? " ([join $kept {, }])" : ""}]
  puts "model checks with derates: $replaced replaced, [llength $kept] kept as written$note"
  set unused {}
  foreach key [dict keys $margins] {
    if {![dict exists $used $key]} {
      lappend unused [join $key " "]
    }
  }
  if {[llength $unused] > 0} {
    puts "warning: [llength $unused] derated checks have no arc in the model: [join [lrange $unused 0 9] {, }]"
  }
}
