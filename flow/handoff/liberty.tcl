# Hand-off Liberty and SPEF of one level at one corner

source [file join [file dirname [info script]] .. backend session.tcl]
source [file join [file dirname [info script]] .. backend abstract_antenna.tcl]
source [file join [file dirname [info script]] .. backend timing_model.tcl]

set out_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# One corner per session. With several loaded, every model would get the
# slow corner's clock-to-output and hide hold misses.
read_corner_views [list $corner]
read_db $pnr_dir/final.odb

leave_clock_ports_undriven

# Sign-off's parasitics: the level's extraction with its capacitance scaled
# for the corner. read_signoff_spef writes the scaled copy beside the
# extraction, and that copy is the corner's hand-off SPEF.
read_signoff_spef $out_dir/work/$level.spef
file rename -force $out_dir/work/${level}_$corner.spef $out_dir/${level}_$corner.spef

unset ::env(SDC_TEST_MODE_FREE)

# As for the lane's views, the scan enable stays live, so that the model
# keeps the shift arcs that shift mode times
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

write_block_model ${level}_$corner $level $out_dir/${level}_$corner.lib
puts "wrote $out_dir/${level}_$corner.lib and $out_dir/${level}_$corner.spef"
