# Top global routing, repair on routed parasitics and antenna repair

source [file join [file dirname [info script]] session.tcl]

open_built 7_cts.odb

set block [ord::get_db_block]
set reports $pnr_dir/reports

routing_setup
# The merge logic beside lanes 2 and 3 overflowed Metal3 and Metal5 by 193
# gcells at the lane's derating (0.3 and 0.1), so the top gives both more.
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal5 0.05

# Diodes at the lanes' edges
# Each lane input gets a diode beside its pin, and each gate that a lane
# output drives gets one beside it. They were added while the lane's
# abstract stated no antenna data, when the antenna checks could see neither
# the gates behind a lane input nor the lane's drivers. The abstract now
# gives each pin's gate and diffusion area from the lane's own cells
# (views.tcl), which the flow's repair and sign-off's antenna check count;
# the diodes are kept, since a wire into a lane is then protected however
# long the top routes it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "lane_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach lane [instances_of $lane_master] {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [string match *_clk [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lassign [inside_core [$box xMin] [$box yMax] sg13g2_antennanp] x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "$diodes lane diodes"

# Diodes at the top's inputs
# The chip's wire beyond an input port adds to the gates that the port
# drives, as the top's does at a lane input. Each gets a diode beside it,
# as the lane's inputs do.
set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set diode [odb::dbInst_create $block $diode_master "port_diode_$port_diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr port_diodes
  }
}
puts "$port_diodes port diodes"

# Diodes at the SRAMs' inputs
# The bank's own wire behind an input pin takes up to 41% of the antenna
# limit, which check_antennas does not count. Each input that logic drives
# gets a diode in line with its pin, so that the pin's Metal2 reaches it.
# Clock pins are left out, and so are tied pins: the tie beside them is
# their diffusion.
set sram_diodes 0
foreach sram [instances_of $sram_master] {
  set sram_box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}
        || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$box yMax]} {
      set y [expr {[$sram_box yMin] - [$diode_master getHeight]}]
    } else {
      set y [$sram_box yMax]
    }
    lassign [inside_core [expr {[$box xCenter] - [$diode_master getWidth] / 2}] $y sg13g2_antennanp] x y
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$sram_diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr sram_diodes
  }
}
puts "$sram_diodes SRAM input diodes"
global_connect
detailed_placement

# Clock nets without non-default rules
# The tree's nets came with double spacing, and with some 3,000 of them the
# router spent its rounds taking the rule off one congested net at a time.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setNonDefaultRule NULL
  }
}

# Global route
# The router stops on any overflow that it can't resolve, after writing its
# congestion report. The database is then kept for a look at the hot spots.
set congestion_report $reports/8_grt_congestion.rpt
file delete -force $congestion_report
pin_access
if {[catch {global_route -congestion_iterations 50 \
    -congestion_report_file $congestion_report -verbose} message]} {
  save_stage 8_grt_overflow.odb
  error "global route overflows: $message"
}

# Repair on routed parasitics. The port budgets are set again on them
# (hcu_top_func.sdc): read with the database, they counted from a register
# picked without wires, up to 0.6 ns from the one picked with them.
estimate_parasitics -global_routing
::hcu_top_port_budgets
report_corners 8_grt_before_repair

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
::hcu_top_port_budgets
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Antennas, by the technology LEF's rules on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
set antennas [check_antennas -report_file $reports/8_grt_antennas.rpt]
puts "antenna violations after global route: $antennas"

# Congestion map, macros and heat only. The display settings take effect
# only inside the viewer, which runs here without a window.
gui::show [join [list \
  {foreach group {Layers/* Nets/* Instances/* {Shape Types/*} Misc/*} {
     gui::set_display_controls $group visible false
   }} \
  {gui::set_display_controls "Instances/Macro" visible true} \
  {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
  {gui::fit} \
  "save_image -width 600 $reports/8_grt_congestion.png"] "\n"] false

estimate_parasitics -global_routing
report_corners 8_grt
report_paths 8_grt
report_clock_tree 8_grt
save_stage 8_grt.odb
