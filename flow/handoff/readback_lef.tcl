# Read-back of a hand-off abstract: the macro as OpenROAD reads it

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(READBACK_LEF)

set level $::env(READBACK_LEVEL)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "no macro $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "macro %s %s %.3f %.3f obstructions %d" $level [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength [$master getObstructions]]]
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
  }
  puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$mterm hasDefaultAntennaModel] [join [lsort -unique $layers] ,]"
}
