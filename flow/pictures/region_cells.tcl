# Writes the placed cells in a window round the top's output region, one
# line per cell: name, master, then its box in database units. Used by
# region_picture.py to draw the region's placement for the run records.
#   DB=<database> OUT=<text file> openroad -no_init -no_splash -exit region_cells.tcl
read_db $::env(DB)
set window {1400000 1925000 2250000 2280000}
lassign $window wx1 wy1 wx2 wy2
set channel [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} {
    continue
  }
  puts $channel "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
