# Top level with four hardened lanes: the final database of the top's flow
# stages, antenna joins included. This is the released top.
include = ["signoff/hcu_top.limits.toml", "signoff/hcu_top.common.toml"]

[files]
synth = "build/synth/hcu_top/1_synth.v"
odb = "build/pnr/hcu_top/final.odb"
gds = "build/pnr/hcu_top/final.gds"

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
