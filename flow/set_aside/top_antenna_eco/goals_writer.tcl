# Set aside: the writer of the top's antenna ECO's goals file, as it stood
# in flow/backend/antenna_joins_repair.tcl at 6099478, the last commit at
# which the ECO is in the build, after the extraction. It wrote
# build/pnr/hcu_top_antenna/goals.toml, which hcu_top_antenna.toml (in this
# folder) includes. It runs at 6099478, inside that commit's
# antenna_joins_repair.tcl; nothing in the build sources this file.

# The stage's own bound for sign-off's frozen check of the top's antenna
# ECO: no net rerouted but those whose wires this stage changed.
# signoff/hcu_top_antenna.toml includes this file.
set channel [open $out_dir/goals.toml w]
puts $channel "# Written by flow/backend/antenna_joins_repair.tcl: the nets whose wires the"
puts $channel "# antenna joins changed (given diodes, or routed again where a diode's join took"
puts $channel "# their wires' place), as a bound on sign-off's own count of rerouted nets"
puts $channel "\[\[goal\]\]"
puts $channel "figure = \"nets_rerouted\""
puts $channel "max = $touched_nets"
close $channel

