# Supply grid

source [file join [file dirname [info script]] load.tcl]

open_stage 3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# At the top the straps take the lanes' pitch and offset, read from lane 0's
# supply pins, so that they run exactly over those pins.
if {$level eq "hcu_top"} {
  set lane [lindex [instances_of $lane_master] 0]
  if {[$lane getOrient] ne "R0"} {
    error "[$lane getName] is not R0"
  }
  set lane_x [lindex [$lane getLocation] 0]
  set lane_height [[$lane getMaster] getHeight]
  foreach net {VDD VSS} {
    set centres($net) {}
    foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $strap_layer && [$shape getDY] == $lane_height} {
          lappend centres($net) [microns [expr {$lane_x + ([$shape xMin] + [$shape xMax]) / 2}]]
          set strap_width [microns [$shape getDX]]
        }
      }
    }
    set centres($net) [lsort -real $centres($net)]
  }
  lassign $centres(VSS) first second
  set strap_pitch [expr {$second - $first}]
  set strap_first [expr {[lindex $centres(VDD) 0] > $first ? "GROUND" : "POWER"}]
  set first [tcl::mathfunc::min [lindex $centres(VDD) 0] $first]
  set core_x1 [microns [[[ord::get_db_block] getCoreArea] xMin]]
  set strap_offset [expr {fmod($first - $core_x1, $strap_pitch)}]
  foreach other [instances_of $lane_master] {
    set shift [microns [expr {[lindex [$other getLocation] 0] - $lane_x}]]
    set error [expr {fmod($shift, $strap_pitch)}]
    if {min($error, $strap_pitch - $error) > 0.001} {
      error "[$other getName] is not on the strap pitch of [$lane getName]"
    }
  }
  puts [format "straps: pitch %.2f um, width %.2f um, offset %.2f um, %s first" \
    $strap_pitch $strap_width $strap_offset $strap_first]
}

# Cell rails and TopMetal1 straps, which are also the block's supply pins.
# The VSS straps sit half a pitch from the VDD straps.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer -starts_with $strap_first
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAMs: Metal5 across their upright Metal4 supply pins, tied up to the straps
define_pdn_grid -name sram -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset 2.0 \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

# pdngen stops the straps short of the lanes. Each lane strap is its own
# pin, so the top's strap is drawn through it and on into the halo.
if {$level eq "hcu_top"} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $strap_layer]
  set reach [dbu $macro_halo]
  foreach lane [instances_of $lane_master] {
    lassign [$lane getLocation] lane_x lane_y
    foreach net {VDD VSS} {
      set swire [lindex [[$block findNet $net] getSWires] 0]
      foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $layer || [$shape getDY] != $lane_height} {
            continue
          }
          odb::dbSBox_create $swire $layer \
            [expr {$lane_x + [$shape xMin]}] [expr {$lane_y - $reach}] \
            [expr {$lane_x + [$shape xMax]}] [expr {$lane_y + $lane_height + $reach}] STRIPE
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 4_pdn.odb
