# ============================================================================
# rsm.toml  Sign-off configuration of the rsm block
# ============================================================================

include = ["signoff/rsm.limits.toml", "signoff/rsm_common.toml"]
design  = "design.json"

[files]
synth = "build/synth/rsm.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"
