# Antenna joins, last session: timing after

source [file join [file dirname [info script]] session.tcl]

set out_dir $::env(ECO_DIR)
set pnr_dir $out_dir
# Opened as the other stages open a routed database, so that the port
# budgets count from the extracted clock arrivals
open_built final.odb {slow fast} $out_dir/final.spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "after: worst setup %.6f ns, worst hold %.6f ns (sign-off's corner capacitance)" $setup $hold]
puts $line
report_corners $::env(ECO_PREFIX)_after
report_paths $::env(ECO_PREFIX)_after
set channel [open $pnr_dir/reports/$::env(ECO_PREFIX).txt a]
puts $channel $line
close $channel
