# Global routing, repair on routed parasitics and antenna repair

source [file join [file dirname [info script]] session.tcl]

open_built 7_cts.odb

set block [ord::get_db_block]
set reports $pnr_dir/reports

routing_setup

# Diodes at the inputs
# The top reaches the lane's gates through its abstract, which states no gate
# area, so the top's antenna checks can't see them. Each input gets a diode
# beside every gate that the port drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
    [$diode findITerm A] connect $net
    lassign [$load getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "$diodes port diodes"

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

# Repair on routed parasitics
estimate_parasitics -global_routing
report_corners 8_grt_before_repair

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Antennas, by the technology LEF's rules on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
set antennas [check_antennas -report_file $reports/8_grt_antennas.rpt]
puts "antenna violations after global route: $antennas"

# Corridor
# Routes that pass each bank on its east side, counted on the upright
# layers' guides that cross the bank's middle, against the corridor's tracks
set core_x2 [[$block getCoreArea] xMax]
set lines {}
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  set corridor_x1 [$box xMax]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      if {[$guide_box yMin] <= $middle && [$guide_box yMax] >= $middle
          && [$guide_box xMax] > $corridor_x1} {
        lappend layers [[$guide getLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      dict incr counts $layer
    }
  }
  set width [microns [expr {$core_x2 - $corridor_x1}]]
  set tracks [expr {int($width / 0.48)}]
  set used {}
  foreach layer {Metal2 Metal4} {
    lappend used "$layer [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]"
  }
  lappend lines [format "bank %d  corridor %.1f um (%d tracks a layer)  nets past the bank: %s" \
    [instance_index $sram bank] $width $tracks [join $used ", "]]
}
set channel [open $reports/8_grt_corridor.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# Congestion map, banks and heat only. The display settings take effect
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
