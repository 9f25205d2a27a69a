# Antenna ECO on the released top, last session: timing after
#
# Opens the ECO's final database with its extraction, as the flow's other
# stages open a routed database, so that the constraints' port budgets
# count from the extracted clock arrivals, and reports timing at sign-off's
# corner capacitance beside the first session's "before".

source [file join [file dirname [info script]] session.tcl]

set out_dir $::env(ECO_DIR)
set pnr_dir $out_dir
open_built final.odb {slow fast} $out_dir/final.spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "after: worst setup %.6f ns, worst hold %.6f ns (sign-off's corner capacitance)" $setup $hold]
puts $line
report_corners antenna_eco_after
report_paths antenna_eco_after
set channel [open $pnr_dir/reports/antenna_eco.txt a]
puts $channel $line
close $channel
