# Builds a top database whose lanes leave one 55 um channel and whose outline is 1.43:1:
#   openroad -no_init -exit tests/cases/channels_wide.tcl

set out build/checks/cases
file mkdir $out

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]

set library [odb::dbLib_create $db lanes $tech]
set lane [odb::dbMaster_create $library hcu_lane]
$lane setType BLOCK
$lane setWidth [expr {400 * $units}]
$lane setHeight [expr {1000 * $units}]
$lane setFrozen

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip hcu_top]
$block setDieArea [odb::new_Rect 0 0 [expr {2000 * $units}] [expr {1400 * $units}]]

# Channels of 40, 55 and 30 um
foreach index {0 1 2 3} x {20 460 915 1345} {
  set inst [odb::dbInst_create $block $lane u_lane$index]
  $inst setLocation [expr {$x * $units}] [expr {20 * $units}]
  $inst setPlacementStatus PLACED
}

write_db $out/channels_wide.odb
