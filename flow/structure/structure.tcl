# Structure of a level's final layout against the next release's targets

set level $::env(PNR_LEVEL)
set report_file $::env(STRUCTURE_REPORT)
set results {}

proc judge {passed text} {
  lappend ::results "[expr {$passed ? "PASS" : "FAIL"}]  $text"
}

proc note {text} {
  lappend ::results "      $text"
}

# Verdict last, then the report and the exit status
# A missed item listed in the pending file (key structure-LEVEL-ITEM, the
# item's name with dots for spaces) reads OPEN with its reason; a row under
# an item that passes fails the report, since it must be removed.
proc finish {} {
  global results level report_file
  set pending {}
  set pending_file [expr {[info exists ::env(STRUCTURE_PENDING)] ? $::env(STRUCTURE_PENDING) : "signoff/pending"}]
  if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp "^structure-$level-(\\S+)\\s+(.*)\$" $line -> key reason]} {
        dict set pending $key $reason
      }
    }
    close $channel
  }
  set judged {}
  set items 0
  set failed 0
  set open 0
  foreach line $results {
    if {[regexp {^(PASS|FAIL)  ([^:]+):} $line -> verdict item]} {
      incr items
      set key [string map {" " .} $item]
      if {[dict exists $pending $key]} {
        if {$verdict eq "FAIL"} {
          set line "OPEN  [string range $line 6 end] (pending: [dict get $pending $key])"
          incr open
        } else {
          lappend judged $line
          set line "FAIL  $item: pending row structure-$level-$key stands under an item that passes"
          incr failed
        }
        dict unset pending $key
      } else {
        incr failed [expr {$verdict eq "FAIL"}]
      }
    }
    lappend judged $line
  }
  dict for {key reason} $pending {
    lappend judged "FAIL  $key: pending row structure-$level-$key names no item of this report"
    incr failed
  }
  set results $judged
  if {$failed > 0} {
    lappend results "FAIL  structure $level: $failed of $items items miss their targets or have a stale pending row"
  } elseif {$open > 0} {
    lappend results "OPEN  structure $level: $open of $items items miss their targets, each on the pending list"
  } else {
    lappend results "PASS  structure $level: all $items items within their targets"
  }
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $results "\n"]
  close $channel
  puts [join $results "\n"]
  exit [expr {$failed > 0}]
}

# Inputs
# The report never builds a stage: a missing database or extraction fails it.
foreach name {STRUCTURE_DB STRUCTURE_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    judge 0 "inputs: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] does not exist"
    finish
  }
}

source [file join [file dirname [info script]] .. backend session.tcl]
lappend results [format "structure of %s: %s with %s, slow corner alone (capacitance x %.2f)" \
  $level $::env(STRUCTURE_DB) $::env(STRUCTURE_SPEF) [capacitance_factor slow]]

# The database and the extraction are linked into this report's own folder,
# where read_signoff_spef writes its scaled copy, and never beside the
# stage's files.
foreach {link target} [list final.odb $::env(STRUCTURE_DB) final.spef $::env(STRUCTURE_SPEF)] {
  file delete $pnr_dir/$link
  file link -symbolic $pnr_dir/$link [file normalize $target]
}
open_built final.odb {slow} $pnr_dir/final.spef
file delete $pnr_dir/final_slow.spef
set block [ord::get_db_block]

# Tie cells
# One tie per eight tied pins, rounded up for each tie cell and, in the lane,
# for each stretch between banks, since no tie net may cross a bank. A tie
# may drive no more than eight (Liberty's max_fanout).
set fanout_limit 8
if {$level eq "hcu_lane"} {
  set bank_spans [bank_spans]
  set stretches " and stretch between banks"
} else {
  set bank_spans {}
  set stretches ""
}

proc pin_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Antenna diodes on tie nets (the top's diode at every lane input) carry no
# signal and are not counted as tied pins
set diode sg13g2_antennanp
set ties 0
set tied [dict create]
set largest 0
set reach 0
foreach tie [instances_of {sg13g2_tiehi sg13g2_tielo}] {
  incr ties
  set master [[$tie getMaster] getName]
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [pin_centre $iterm] tx ty
    set fanout 0
    set loads [[$iterm getNet] getBTerms]
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne $diode} {
        lappend loads $load
      }
    }
    foreach load $loads {
      lassign [pin_centre $load] x y
      dict incr tied [list $master [region_of $y]]
      set reach [expr {max($reach, abs($x - $tx) + abs($y - $ty))}]
      incr fanout
    }
    set largest [expr {max($largest, $fanout)}]
  }
}
set tied_pins 0
set fewest 0
dict for {key pins} $tied {
  incr tied_pins $pins
  incr fewest [expr {($pins + $fanout_limit - 1) / $fanout_limit}]
}
if {$tied_pins == 0} {
  judge 0 "ties: no tied pin found"
} else {
  judge [expr {$ties <= $fewest && $largest <= $fanout_limit}] [format \
    "ties: %d tie cells for %d tied pins (%.2f pins a tie), at most %d (one per eight, rounded up for each tie cell%s), largest fanout %d of at most %d" \
    $ties $tied_pins [expr {double($tied_pins) / max($ties, 1)}] $fewest $stretches $largest $fanout_limit]
  note [format "widest reach from a tie to a tied pin %.1f um" [microns $reach]]
}

# Clock network
# Buffers and inverters from each clock port to the sinks; the clock gates
# that the walk passes through are counted apart.
lassign [clock_network] clock_nets clock_cells
set masters [dict create]
foreach inst $clock_cells {
  dict incr masters [[$inst getMaster] getName]
}
set gates [dict create]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set gates [$inst getName] 1
    }
  }
}
set cell_text [format "%d clock buffers and inverters (%s), besides %d clock gates" [llength $clock_cells] \
  [join [lmap {name count} $masters {string cat "$count $name"}] ", "] [dict size $gates]]

# Register clock pins, late arrival at the slow corner
set arrivals [dict create]
dict for {clock pairs} [clock_pin_arrivals] {
  set late [lsort -real [lmap pair $pairs {lindex $pair 0}]]
  dict set arrivals $clock [list [llength $late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [lindex $late 0] [lindex $late end]]
}
if {[dict size $arrivals] == 0} {
  judge 0 "insertion: no register clock pin found"
}

switch $level {
  hcu_lane {
    set clock_cell_limit 1000
    set mean_limit 2.2
    set spread_limit 0.45
    judge [expr {[llength $clock_cells] <= $clock_cell_limit}] "clock cells: $cell_text, at most $clock_cell_limit"
    foreach clock [lsort [dict keys $arrivals]] {
      lassign [dict get $arrivals $clock] count mean first last
      judge [expr {$mean <= $mean_limit}] [format "insertion mean %s: %.3f ns over %d registers, at most %.2f ns" \
        $clock $mean $count $mean_limit]
      judge [expr {$last - $first <= $spread_limit}] [format "insertion spread %s: %.3f ns (%.3f to %.3f ns), at most %.2f ns" \
        $clock [expr {$last - $first}] $first $last $spread_limit]
    }

    # The banks' clock pins lead their capture registers on purpose (the
    # SRAM clock lead of the clock tree stage), so they stay out of the
    # register figures.
    foreach sram [instances_of $sram_master] {
      set pins {}
      foreach iterm [$sram getITerms] {
        if {[$iterm getNet] ne "NULL" && [lsearch -exact $clock_nets [$iterm getNet]] >= 0} {
          set pin [[$iterm getMTerm] getName]
          lappend pins [format "%s %.3f ns" $pin [get_property [get_pins [$sram getName]/$pin] arrival_max_rise]]
        }
      }
      note "SRAM [$sram getName], apart from the registers: [join $pins {, }]"
    }
  }
  hcu_top {
    set branch_delay_limit 300
    set branch_delays 0
    foreach inst [$block getInsts] {
      # Release 1.2 named them branch_delay_N; the shared builder names the
      # head and lane-balance stages *_delay_N and tree_delay_N
      if {[regexp {(^|/)(branch_delay|tree_delay)_[0-9]+$|^clock_.*_delay_[0-9]+$} [$inst getName]]} {
        incr branch_delays
      }
    }
    judge [expr {$branch_delays <= $branch_delay_limit}] \
      "branch delays: $branch_delays balancing buffers (branch_delay_*, tree_delay_*, clock_*_delay_*), at most $branch_delay_limit"
    note "clock cells: $cell_text"

    # Each lane's registers see its core_clk pin plus the insertion delay
    # that the lane's slow view gives (max_clock_tree_path)
    set insertion ""
    foreach {lef libs} $macro_views {
      if {[file rootname [file tail $lef]] eq $lane_master} {
        set channel [open [dict get $libs slow]]
        set text [read $channel]
        close $channel
        set start [string first max_clock_tree_path $text [string first {pin("core_clk")} $text]]
        if {$start >= 0} {
          regexp {values\("([0-9.]+)"\)} [string range $text $start end] -> insertion
        }
      }
    }
    if {![dict exists $arrivals core_clk]} {
      judge 0 "lanes: no top register on core_clk"
    } else {
      set mean [lindex [dict get $arrivals core_clk] 1]
      note [format "top registers on core_clk: mean %.3f ns over %d registers" $mean [lindex [dict get $arrivals core_clk] 0]]
      foreach lane [instances_of $lane_master] {
        set arrival [get_property [get_pins [$lane getName]/core_clk] arrival_max_rise]
        if {$insertion eq ""} {
          note [format "%s core_clk pin %.3f ns, %+.3f ns against the top registers' mean (no insertion delay in the lane's view)" \
            [$lane getName] $arrival [expr {$arrival - $mean}]]
        } else {
          note [format "%s core_clk pin %.3f ns, its registers %.3f ns with the view's %.3f ns, %+.3f ns against the top registers' mean" \
            [$lane getName] $arrival [expr {$arrival + $insertion}] $insertion [expr {$arrival + $insertion - $mean}]]
        }
      }
    }
  }
}

finish
