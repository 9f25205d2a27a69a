# Lane views for the top: abstract LEF and a Liberty model for one corner

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] abstract_antenna.tcl]
source [file join [file dirname [info script]] timing_model.tcl]

# make writes into a scratch folder (VIEW_DIR) and keeps only the views
# whose content changed, so that the top is not rebuilt for a new date
set view_dir $pnr_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# One corner per session. With several loaded, every model would get the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_corner_views [list $corner]

# The views are timed with the reset synchronizers in use
unset ::env(SDC_TEST_MODE_FREE)
read_db $pnr_dir/final.odb

leave_clock_ports_undriven

# The scan enable stays live, so that the model keeps the shift arcs that
# the top's shift mode times. No flow exception is added here.
# Parasitics first, as in sign-off (open_backend, session.tcl)
extract_corners $view_dir/hcu_lane_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

write_block_model ${level}_$corner $level $view_dir/${level}_$corner.lib
puts "wrote $view_dir/${level}_$corner.lib"

# The corner's own slack, as sign-off reads it in functional mode, with the
# shift enable's setup at 120 MHz left out once the model is written
flow_exceptions
report_corners views_$corner
report_paths views_$corner

# Abstract, once
if {$corner eq "slow"} {
  write_pin_abstract $view_dir/$level.lef
}
