# Top level with four hardened lanes, after the antenna ECO (release 1.1 on).
# The ECO stage runs the antenna joins of the top's flow again on the top's
# final database (flow/backend/antenna_joins.tcl): a diode for each gate
# behind an SRAM input, a port or a lane output that has no diffusion
# joined to it below Metal3. This is the released top.
#
# The ECO writes its own bound on the nets that sign-off may find rerouted
# (the nets it gave diodes) into the goals file that eco_goals names; a run
# without the ECO's database (CI's lock check) names another.
include = ["signoff/hcu_top.limits.toml", "signoff/hcu_top.common.toml", "$eco_goals"]

[vars]
eco_goals = "build/pnr/hcu_top_antenna/goals.toml"

[files]
synth = "build/synth/hcu_top/1_synth.v"
odb = "build/pnr/hcu_top_antenna/final.odb"
gds = "build/pnr/hcu_top_antenna/final.gds"

# What the ECO must leave as the top's flow built it, in the same build. The
# diodes and the fill cells they replace are physical cells without logic,
# which the logic and placement comparisons leave out; nothing else may
# differ, so no exception is listed.
[frozen]
start = "build/pnr/hcu_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# The ECO's targets. Sign-off counts logic cells, so a diode is not an added
# cell: no logic cell may be added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.3's own targets for the final top: power and area recovery
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "cell_area_um2"
max = 440000.0

[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.030
