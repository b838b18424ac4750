# ===========================================================================
# orbit_das.toml   Sign-off configuration of the chip top
# ===========================================================================
include  = ["signoff/orbit_das.limits.toml", "signoff/orbit_das.common.toml"]
design   = "designs/orbit_das.json"
patience = 4

[files]
synth = "build/orbit_das/1_synth.v"
odb   = "build/orbit_das/6_final.odb"
gds   = "build/orbit_das/6_final.gds"
