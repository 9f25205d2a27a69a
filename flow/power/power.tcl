# Power by group at three corners with the workload's activity (OpenSTA, from the project root)

set level $::env(POWER_LEVEL)
set reports $::env(POWER_REPORTS)
set work $::env(POWER_WORK)
set vcd_file $::env(POWER_VCD)
set vcd_scope $::env(POWER_VCD_SCOPE)
set cells_dir [expr {[info exists ::env(CELLS_DIR)] ? $::env(CELLS_DIR) : "build/cells"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {slow typ fast}

proc fail {message} {
  puts "FAIL  power report $::level: $message"
  exit 1
}

# Inputs
# The lane's netlist and extraction always; the top's on top of them, with
# the lane's extraction read into every lane instance
set netlists [list $::env(POWER_LANE_NETLIST)]
set lane_spef $::env(POWER_LANE_SPEF)
set top_spef ""
if {$level eq "hcu_top"} {
  lappend netlists $::env(POWER_TOP_NETLIST)
  set top_spef $::env(POWER_TOP_SPEF)
}
foreach path [concat $netlists $lane_spef $top_spef $vcd_file flow/sdc/${level}_func.sdc flow/pnr/load.tcl] {
  if {$path ne "" && ![file exists $path]} {
    fail "missing $path"
  }
}
file mkdir $reports $work

# Capacitance factors as the flow scales its extraction for each corner
# (capacitance_factor in load.tcl)
set channel [open flow/pnr/load.tcl]
set flow_setup [read $channel]
close $channel
if {![regexp {set factors \{([^\}]*)\}} $flow_setup -> factors]} {
  fail "no capacitance factors in flow/pnr/load.tcl"
}
foreach corner $corners {
  if {![dict exists $factors $corner]} {
    fail "no capacitance factor for the $corner corner in flow/pnr/load.tcl"
  }
}

# Libraries
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one
# (as the level configurations do).
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
define_corners {*}$corners
foreach corner $corners {
  set cell_lib [glob -nocomplain $cells_dir/lib/sg13g2_stdcell_${corner}_*.lib]
  if {[llength $cell_lib] != 1} {
    fail "no restricted $corner Liberty under $cells_dir/lib"
  }
  read_liberty -corner $corner $cell_lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/${sram}_[dict get $sram_corners $corner].lib
  }
}

# Netlist and constraints
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $level]} {
  fail "$level does not link"
}
read_sdc flow/sdc/${level}_func.sdc
set core_period [get_property [get_clocks core_clk] period]
if {abs($core_period - 8.333) > 1e-6} {
  fail "core_clk has a period of $core_period ns in the functional constraints, not 8.333 ns"
}
set_propagated_clock [all_clocks]

# Parasitics
# Each corner reads a copy of the nominal extraction with its capacitance
# unit scaled, as read_signoff_spef does in the back end. A read_spef for a
# corner replaces that corner's parasitics, so the first read of a corner
# makes its set (named after the corner) and the lanes' reads add to it.
proc read_scaled_spef {spef_file corner factor paths} {
  global work
  set channel [open $spef_file]
  set text [read $channel]
  close $channel
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled] != 1} {
    fail "$spef_file has no '*C_UNIT 1 PF' line to scale"
  }
  set scaled_file $work/[file rootname [file tail $spef_file]]_$corner.spef
  set channel [open $scaled_file w]
  puts -nonewline $channel $scaled
  close $channel
  foreach path $paths {
    if {$path eq ""} {
      read_spef -corner $corner $scaled_file
      puts "read $spef_file for corner $corner (capacitance x $factor)"
    } else {
      read_spef -name $corner -corner $corner -path $path $scaled_file
      puts "read $spef_file into $path for corner $corner (capacitance x $factor)"
    }
  }
  file delete $scaled_file
}

set lanes {}
if {$level eq "hcu_top"} {
  set lanes [lsort [lmap lane [get_cells -filter "ref_name == hcu_lane" *] {get_full_name $lane}]]
  if {[llength $lanes] != 4} {
    fail "expected four hcu_lane instances in the top, found [llength $lanes]"
  }
}
foreach corner $corners {
  set factor [dict get $factors $corner]
  if {$level eq "hcu_top"} {
    read_scaled_spef $top_spef $corner $factor {""}
    read_scaled_spef $lane_spef $corner $factor $lanes
  } else {
    read_scaled_spef $lane_spef $corner $factor {""}
  }
}

# Activity
read_vcd -scope $vcd_scope $vcd_file
sta::redirect_string_begin
report_activity_annotation -report_annotated
set listing [sta::redirect_string_end]
set annotation [string range $listing 0 [expr {[string first "Annotated pins:" $listing] - 1}]]
foreach line [split $listing "\n"] {
  if {[regexp {^\s*vcd (.+)$} $line -> name]} {
    set from_dump($name) 1
  }
}

# Every leaf instance, each lane's apart
proc leaves {parent} {
  set found {}
  set children [$parent child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {[$child is_leaf]} {
      lappend found $child
    } else {
      lappend found {*}[leaves $child]
    }
  }
  $children finish
  return $found
}

set top_leaves {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[$child is_leaf]} {
    lappend top_leaves $child
  } elseif {[lsearch -exact $lanes [get_full_name $child]] < 0} {
    lappend top_leaves {*}[leaves $child]
  }
}
$children finish

# Clock pins: every pin on a clock network (ports, tree cells, clock gates
# and the register and SRAM clock pins). OpenSTA gives the pins on a
# clock's root net the activity of its definition whatever the dump says,
# so a pin counts as annotated when read_vcd annotated it.
proc clock_pin_counts {instances} {
  upvar #0 from_dump from_dump
  set count 0
  set annotated 0
  foreach inst $instances {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::is_clock $pin]} {
        incr count
        if {[info exists from_dump([get_full_name $pin])]} {
          incr annotated
        }
      }
    }
    $pins finish
  }
  list $count $annotated
}

set all_leaves $top_leaves
foreach lane $lanes {
  lappend all_leaves {*}[leaves [get_cells $lane]]
}
lassign [clock_pin_counts [concat [list [sta::top_instance]] $all_leaves]] clock_pins clock_annotated

# Groups
# As report_power sorts them: macros first, then cells whose every output
# is on a clock network (buffers, inverters and clock gates), then cells
# with a register, then the rest
proc instance_group {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  if {[get_property $cell is_memory] || [string match RM_IHPSG13_* [$cell name]]} {
    return macros
  }
  set outputs 0
  set clock_outputs 0
  set register 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      incr outputs
      if {[sta::is_clock $pin]} {
        incr clock_outputs
      }
    }
    if {[get_property $pin is_register_clock]} {
      set register 1
    }
  }
  $pins finish
  if {$outputs > 0 && $clock_outputs == $outputs} {
    return clock
  } elseif {$register} {
    return registers
  }
  return combinational
}

set groups {clock registers combinational macros}
if {$level eq "hcu_top"} {
  lappend groups lanes
}
set members [dict create]
foreach group $groups {
  dict set members $group {}
}
set unknown {}
foreach inst $top_leaves {
  set group [instance_group $inst]
  if {$group eq ""} {
    lappend unknown [get_full_name $inst]
  } else {
    dict lappend members $group $inst
  }
}
foreach inst $all_leaves {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unknown [get_full_name $inst]
  }
}
if {[llength $unknown] > 0} {
  fail "[llength [lsort -unique $unknown]] instances have no Liberty cell, such as [lindex $unknown 0]"
}
foreach lane $lanes {
  dict lappend members lanes [get_cells $lane]
}

# Drivers without parasitics
# The only drivers that the extraction leaves out should be those of nets
# with no load, such as the registers' unused inverted outputs.
proc parasitic_annotation {corner} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set lines [split [string trim [sta::redirect_string_end]] "\n"]
  set loaded {}
  set partial 0
  foreach line $lines {
    regexp {Found (\d+) partially} $line -> partial
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  }
  set text "[lindex $lines 0]\npartially annotated drivers $partial"
  append text "\ndrivers of a loaded net without parasitics [llength $loaded]"
  if {[llength $loaded] > 0} {
    append text ", such as [join [lrange $loaded 0 4] {, }]"
  }
  return $text
}

# Reports
set annotated_pins 0
set unannotated_pins 0
regexp -line {^vcd\s+(\d+)} $annotation -> annotated_pins
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated_pins

foreach corner $corners {
  set scene [sta::find_scene $corner]
  set channel [open $reports/power_$corner.rpt w]
  puts $channel "Power of $level at the $corner corner (OpenSTA report_power -corner $corner)"
  puts $channel "netlists: [join $netlists {, }]"
  puts $channel "parasitics: [join [concat $top_spef $lane_spef] {, }], capacitance x [dict get $factors $corner]"
  puts $channel "activity: $vcd_file, scope $vcd_scope"
  puts $channel "constraints: flow/sdc/${level}_func.sdc, clocks [join [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}] {, }]"
  puts $channel ""
  puts $channel "Activity annotation (report_activity_annotation)"
  puts $channel [string trimright $annotation]
  puts $channel [format "clock pins %d, annotated %d" $clock_pins $clock_annotated]
  puts $channel ""
  puts $channel "Parasitic annotation (report_parasitic_annotation -name $corner)"
  puts $channel [parasitic_annotation $corner]
  puts $channel ""
  puts $channel "Design (report_power -corner $corner -digits 5)"
  sta::redirect_string_begin
  report_power -corner $corner -digits 5
  puts $channel [string trimright [sta::redirect_string_end]]
  puts $channel ""

  puts $channel "Groups (W)"
  puts $channel [format "%-14s %12s %12s %12s %12s %7s" group internal switching leakage total cells]
  set ranked {}
  foreach group $groups {
    set sum {0.0 0.0 0.0 0.0}
    foreach inst [dict get $members $group] {
      set power [sta::instance_power $inst $scene]
      set sum [lmap a $sum b $power {expr {$a + $b}}]
      if {$group ne "lanes"} {
        lappend ranked [list [lindex $power 3] $group $inst]
      }
    }
    puts $channel [format "%-14s %12.5e %12.5e %12.5e %12.5e %7d" $group {*}$sum [llength [dict get $members $group]]]
  }
  puts $channel ""

  if {[llength $lanes] > 0} {
    puts $channel "Lanes (report_power -instances)"
    sta::redirect_string_begin
    report_power -corner $corner -digits 5 -instances [get_cells $lanes]
    puts $channel [string trimright [sta::redirect_string_end]]
    puts $channel ""
  }

  puts $channel "Highest instances[expr {[llength $lanes] > 0 ? " outside the lanes" : ""}] (W)"
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 19] {
    lassign $entry total group inst
    puts $channel [format "%12.5e  %-14s %-24s %s" $total $group [get_property $inst ref_name] [get_full_name $inst]]
  }
  close $channel
  puts "wrote $reports/power_$corner.rpt"
}

puts [format "power report %s: %d pins annotated from the dump, %d not; clock pins %d of %d" \
  $level $annotated_pins $unannotated_pins $clock_annotated $clock_pins]
