# Top level with four hardened lanes: the final database of the top's flow
# stages, antenna joins included. The top after the antenna ECO is
# signoff/hcu_top_antenna.toml.
include = ["signoff/hcu_top.limits.toml", "signoff/hcu_top.common.toml"]

[files]
synth = "build/synth/hcu_top/1_synth.v"
odb = "build/pnr/hcu_top/final.odb"
gds = "build/pnr/hcu_top/final.gds"
