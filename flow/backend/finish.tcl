# Fill, final database, DEF, netlist and GDS, from the ECO's database

source [file join [file dirname [info script]] session.tcl]

# The last ECO's database: 10_eco (the top) or 11_hold (the lane). The
# filled database goes to the antenna joins (FINISH_TO), which write the
# final views themselves.
set from 10_eco
if {[info exists ::env(FINISH_FROM)]} {
  set from $::env(FINISH_FROM)
}
set to final
if {[info exists ::env(FINISH_TO)]} {
  set to $::env(FINISH_TO)
}
open_built $from.odb {slow fast} $pnr_dir/$from.spef
set reports $pnr_dir/reports

# The flow's last word on timing, on the database that sign-off reads (fill
# changes no net)
report_corners final

# Fill
# Plain fill only. Decap cells beside routed wires break the kit's Metal1
# spacing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage $to.odb
if {$to ne "final"} {
  exit 0
}
write_def $pnr_dir/final.def
write_verilog -remove_cells $fill_cells $pnr_dir/final.v

# GDS
# The DEF is streamed with the kit's layer map, which puts pin shapes on
# datatype 2 and their labels on 25, as the kit's LVS and Magic read them.
# The LEFs are those that the database was made with.
set kit $::env(PDK_ROOT)/ihp-sg13g2
set klayout_tech $kit/libs.tech/klayout/tech
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set cell_layouts [list $kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach {lef libs} $macro_views {
  lappend lef_files $lef
  set name [file rootname [file tail $lef]]
  if {$name eq "hcu_lane"} {
    lappend cell_layouts $::env(LANE_GDS)
  } else {
    lappend cell_layouts $sram_dir/gds/$name.gds
  }
}
exec klayout -zz -r $backend_dir/gds.py \
  -rd design=$level \
  -rd def_file=$pnr_dir/final.def \
  -rd gds_file=$pnr_dir/final.gds \
  -rd image_file=$pnr_dir/$level.png \
  -rd layer_map=$klayout_tech/sg13g2.map \
  -rd layer_properties=$klayout_tech/sg13g2.lyp \
  -rd lef_files=[join $lef_files " "] \
  -rd cell_layouts=[join $cell_layouts " "] \
  >@ stdout 2>@ stderr
