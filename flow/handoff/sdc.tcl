# Hand-off constraints of one level in one mode at one corner

source [file join [file dirname [info script]] .. backend session.tcl]

# Sign-off reads the functional constraints with scan_en held at 0. The
# back end's session releases it for hold repair, so it is held again here.
unset ::env(SDC_SCAN_EN_FREE)
unset ::env(SDC_TEST_MODE_FREE)

set out_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc_file flow/sdc/${level}_$mode.sdc
set spef_file $out_dir/${level}_$corner.spef

# The constraints as sign-off reads them
# One corner, the corner's parasitics ahead of the constraints and again
# after them, the tree as built
read_corner_views [list $corner]
read_db $pnr_dir/final.odb
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef_file

set resolved_file $out_dir/work/${level}_${mode}_$corner.resolved.sdc
write_sdc -no_timestamp -digits 6 $resolved_file

# The timer's own constraints, read back as a list of commands. Objects come
# back as {@kind names}.
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} "return \[list @$kind \[lindex \$args end\]\]"]
}
$reader eval {
  set commands {}
  proc current_design {args} {}
  proc unknown {args} { lappend ::commands $args; return }
}
set channel [open $resolved_file]
$reader eval [read $channel]
close $channel
set commands [$reader eval {set commands}]
interp delete $reader

proc is_object {word} {
  expr {[llength $word] == 2 && [lindex $word 0] in {@ports @pins @clocks @cells @nets @lib_cells @lib_pins}}
}

# A word that holds objects: {kind names} pairs, or nothing
proc word_objects {word} {
  if {[is_object $word]} {
    return [list $word]
  }
  if {[llength $word] < 1} {
    return {}
  }
  foreach item $word {
    if {![is_object $item]} {
      return {}
    }
  }
  return $word
}

proc sdc_object_list {objects} {
  set names [dict create]
  foreach object $objects {
    lassign $object kind name
    dict lappend names [string range $kind 1 end] $name
  }
  set words {}
  dict for {kind list} $names {
    lappend words "\[get_$kind [sdc_names $list]\]"
  }
  if {[llength $words] == 1} {
    return [lindex $words 0]
  }
  return "\[list [join $words { }]\]"
}

# Names in braces, wrapped at about 90 characters
proc sdc_names {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 88} {
      lappend lines $line
      set line ""
    }
    set line [string trim "$line $name"]
  }
  lappend lines $line
  if {[llength $lines] == 1} {
    return "{[lindex $lines 0]}"
  }
  return "{\n  [join $lines "\n  "]\n}"
}

proc sdc_command {command} {
  set words {}
  foreach word $command {
    set objects [word_objects $word]
    if {[llength $objects] > 0} {
      lappend words [sdc_object_list $objects]
    } elseif {[llength $word] > 1} {
      lappend words "{$word}"
    } else {
      lappend words $word
    }
  }
  join $words " "
}

proc inner_objects {command} {
  foreach word $command {
    foreach object [word_objects $word] {
      if {[lindex $object 0] ni {@ports @clocks}} {
        return 1
      }
    }
  }
  return 0
}

# Commands by section
set sections [dict create]
set port_delays {}
set sections_of {
  create_clock clocks create_generated_clock clocks set_clock_uncertainty clocks
  set_propagated_clock clocks set_clock_latency clocks set_clock_transition clocks
  set_timing_derate derates
  set_case_analysis cases set_logic_zero cases set_logic_one cases
  set_driving_cell ports set_load ports set_input_transition ports set_drive ports
  set_max_transition limits set_max_capacitance limits set_max_fanout limits
  set_false_path exceptions set_max_delay exceptions set_min_delay exceptions
  set_multicycle_path exceptions set_disable_timing exceptions set_clock_groups exceptions
  set_input_delay delays set_output_delay delays
}
foreach command $commands {
  set name [lindex $command 0]
  if {![dict exists $sections_of $name]} {
    error "$resolved_file: no hand-off section for $name"
  }
  set section [dict get $sections_of $name]
  if {$section eq "delays"} {
    lappend port_delays $command
  } elseif {$section eq "exceptions" && [inner_objects $command]} {
    dict lappend sections inner [sdc_command $command]
  } else {
    dict lappend sections $section $command
  }
}

# Port drive, loads and case values come one port a line. They are merged
# into one command for each value.
proc merge_by_value {commands} {
  set merged [dict create]
  foreach command $commands {
    set objects [word_objects [lindex $command end]]
    dict lappend merged [lrange $command 0 end-1] {*}$objects
  }
  set lines {}
  dict for {head objects} $merged {
    lappend lines [sdc_command [concat $head [list $objects]]]
  }
  return $lines
}

# Port budgets as plain numbers
# A delay with a reference pin counts from the clock's arrival at that pin:
# its late arrival for a -max delay and its early one for a -min delay, as
# the timer reads it. The number is the budget plus that arrival for an
# input, and the budget less it for an output, from the clock's edge at its
# port.
set groups [dict create]
set port_clocks [dict create]
set references [dict create]
foreach command $port_delays {
  set name [lindex $command 0]
  set value [lindex $command 1]
  set clock ""
  set reference ""
  set sides {}
  set ports {}
  set rest [lrange $command 2 end]
  while {[llength $rest] > 0} {
    set rest [lassign $rest word]
    switch -- $word {
      -clock { set rest [lassign $rest object]; set clock [lindex [word_objects $object] 0 1] }
      -reference_pin { set rest [lassign $rest object]; set reference [lindex [word_objects $object] 0 1] }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay {}
      default {
        set ports [word_objects $word]
        if {[llength $ports] == 0} {
          error "$resolved_file: $name with $word, which the hand-off does not resolve"
        }
      }
    }
  }
  if {$clock eq ""} {
    error "$resolved_file: $name without a clock"
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  foreach port $ports {
    dict set port_clocks [lindex $port 1] $clock 1
  }
  foreach side $sides {
    set offset 0.0
    if {$reference ne ""} {
      set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
      set offset [expr {[get_property [get_pins $reference] arrival_${side}_rise] - $edge}]
      dict set references $clock $reference $side $offset
    }
    set number [expr {$name eq "set_input_delay" ? $value + $offset : $value - $offset}]
    dict lappend groups [list $clock $name $side [format %.4f $number] [format %.4f $value]] {*}$ports
  }
}

set mode_words {func "functional mode" shift "scan shift mode"}
set header "# $level hand-off constraints, [dict get $mode_words $mode], $corner corner"
set lines [list $header "" "set_units -time ns -capacitance pF" ""]

lappend lines "# Clocks"
foreach command [dict get $sections clocks] {
  lappend lines [sdc_command $command]
}
if {[dict exists $sections derates]} {
  lappend lines "" "# On-chip variation"
  foreach command [dict get $sections derates] {
    lappend lines [sdc_command $command]
  }
}
if {[dict exists $sections cases]} {
  lappend lines "" "# Test controls"
  lappend lines {*}[merge_by_value [dict get $sections cases]]
}
lappend lines "" "# Port drive and load"
lappend lines {*}[merge_by_value [dict get $sections ports]]
if {[dict exists $sections limits]} {
  lappend lines "" "# Design limits"
  lappend lines {*}[merge_by_value [dict get $sections limits]]
}

lappend lines "" "# Port budgets"
lappend lines "# Every delay counts from the clock's edge at its port, with the tree as"
lappend lines "# built. The flow's budgets count from the register nearest the mean clock"
lappend lines "# arrival instead. Each number below is that budget plus the register's"
lappend lines "# clock arrival at the $corner corner for an input, and the budget less it for"
lappend lines "# an output, late for -max and early for -min."
foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  lappend lines ""
  if {[dict exists $references $clock]} {
    dict for {reference sides} [dict get $references $clock] {
      lappend lines "# $clock, counted from $reference"
      lappend lines [format "# (clock arrival %.4f ns late and %.4f ns early, mean over %s's registers %.4f ns)" \
        [dict get $sides max] [dict get $sides min] $clock [mean_clock_arrival $clock]]
    }
  } else {
    lappend lines "# $clock, from the clock's edge"
  }
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key group_clock name side number value
    if {$group_clock ne $clock} {
      continue
    }
    set ports [dict get $groups $key]
    set add ""
    foreach port $ports {
      if {[dict size [dict get $port_clocks [lindex $port 1]]] > 1} {
        set add " -add_delay"
      }
    }
    set direction [expr {$name eq "set_input_delay" ? "plus" : "less"}]
    set arrival [expr {$side eq "max" ? "late" : "early"}]
    if {abs($number - $value) < 1e-6} {
      lappend lines "# budget $value ns"
    } else {
      lappend lines [format "# budget %s ns %s the %s arrival %.4f ns" $value $direction $arrival [expr {abs($number - $value)}]]
    }
    lappend lines "$name $number -clock $clock -$side$add [sdc_object_list $ports]"
  }
}

if {[dict exists $sections exceptions]} {
  lappend lines "" "# Exceptions at the ports"
  foreach command [dict get $sections exceptions] {
    lappend lines [sdc_command $command]
  }
}

set sdc_out $out_dir/${level}_${mode}_$corner.sdc
set channel [open $sdc_out w]
puts $channel [join $lines "\n"]
close $channel
puts "wrote $sdc_out"

# Exceptions on pins inside the block, for timing its netlist. They name no
# port and carry no number that depends on the corner.
set inner_lines [list "# $level hand-off constraints, [dict get $mode_words $mode], exceptions inside the block" \
  "# Read after a corner's constraints when timing the block's netlist." ""]
if {[dict exists $sections inner]} {
  lappend inner_lines {*}[dict get $sections inner]
}
set inner_out $out_dir/${level}_${mode}_inner.sdc
set channel [open $inner_out w]
puts $channel [join $inner_lines "\n"]
close $channel
puts "wrote $inner_out"

# Port paths as sign-off times them, for the read-back to compare with the
# hand-off constraints
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open $out_dir/work/${level}_${mode}_${corner}_ports.txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clock_ports} {
    continue
  }
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -[expr {$direction eq "input" ? "from" : "to"}] $port -group_path_count 1]
    if {[llength $ends] > 0} {
      puts $channel [format "%s %s %.4f" $name $side [get_property [lindex $ends 0] slack]]
    }
  }
}
close $channel
